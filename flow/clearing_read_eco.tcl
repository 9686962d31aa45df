set start [clock seconds]
set ::eco_dir [file dirname [file normalize [info script]]]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# LIBRARIES
set corners $::env(CORNERS)
set libraries {}
foreach corner $corners {
    dict set libraries $corner $::env([string toupper $corner]_LIB_FILES)
}
set loaded {}
foreach file [concat {*}[dict values $libraries]] {
    if {$file in $loaded} continue
    read_liberty $file
    lappend loaded $file
}

read_db $::env(ECO_START)
set ::block [ord::get_db_block]
set ::db [ord::get_db]
set block $::block
set_dont_use $::env(DONT_USE_CELLS)
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)

source $::env(ECO_PLAN)
set plan $::plan

# LOOKUP
# Netlist names carry no escapes, the database's do.
set ::insts {}
foreach inst [$block getInsts] { dict set ::insts [string map {\\ {}} [$inst getName]] $inst }
set ::nets {}
foreach net [$block getNets] { dict set ::nets [string map {\\ {}} [$net getName]] $net }

proc ::inst {name} {
    if {![dict exists $::insts $name]} { error "no cell $name in the start database" }
    dict get $::insts $name
}

proc ::net {name} {
    if {![dict exists $::nets $name]} { error "no net $name in the start database" }
    dict get $::nets $name
}

proc ::qn {name} {
    set net [[[::inst $name] findITerm QN] getNet]
    if {$net eq "NULL"} { error "$name has no QN net" }
    return $net
}

# State of every cell and net before the change, for the record and the reroute
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

global_route -start_incremental

# NEW CELLS
# Each new cell goes where the pins that it connects lie, and the legaliser then moves it to free sites.
set ::added {}

proc ::gate {master name inputs} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} { error "no master $master" }
    set inst [odb::dbInst_create $::block $cell $name]
    set output [odb::dbNet_create $::block ${name}_y]
    $output setSigType SIGNAL
    dict for {pin net} $inputs {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "$master has no pin $pin" }
        $iterm connect $net
    }
    [$inst findITerm Y] connect $output
    lappend ::added $inst
    return $output
}

proc ::move_load {cell pin net} {
    set iterm [[::inst $cell] findITerm $pin]
    if {$iterm eq "NULL"} { error "$cell has no pin $pin" }
    $iterm disconnect
    $iterm connect $net
}

# ACCESS DECODE
# A clearing read is a register access, not a write, at word 0x030 to 0x036: address bits 11 to 8 low, 7 and
# 6 high, 5 low, and bits 4 to 2 the counter. The address comes from the APB clock within one core period, so
# the strobes are two gates deep from the flops, which give QN only.
set access [dict get $plan access]
foreach bit {2 3 4 5 6 7 8 9 10 11} { set low($bit) [::qn [dict get $access addr$bit]] }
foreach bit {2 3 4 7} {
    set high($bit) [::gate INVx1_ASAP7_75t_R eco_rc_addr$bit [dict create A $low($bit)]]
}
set page [::gate AND4x2_ASAP7_75t_R eco_rc_page [dict create A $low(11) B $low(10) C $low(9) D $low(8)]]
set control [::gate AND3x2_ASAP7_75t_R eco_rc_control [dict create A [::qn [dict get $access ack]] \
    B [::qn [dict get $access write]] C $low(5)]]
set top [::gate NOR3x2_ASAP7_75t_R eco_rc_top [dict create A [::qn [dict get $access req_seen]] B $low(7) C $low(6)]]
set pair(0) [::gate AND2x2_ASAP7_75t_R eco_rc_pair0 [dict create A $low(4) B $low(3)]]
set pair(1) [::gate NOR2x1_ASAP7_75t_R eco_rc_pair1 [dict create A $high(4) B $low(3)]]
set pair(2) [::gate NOR2x1_ASAP7_75t_R eco_rc_pair2 [dict create A $low(4) B $high(3)]]
set pair(3) [::gate NOR2x1_ASAP7_75t_R eco_rc_pair3 [dict create A $low(4) B $low(3)]]

