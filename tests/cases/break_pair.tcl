# A routed database with one IDCODE pair broken: FAULT=neither takes version[0]'s net off its cell, FAULT=both
# joins the spare cell's output to that net.
read_db $::env(DATABASE)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {$name eq "u_tap.g_version\[0\].u_bit.u_high"} { set high $inst }
    if {$name eq "u_tap.g_version\[0\].u_bit.u_low"} { set low $inst }
}
set bit_net [[$high findITerm H] getNet]
foreach object [list $high $low $bit_net [[$low findITerm L] getNet]] { $object setDoNotTouch 0 }
switch $::env(FAULT) {
    neither { [$high findITerm H] disconnect }
    both {
        [$low findITerm L] disconnect
        [$low findITerm L] connect $bit_net
    }
    default { error "unknown fault $::env(FAULT)" }
}
write_db $::env(OUTPUT)
