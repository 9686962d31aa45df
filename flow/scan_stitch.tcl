# SCAN STITCH
# Stitches the scan flops into 24 chains in placement order after the first global placement. Falling-edge
# flops lead the first chain straight from scan_in, the clock domains follow one another so that few chains
# cross, and each crossing inside a chain gets a DLLx1 lockup latch on the launching clock.
set block [ord::get_db_block]
set db [ord::get_db]
set chains 24
set lockup [$db findMaster DLLx1_ASAP7_75t_L]
set out_buffer [$db findMaster BUFx2_ASAP7_75t_L]

proc ::scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc ::scan_input_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    return ""
}

# The clock port behind a clock pin, through clock gates, buffers and inverters
proc ::scan_clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set port [::scan_input_port $net]
        if {$port ne ""} { return $port }
        set driver [::scan_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    error "no clock port behind [[$iterm getInst] getName]"
}

# A synchronizer's first stage: its D comes from a port or from a flop of another domain, through buffers and
# inverters only.
proc ::scan_first_stage {inst domain} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        if {[::scan_input_port $net] ne ""} { return 1 }
        set driver [::scan_driver $net]
        if {$driver eq ""} { return 0 }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match SDF* $master]} {
            return [expr {[::scan_clock_source [$source findITerm CLK]] ne $domain}]
        }
        if {![regexp {^(BUF|INV|HB)} $master]} { return 0 }
        set net [[$source findITerm A] getNet]
    }
    return 0
}

# FLOPS
set core [$block getCoreArea]
set band_height [expr {([$core yMax] - [$core yMin]) / $chains}]
set heads {}
set domains [dict create tap_tck {} apb_pclk {} clk {}]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master]} continue
    set domain [::scan_clock_source [$inst findITerm CLK]]
    if {![dict exists $domains $domain]} { error "[$inst getName] is clocked from $domain" }
    lassign [$inst getLocation] x y
    set band [expr {($y - [$core yMin]) / $band_height}]
    set key [expr {$band % 2 ? -$x : $x}]
    set entry [list $band $key $inst $domain]
    if {[string match SDFL* $master]} {
        lappend heads $entry
    } else {
        dict lappend domains $domain $entry
    }
}

# Falling-edge flops first, then each domain in serpentine order over the core
set order {}
foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $heads]] { lappend order [lrange $entry 2 3] }
dict for {domain entries} $domains {
    set sorted [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 $entries]] { lrange $entry 2 3 }]

    # A domain's last flop may feed a lockup latch into the next domain, which a synchronizer's first stage must
    # not do, so the last flop that is no first stage moves to the end.
    set last [llength $sorted]
    while {$last > 0 && [::scan_first_stage [lindex $sorted $last-1 0] $domain]} { incr last -1 }
    if {$last == 0} { error "every $domain scan flop is a synchronizer's first stage" }
    set order [concat $order [lreplace $sorted $last-1 $last-1] [list [lindex $sorted $last-1]]]
}
set total [llength $order]
if {$total < $chains} { error "only $total scan flops for $chains chains" }
if {[llength $heads] > $total / $chains} { error "[llength $heads] falling-edge flops do not fit at the head of one chain" }

# CHAINS
# Lengths differ by at most one. A chain that would end on a synchronizer's first stage ends one flop earlier or later.
set segments {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$total / $chains + ($chain < $total % $chains)}]
    lappend segments [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length
}
for {set chain 0} {$chain < $chains} {incr chain} {
    set segment [lindex $segments $chain]
    lassign [lindex $segment end] tail domain
    if {![::scan_first_stage $tail $domain]} continue
    set swap [lindex $segment end-1]
    if {[::scan_first_stage [lindex $swap 0] [lindex $swap 1]]} { error "chain $chain ends in a synchronizer" }
    lset segment end $swap
    lset segment end-1 [list $tail $domain]
    lset segments $chain $segment
}

