# CELLS, LAYOUT AND PARASITICS AT THE SLOW CORNER
foreach file $::env(LIB_FILES) { read_liberty $file }
foreach file $::env(LEF_FILES) { read_lef $file }
read_def $::env(DEF)
if {![file exists $::env(SPEF)]} {
    error "no parasitics: $::env(SPEF)"
}
read_spef $::env(SPEF)

# CONSTRAINTS
# The port budgets stand from the registers' mean clock arrival only where the tree is marked as built. Without
# the mark they stand from the ideal edge against a propagated clock, which put req_ready 313 ps short of
# sign-off's figure. Settings and the second read of the parasitics are sign-off's.
set sdc_mode func
if {[info exists ::env(CORE_PERIOD_PS)] && $::env(CORE_PERIOD_PS) ne ""} {
    set core_period $::env(CORE_PERIOD_PS)
}
set ::clock_tree_built 1
source constraints/montbard_ft.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(SPEF)
report_worst_slack -max

# SETUP SLACK AT EVERY ENDPOINT
set table [open $::env(OUT)/endpoints.tsv w]
puts $table "pin\trole\tslack_ps\tstartpoint"
foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000000] {
    puts $table [format "%s\t%s\t%.3f\t%s" [get_full_name [$end pin]] [$end check_role] [expr {[$end slack] * 1e12}] \
        [get_full_name [get_property $end startpoint]]]
}
close $table

# WORST SETUP SLACK AT EACH LOW-VT CELL
set table [open $::env(OUT)/slack.tsv w]
puts $table "instance\tcell\tslack_ps"
set cells 0
foreach instance [get_cells -hierarchical *] {
    set cell [get_property $instance ref_name]
    if {![regexp {_ASAP7_75t_(L|SL)$} $cell]} continue
    set outputs [get_pins -of_objects $instance -filter "direction == output"]
    if {![llength $outputs]} continue
    set worst ""
    foreach pin $outputs {
        set slack [get_property $pin slack_max]
        if {$slack eq "INF" || $slack eq ""} continue
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        set worst INF
    }
    puts $table "[get_full_name $instance]\t$cell\t$worst"
    incr cells
}
close $table
if {!$cells} {
    error "no low-Vt cells found"
}
puts "slack: $cells low-Vt cells"