# READ DATA AND ERROR
# The register file's decode sees address bit 6 low across words 0x030 to 0x037, so an alias reads and ends as
# the counter at 0x080 to 0x098 does. Only the decode's loads move; the flop's own hold loop and scan stay. The
# read data path had little to spare, so this page decode is a gate of its own.
set range_page [::gate AND4x1_ASAP7_75t_R eco_rc_range_page [dict create A $low(11) B $low(10) C $low(9) D $low(8)]]
set address6 [::gate AO31x2_ASAP7_75t_R eco_rc_addr6_mapped [dict create A1 $range_page A2 $high(7) A3 $low(5) B $low(6)]]
foreach load [dict get $plan address6_loads] {
    ::move_load [dict get $load cell] [dict get $load pin] $address6
}

# COUNTERS
# Each counter's pins on the shared zeroing tree move to a zeroing net of its own that the strobe joins, so
# that a clearing read zeroes the whole count. Bit 0 then takes the increment of the same cycle.
# The tree's net of each polarity nearest a cell
proc ::nearest_tree_net {inst polarity} {
    lassign [$inst getLocation] x y
    set best ""
    dict for {name net_polarity} [dict get $::plan tree] {
        if {$net_polarity != $polarity} continue
        set net [::net $name]
        lassign [[[$net getFirstOutput] getInst] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "the zeroing tree has no net of polarity $polarity" }
    return $best
}

# A test case may leave one counter out (tests/cases/eco_counter_left.tcl).
if {[info commands ::skip_counter] eq ""} {
    proc ::skip_counter {index} { return 0 }
}

foreach counter [dict get $plan counters] {
    set index [dict get $counter index]
    if {[::skip_counter $index]} continue
    set strobe [::gate AND5x2_ASAP7_75t_R eco_rc_strobe$index [dict create A $page B $control C $top \
        D $pair([expr {$index >> 1}]) E [expr {$index & 1 ? $high(2) : $low(2)}]]]

    set bit0 [::inst [dict get $counter bit0]]
    set zero [::gate OR2x6_ASAP7_75t_R eco_rc_zero$index [dict create A [::nearest_tree_net $bit0 0] B $strobe]]
    set clear [::gate INVx8_ASAP7_75t_R eco_rc_not_zero$index [dict create A $zero]]
    foreach pin [dict get $counter zero_pins] {
        ::move_load [dict get $pin cell] [dict get $pin pin] [expr {[dict get $pin polarity] ? $clear : $zero}]
    }

    set increment [dict get $counter increment]
    if {[dict exists $increment net]} {
        set increment [::net [dict get $increment net]]
    } else {
        set inputs {}
        dict for {pin name} [dict get $increment pins] { dict set inputs $pin [::net $name] }
        set increment [::gate [dict get $increment cell] eco_rc_increment$index $inputs]
    }

    set next [[$bit0 findITerm D] getNet]
    set restart [::gate AO31x2_ASAP7_75t_R eco_rc_restart$index [dict create A1 $strobe A2 $increment \
        A3 [::nearest_tree_net $bit0 1] B $next]]
    [$bit0 findITerm D] disconnect
    [$bit0 findITerm D] connect $restart
}

# PLACEMENT
# Targets at the mean of the cells each new cell connects to. Fill is taken out in a window
# around each target, the other cells are locked, and the legaliser places the new cells in those sites.
proc ::target {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {[dict exists $::targets $cell]} {
                lassign [dict get $::targets $cell] x y
            } elseif {$cell in $::added} {
                continue
            } else {
                lassign [$cell getLocation] x y
            }
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} { return {} }
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

set ::fill_masters $::env(FILL_CELLS)
set fill_masters $::fill_masters
proc ::is_fill {inst} {
    foreach pattern $::fill_masters {
        if {[string match $pattern [[$inst getMaster] getName]]} { return 1 }
    }
    return 0
}

set window [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
set fill_removed 0
set fill {}
foreach inst [$block getInsts] {
    if {![::is_fill $inst]} continue
    set bbox [$inst getBBox]
    lappend fill $inst [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]
}

# New cells that connect only to other new cells are placed once those have targets.
set ::targets {}
while {[dict size $::targets] < [llength $::added]} {
    set found 0
    foreach inst $::added {
        if {[dict exists $::targets $inst]} continue
        set target [::target $inst]
        if {![llength $target]} continue
        dict set ::targets $inst $target
        incr found
    }
    if {!$found} { error "[expr {[llength $::added] - [dict size $::targets]}] new cells connect to no placed cell" }
}

# A cell between new cells, such as a strobe between the decode and its counter, is drawn to the middle by
# recomputing the targets with every new cell at its own.
for {set round 0} {$round < 5} {incr round} {
    foreach inst $::added { dict set ::targets $inst [::target $inst] }
}

# Bit 0's restart gate sits at its flop, since the port class's path to bit 0 has the least to spare.
foreach counter [dict get $plan counters] {
    set restart [$block findInst eco_rc_restart[dict get $counter index]]
    if {$restart eq "NULL"} continue
    dict set ::targets $restart [[::inst [dict get $counter bit0]] getLocation]
}

foreach inst $::added {
    lassign [dict get $::targets $inst] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set kept {}
    foreach {other x0 y0 x1 y1} $fill {
        if {$x1 < $x - $window || $x0 > $x + $window || $y1 < $y - $window || $y0 > $y + $window} {
            lappend kept $other $x0 $y0 $x1 $y1
            continue
        }
        odb::dbInst_destroy $other
        incr fill_removed
    }
    set fill $kept
}

# Only new cells move: the others are locked around the legaliser, and none that the start held may move.
proc ::legalize {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $::new_cells $inst]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::cells_before $name]} continue
        if {[lrange [dict get $::cells_before $name] 1 3] ne [list {*}[$inst getOrigin] [$inst getOrient]]} {
            error "start cell $name moved"
        }
    }
}

