set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(DEF)
set block [ord::get_db_block]

# CONGESTION MARKERS
# CONGESTION names a congestion report of global routing; each crowded gcell edge is drawn as a marker.
if {[info exists ::env(CONGESTION)]} {
    set markers [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] Congestion $::env(CONGESTION)]
    puts "congestion markers: [$markers getMarkerCount]"
}

# PIN LABELS
# Pins are too small to see at this scale, so each group is named beside its pins.
set pin_groups {
    requests {req_*}
    responses {rsp_*}
    "APB, clock, TAP, scan" {apb_* clk rst_n tap_* test_mode scan_*}
}
set labels {}
dict for {label patterns} $pin_groups {
    set xs {}
    set ys {}
    foreach port [$block getBTerms] {
        foreach pattern $patterns {
            if {![string match $pattern [$port getName]]} continue
            set box [$port getBBox]
            lappend xs [ord::dbu_to_microns [$box xCenter]]
            lappend ys [ord::dbu_to_microns [$box yCenter]]
            break
        }
    }
    if {![llength $xs]} { error "no pins for $label" }
    lappend labels $label [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# CELLS OF AN ECO
# HIGHLIGHT names the cells to show, with the register file's cells beside them, in a window around them.
if {[info exists ::env(HIGHLIGHT)]} {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![string match $::env(HIGHLIGHT) [$inst getName]]} continue
        set box [$inst getBBox]
        lappend xs [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
        lappend ys [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]
    }
    if {![llength $xs]} { error "no cell matches $::env(HIGHLIGHT)" }
    set ::highlight_area [list [expr {[tcl::mathfunc::min {*}$xs] - 10}] [expr {[tcl::mathfunc::min {*}$ys] - 10}] \
        [expr {[tcl::mathfunc::max {*}$xs] + 10}] [expr {[tcl::mathfunc::max {*}$ys] + 10}]]
}

# VIEW
# The supply grid and the signal wires hide the cells at this scale, so cells, macros and blockages are drawn
# alone. Window cells are green, and the channels' read registers, comparators and key copies yellow.
proc draw {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set width [ord::dbu_to_microns [$die xMax]]
    set height [ord::dbu_to_microns [$die yMax]]
    foreach layer {V7 M8 V8 M9 V9 Pad} {
        gui::set_display_controls "Layers/$layer" visible false
    }
    foreach nets {Signal Clock Power Ground} {
        gui::set_display_controls "Nets/$nets" visible false
    }
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::set_display_controls "Misc/Scale bar" visible false
    set area [list 0 0 $width $height]
    if {[info exists ::markers]} {
        gui::select_marker_category $::markers
    } elseif {[info exists ::env(HIGHLIGHT)]} {
        select -type Inst -name "u_regfile.*" -highlight 0
        select -type Inst -name $::env(HIGHLIGHT) -highlight 1
        set area $::highlight_area
    } else {
        select -type Inst -name "u_pipeline.u_window.*" -highlight 0
        foreach name {u_pipeline.u_way0.* u_pipeline.g_way* u_pipeline.g_channel_key*} {
            select -type Inst -name $name -highlight 1
        }
    }
    foreach {label x y} $::labels {
        if {$x < 1.0} {
            gui::add_label [expr {$x + 1.0}] $y $label "left center" white 12
        } elseif {$x > $width - 1.0} {
            gui::add_label [expr {$x - 1.0}] $y $label "right center" white 12
        } else {
            gui::add_label $x [expr {$y + 1.0}] $label "bottom center" white 12
        }
    }
    save_image -area $area -width $::env(WIDTH) $::env(IMAGE)
}

# The README's picture stays under about 300 kB at this width.
if {![info exists ::env(WIDTH)]} { set ::env(WIDTH) 520 }
gui::show draw false
