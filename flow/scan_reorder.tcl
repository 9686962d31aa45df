# SCAN REORDER BY CLOCK ARRIVAL
# Sourced by flow/cts_finish.tcl once the trees are built and the constraints read again, before any hold repair.
# The stitch follows placement, so neighbouring flops of one chain often hang on different gated trees (each of
# the window's 25 entries has one). Such a hop sees the 5% derate on both clock paths below their common point,
# and at FF a lightly loaded QN then misses hold in the flow's constraints: it needs hold buffers. Each chain is
# cut into windows of consecutive flops, and inside each window the flops are chained again greedily: the next
# flop is the nearest one whose hop is predicted to meet hold with the flow's margin, or else the one with the
# best prediction. The chains keep their flops, lengths, heads, ends and lockup latches: the first and last flop
# of each clock domain's run stay where the stitch put them.
set block [ord::get_db_block]
set ::reorder_window 512
set ::reorder_scene fast
# Predicted hold slack of a hop from a to b at FF, as the timer computes it:
#   early arrival at a's QN - (late clock arrival at b - pessimism removed at their common clock point)
#   - hold time - hold uncertainty
# with an SI hold time of 5 ps (2 to 6 ps seen at FF). A hop is taken as safe when the prediction reaches the
# flow's hold margin and a guard more.
set ::reorder_hold_time 5.0
set ::reorder_uncertainty 8.0
set ::reorder_guard 2.0
set ::reorder_needed [expr {$::env(HOLD_SLACK_MARGIN) + $::reorder_guard}]

proc ::reorder_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc ::reorder_scan_loads {net} {
    # The scan loads (an SDF* SI pin, a DLL* D pin or a scan_out buffer) of a net, through buffers that
    # placement's repair may have put on it
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && [string match DLL* $master]) \
                    || [string match scan_out_buffer_* [$inst getName]]} {
                lappend found $iterm
            } elseif {[string match BUF* $master]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $found
}

proc ::reorder_output_net {inst} {
    set pin [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "scan reorder: [$inst getName] has no $pin net" }
    return $net
}

# Each chain as a list of instances from its scan_in pin to the buffer of its scan_out pin
proc ::reorder_walk {block chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set order {}
    set loads [::reorder_scan_loads $net]
    while 1 {
        if {[llength $loads] != 1} { error "scan reorder: chain $chain has [llength $loads] scan loads on [$net getName]" }
        set inst [[lindex $loads 0] getInst]
        if {[string match scan_out_buffer_* [$inst getName]]} break
        lappend order $inst
        set loads [::reorder_scan_loads [::reorder_output_net $inst]]
    }
    return $order
}

proc ::reorder_position {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc ::reorder_distance {a b} {
    lassign [::reorder_position $a] xa ya
    lassign [::reorder_position $b] xb yb
    expr {abs($xa - $xb) + abs($ya - $yb)}
}

proc ::reorder_length {order} {
    set total 0
    foreach a [lrange $order 0 end-1] b [lrange $order 1 end] { incr total [::reorder_distance $a $b] }
    return $total
}

# Early and late rising arrival at a pin, memoized by name
set ::reorder_arrivals [dict create]
proc ::reorder_early_late {name} {
    if {![dict exists $::reorder_arrivals $name]} {
        with_output_to_variable text [list report_arrival -scene $::reorder_scene -digits 3 [get_pins $name]]
        if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
            error "scan reorder: no rising clock arrival at $name"
        }
        dict set ::reorder_arrivals $name [list $early $late]
    }
    dict get $::reorder_arrivals $name
}

# The clock tree above a flop: the output pins of the buffers and gates from the root down to its clock pin
set ::reorder_paths [dict create]
proc ::reorder_clock_path {inst} {
    set name [$inst getName]
    if {[dict exists $::reorder_paths $name]} { return [dict get $::reorder_paths $name] }
    set net [[$inst findITerm CLK] getNet]
    set path {}
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver [::reorder_driver $net]
        if {$driver eq ""} break
        set node [$driver getInst]
        set master [[$node getMaster] getName]
        lappend path [$node getName]/[[$driver getMTerm] getName]
        if {[string match ICG* $master]} {
            set net [[$node findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$node findITerm A] getNet]
        } else {
            error "scan reorder: $master in the clock path of $name"
        }
    }
    set path [lreverse $path]
    dict set ::reorder_paths $name $path
    return $path
}

# Earliest arrival of either edge at a flop's QN
set ::reorder_launches [dict create]
proc ::reorder_launch {inst} {
    set name [$inst getName]/QN
    if {![dict exists $::reorder_launches $name]} {
        with_output_to_variable text [list report_arrival -scene $::reorder_scene -digits 3 [get_pins $name]]
        set number {(-?[0-9.]+)}
        if {![regexp "\\^\\) r $number:\\S+ f $number:" $text -> rise fall]} {
            error "scan reorder: no arrival at $name"
        }
        dict set ::reorder_launches $name [expr {min($rise, $fall)}]
    }
    dict get $::reorder_launches $name
}

proc ::reorder_prediction {a b} {
    lassign [::reorder_early_late [$b getName]/CLK] - capture_late
    set path_a [::reorder_clock_path $a]
    set path_b [::reorder_clock_path $b]
    set credit 0.0
    set common ""
    foreach node_a $path_a node_b $path_b {
        if {$node_a ne $node_b} break
        set common $node_a
    }
    if {$common ne ""} {
        lassign [::reorder_early_late $common] early late
        set credit [expr {$late - $early}]
    }
    expr {[::reorder_launch $a] - ($capture_late - $credit) - $::reorder_hold_time - $::reorder_uncertainty}
}

proc ::reorder_rising {inst} { string match SDFH* [[$inst getMaster] getName] }

