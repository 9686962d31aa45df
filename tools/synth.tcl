# Arguments: netlist, report folder, folder of the inner stages, constraints, then the RTL files in design.json order.
lassign $argv netlist reports stages constraints
set sources [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count $::env(THREADS)

# LIBRARIES
# Slow corner of the three Vts; the macro comes last because the first library sets the units.
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz
                   SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
        lappend libraries $platform/lib/NLDM/asap7sc7p5t_[subst $group]
    }
}
lappend libraries $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $libraries
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $platform/lef/fakeram_256x128.lef

# CELLS
# Every flop needs a scan twin for the swap after the floorplan, so flops with Q or with set and reset are
# barred, and flops stay in LVT with the clock cells. Latches and scan flops are added by the layout scripts only.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* DHL* DLL* ICG*}
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# DESIGN
# Registers keep their names and polarity so that the equivalence checker and the sign-off RTL check pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_slang -top montbard_ft {*}$sources
read_sdc -read_dir /opt/signoff -read_dir [pwd] $constraints

# The clock gates are instantiated through ft_icg, and one that is always enabled must stay too.
set_dont_touch [get_cells -hierarchical *u_cell]

# Both tie cells of each IDCODE pair stay, the unused one too, so that a revision can move the bit in metal.
set_dont_touch [get_cells -hierarchical {*u_high *u_low}]

# The inner stages guide the equivalence checker and leave the netlist as it is.
# A revision's synthesis builds its operators as its base's run did (SYNTH_LIKE names that run's choices), so
# that the logic the patch leaves alone keeps the structure of the routed netlist. Without it, the adder tree of
# the window's live count came out in another shape at 800 ps, and the final netlist's comparison with it stalled.
set like {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    set like [list -like $::env(SYNTH_LIKE)]
}
synthesize -effort medium -stages $stages {*}$like

# REPORTS
file mkdir $reports
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_design_area > $reports/synth_area.txt
report_choices > $reports/synth_choices.txt
write_netlist $netlist
