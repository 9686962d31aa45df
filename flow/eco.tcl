set start [clock seconds]
set ::eco_dir [file dirname [file normalize [info script]]]
set results $::env(RESULTS_DIR)

# MODES
# Each mode takes about 2 GB of memory at each corner. bist's constraints are func's, and sign-off timed no
# capture endpoint worse than func on caa13d8's layout, so func and shift stand for all four.
set modes {func shift}

# CORNERS
# Setup binds at the slow corner and hold at the fast one, so the repair needs both.
set corners $::env(CORNERS)
foreach corner {slow fast} {
    if {$corner ni $corners} { error "corner $corner is missing from CORNERS ($corners)" }
}
set libraries {}
foreach corner $corners {
    set files $::env([string toupper $corner]_LIB_FILES)
    if {![llength $files]} { error "corner $corner has no Liberty files" }
    dict set libraries $corner $files
}
set loaded {}
foreach file [concat {*}[dict values $libraries]] {
    if {$file in $loaded} continue
    read_liberty $file
    lappend loaded $file
}

read_db $results/5_route_pre_eco.odb
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(SET_RC_TCL)

# Settings of the layout tool's own timer (tools/), so that it times paths as sign-off does
source $::env(TIMER_SETTINGS)

# PARASITICS
# Extracted from the database written as DEF, by the program and script that extract the hand-off SPEF
# (flow/write_parasitics.tcl), which give sign-off's parasitics. The repair tool's own extraction gave 8.4% more
# net capacitance, so that hold read up to 1.6 ps better than sign-off's on the same layout. The platform's rules
# hold one model, so each corner's file carries the same values; each corner still reads its own, as sign-off does.
proc ::extract_corners {stem} {
    write_def $stem.def
    set log $stem.extract.log
    if {[catch {exec env DEF=$stem.def SPEF=$stem.spef LEF_FILES=$::env(ECO_EXTRACT_LEFS) \
            $::env(ECO_EXTRACT_EXE) -exit -no_init $::eco_dir/write_parasitics.tcl >& $log} error]} {
        error "extraction of $stem.def failed, see $log: $error"
    }
    if {![file exists $stem.spef] || [file size $stem.spef] == 0} { error "extraction wrote no $stem.spef, see $log" }
    foreach corner $::env(CORNERS) { ::copy_corner $stem.spef $stem.$corner.spef }
    file delete $stem.spef $stem.def
}

# A test case may stand in for the copy (tests/cases/eco_spef_fault.tcl).
if {[info commands ::copy_corner] eq ""} {
    proc ::copy_corner {from to} { file copy -force $from $to }
}

proc ::read_corners {stem} {
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        set corner [lindex [split $scene _] end]
        set file $stem.$corner.spef
        if {![file exists $file] || [file size $file] == 0} { error "no parasitics for corner $corner: $file" }
        read_spef -corner $scene $file
    }

    # Every driver with a load must be annotated. Unused outputs (the adders' CON pins) have no wire.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found \d+ unannotated drivers} $annotation]
        || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
        error "parasitics cover nets in part:\n$annotation"
    }
    set block [ord::get_db_block]
    set bare {}
    foreach line [lrange [split $annotation \n] 1 end] {
        set name [string map {\\ {}} [string trim $line]]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [$block findITerm $name]
        if {$pin eq "NULL"} { set pin [$block findBTerm $name] }
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
            lappend bare $name
        } elseif {[llength [[$pin getNet] getITerms]] + [llength [[$pin getNet] getBTerms]] > 1} {
            lappend bare $name
        }
    }
    if {[llength $bare]} { error "[llength $bare] loaded drivers have no parasitics, first [lindex $bare 0]" }
}

# One timing mode for each mode and corner, each with its own scene and parasitics.
foreach mode $modes {
    foreach corner $corners {
        set scene ${mode}_$corner
        set_mode $scene
        define_scene $scene -mode $scene -liberty [dict get $libraries $corner]
    }
}
::extract_corners $results/5_route_pre_eco
::read_corners $results/5_route_pre_eco

# Sign-off times each mode and corner in a session of its own, and the port budgets count from the register
# nearest that corner's mean clock arrival. The constraints find that register among the scenes that
# sta::scenes lists, so the list is narrowed to the scene being read, or the fast corner's ports would count
# from a register chosen for both corners.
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

# SLACK BEFORE
proc ::worst_slacks {} {
    set found {}
    foreach scene [sta::scenes] {
        foreach side {max min} {
            dict set found [$scene name] $side [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        }
    }
    return $found
}

set before [::worst_slacks]

# REPAIR
# Only new and resized cells are placed, and only their nets are routed again. The make rule adds the
# repair's options that keep other cells in place. A round's new wires are estimated while it repairs, so
# it can end short of the margins once they are extracted; up to three rounds are run.
set setup_margin $::env(ECO_SETUP_SLACK_MARGIN)
set hold_margin $::env(ECO_HOLD_SLACK_MARGIN)
set repair_args [expr {[info exists ::env(ECO_REPAIR_ARGS)] ? $::env(ECO_REPAIR_ARGS) : ""}]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
source $::env(FASTROUTE_TCL)
remove_fillers

proc ::cell_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
    }
    return $cells
}

proc ::net_snapshot {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    }
    return $nets
}

proc ::margins_met {slacks} {
    dict for {scene sides} $slacks {
        if {[dict get $sides max] < $::setup_margin || [dict get $sides min] < $::hold_margin} { return 0 }
    }
    return 1
}

