include = ["signoff/montbard_ft_1250mhz.limits.toml", "signoff/montbard_ft.common.toml"]
name = "montbard_ft_1250mhz-revc"
design = "$revision/grade/design.json"
patience = 3

# The Makefile passes revision A's build folder with -D build=..., the start's with -D base=... and the
# revision's with -D revision=...
[vars]
build = "build/g1250"
base = "build/g1250"
revision = "build/g1250_revc"

# The synthesized netlist is that of the patched RTL (make revision-synth REVISION=c).
[files]
synth = "$revision/synth/montbard_ft.v"
def = "$revision/results/asap7/montbard_ft/base/6_final.def"
gds = "$revision/results/asap7/montbard_ft/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["$build/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$build/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["$build/constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["$build/constraints/bist.sdc"]

# FUNCTIONAL ECO
# Revision C adds the counters' clearing reads to the grade's revision A routed database: new cells in free
# sites, their nets and the nets whose pins moved routed again, then the IDCODE version set to 3. No start cell
# moves or goes, and no flop is added, so the clock tree and scan chains stay as they are.
[frozen]
start = "$base/results/asap7/montbard_ft/base/6_final.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "revision C is a functional ECO on the 1.25 GHz grade's revision A routed database"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# The trial of flow/clearing_read_eco.tcl on the grade's revision A added 45 cells (13 of address decode and
# mapping, 7 strobes, 7 zeroing gates with 7 inverters, 7 restart gates and 4 increment gates) and routed 121 nets
# again: 89 whose pins changed and 32 neighbours that the router took up. The layout repeats, so the goals are the
# trial's.
[[goal]]
figure = "cells_added"
max = 45

[[goal]]
figure = "nets_rerouted"
max = 121

# FAULTS
# The ECO run again with the lookup counter left as it was. Its netlist then differs from the patched RTL's.
[[fault]]
name = "eco_counter_left"
build = "make GRADE=1250 revision-layout REVISION=c BUILD=$build REVISION_BASE=$base REVISION_BUILD=$revision REVISION_ECO_SCRIPT=tests/cases/eco_counter_left.tcl -o $base/results/asap7/montbard_ft/base/6_final.gds"
fails = "equiv"
needs = ["$base/results/asap7/montbard_ft/base/6_final.odb", "$base/results/asap7/montbard_ft/base/6_final.v", "$base/results/asap7/montbard_ft/base/6_final.def", "$build/results/asap7/montbard_ft/base/6_final.sdc", "$build/reports/asap7/montbard_ft/base/scan_chains.txt"]

# One start cell of the final layout moved by a site
[[fault]]
name = "eco_start_cell_moved"
build = "python3 tests/cases/move_start_cell.py $base/results/asap7/montbard_ft/base/6_final.def $revision/results/asap7/montbard_ft/base/6_final.def"
fails = "frozen"
needs = ["$base/results/asap7/montbard_ft/base/6_final.def", "$revision/results/asap7/montbard_ft/base/6_final.def"]

# HAND-OFF VIEWS
# The LEF equals release 1.4's, since pins, outline and blockages are kept. The timing models are the
# revision's own.
[[rebuilt]]
committed = "views/montbard_ft.lef"
built = "$revision/views/montbard_ft.lef"

[[rebuilt]]
committed = "views/1250mhz_revc/montbard_ft_*.lib"
built = "$revision/views/montbard_ft_*.lib"