# Only nets whose pins changed since the snapshot lose their wires.
proc ::route_changed {snapshot} {
    set changed {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
        if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq $pins} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        lappend changed $name
    }
    global_route -end_incremental

    set drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt
    detailed_route -output_drc $drc -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    set rounds 0
    while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
        repair_antennas
        detailed_route -output_drc $drc -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
        incr rounds
    }
    set violations [drt::detailed_route_num_drvs]
    set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.txt]
    if {$violations || $antennas} { error "the ECO leaves $violations routing and $antennas antenna violations" }

    # Only the sites left empty around the new cells are filled again.
    filler_placement -prefix ECO_FILL_[incr ::fill_rounds]_ $::fill_masters
    global_connect
    check_placement -verbose
    return $changed
}

set ::new_cells {}
foreach inst $::added { dict set ::new_cells $inst 1 }
set ::cells_before $cells_before
set ::fill_rounds 0
::legalize
set rerouted [::route_changed $pins_before]

# TIMING
# Extracted and timed as sign-off times them: func and shift at the slow and the fast corner, each with its own
# parasitics. The start met every margin, so an end that misses now misses through the ECO's cells or wires, and
# only such ends are repaired, by the hold repair that pads missed ends alone.
set modes {func shift}
set libraries {}
foreach corner $corners { dict set libraries $corner $::env([string toupper $corner]_LIB_FILES) }
source $::env(TIMER_SETTINGS)

proc ::extract_corners {stem} {
    write_def $stem.def
    set log $stem.extract.log
    if {[catch {exec env DEF=$stem.def SPEF=$stem.spef LEF_FILES=$::env(ECO_EXTRACT_LEFS) \
            $::env(ECO_EXTRACT_EXE) -exit -no_init $::eco_dir/write_parasitics.tcl >& $log} error]} {
        error "extraction of $stem.def failed, see $log: $error"
    }
    if {![file exists $stem.spef] || [file size $stem.spef] == 0} { error "extraction wrote no $stem.spef, see $log" }
    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $stem.spef
    }
    with_output_to_variable annotation { report_parasitic_annotation }
    if {![regexp {Found 0 partially unannotated drivers} $annotation]} { error "parasitics cover nets in part:\n$annotation" }
    file delete $stem.spef $stem.def
}

foreach mode $modes {
    foreach corner $corners {
        set_mode ${mode}_$corner
        define_scene ${mode}_$corner -mode ${mode}_$corner -liberty [dict get $libraries $corner]
    }
}
set ::clock_tree_built 1
rename ::sta::scenes ::sta::all_scenes
proc ::sta::scenes {} { list [sta::cmd_scene] }
foreach mode $modes {
    foreach corner $corners {
        set_mode ${mode}_$corner
        read_sdc $::env(SDC_DIR)/$mode.sdc
        set_propagated_clock [all_clocks]
    }
}
rename ::sta::scenes {}
rename ::sta::all_scenes ::sta::scenes

