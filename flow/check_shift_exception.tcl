# Proves the reasons of the shift mode's hold exceptions on the final database: every scan flop's SE is driven
# from the scan_en port through buffers and an even number of inverters and is 1 in shift, every clock gate's SE
# is 1 in shift, and each endpoint that the request and APB inputs reach is a scan flop D pin or a gate enable.
# Run from the project's root.
foreach file $::env(LIB_FILES) { read_liberty $file }
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/shift.sdc

# The port behind a pin through buffers and inverters, with the count of inversions
proc ::enable_source {pin} {
    set inversions 0
    while 1 {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} { return [list "" $inversions] }
        set port [get_ports -quiet -of_objects $net]
        if {$port ne ""} { return [list [get_name $port] $inversions] }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} { return [list "" $inversions] }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[regexp {^(INV|CKINV)} $master]} {
            incr inversions
        } elseif {![regexp {^(BUF|HB)} $master]} {
            return [list "" $inversions]
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
}

set faults 0

# SCAN FLOPS
set flops [get_cells -filter "ref_name =~ SDF*"]
foreach cell $flops {
    set enable [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
    set value [sta::pin_sim_logic_value $enable]
    lassign [::enable_source $enable] source inversions
    if {$value ne "1" || $source ne "scan_en" || $inversions % 2} {
        puts "FAULT [get_full_name $cell]: SE $value from '$source' through $inversions inversions"
        incr faults
    }
}

# CLOCK GATES
set gates [get_cells -filter "ref_name =~ ICG*"]
foreach cell $gates {
    set value [sta::pin_sim_logic_value [get_pins -of_objects $cell -filter "lib_pin_name == SE"]]
    if {$value ne "1"} {
        puts "FAULT [get_full_name $cell]: SE $value"
        incr faults
    }
}

# ENDPOINTS OF THE REQUEST AND APB INPUTS
set ports [get_ports {req_valid req_key[*] req_tag[*] req_learn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set reached 0
foreach pin [get_fanout -from $ports -endpoints_only -flat] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set name [get_property $pin lib_pin_name]
    if {!(([string match SDF* $master] && $name eq "D") || ([string match ICG* $master] && $name eq "ENA"))} {
        puts "FAULT [get_full_name $pin]: reached from the request or APB inputs"
        incr faults
    }
    incr reached
}

puts "shift exceptions: [llength $flops] scan flops, [llength $gates] clock gates, $reached endpoints of the request and APB inputs, $faults faults"
if {$faults || ![llength $flops] || !$reached} { exit 1 }
