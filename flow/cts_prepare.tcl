# MACRO CLOCK PINS
# The macros' clock pins are taken off the clock net so that the tree builder balances registers alone.
# flow/cts_finish.tcl hangs them on a branch of their own, ahead of the registers. A macro whose clock comes
# through a clock gate hangs there by the gate's clock pin, and the gate is moved beside the macro's pin.
set block [ord::get_db_block]
set ::macro_clock_pins {}
set macro_gates 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {[$pin getNet] eq "NULL"} { error "macro [$inst getName] has no clock net" }
    set gate ""
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate ne ""} {
        set box [$pin getBBox]
        $gate setLocation [$box xMin] [$box yMin]
        set pin [$gate findITerm CLK]
        incr macro_gates
    }
    lappend ::macro_clock_pins [list [[$pin getInst] getName] [[$pin getMTerm] getName] [[$pin getNet] getName]]
    $pin disconnect
}
if {![llength $::macro_clock_pins]} { error "no macro clock pins found" }
if {$macro_gates} {
    detailed_placement
}
puts "clock tree: [llength $::macro_clock_pins] macro clock pins set aside, $macro_gates of them behind clock gates"

# CLOCK WIRES
# Clock nets are routed on the middle layers, so their estimate takes M5's resistance and capacitance; the
# platform's default is more than twice as resistive.
set_wire_rc -clock -layer M5

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate, so placement's repair must have built a buffer tree on it.
set level 0
set nets [list [[$block findBTerm scan_en] getNet]]
set enables 0
set widest 0
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            } else {
                incr enables
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    set nets $next
    incr level
}
puts "scan enable tree: $enables pins in $level levels, largest fanout $widest"
if {$widest > 64} { error "scan_en has a net of $widest loads: no buffer tree" }
