source [file join [file dirname [info script]] clock_report.tcl]
set block [ord::get_db_block]
set scene slow

proc ::branch_buffer {name master x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

proc ::branch_net {name driver} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    [$driver findITerm Y] connect $net
    return $net
}

proc ::pin_centre {iterm} {
    set box [$iterm getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLOCK PORT BUFFERS
# Each clock port drives one buffer beside its pin, which drives the tree's root. Without it the port's driver
# pulls a long wire to the root and the root's input exceeds the clock slew limit.
foreach clock {clk apb_pclk tap_tck} {
    set port [$block findBTerm $clock]
    set port_net [$port getNet]
    set loads {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set box [$port getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [expr {[ord::dbu_to_microns [[$block getCoreArea] yMin]] + 1.0}]
    set buffer [::branch_buffer ${clock}_port_buffer BUFx12_ASAP7_75t_L $x $y]
    set net [::branch_net ${clock}_port_buffer_net $buffer]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $port_net
}

# PORT BUFFERS
# Every other port that switches meets a buffer first. Placement buffers the ports, but the scan stitch joins
# scan_in pins to chain heads afterwards, and repair may take a port's buffer away. An input whose buffer stands
# more than 10 um from its pin gets one beside it too: the timing views lump a port's wire at the chip's driver.
set port_reach [ord::microns_to_dbu 10.0]
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$port getName] in {clk apb_pclk tap_tck}} continue
    set bare 0
    set pin_box [$port getBBox]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { set bare 1 }
        lassign [$inst getLocation] x y
        if {[$port getIoType] eq "INPUT" && abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin]) > $port_reach} { set bare 1 }
    }
    if {!$bare || ![llength [$net getITerms]]} continue
    set box [$port getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set name port_buffer_[regsub -all {\W} [$port getName] _]
    set buffer [::branch_buffer $name BUFx2_ASAP7_75t_L $x $y]
    set inner [odb::dbNet_create $block ${name}_net]
    if {[$port getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
        $net setDoNotTouch 1
    } else {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    puts "port buffer: [$port getName]"
}
global_connect

# MACRO BRANCH
# The macros' clock pins hang on a branch of their own from the port buffer: a root buffer beside it, a
# centre buffer below the macro row, one buffer for each half of the row and one at the mouth of each channel,
# for the two macros that face each other across it. The branch is then delayed until the macros are clocked
# about 40 ps ahead of the registers' mean, which spares hold buffers at their inputs and gives the read paths
# the same time.
set macro_lead 40.0
set macro_tolerance 6.0

set pins {}
foreach entry $::macro_clock_pins {
    lassign $entry name terminal net_name
    if {$net_name ne "clk"} { error "macro $name is clocked by $net_name, not by clk" }
    set iterm [[$block findInst $name] findITerm $terminal]
    lassign [::pin_centre $iterm] x y
    lappend pins [list $x $y $iterm]
}
set pins [lsort -real -index 0 $pins]

# Leaves: macro pins less than 20 um apart face one channel
set groups {}
set group {}
foreach pin $pins {
    if {[llength $group] && [lindex $pin 0] - [lindex $group end 0] > 20.0} {
        lappend groups $group
        set group {}
    }
    lappend group $pin
}
lappend groups $group

set row_bottom [tcl::mathfunc::min {*}[lmap pin $pins { lindex $pin 1 }]]
set leaves {}
set index 0
foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap pin $group { lindex $pin 0 }]] / [llength $group]}]
    set leaf [::branch_buffer clk_macro_leaf_$index BUFx16f_ASAP7_75t_L $x [expr {$row_bottom - 3.0}]]
    set net [::branch_net clk_macro_leaf_${index}_net $leaf]
    foreach pin $group { [lindex $pin 2] connect $net }
    lappend leaves [list $x $leaf]
    incr index
}

