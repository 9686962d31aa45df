# CELLS, LAYOUT AND PARASITICS AT THE SLOW CORNER
foreach file $::env(LIB_FILES) { read_liberty $file }
foreach file $::env(LEF_FILES) { read_lef $file }
read_def $::env(DEF)
if {![file exists $::env(SPEF)]} {
    error "no parasitics: $::env(SPEF)"
}
read_spef $::env(SPEF)
set sdc_mode func
if {[info exists ::env(CORE_PERIOD_PS)] && $::env(CORE_PERIOD_PS) ne ""} {
    set core_period $::env(CORE_PERIOD_PS)
}
source constraints/montbard_ft.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max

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
