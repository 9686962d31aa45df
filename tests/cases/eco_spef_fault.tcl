# Runs the post-route ECO with each corner's parasitics spoiled, which it must refuse. FAULT=partial keeps only
# the clock nets in each file, and FAULT=missing writes no file.
switch $::env(FAULT) {
    partial {
        proc ::copy_corner {from to} {
            set in [open $from]
            set out [open $to w]
            set names {}
            set head 1
            set keep 0
            while {[gets $in line] >= 0} {
                if {$head && [regexp {^\*(\d+) (\S+)$} $line -> id name]} { dict set names *$id $name }
                if {[regexp {^\*D_NET (\S+)} $line -> net]} {
                    set head 0
                    set name [expr {[dict exists $names $net] ? [dict get $names $net] : $net}]
                    set keep [string match clk* $name]
                }
                if {$head || $keep} { puts $out $line }
                if {$line eq "*END"} { set keep 0 }
            }
            close $in
            close $out
        }
    }
    missing { proc ::copy_corner {from to} { file delete $to } }
    default { error "unknown fault $::env(FAULT)" }
}
source flow/eco.tcl