set cells_before [::cell_snapshot]
set slacks $before
set rounds {}
set rerouted 0
for {set round 1} {$round <= 3 && ![::margins_met $slacks]} {incr round} {
    set cells [::cell_snapshot]
    set nets [::net_snapshot]
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin {*}$repair_args
    repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}$repair_args
    set repaired [::worst_slacks]
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name] || [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
            dict set changed $name 1
        }
    }
    if {![dict size $changed]} {
        global_route -end_incremental
        break
    }

    # Placement of new and resized cells, the others locked
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose

    # Wires of every net whose pins changed or moved
    dict for {name cell} [::cell_snapshot] {
        if {[dict exists $cells $name] && [lrange [dict get $cells $name] 1 2] ne [lrange $cell 1 2]} {
            dict set changed $name 1
        }
    }
    set touched 0
    dict for {name pins} [::net_snapshot] {
        set moved [expr {![dict exists $nets $name] || [dict get $nets $name] ne $pins}]
        foreach pin $pins {
            if {[dict exists $changed [string range $pin 0 [string last / $pin]-1]]} { set moved 1 }
        }
        if {!$moved} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr touched
    }
    global_route -end_incremental

    detailed_route {*}$route_args
    set antenna_rounds 0
    while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
        repair_antennas
        detailed_route {*}$route_args
        incr antenna_rounds
    }
    set violations [drt::detailed_route_num_drvs]
    set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.txt]
    if {$violations || $antennas} {
        error "round $round of the ECO leaves $violations routing and $antennas antenna violations"
    }

    ::extract_corners $results/5_route
    ::read_corners $results/5_route
    set slacks [::worst_slacks]
    lappend rounds [list $round [dict size $changed] $touched $repaired $slacks]
    incr rerouted $touched
}

# FILL
# The IDCODE group's keep-out is the only hard placement blockage. Fill is kept out of blockages, so the keep-out
# goes first: left empty, its sites cut the pairs' n-wells off the rows' taps.
set keepout 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getInstance] ne "NULL"} continue
    odb::dbBlockage_destroy $blockage
    incr keepout
}
if {!$keepout} { error "no IDCODE keep-out found before fill" }
puts "IDCODE keep-out: $keepout blockages removed before fill"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# SLACK AFTER
::extract_corners $results/5_route
::read_corners $results/5_route
set after [::worst_slacks]
set seconds [expr {[clock seconds] - $start}]
write_db $results/5_route.odb

# RECORD
set inserted {}
set resized {}
set removed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP)} $master]} continue
    if {![dict exists $cells_before $name]} {
        lappend inserted "$name $master"
    } elseif {[lindex [dict get $cells_before $name] 0] ne $master} {
        lappend resized "$name [lindex [dict get $cells_before $name] 0] $master"
    }
}
dict for {name cell} $cells_before {
    if {[$block findInst $name] eq "NULL"} { lappend removed "$name [lindex $cell 0]" }
}

proc ::worst_of {slacks corner side} {
    tcl::mathfunc::min {*}[lmap {scene sides} $slacks { if {![string match *_$corner $scene]} continue; dict get $sides $side }]
}

set file [open $::env(REPORTS_DIR)/eco.txt w]
puts $file "Post-route ECO of 5_route_pre_eco.odb on extracted parasitics, in [llength $modes] modes at [llength $corners] corners"
puts $file "margins: setup $setup_margin ps, hold $hold_margin ps"
puts $file "run time: $seconds s"
puts $file "cells inserted [llength $inserted], resized [llength $resized], removed [llength $removed]; nets routed again $rerouted"
puts $file "\nWorst slack in ps, all modes"
puts $file [format "%-10s %10s %10s %10s %10s" "" "setup SS" "hold SS" "setup FF" "hold FF"]
set rows [list before $before]
foreach entry $rounds {
    lassign $entry round count touched repaired extracted
    lappend rows "round $round" $repaired "routed" $extracted
}
lappend rows after $after
foreach {label slacks} $rows {
    puts $file [format "%-10s %10.1f %10.1f %10.1f %10.1f" $label [::worst_of $slacks slow max] [::worst_of $slacks slow min] \
        [::worst_of $slacks fast max] [::worst_of $slacks fast min]]
}
puts $file "(a round's first line is its repair before routing, on estimated new wires)"
set short [lmap {scene sides} $after {
    if {[dict get $sides max] >= $setup_margin && [dict get $sides min] >= $hold_margin} continue
    set scene
}]
puts $file [expr {[llength $short] ? "margins missed after the ECO in $short" : "margins met in every mode and corner"}]
foreach entry $rounds {
    lassign $entry round count touched
    puts $file "round $round: $count cells changed, $touched nets routed again, no routing or antenna violation"
}
puts $file "\nWorst slack in ps by mode and corner"
puts $file [format "%-16s %10s %10s %10s %10s" scene "setup" "" "hold" ""]
puts $file [format "%-16s %10s %10s %10s %10s" "" before after before after]
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    puts $file [format "%-16s %10.1f %10.1f %10.1f %10.1f" $scene [dict get $before $scene max] [dict get $after $scene max] \
        [dict get $before $scene min] [dict get $after $scene min]]
}
foreach {title lines} [list "Cells inserted" $inserted "Cells resized (before, after)" $resized "Cells removed" $removed] {
    puts $file "\n$title"
    foreach line $lines { puts $file "  $line" }
}
close $file
puts [exec head -30 $::env(REPORTS_DIR)/eco.txt]
