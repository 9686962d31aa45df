# One corner's timing model of the routed block, in a session of its own so that no other corner's delays reach
# the model. The parasitics are those that sign-off extracts, and the constraints are the functional mode's
# without port drivers, since a model counts the clock port's driver into every arc.
foreach file $::env(LIB_FILES) { read_liberty $file }
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# Settings of the layout tool's own timer (tools/), so that it times paths as sign-off does
source $::env(TIMER_SETTINGS)

# TIMING MODEL
# Setup and hold arcs take the constraints' derates, but clock-to-output arcs stay nominal, so the chip's cell
# derates must reach the instance.
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/model.sdc
set_propagated_clock [all_clocks]
# The model carries the tree's latency from the port, not a source latency of the chip's.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name montbard_ft_$::env(CORNER) -cell_name montbard_ft $::env(VIEWS)/montbard_ft_$::env(CORNER).lib
