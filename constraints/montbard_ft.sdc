# Times in ps, capacitances in fF. A mode file sets sdc_mode to func, shift, capture, bist or flow and sources
# this file from the project's root.

set shift [expr {$sdc_mode eq "shift"}]

# The core period of the grade. A grade's own mode files set it before sourcing this file.
if {![info exists core_period]} {
    set core_period 889
}

# CLOCKS
if {$shift} {
    # The tester drives all three clocks from one 10 ns source in shift, so they are timed together.
    create_clock -name clk -period 10000 [get_ports clk]
    create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
    create_clock -name tap_tck -period 10000 [get_ports tap_tck]
    set_clock_uncertainty -setup 27 [get_clocks clk]
    set_clock_uncertainty -setup 300 [get_clocks {apb_pclk tap_tck}]
} else {
    create_clock -name clk -period $core_period [get_ports clk]
    create_clock -name apb_pclk -period 4000 [get_ports apb_pclk]
    create_clock -name tap_tck -period 20000 [get_ports tap_tck]
    set_clock_uncertainty -setup 27 [get_clocks clk]
    set_clock_uncertainty -setup 120 [get_clocks apb_pclk]
    set_clock_uncertainty -setup 600 [get_clocks tap_tck]
}
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
switch $sdc_mode {
    func -
    bist {
        # Functional pins: scan off, requests accepted
        set_case_analysis 0 [get_ports test_mode]
        # Functional pins: scan off, requests accepted
        set_case_analysis 0 [get_ports scan_en]
    }
    shift {
        # Shift: request acceptance held off
        set_case_analysis 1 [get_ports test_mode]
        # Shift: chains connected
        set_case_analysis 1 [get_ports scan_en]
    }
    capture {
        # Capture: request acceptance held off
        set_case_analysis 1 [get_ports test_mode]
        # Capture: functional data into the flops
        set_case_analysis 0 [get_ports scan_en]
    }
    flow {}
    default { error "unknown mode $sdc_mode" }
}

# DRIVERS AND LOADS
# The timing models for integration are written without drivers (model.sdc), since a model counts the clock
# port's driver into every arc.
if {![info exists port_drivers]} {
    set port_drivers 1
}
if {$port_drivers && $shift} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
} elseif {$port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk rst_n req_valid req_key[*] req_tag[*] req_learn}]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {apb_pclk apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {tap_tck tap_tms tap_tdi scan_in[*] scan_en test_mode}]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# In shift the outputs and the TAP and scan inputs are tester channels at 40% of the 10 ns period, against the pin.
set tester_budget 4000

# CORE CLOCK AND RESETS
# Each reset is clocked by the domain of its synchronizer so that its paths are constrained at all.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock apb_pclk 0 [get_ports apb_presetn]
# rst_n and apb_presetn are asserted at any time and pass two-flop synchronizers, so they are bounded instead of timed
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
# No hold check on the asynchronous resets
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# REQUESTS
set request_inputs [get_ports {req_valid req_key[*] req_tag[*] req_learn}]
set request_outputs [get_ports req_ready]
if {$shift} {
    set_input_delay -clock clk 0 $request_inputs
    set_output_delay -clock clk -max $tester_budget $request_outputs
    set_output_delay -clock clk -min 0 $request_outputs
} else {
    # The parser sits across a channel, 450 ps away in both directions.
    set core_arrival [at_mean_arrival clk]
    set_input_delay {*}$core_arrival -max 450 $request_inputs
    set_input_delay {*}$core_arrival -min 0 $request_inputs
    set_output_delay {*}$core_arrival -max 450 $request_outputs
    set_output_delay {*}$core_arrival -min 0 $request_outputs
}

# RESPONSES
set response_outputs [get_ports rsp_*]
if {$shift} {
    set_output_delay -clock clk -max $tester_budget $response_outputs
    set_output_delay -clock clk -min 0 $response_outputs
} else {
    set_output_delay {*}$core_arrival -max 355 $response_outputs
    set_output_delay {*}$core_arrival -min 0 $response_outputs
}

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
if {$shift} {
    set_input_delay -clock apb_pclk 0 $apb_inputs
    set_output_delay -clock apb_pclk -max $tester_budget $apb_outputs
    set_output_delay -clock apb_pclk -min 0 $apb_outputs
} else {
    set apb_arrival [at_mean_arrival apb_pclk]
    set_input_delay {*}$apb_arrival -max 2000 $apb_inputs
    set_input_delay {*}$apb_arrival -min 0 $apb_inputs
    set_output_delay {*}$apb_arrival -max 2000 $apb_outputs
    set_output_delay {*}$apb_arrival -min 0 $apb_outputs
}

