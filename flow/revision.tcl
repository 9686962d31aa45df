set start [clock seconds]
set results $::env(RESULTS_DIR)
set version $::env(REVISION_VERSION)
set manufacturer $::env(REVISION_MANUFACTURER)

# TARGET
if {![string is integer -strict $version] || $version < 0 || $version > 15} { error "version $version is not 4 bits" }
if {![string is integer -strict $manufacturer] || $manufacturer < 0 || $manufacturer > 2047} {
    error "manufacturer $manufacturer is not 11 bits"
}

# Bits 6:0 of the field hold the manufacturer's code and bits 10:7 its bank. 0x7F is the continuation code and
# names no manufacturer; 0 is kept only as the placeholder of the whole field.
if {($manufacturer & 0x7f) == 0x7f} { error "manufacturer code [format 0x%03x $manufacturer] ends in 0x7f" }
if {$manufacturer != 0 && ($manufacturer & 0x7f) == 0} { error "manufacturer code [format 0x%03x $manufacturer] ends in 0" }

set targets {}
for {set index 0} {$index < 4} {incr index} {
    dict set targets u_tap.g_version\[$index\].u_bit [expr {($version >> $index) & 1}]
}
for {set index 0} {$index < 11} {incr index} {
    dict set targets u_tap.g_manufacturer\[$index\].u_bit [expr {($manufacturer >> $index) & 1}]
}

read_db $::env(REVISION_START)
set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)

# PAIRS
# Each pair has one net with a load, the bit's, on exactly one of its two cells.
set pairs {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^(u_tap\.g_\w+\[\d+\]\.u_bit)\.u_(high|low)$} $name -> wrapper cell]} continue
    dict set pairs $wrapper $cell $inst
}
if {[lsort [dict keys $pairs]] ne [lsort [dict keys $targets]]} { error "IDCODE pairs found: [lsort [dict keys $pairs]]" }

proc ::loads {net} {
    if {$net eq "NULL"} { return 0 }
    expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
}

proc ::pair_pins {cells} {
    list [[dict get $cells high] findITerm H] [[dict get $cells low] findITerm L]
}

proc ::bit_value {wrapper cells} {
    lassign [::pair_pins $cells] high low
    if {[$high getNet] ne "NULL" && [$high getNet] eq [$low getNet]} { error "$wrapper: both cells drive one net" }
    set on_high [expr {[::loads [$high getNet]] > 0}]
    set on_low [expr {[::loads [$low getNet]] > 0}]
    if {$on_high == $on_low} { error "$wrapper: the bit's net is on [expr {$on_high ? {both cells} : {neither cell}}]" }
    return $on_high
}

# A test case may leave one bit out (tests/cases/revision_bit_left.tcl).
if {[info commands ::skip_bit] eq ""} {
    proc ::skip_bit {wrapper} { return 0 }
}

# MOVES
# The bit's net goes to the other cell, and the spare net to the first, so that each pin keeps a net.
set moved {}
set lengths_before {}
global_route -start_incremental
dict for {wrapper target} $targets {
    set cells [dict get $pairs $wrapper]
    set value [::bit_value $wrapper $cells]
    if {$value == $target || [::skip_bit $wrapper]} continue
    lassign [::pair_pins $cells] high low
    set bit_net [expr {$value ? [$high getNet] : [$low getNet]}]
    set spare_net [expr {$value ? [$low getNet] : [$high getNet]}]
    foreach object [list $bit_net $spare_net [dict get $cells high] [dict get $cells low]] { $object setDoNotTouch 0 }
    $high disconnect
    $low disconnect
    if {$target} {
        $high connect $bit_net
        $low connect $spare_net
    } else {
        $low connect $bit_net
        $high connect $spare_net
    }
    foreach object [list $bit_net $spare_net [dict get $cells high] [dict get $cells low]] { $object setDoNotTouch 1 }
    set wire [$bit_net getWire]
    dict set lengths_before [$bit_net getName] [expr {$wire eq "NULL" ? 0 : [$wire getLength] / 1000.0}]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend moved [list $wrapper [$bit_net getName] $value $target]
}
global_route -end_incremental

# ROUTE
if {[llength $moved]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/6_0_revision_drc.rpt \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    set violations [drt::detailed_route_num_drvs]
    set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_0_revision_antennas.txt]
    if {$violations || $antennas} { error "the revision leaves $violations routing and $antennas antenna violations" }
}

# CHECK
dict for {wrapper target} $targets {
    set value [::bit_value $wrapper [dict get $pairs $wrapper]]
    if {$value != $target && ![::skip_bit $wrapper]} { error "$wrapper reads $value after the revision, not $target" }
}

set seconds [expr {[clock seconds] - $start}]
write_db $results/6_1_fill.odb

# RECORD
set file [open $::env(REPORTS_DIR)/revision.txt w]
puts $file "Revision of [file tail $::env(REVISION_START)]: version $version, manufacturer $manufacturer"
puts $file "bits moved [llength $moved], run time $seconds s"
puts $file [format "%-34s %-10s %5s %5s %12s %12s" pair net from to "wire before" "wire after"]
foreach entry $moved {
    lassign $entry wrapper name value target
    set wire [[$block findNet $name] getWire]
    puts $file [format "%-34s %-10s %5d %5d %9.2f um %9.2f um" $wrapper $name $value $target \
        [dict get $lengths_before $name] [expr {$wire eq "NULL" ? 0 : [$wire getLength] / 1000.0}]]
}
close $file