proc ::scan_port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc ::scan_place_near {inst anchor} {
    lassign [$anchor getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set latches 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set previous [::scan_port_net $block scan_in\[$chain\]]
    set previous_domain ""
    set previous_inst ""
    foreach element [lindex $segments $chain] {
        lassign $element inst domain
        if {$previous_domain ne "" && $domain ne $previous_domain} {
            set latch [odb::dbInst_create $block $lockup scan_lockup_${chain}_$latches]
            ::scan_place_near $latch $previous_inst
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            set previous [odb::dbNet_create $block scan_lockup_${chain}_${latches}_q]
            [$latch findITerm Q] connect $previous
            incr latches
        }
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan_qn]
            [$inst findITerm QN] connect $previous
        }
        set previous_domain $domain
        set previous_inst $inst
    }

    # The RTL ties scan_out low; its tie cell and any port buffer give way to a buffer from the chain's end.
    set port_net [::scan_port_net $block scan_out\[$chain\]]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { $iterm disconnect }
    }
    set buffer [odb::dbInst_create $block $out_buffer scan_out_buffer_$chain]
    ::scan_place_near $buffer $previous_inst
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
}

# The lockup latches and port buffers are new, so their supply pins are joined to the grid's nets here.
global_connect

# Tie cells and buffers that drive nothing any more. The IDCODE pairs are dont_touch: their spare cells stay.
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(TIEHI|TIELO|BUF)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} { set used 1 }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
            set removed 1
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}

# CHECK
# Each chain is walked again from its scan_in pin on the database, as the tester will shift it.
set visited [dict create]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    set domain ""
    set latched 0
    set rising_seen 0
    while 1 {
        set next {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && [string match DLL* $master]) || ($pin eq "A" && [string match scan_out_buffer_* [$inst getName]])} {
                lappend next $inst
            }
        }
        if {[llength $next] != 1} { error "chain $chain: [llength $next] scan loads on [$net getName]" }
        set inst [lindex $next 0]
        set master [[$inst getMaster] getName]
        if {[string match scan_out_buffer_* [$inst getName]]} {
            set port [::scan_port_net $block scan_out\[$chain\]]
            if {[[$inst findITerm Y] getNet] ne $port} { error "chain $chain does not end at scan_out\[$chain\]" }
            break
        }
        if {[string match DLL* $master]} {
            set latch_domain [::scan_clock_source [$inst findITerm CLK]]
            if {$latch_domain ne $domain} { error "chain $chain: lockup [$inst getName] on $latch_domain after $domain" }
            set latched 1
            set net [[$inst findITerm Q] getNet]
            continue
        }
        set flop_domain [::scan_clock_source [$inst findITerm CLK]]
        if {[string match SDFL* $master]} {
            if {$rising_seen || $latched} { error "chain $chain: falling-edge flop [$inst getName] is not at the head" }
        } else {
            set rising_seen 1
        }
        if {$domain ne "" && $flop_domain ne $domain && !$latched} { error "chain $chain: $domain to $flop_domain without a lockup latch" }
        if {$latched && $flop_domain eq $domain} { error "chain $chain: lockup latch inside $domain" }
        if {[dict exists $visited [$inst getName]]} { error "chain $chain: [$inst getName] is stitched twice" }
        dict set visited [$inst getName] $chain
        set domain $flop_domain
        set latched 0
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    lappend lengths $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {[dict size $visited] != $total} { error "[dict size $visited] of $total scan flops are in chains" }
if {$longest - $shortest > 1} { error "chain lengths differ by [expr {$longest - $shortest}]" }

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chains $chains"
puts $report "flops $total"
puts $report "lockup latches $latches"
puts $report "shortest $shortest"
puts $report "longest $longest"
for {set chain 0} {$chain < $chains} {incr chain} {
    puts $report "chain $chain [lindex $lengths $chain]"
}
close $report
puts "scan stitch: $total flops in $chains chains of $shortest to $longest, $latches lockup latches"
