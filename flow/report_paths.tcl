# Worst paths of one mode at one corner of the routed design, by class
set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# DESIGN
foreach lef $::env(LEF_FILES) { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_def $::env(DEF)
if {[info exists ::env(CASE_TCL)] && $::env(CASE_TCL) ne ""} { source $::env(CASE_TCL) }

# PARASITICS
# Sign-off's own extraction where it is given, else a fresh one with the platform's rules
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    set spef $::env(SPEF)
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $out_dir/extracted_${mode}_$corner.spef
    write_spef $spef
}
read_spef $spef

# CONSTRAINTS
# The port budgets ask for the tree's mean arrival, which keeps each net's reduced model, so the parasitics are
# read again after the constraints to reach the later loads.
set ::clock_tree_built 1
source $::env(SDC_DIR)/$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

# CLASSES
# Each endpoint's worst path takes the class of the first rule that matches its ends, and a path that fits no
# class stops the report. A chain step runs between the walker and the chain bank's macro.
# Macro pins are timed with the typical-only model at every corner, so every path that starts or ends on one is
# an estimate, whatever its class.
set classes {lockup port crossing scan_input chain_step macro window_resolve pipeline control}
set titles {
    lockup "shift through the lockup latches"
    port "port paths"
    crossing "crossings between clocks"
    scan_input "scan inputs, from flop to flop"
    chain_step "chain step"
    macro "macro paths"
    window_resolve "window and resolve"
    pipeline "other pipeline stages"
    control "APB, registers, TAP, BIST and maintenance"
}
set control_patterns {u_regfile.* u_maint.* u_apb_if.* u_apb_core.* u_tap.* u_bist_event.* u_scan_event.*
    u_reset_sync.* u_table?_way?.* u_chain.* scan_req_hold* scan_cg_force* bist_running_q*}

proc instance_of {name} {
    if {[string first / $name] < 0} { return "" }
    regsub {/[^/]*$} $name {} instance
    return $instance
}

proc is_macro {instance} { string match *.u_ram $instance }

proc in_group {instance patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $instance]} { return 1 }
    }
    return 0
}

proc path_class {start end launch capture} {
    set from [instance_of $start]
    set to [instance_of $end]
    set walker {u_pipeline.u_walker.* u_chain.u_ram}
    if {[string match scan_lockup_* $from] || [string match scan_lockup_* $to]} { return lockup }
    if {$from eq "" || $to eq ""} { return port }
    if {$launch ne $capture} { return crossing }
    if {[string match */SI $end]} { return scan_input }
    if {[in_group $from $walker] && [in_group $to $walker]} { return chain_step }
    if {[is_macro $from] || [is_macro $to]} { return macro }
    if {[in_group $from {u_pipeline.u_window.* u_pipeline.u_resolve.*}] || [in_group $to {u_pipeline.u_window.* u_pipeline.u_resolve.*}]} {
        return window_resolve
    }
    if {[in_group $from u_pipeline.*] || [in_group $to u_pipeline.*]} { return pipeline }
    if {[in_group $from $::control_patterns] || [in_group $to $::control_patterns]} { return control }
    return ""
}

proc clock_name {clock} {
    if {$clock in {NULL ""}} { return "" }
    get_name $clock
}

# ENDPOINTS
# found: {check {class {count estimates worst start_pin end_pin estimate failing}}}
set found [dict create]
set unclassed {}
set lockup_lines {}
set crossings [dict create]
foreach {side check} {max setup min hold} {
    set total 0
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {abs($slack) > 1e20} continue
        incr total
        set start_pin [get_property $end startpoint]
        set end_pin [get_property $end endpoint]
        set start [get_full_name $start_pin]
        set finish [get_full_name $end_pin]
        set launch [clock_name [get_property $end startpoint_clock]]
        set capture [clock_name [get_property $end endpoint_clock]]
        set class [path_class $start $finish $launch $capture]
        if {$class eq ""} {
            lappend unclassed "$check $start -> $finish"
            continue
        }
        set estimate [expr {[is_macro [instance_of $start]] || [is_macro [instance_of $finish]]}]
        set entry {0 0 1e30 {} {} 0 0}
        if {[dict exists $found $check $class]} { set entry [dict get $found $check $class] }
        lassign $entry count estimates worst worst_start worst_end worst_estimate failing
        if {$slack < $worst} { lassign [list $slack $start_pin $end_pin $estimate] worst worst_start worst_end worst_estimate }
        if {$slack < 0} { incr failing }
        dict set found $check $class [list [incr count] [incr estimates $estimate] $worst $worst_start $worst_end $worst_estimate $failing]

        if {$class eq "lockup"} {
            lappend lockup_lines [format "%-5s %9.1f  %-8s -> %-8s  %s -> %s" $check $slack $launch $capture $start $finish]
        }
        if {$mode eq "shift" && $launch ne $capture && ([string match */SI $finish] || [string match scan_lockup_*/D $finish])} {
            set key [list $check $launch $capture]
            if {![dict exists $crossings $key] || $slack < [lindex [dict get $crossings $key] 0]} {
                dict set crossings $key [list $slack $start $finish]
            }
        }
    }
    if {!$total} { error "no $check path found in $mode at $corner" }
}
if {[llength $unclassed]} {
    puts [join [lrange $unclassed 0 49] \n]
    error "[llength $unclassed] paths fit no class in $mode at $corner"
}

