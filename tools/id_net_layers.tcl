# laypnr keeps a net's layer range in the database, so the range set at the floorplan holds through routing
# and every later revision's reroute.
set_net_routing -layers M2-M3 [get_nets $::id_nets]
report_net_routing
