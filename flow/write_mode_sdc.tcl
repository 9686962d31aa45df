# One mode's constraints as the routed block is timed, written out flat for integration. The three corners are
# loaded with the extracted parasitics, so that each budget's reference register is the one whose clock arrival
# lies nearest the mean at every corner, as sign-off picks it for each.
define_corners slow typical fast
foreach corner {slow typical fast} {
    foreach file $::env(LIB_FILES_[string toupper $corner]) { read_liberty -corner $corner $file }
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$::env(MODE).sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEWS)/montbard_ft_$::env(MODE).sdc