# TAP
# Tester pins at 40% of the TCK period, against the pin. TDO leaves on the falling edge.
set tap_inputs [get_ports {tap_tms tap_tdi}]
set tap_outputs [get_ports {tap_tdo tap_tdo_en}]
set tap_budget [expr {$shift ? $tester_budget : 8000}]
set_input_delay -clock tap_tck -max $tap_budget $tap_inputs
set_input_delay -clock tap_tck -min 0 $tap_inputs
set_output_delay -clock tap_tck -max $tap_budget $tap_outputs
set_output_delay -clock tap_tck -min 0 $tap_outputs

# SCAN AND TEST
# In shift and in the flow scan_in is timed against the pin, so that repair sees the hold of each chain's head
# behind the tree's latency as the tester does. scan_out reaches only the chains' ends and is timed at 40% of
# the core period from the registers' mean clock arrival outside shift.
set scan_inputs [get_ports scan_in[*]]
set scan_outputs [get_ports scan_out[*]]
set scan_budget [expr {$shift ? $tester_budget : round(0.4 * $core_period)}]
if {$shift || $sdc_mode eq "flow"} {
    set_input_delay -clock clk -max $scan_budget $scan_inputs
    set_input_delay -clock clk -min 0 $scan_inputs
} else {
    set_input_delay -clock clk 0 $scan_inputs
    # scan_en is 0 here, so scan_in reaches only the chain heads' deselected SI pins and is bounded as a static pin.
    set_max_delay $core_period -ignore_clock_latency -from $scan_inputs
    # No hold check on scan_in outside shift
    set_false_path -hold -from $scan_inputs
}
if {$shift} {
    set scan_output_clock {-clock clk}
} else {
    set scan_output_clock $core_arrival
}
set_output_delay {*}$scan_output_clock -max $scan_budget $scan_outputs
set_output_delay {*}$scan_output_clock -min 0 $scan_outputs
if {$sdc_mode eq "flow"} {
    # The flow leaves test_mode and scan_en free so that shift paths are built and repaired too.
    set_input_delay -clock clk 0 [get_ports {test_mode scan_en}]
    # test_mode is a static pin that the TAP reads through a synchronizer. scan_en is static too: it changes only
    # between shift and capture, 4 ns after a rising edge of the 10 ns shift clocks, and settles before the next
    # (Interface, Ports; Integration notes, Scan and TAP). Both are bounded to one core period from the pin, well
    # inside the 6 ns that the shift timing leaves scan_en before the next edge.
    set_max_delay $core_period -ignore_clock_latency -from [get_ports {test_mode scan_en}]
    # No hold check on the static test pins. A change of scan_en comes 4,000 ps after the edge, and the latest
    # clock arrival at a flop or clock gate is under 400 ps at SS, so hold holds by more than 3.5 ns.
    set_false_path -hold -from [get_ports {test_mode scan_en}]
}

# SCAN FLOP DATA PINS IN SHIFT
# scan_en is held at 1 in shift, so every scan flop loads SI and none captures its D pin, and every clock gate's
# test enable is 1, so the gate passes each edge whatever its enable. flow/check_shift_exception.tcl proves on
# the final database that every scan flop's SE is driven from scan_en through buffers and inverters and is 1
# here, and that every clock gate's SE is 1.
if {$shift} {
    set scan_data_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == D"]
    set gate_enable_pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]
    # The request and APB inputs feed only D pins, which shift never samples, so they are bounded as static pins
    # there. Clock-gate enables stay in the list, so that a later change that reaches one is bounded too.
    set_max_delay $core_period -ignore_clock_latency -from [concat $request_inputs $apb_inputs] -to [concat $scan_data_pins $gate_enable_pins]
    # No hold check from the request and APB inputs in shift
    set_false_path -hold -from [concat $request_inputs $apb_inputs] -to [concat $scan_data_pins $gate_enable_pins]
    foreach clock {clk apb_pclk tap_tck} {
        set capture_data_pins [get_pins -of_objects [all_registers -clock $clock -cells -edge_triggered] -filter "lib_pin_name == D"]
        # Paths between the clocks, which are asynchronous in every other mode, end at D pins here and are not sampled in shift.
        set_false_path -hold -from [get_clocks [lsearch -all -inline -not {clk apb_pclk tap_tck} $clock]] -to $capture_data_pins
    }
}

# CROSSINGS
# The three clocks are asynchronous outside shift. Each crossing passes a two-flop synchronizer or is held
# stable by a synchronized handshake, so it is bounded to one core period and has no hold check.
if {!$shift} {
    # Core to APB: acknowledge and read data
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
    # Core to APB: no hold check across the asynchronous crossing
    set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
    # APB to core: request and held command
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
    # APB to core: no hold check across the asynchronous crossing
    set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
    # Core to TAP: BIST status into the TAP's synchronizers
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tap_tck]
    # Core to TAP: no hold check across the asynchronous crossing
    set_false_path -hold -from [get_clocks clk] -to [get_clocks tap_tck]
    # TAP to core: update levels and held scan controls
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks tap_tck] -to [get_clocks clk]
    # TAP to core: no hold check across the asynchronous crossing
    set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks clk]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The macro has only a typical view, so it takes twice the standard derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
