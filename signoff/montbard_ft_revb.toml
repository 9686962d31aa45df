include = ["signoff/montbard_ft.limits.toml", "signoff/montbard_ft.common.toml"]
name = "montbard_ft-revb"
design = "$revision/source/design.json"
patience = 3

# The Makefile passes revision A's build folder with -D build=...; the revision's lies beside it.
[vars]
build = "build/flow"
revision = "build/revb"

# The synthesized netlist is that of the patched RTL (make revision-synth).
[files]
synth = "$revision/synth/montbard_ft.v"
def = "$revision/results/asap7/montbard_ft/base/6_final.def"
gds = "$revision/results/asap7/montbard_ft/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# METAL-ONLY CHANGE
# Revision B moves the nets of IDCODE bits 28 and 29 to the other cells of their pairs, which are kept to M2
# and M3, so every cell, the fill, the clock tree, the pins and every layer from V3 up stay as in revision A.
[frozen]
start = "$build/results/asap7/montbard_ft/base/6_final.def"
keep = ["base_layers", "pins", "outline", "clock_tree"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "revision B is a metal-only ECO on revision A's routed database"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2

# FAULTS
# The ECO run again with version bit 1 (IDCODE bit 29) left on its old cell. Its netlist then differs from the
# patched RTL's.
[[fault]]
name = "revision_bit_left"
build = "make revision-layout BUILD=$build REVISION_SCRIPT=tests/cases/revision_bit_left.tcl -o $build/results/asap7/montbard_ft/base/6_final.gds"
fails = "equiv"
needs = ["$build/results/asap7/montbard_ft/base/6_final.odb", "$build/results/asap7/montbard_ft/base/6_final.sdc", "$build/results/asap7/montbard_ft/base/6_final.def", "$build/reports/asap7/montbard_ft/base/scan_chains.txt"]

# HAND-OFF VIEWS
# The LEF equals revision A's. The timing models are the revision's own, since its two moved wires change a few
# arcs of revision A's by up to 0.01 ps and one pin capacitance by 0.00002 fF.
[[rebuilt]]
committed = "views/montbard_ft.lef"
built = "$revision/views/montbard_ft.lef"

[[rebuilt]]
committed = "views/revb/montbard_ft_*.lib"
built = "$revision/views/montbard_ft_*.lib"