proc ::worst_slacks {} {
    set found {}
    foreach scene [sta::scenes] {
        foreach side {max min} {
            dict set found [$scene name] $side [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        }
    }
    return $found
}

proc ::missed {slacks side} {
    dict for {scene sides} $slacks {
        if {[dict get $sides $side] < 0} { return 1 }
    }
    return 0
}

# Fill around a repair's new cell, found afresh since fill was placed again after routing
proc ::clear_fill {inst} {
    lassign [$inst getLocation] x y
    foreach other [$::block getInsts] {
        if {![::is_fill $other]} continue
        set box [$other getBBox]
        if {[$box xMax] < $x - $::window || [$box xMin] > $x + $::window || [$box yMax] < $y - $::window \
                || [$box yMin] > $y + $::window} continue
        odb::dbInst_destroy $other
        incr ::fill_removed
    }
}

set ::window $window
set ::fill_removed $fill_removed
set repaired {}
set timing_rounds {}
for {set round 1} {1} {incr round} {
    ::extract_corners $results/6_0_eco
    set slacks [::worst_slacks]
    lappend timing_rounds $slacks
    if {[::missed $slacks max]} { error "the ECO misses setup: $slacks" }
    if {![::missed $slacks min]} break
    if {$round > 2} { error "the ECO still misses hold after [expr {$round - 1}] rounds of repair: $slacks" }

    set snapshot {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set snapshot [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    }
    global_route -start_incremental
    repair_timing -hold -setup_margin 0 -hold_margin 0 {*}$::env(ECO_REPAIR_ARGS)
    set inserted {}
    foreach inst [$block getInsts] {
        if {[dict exists $::cells_before [$inst getName]] || [dict exists $::new_cells $inst] || [::is_fill $inst]} continue
        lappend inserted $inst
    }
    foreach inst $inserted {
        dict set ::new_cells $inst 1
        lappend ::added $inst
        lappend repaired $inst
        ::clear_fill $inst
    }
    ::legalize
    lappend rerouted {*}[::route_changed $snapshot]
}

write_db $results/6_0_eco.odb

# RECORD
set kinds {}
foreach inst $::added {
    dict incr kinds [[$inst getMaster] getName]
}
set rerouted [lsort -unique $rerouted]
set seconds [expr {[clock seconds] - $start}]
set file [open $reports/eco_revision_c.txt w]
puts $file "Clearing-read ECO of [file tail $::env(ECO_START)]"
puts $file "cells added [llength $::added] ([llength $repaired] by hold repair), fill cells taken out $::fill_removed, nets with changed pins [llength $rerouted], run time $seconds s"
puts $file "zeroing tree: root [dict get $plan zero_root], [dict size [dict get $plan tree]] nets"
foreach counter [dict get $plan counters] {
    set increment [dict get $counter increment]
    puts $file [format "counter %d: %d zeroing pins moved, increment %s" [dict get $counter index] \
        [llength [dict get $counter zero_pins]] [expr {[dict exists $increment net] ? [dict get $increment net] : \
        "[dict get $increment cell] [dict get $increment pins]"}]]
}
puts $file "address bit 6: [llength [dict get $plan address6_loads]] decode loads moved"
puts $file "\nWorst slack in ps on extracted parasitics, by round"
puts $file [format "%-8s %-14s %10s %10s" round scene setup hold]
set round 0
foreach slacks $timing_rounds {
    incr round
    dict for {scene sides} $slacks {
        puts $file [format "%-8d %-14s %10.1f %10.1f" $round $scene [dict get $sides max] [dict get $sides min]]
    }
}
puts $file "\nCells added by kind"
dict for {master count} $kinds { puts $file [format "  %-24s %3d" $master $count] }
puts $file "\nNets with changed pins"
foreach name [lsort $rerouted] { puts $file "  $name" }
close $file
puts [exec head -20 $reports/eco_revision_c.txt]
