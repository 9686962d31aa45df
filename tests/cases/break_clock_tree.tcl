# Writes a copy of the final database whose most loaded leaf buffer of the core clock is a BUFx2, for the clock
# tree check.
read_db $::env(DATABASE)
set block [ord::get_db_block]

set leaf ""
set most 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set loads [llength [[[$inst findITerm Y] getNet] getITerms]]
    if {$loads > $most} {
        set leaf $inst
        set most $loads
    }
}
if {$leaf eq ""} { error "no leaf buffer found" }

puts "[$leaf getName]: [[$leaf getMaster] getName] with [expr {$most - 1}] loads, now BUFx2_ASAP7_75t_L"
$leaf swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
write_db $::env(OUTPUT)