# Halves of the row, each driving its leaves
set core [$block getCoreArea]
set middle [ord::dbu_to_microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set halves {}
foreach side {west east} {
    set members {}
    foreach leaf $leaves {
        if {($side eq "west") == ([lindex $leaf 0] < $middle)} { lappend members $leaf }
    }
    if {![llength $members]} continue
    set x [expr {[tcl::mathop::+ {*}[lmap leaf $members { lindex $leaf 0 }]] / [llength $members]}]
    set half [::branch_buffer clk_macro_$side BUFx12_ASAP7_75t_L $x [expr {$row_bottom - 6.0}]]
    set net [::branch_net clk_macro_${side}_net $half]
    foreach leaf $members { [[lindex $leaf 1] findITerm A] connect $net }
    lappend halves $half
}

set centre [::branch_buffer clk_macro_centre BUFx16f_ASAP7_75t_L $middle [expr {$row_bottom - 9.0}]]
set centre_net [::branch_net clk_macro_centre_net $centre]
foreach half $halves { [$half findITerm A] connect $centre_net }

set root_box [[$block findInst clk_port_buffer] getBBox]
set root [::branch_buffer clk_macro_root BUFx12_ASAP7_75t_L [expr {[ord::dbu_to_microns [$root_box xMax]] + 1.0}] \
    [ord::dbu_to_microns [$root_box yMin]]]
[$root findITerm A] connect [$block findNet clk_port_buffer_net]
set trunk [::branch_net clk_macro_trunk_0 $root]
[$centre findITerm A] connect $trunk
global_connect

# Macro pins against the registers' mean arrival at one corner
proc ::branch_offset {scene} {
    set network [::clock_network clk]
    set registers {}
    foreach name [dict get $network registers] {
        set pin [get_pins $name]
        if {![string match SDFH* [get_property [$pin instance] ref_name]]} continue
        set time [::clock_pin_arrival $pin $scene]
        if {$time ne ""} { lappend registers $time }
    }
    set macros [lmap name [dict get $network macros] { ::clock_pin_arrival [get_pins $name] $scene }]
    expr {[tcl::mathop::+ {*}$macros] / [llength $macros] - [tcl::mathop::+ {*}$registers] / [llength $registers]}
}

# Delay: buffers go in ahead of the centre buffer one at a time, and the last is taken out again if it left the
# macros further from their aim.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set offset [::branch_offset $scene]
puts [format "macro branch: %.1f ps against the registers' mean at %s" $offset $scene]
set delays 0
while {$offset + $macro_lead < -$macro_tolerance && $delays < 12} {
    lassign [::pin_centre [$centre findITerm A]] x y
    set delay [::branch_buffer clk_macro_delay_$delays BUFx4_ASAP7_75t_L [expr {$x - 2.0}] $y]
    [$delay findITerm A] connect $trunk
    [$centre findITerm A] disconnect
    set next [::branch_net clk_macro_trunk_[expr {$delays + 1}] $delay]
    [$centre findITerm A] connect $next
    global_connect
    estimate_parasitics -placement
    set previous $offset
    set offset [::branch_offset $scene]

    # A faster tree leaves the branch between two steps of one delay buffer. Where MACRO_DELAY_CELLS is set, a
    # delay buffer that overshoots the aim is tried as each of those cells, and the nearest is kept.
    if {[info exists ::env(MACRO_DELAY_CELLS)] && $offset + $macro_lead > $macro_tolerance} {
        set best [list BUFx4_ASAP7_75t_L $offset]
        foreach master $::env(MACRO_DELAY_CELLS) {
            $delay swapMaster [[ord::get_db] findMaster $master]
            estimate_parasitics -placement
            set trial [::branch_offset $scene]
            if {abs($trial + $macro_lead) < abs([lindex $best 1] + $macro_lead)} { set best [list $master $trial] }
        }
        lassign $best master offset
        $delay swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        puts [format "macro branch: last delay buffer %s, %.1f ps against the registers' mean" $master $offset]
    }
    if {abs($offset + $macro_lead) > abs($previous + $macro_lead)} {
        [$centre findITerm A] disconnect
        [$centre findITerm A] connect $trunk
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $next
        estimate_parasitics -placement
        set offset $previous
        break
    }
    incr delays
    set trunk $next
    puts [format "macro branch: %d delay buffers, %.1f ps against the registers' mean" $delays $offset]
}
if {abs($offset + $macro_lead) > 15.0} {
    puts [format "WARNING: macro branch at %.1f ps against the registers' mean, aimed at %.1f" $offset -$macro_lead]
}
set_dont_touch [get_cells {clk_macro_* *_port_buffer port_buffer_*}]
set_dont_touch [get_nets {clk_macro_* *_port_buffer_net}]

# CONSTRAINTS AFTER THE TREE
# Read again with the tree built, so that the port delays count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# SCAN ORDER
# Each chain is ordered again by the trees' arrivals before hold repair (flow/scan_reorder.tcl).
estimate_parasitics -placement
source [file join [file dirname [info script]] scan_reorder.tcl]

# TIMING REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_clock_skew -digits 1
report_clock_latency -digits 1
::clock_report $::env(REPORTS_DIR)/4_clock_tree.txt
puts [exec cat $::env(REPORTS_DIR)/4_clock_tree.txt]
