# OVERFLOW LEFT BY THE ROUTER
# The router ends its extra passes once no gcell edge is short of physical tracks, and can leave a few edges a
# track over the adjusted capacity. Each round here moves the cells of the nets through such edges by one site,
# which has the incremental router route those nets again around the full edges, and legalizes them. The
# router's markers of the last route name the edges that are left and the nets through them.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc ::overflow_nets {block} {
    set category [$block findMarkerCategory "Global route"]
    if {$category eq "NULL"} { return {} }
    set names {}
    foreach kind [$category getMarkerCategories] {
        foreach marker [$kind getMarkers] {
            foreach source [$marker getSources] { lappend names [$source getName] }
        }
    }
    lsort -unique $names
}

set nets {}
for {set round 0} {1} {incr round} {
    set category [$block findMarkerCategory "Global route"]
    if {$category ne "NULL"} { odb::dbMarkerCategory_destroy $category }
    global_route -start_incremental
    set moved 0
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [$inst isFixed] || [$inst getPlacementStatus] eq "LOCKED"} continue
            lassign [$inst getLocation] x y
            $inst setLocation [expr {$x + (($round % 2) ? $site_width : -$site_width)}] $y
            incr moved
        }
    }
    if {$moved} { detailed_placement }
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_global_route_finish.rpt
    set nets [::overflow_nets $block]
    if {![llength $nets]} {
        puts "global route: no overflow after $round rounds"
        break
    }
    if {$round == 6} {
        puts "global route: overflow left after $round rounds"
        break
    }
    puts "global route: round [expr {$round + 1}] routes again [llength $nets] nets through edges over capacity"
}
check_placement
