# Each channel holds its macros' wrappers, read registers, comparators and key copy, as the floorplan plans it.
# Timing-driven placement otherwise pulls the outer channels' comparators into the window's part of the logic
# band, and their read buses then cross the macro row. The regions are fences for global placement only:
# flow/channel_release.tcl removes them before legalization, so that later buffers may use the channels too.
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu 1.0]
# Each fence reaches 6 um below the macro row, so that the drivers of the macros' inputs may stand at the channel's
# mouth, and the buses that all channels share (write data, address, key copies) may run between channels in the
# band rather than over the macros, where only M6 crosses.
set mouth [ord::microns_to_dbu 6.0]

proc is_register {inst} { string match {SDF*} [[$inst getMaster] getName] }

proc signal_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { return "" }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc clock_gate {flop} {
    set net [[$flop findITerm CLK] getNet]
    if {$net eq "NULL"} { return "" }
    set gate [driver $net]
    if {$gate ne "" && [string match ICG* [[$gate getMaster] getName]]} { return $gate }
    return ""
}

set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]

# CHANNELS
# A macro in R180 faces east: its channel reaches the next macro, which faces back in MX, or the core's edge.
set index 0
foreach macro $macros {
    if {[$macro getOrient] ne "R180"} continue
    set next [lindex $macros [expr {[lsearch $macros $macro] + 1}]]
    set facing [list $macro]
    set east [$core xMax]
    if {$next ne ""} {
        set east [expr {[[$next getBBox] xMin] - $halo}]
        if {[$next getOrient] eq "MX"} { lappend facing $next }
    }

    # Wrappers, the drivers of the macros' inputs, the registers on their read pins, the registers that the
    # comparators behind those read, and the clock gates of all these registers
    set members [dict create]
    foreach ram $facing {
        dict set members $ram 1
        set wrapper [lindex [split [$ram getName] .] 0]
        foreach inst [$block getInsts] {
            if {[string first "$wrapper." [$inst getName]] == 0} { dict set members $inst 1 }
        }
        foreach pin [$ram getITerms] {
            set net [signal_net $pin]
            if {$net eq ""} continue
            if {[$pin isInputSignal]} {
                set source [driver $net]
                if {$source ne ""} { dict set members $source 1 }
                continue
            }
            foreach load [$net getITerms] {
                set flop [$load getInst]
                if {![is_register $flop]} continue
                dict set members $flop 1
                foreach output [$flop getITerms] {
                    if {![$output isOutputSignal] || [signal_net $output] eq ""} continue
                    foreach compare [[$output getNet] getITerms] {
                        foreach input [[$compare getInst] getITerms] {
                            if {![$input isInputSignal] || [signal_net $input] eq ""} continue
                            set source [driver [$input getNet]]
                            if {$source ne "" && [is_register $source]} { dict set members $source 1 }
                        }
                    }
                }
            }
        }
    }
    dict for {inst _} $members {
        if {[is_register $inst]} {
            set gate [clock_gate $inst]
            if {$gate ne ""} { dict set members $gate 1 }
        }
    }

    # Logic fed by members alone: the comparators, their reduction to the hit and the BIST compare
    set added 1
    while {$added} {
        set added 0
        set loads {}
        dict for {inst _} $members {
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [signal_net $output] eq ""} continue
                foreach load [[$output getNet] getITerms] { lappend loads [$load getInst] }
            }
        }
        foreach inst [lsort -unique $loads] {
            if {[dict exists $members $inst] || [is_register $inst] || [[$inst getMaster] isBlock]} continue
            set inside 1
            foreach input [$inst getITerms] {
                if {![$input isInputSignal] || [signal_net $input] eq ""} continue
                set source [driver [$input getNet]]
                if {$source eq "" || ![dict exists $members $source]} {
                    set inside 0
                    break
                }
            }
            if {$inside} {
                dict set members $inst 1
                set added 1
            }
        }
    }

    # REGION
    set box [$macro getBBox]
    set region [odb::dbRegion_create $block channel_$index]
    odb::dbBox_create $region [expr {[$box xMax] + $halo}] [expr {[$box yMin] - $mouth}] $east [$core yMax]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region channel_$index]
    set count 0
    dict for {inst _} $members {
        if {[[$inst getMaster] isBlock]} continue
        $group addInst $inst
        incr count
    }
    puts "channel $index: [join [lmap ram $facing { $ram getName }] { and }], $count cells"
    incr index
}
if {$index != 5} { error "found $index channels east of R180 macros, expected 5" }