proc ::reorder_unsafe_hops {order} {
    set unsafe 0
    foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
        if {![::reorder_rising $a] || ![::reorder_rising $b]} continue
        if {[::reorder_prediction $a $b] < $::reorder_needed} { incr unsafe }
    }
    return $unsafe
}

# Scan inputs whose hold slack at FF is below the flow's margin, as the timer has them now
proc ::reorder_short_inputs {} {
    set short 0
    foreach pin [get_pins -hierarchical */SI] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack ne "INF" && $slack < $::env(HOLD_SLACK_MARGIN)} { incr short }
    }
    return $short
}

proc ::reorder_scan_pin {inst} {
    $inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "D" : "SI"}]
}

proc ::reorder_drop_unused_buffers {block} {
    set dropped 0
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            set removed 1
            incr dropped
        }
    }
    return $dropped
}

# The chains as stitched
set before_short [::reorder_short_inputs]
set orders {}
set flops 0
set before_unsafe 0
set before_length 0
for {set chain 0} {$chain < 24} {incr chain} {
    set order [::reorder_walk $block $chain]
    lappend orders $order
    incr flops [llength $order]
    incr before_unsafe [::reorder_unsafe_hops $order]
    incr before_length [::reorder_length $order]
}

# Every scan input but the chains' heads is taken off, with the buffers that placement's repair put on the hops,
# so that each QN arrival is timed with its functional load alone. The hop that a flop then gets adds load and
# only delays QN, which leaves the prediction on the safe side.
foreach order $orders {
    foreach inst [lrange $order 1 end] { [::reorder_scan_pin $inst] disconnect }
}
set dropped [::reorder_drop_unused_buffers $block]
estimate_parasitics -placement
set ::reorder_arrivals [dict create]
set ::reorder_launches [dict create]

set new_orders {}
set moved 0
set after_unsafe 0
set after_length 0
for {set chain 0} {$chain < 24} {incr chain} {
    set order [lindex $orders $chain]

    # Runs of rising-edge flops between lockup latches and falling-edge flops
    set runs {}
    set run {}
    foreach inst $order {
        if {[::reorder_rising $inst]} {
            lappend run $inst
        } else {
            if {[llength $run]} { lappend runs $run }
            lappend runs [list $inst]
            set run {}
        }
    }
    if {[llength $run]} { lappend runs $run }

    set new {}
    foreach run $runs {
        if {[llength $run] < 4} {
            set new [concat $new $run]
            continue
        }
        set current [lindex $run 0]
        lappend new $current
        set inner [lrange $run 1 end-1]
        for {set start 0} {$start < [llength $inner]} {incr start $::reorder_window} {
            set left [lrange $inner $start [expr {$start + $::reorder_window - 1}]]
            while {[llength $left]} {
                set best ""
                set best_safe 0
                set best_slack 0.0
                set best_distance 0
                foreach inst $left {
                    set slack [::reorder_prediction $current $inst]
                    set safe [expr {$slack >= $::reorder_needed}]
                    set distance [::reorder_distance $current $inst]
                    if {$best eq "" || ($safe && !$best_safe) || ($safe && $best_safe && $distance < $best_distance) \
                            || (!$safe && !$best_safe && ($slack > $best_slack || ($slack == $best_slack && $distance < $best_distance)))} {
                        set best $inst
                        set best_safe $safe
                        set best_slack $slack
                        set best_distance $distance
                    }
                }
                lappend new $best
                set current $best
                set index [lsearch -exact $left $best]
                set left [lreplace $left $index $index]
            }
        }
        lappend new [lindex $run end]
    }
    if {[lsort $new] ne [lsort $order]} { error "scan reorder: chain $chain lost or gained flops" }
    incr after_unsafe [::reorder_unsafe_hops $new]
    incr after_length [::reorder_length $new]
    lappend new_orders $new

    # Every scan input is joined to its new predecessor's output
    for {set i 1} {$i < [llength $new]} {incr i} {
        set inst [lindex $new $i]
        [::reorder_scan_pin $inst] connect [::reorder_output_net [lindex $new $i-1]]
        if {[lindex $order $i] ne $inst || [lindex $order $i-1] ne [lindex $new $i-1]} { incr moved }
    }
    if {[::reorder_walk $block $chain] ne $new} { error "scan reorder: chain $chain does not walk as rewired" }
}

estimate_parasitics -placement
set after_short [::reorder_short_inputs]

# The prediction again with the arrivals of the rewired chains, against the timer's count
set ::reorder_arrivals [dict create]
set ::reorder_launches [dict create]
set needed $::reorder_needed
set ::reorder_needed $::env(HOLD_SLACK_MARGIN)
set predicted_short 0
foreach order $new_orders { incr predicted_short [::reorder_unsafe_hops $order] }

set micron [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/scan_reorder.txt w]
puts $report "window $::reorder_window flops, scene $::reorder_scene"
puts $report "scan flops and latches $flops"
puts $report "rewired scan inputs $moved"
puts $report "unused buffers removed $dropped"
puts $report [format "hops predicted below %.1f ps of hold slack: %d as stitched, %d as reordered (QN without scan load)" $needed $before_unsafe $after_unsafe]
puts $report [format "scan inputs below the %s ps hold margin in the timer: before %d after %d" \
    $::env(HOLD_SLACK_MARGIN) $before_short $after_short]
puts $report [format "hops predicted below the margin with the rewired arrivals: %d" $predicted_short]
puts $report [format "distance between chain neighbours, um: before %.0f after %.0f" \
    [expr {double($before_length) / $micron}] [expr {double($after_length) / $micron}]]
close $report
puts [exec cat $::env(REPORTS_DIR)/scan_reorder.txt]