# SUMMARY AND WORST PATHS
set paths_file [open $out_dir/paths_${mode}_$corner.txt w]
set summary_file [open $out_dir/summary_${mode}_$corner.txt w]
puts $paths_file "mode $mode, corner $corner, design [file tail $::env(DEF)], parasitics [file tail $spef], times in ps"
puts $paths_file "Macro pins are timed with the typical-only model at every corner, so a slack marked estimate rests on it."
foreach check {setup hold} {
    puts $paths_file "\n[string toupper $check]\n"
    puts $paths_file [format "%-15s %9s %9s %9s %8s  %s" class endpoints failing estimates worst "worst path"]
    foreach class $classes {
        if {![dict exists $found $check $class]} continue
        lassign [dict get $found $check $class] count estimates worst start finish estimate failing
        set route "[get_full_name $start] -> [get_full_name $finish]"
        puts $paths_file [format "%-15s %9d %9d %9d %8.1f  %s%s" $class $count $failing $estimates $worst $route [expr {$estimate ? " (estimate)" : ""}]]
        puts $summary_file [join [list $mode $corner $check $class $count $failing $estimates [format %.1f $worst] \
            [expr {$estimate ? "estimate" : "-"}] $route] \t]
    }
}
close $summary_file

foreach check {setup hold} side {max min} {
    foreach class $classes {
        if {![dict exists $found $check $class]} continue
        lassign [dict get $found $check $class] count estimates worst start finish estimate
        puts $paths_file "\n[string toupper $check], [dict get $titles $class][expr {$estimate ? ", estimate" : ""}]"
        close $paths_file
        report_checks -path_delay $side -from $start -to $finish -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
            >> $out_dir/paths_${mode}_$corner.txt
        set paths_file [open $out_dir/paths_${mode}_$corner.txt a]
    }
}

# SHIFT ACROSS THE CLOCKS
# Paths between two clocks that end at a scan input or a lockup latch. The hold slack of a pair is how much
# later than built its capturing clock may reach the block's pin, and the setup slack how much later its
# launching clock may.
proc scan_successor {pin} {
    set next {}
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set master [get_property $cell ref_name]
        set name [get_full_name $load]
        if {[string match scan_out_buffer_* $name]} {
            lappend next end
        } elseif {[string match */SI $name] && [string match SDF* $master]} {
            lappend next $load
        } elseif {[string match scan_lockup_*/D $name]} {
            lappend next $load
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            lappend next {*}[scan_successor [get_pins -of_objects $cell -filter "direction == output"]]
        }
    }
    return $next
}

proc pin_clock {cell} {
    clock_name [lindex [get_property [get_pins -of_objects $cell -filter "is_clock == 1"] clocks] 0]
}

if {$mode eq "shift"} {
    puts $paths_file "\nLOCKUP LATCHES, every path into or out of one\n"
    puts $paths_file [join [lsort -index 0 $lockup_lines] \n]
    puts $paths_file "\nCHAIN CROSSINGS, worst path of each pair of clocks\n"
    puts $paths_file [format "%-5s %-8s -> %-8s %8s  %s" check launch capture slack path]
    foreach key [lsort [dict keys $crossings]] {
        lassign $key check launch capture
        lassign [dict get $crossings $key] slack start finish
        puts $paths_file [format "%-5s %-8s -> %-8s %8.1f  %s -> %s" $check $launch $capture $slack $start $finish]
    }

    # Chains that cross clocks, walked from their scan_in pin through buffers
    set crossing_chains [lsort -unique -integer [lmap latch [get_cells scan_lockup_*] {
        lindex [split [get_full_name $latch] _] 2
    }]]
    foreach chain $crossing_chains {
        set segments {}
        set pin [get_ports scan_in\[$chain\]]
        set next [get_fanout -from $pin -endpoints_only -flat]
        while 1 {
            if {[llength $next] != 1} { error "chain $chain: [llength $next] scan loads after [get_full_name $pin]" }
            set next [lindex $next 0]
            if {$next eq "end"} break
            set cell [get_cells -of_objects $next]
            set name [get_full_name $cell]
            if {[string match scan_lockup_* $name]} {
                lappend segments [list lockup $name [pin_clock $cell]]
                set pin [get_pins -of_objects $cell -filter "direction == output"]
                set next [scan_successor $pin]
                continue
            }
            set clock [pin_clock $cell]
            if {![llength $segments] || [lindex $segments end 0] ne $clock} { lappend segments [list $clock] }
            lset segments end [concat [lindex $segments end] [list $name]]
            set pin [get_pins -of_objects $cell -filter "lib_pin_name == QN"]
            set next [scan_successor $pin]
        }
        puts $paths_file "\nCHAIN $chain, segments by clock\n"
        foreach segment $segments {
            if {[lindex $segment 0] eq "lockup"} {
                puts $paths_file "  lockup latch [lindex $segment 1] on [lindex $segment 2]"
                continue
            }
            set flops [lrange $segment 1 end]
            puts $paths_file "  [lindex $segment 0]: [llength $flops] flops, [lindex $flops 0] to [lindex $flops end]"
            foreach flop $flops { puts $paths_file "    $flop" }
        }
    }
}
close $paths_file
puts "report_paths: $mode $corner written to $out_dir"
