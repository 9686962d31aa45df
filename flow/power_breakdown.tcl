# CELLS, LAYOUT AND PARASITICS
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

# The loads and drivers stay. A defined clock would put its own waveform on every pin of its network, gated or
# not, in place of the measured activity.
delete_clock [all_clocks]

# ACTIVITY
# Sign-off's own activity is a Tcl file of pin activities. A SAIF file from the power bench is read below the
# netlist's instance in that bench.
set activity $::env(ACTIVITY)
if {![file exists $activity]} {
    error "no activity: $activity"
}
if {[file extension $activity] eq ".saif"} {
    read_saif -scope $::env(SAIF_SCOPE) $activity
} else {
    namespace eval ::so {}
    source $activity
}

# ANNOTATION
# Every signal pin of a cell with Liberty must take its activity from the file. A file that annotates fewer than
# the share below stops the run, because the defaults would otherwise stand in for the missing pins.
set minimum_share 0.95
set pins 0
set annotated 0
set leaf_instances [get_cells -hierarchical *]
set left [open $::env(OUT)/unannotated.txt w]
foreach pin [get_pins -of_objects $leaf_instances] {
    if {[get_property $pin direction] ni {input output}} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    if {$origin in {user saif vcd constant}} {
        incr annotated
    } else {
        puts $left "[get_full_name $pin] $origin"
    }
}
close $left
set share [expr {$pins ? double($annotated) / $pins : 0.0}]
puts [format "activity: %d of %d signal pins annotated (%.2f%%)" $annotated $pins [expr {100.0 * $share}]]
if {$share < $minimum_share} {
    error [format "activity annotates %.2f%% of the signal pins, below %.0f%%" [expr {100.0 * $share}] \
        [expr {100.0 * $minimum_share}]]
}

# POWER BY INSTANCE
report_power
report_power -instances $leaf_instances -digits 9 -format json > $::env(OUT)/instances.json

# CLOCK AND ENABLE ACTIVITY
set sequential [concat [all_registers -cells] [get_cells -hierarchical -filter "ref_name =~ ICG*"]]
set macros [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
set table [open $::env(OUT)/pins.tsv w]
puts $table "pin\tdensity\tduty"
foreach pin [get_pins -of_objects [concat $sequential $macros]] {
    if {[get_property $pin direction] ni {input output}} continue
    lassign [get_property $pin activity] density duty
    puts $table "[get_full_name $pin]\t$density\t$duty"
}
close $table

# CLOCK PINS ALONE
# With every data pin of the registers held still, their internal power is that of the clock pin. Clock gates
# keep their activity, since they belong to the clock network whole.
# Pins are set in groups of equal duty, because each change makes the next read of an activity propagate again.
set count 0
foreach pin [get_pins -of_objects $sequential] {
    if {[get_property $pin direction] ni {input output}} continue
    if {[get_property $pin is_register_clock]} continue
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend still([lindex [get_property $pin activity] 1]) $pin
    incr count
}
foreach duty [array names still] {
    set_power_activity -pins $still($duty) -density 0 -duty $duty
}
puts "clock pins alone: $count register data pins held still"
report_power -instances $sequential -digits 9 -format json > $::env(OUT)/clock_pins.json.part
file rename -force $::env(OUT)/clock_pins.json.part $::env(OUT)/clock_pins.json
