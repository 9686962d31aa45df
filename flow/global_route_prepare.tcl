# MACRO INPUT DRIVERS
# A cell that drives one macro input alone is moved to its pin's row before routing. Left at the channel's mouth,
# such drivers ran their wires up beside the pins, the channel's vertical tracks there ran short, and the wires
# climbed over the macro's edge instead and reached their pins with a hop on M6, the one layer that crosses the
# macros and is already full of buses between channels. A driver within 2 um of its pin's row stays, since its
# wire never leaves the pin's neighbourhood and moving it would only disturb timing.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_bottom [[$block getCoreArea] yMin]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
set reach [ord::microns_to_dbu 2.0]
set aligned 0
foreach macro $macros {
    foreach pin [$macro getITerms] {
        set net [$pin getNet]
        if {![$pin isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} continue
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
        }
        if {$source eq "" || [$source isFixed]} continue
        lassign [$pin getAvgXY] found pin_x pin_y
        lassign [$source getLocation] x y
        set target [expr {$core_bottom + int(floor(($pin_y - $core_bottom) / double($row_height))) * $row_height}]
        if {abs($target - $y) <= $reach} continue

        # Never onto a macro
        set width [[$source getMaster] getWidth]
        set clear 1
        foreach other $macros {
            set box [$other getBBox]
            if {$x < [$box xMax] && $x + $width > [$box xMin] && $target < [$box yMax] && $target + $row_height > [$box yMin]} {
                set clear 0
            }
        }
        if {!$clear} continue
        $source setLocation $x $target
        incr aligned
    }
}
puts "macro input drivers moved to their pins' rows: $aligned"

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement
