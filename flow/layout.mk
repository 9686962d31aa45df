# CLOCK TREE
# Flops and clock buffers are LVT. The skew bound keeps the port registers near the mean, and the sink slew
# limit is the specification's clock slew, met at the slow corner. Only the three root nets get the double-spaced
# rule: the window's 25 gated trees start where their gates stand together, and double spacing on their upper
# levels crowded the gcells there (runs record Global routing, second part).
#
# Revision D builds its tree for power (CLOCK_TREE = power), and release 1.5.1's layouts keep their own tree.
# The leaves aim at 37.5 ps of slew in place of 28 ps, so each drives more registers, and no root cell is named,
# because the named one also went to the root of every gated tree.
CLOCK_TREE ?= $(if $(filter d,$(DESIGN_REVISION)),power,release)
ifeq ($(CLOCK_TREE),power)
export CTS_ARGS = -buf_list {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L \
	BUFx16f_ASAP7_75t_L} -max_skew 30 -max_sink_slew 60 -load_ratio 0.6 -apply_ndr root_only
export MACRO_DELAY_CELLS = BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
else
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
	-root_buf BUFx24_ASAP7_75t_L -max_skew 30 -max_sink_slew 60 -load_ratio 0.45 -apply_ndr root_only
endif

# The tree is built without timing repair. The hooks hang the macros on their own branch, read the constraints
# again so that the port budgets follow the tree, and then repair.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)cts_finish.tcl
export LAYOUT_SDC = $(abspath $(SDC_DIR))/flow.sdc

# TIMING REPAIR
# Times in ps. The hold margin comes on top of the constraints' hold uncertainty at both corners.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# ROUTING
# Routing stays on M2 to M7 from flow/config.mk, and the floorplan's M7 blockages hold the reservation. Global
# routing is judged before detailed routing starts, so the two are separate targets. Cells that drive one macro
# input are moved to their pin's row before the route, and nets through edges left over capacity are routed
# again after it (runs record The 1.25 GHz grade).
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)global_route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)global_route_finish.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)final_prepare.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)final_timing.tcl

# POST-ROUTE ECO
# Times in ps, repaired on extracted parasitics at both corners. Setup keeps the flow's margin: it moved by 28 ps
# between the second and third sign-off layouts, but the ECO measures each layout, and there its extracted setup
# at SS read 3 to 27 ps below sign-off's at every endpoint within 80 ps of failing.
export ECO_SETUP_SLACK_MARGIN = 0
# Hold is the flow's 10 ps and 5 ps more: repaired to 10 ps on estimated wires, those two layouts kept 0.3 and
# 5.4 ps at sign-off, and on extracted wires the third one's hold at FF read up to 4.6 ps above sign-off's, on
# the input ports' paths.
export ECO_HOLD_SLACK_MARGIN = 15
