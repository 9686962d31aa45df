# Slew at every pin of the three clock trees in each mode at one corner, with each clock's skew and the macro
# branch's offset. Run from the project's root.
source [file join [file dirname [info script]] clock_report.tcl]

# LIMITS
# A register, latch or macro clock pin over the specification's clock slew fails (Clock tree), and so does a
# buffer, inverter or gate input over its library's limit. The skew bound and the macro branch's lead are the
# tree builder's aims on estimated wires (flow/layout.mk, flow/cts_finish.tcl), which sign-off holds at the port
# registers, so they are noted, not failed. The build warns beyond 15 ps from the lead.
set sink_limit 60.0
if {[info exists ::env(SINK_SLEW_LIMIT)]} { set sink_limit $::env(SINK_SLEW_LIMIT) }
set skew_bound 30.0
set macro_lead 40.0
set macro_tolerance 15.0

# DESIGN
set corner $::env(CORNER)
foreach file $::env(LIB_FILES) { read_liberty $file }
read_db $::env(DATABASE)
read_spef -name $corner $::env(SPEF)

# MODES
# One scene for each mode, on this corner's libraries and parasitics
set ::clock_tree_built 1
set modes $::env(MODES)
foreach mode $modes {
    read_sdc -mode $mode $::env(SDC_DIR)/$mode.sdc
}
foreach mode $modes {
    set_mode $mode
    define_scene $mode -mode $mode -liberty $::env(LIB_FILES) -spef $corner
    set_propagated_clock [all_clocks]
}

# Pins over their library's slew limit in one scene, by name without escapes, with limit and slew
proc ::library_slew_violators {scene} {
    with_output_to_variable text [list report_check_types -max_slew -violators -scenes $scene -digits 3]
    set found [dict create]
    foreach {line name limit slew} [regexp -all -line -inline {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+-?[0-9.]+ \(VIOLATED\)} $text] {
        dict set found [string map {\\ ""} $name] [list $limit $slew]
    }
    return $found
}

# Library slew limit at the worst pin of a pin's net in one scene
proc ::library_slew_limit {name scene} {
    set net [get_nets -of_objects [get_pins $name]]
    with_output_to_variable text [list report_check_types -max_slew -scenes $scene -net $net -digits 3]
    if {![regexp -line {^\S+\s+(-?[0-9.]+)\s+-?[0-9.]+\s+-?[0-9.]+ \(} $text -> limit]} { return "" }
    return $limit
}

# NETWORKS
# Every sink must be a clock pin of a register, latch or macro. Any other cell on a clock net would hide the
# registers behind it from the check.
set faults 0
set networks [dict create]
set tree_pins {}
foreach clock {clk apb_pclk tap_tck} {
    set network [::clock_network $clock]
    dict set networks $clock $network
    lappend tree_pins {*}[dict get $network tree]
    foreach name [dict get $network registers] {
        set pin [get_pins $name]
        if {![get_property [get_property $pin liberty_port] is_clock]} {
            puts "FAULT $clock reaches $name ([get_property [$pin instance] ref_name]), which is no clock pin"
            incr faults
        }
    }
}

# MEASUREMENT
set table [open $::env(REPORT) w]
puts $table [format "%-8s %-8s %-9s %6s %8s %8s %8s %9s" mode corner clock sinks sink_ps tree_ps skew_ps offset_ps]
foreach mode $modes {
    set scene $mode
    set tree_worst [list 0.0 ""]
    foreach clock {clk apb_pclk tap_tck} {
        set network [dict get $networks $clock]

        # Sinks against the clock slew
        set sinks [concat [dict get $network registers] [dict get $network macros]]
        set sink_worst [list 0.0 ""]
        set over 0
        foreach name $sinks {
            set slew [::clock_pin_slew [get_pins $name] $scene]
            if {$slew > [lindex $sink_worst 0]} { set sink_worst [list $slew $name] }
            if {$slew > $sink_limit} {
                if {$over < 10} { puts [format "FAULT %s %s %s: slew %.1f ps over %.1f ps" $mode $corner $name $slew $sink_limit] }
                incr over
            }
        }
        if {$over} {
            puts [format "FAULT %s %s %s: %d sinks over %.1f ps" $mode $corner $clock $over $sink_limit]
            incr faults $over
        }

        # Worst pin inside the tree
        set tree_slew 0.0
        foreach name [dict get $network tree] {
            set slew [::clock_pin_slew [get_pins $name] $scene]
            set tree_slew [expr {max($tree_slew, $slew)}]
            if {$slew > [lindex $tree_worst 0]} { set tree_worst [list $slew $name] }
        }

        # Skew over the rising-edge scan flops, and the macros against their mean, as the flow reports them
        set arrivals {}
        foreach name [dict get $network registers] {
            set pin [get_pins $name]
            if {![string match SDFH* [get_property [$pin instance] ref_name]]} continue
            set time [::clock_pin_arrival $pin $scene]
            if {$time ne ""} { lappend arrivals $time }
        }
        if {![llength $arrivals]} {
            puts "FAULT $mode $corner $clock: no register clocked"
            incr faults
            continue
        }
        set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set offset "-"
        set macro_times [lmap name [dict get $network macros] { ::clock_pin_arrival [get_pins $name] $scene }]
        if {[llength $macro_times]} {
            set offset [format %.1f [expr {[tcl::mathop::+ {*}$macro_times] / [llength $macro_times] - $mean}]]
        }
        puts $table [format "%-8s %-8s %-9s %6d %8.1f %8.1f %8.1f %9s" $mode $corner $clock [llength $sinks] \
            [lindex $sink_worst 0] $tree_slew $skew $offset]
        puts [format "%s %s %s: worst sink %.1f ps at %s" $mode $corner $clock {*}$sink_worst]
        if {$skew > $skew_bound} {
            puts [format "NOTE %s %s %s: skew %.1f ps over the tree's bound of %.1f ps" $mode $corner $clock $skew $skew_bound]
        }
        if {$offset ne "-" && abs($offset + $macro_lead) > $macro_tolerance} {
            puts [format "NOTE %s %s %s: macro branch %.1f ps from the register mean, %.1f ps from its lead" \
                $mode $corner $clock $offset [expr {abs($offset + $macro_lead)}]]
        }
    }

    # Tree pins against their library's limit
    set violators [::library_slew_violators $scene]
    foreach name $tree_pins {
        set key [string map {\\ ""} $name]
        if {[dict exists $violators $key]} {
            lassign [dict get $violators $key] limit slew
            puts [format "FAULT %s %s %s: slew %.1f ps over the library's %.1f ps" $mode $corner $name $slew $limit]
            incr faults
        }
    }
    lassign $tree_worst slew name
    set limit [::library_slew_limit $name $scene]
    if {$limit eq ""} {
        puts "FAULT $mode $corner: no slew limit found at $name"
        incr faults
    }
    puts [format "%s %s: worst tree slew %.1f ps at %s, library limit %s ps" $mode $corner $slew $name $limit]
}
close $table

set pins 0
dict for {clock network} $networks { incr pins [llength [concat {*}[dict values $network]]] }
puts [format "clock tree %s: %d clock pins in %d modes, sink limit %.1f ps, %d faults" $corner $pins [llength $modes] $sink_limit $faults]
if {$faults || !$pins} { exit 1 }
