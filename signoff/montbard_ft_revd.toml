include = ["signoff/montbard_ft_revd.limits.toml", "signoff/montbard_ft.common.toml"]
design = "$build/source/design.json"
patience = 3

# Revision D is built from its patched copy of the sources, which lies in its build folder (make revd-source).
# The Makefile passes the build folder with -D build=...
[vars]
build = "build/revd"

[files]
synth = "$build/synth/montbard_ft.v"
def = "$build/results/asap7/montbard_ft/base/6_final.def"
gds = "$build/results/asap7/montbard_ft/base/6_final.gds"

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

# FAULTS
# Each fault is planted in the copy of the project and its build that the sign-off makes. $build must therefore
# lie inside the project (build/flow, or a link there), because an absolute path would damage the real build.
# A make target whose prerequisites lead back to synthesis gets -o on its last built file, so that make never
# reruns the flow in the copy. A copy of a project over 3 GB holds the built files over 1 MB only where needs
# names them.

# Floorplan and scan targets
[[fault]]
name = "floorplan_bad"
build = "cp tests/cases/floorplan_bad.def $build/results/asap7/montbard_ft/base/2_1_floorplan.def && cp tests/cases/floorplan_bad.def $build/results/asap7/montbard_ft/base/3_place.def"
command = "make check-floorplan DESIGN_REVISION=d BUILD=$build -o $build/results/asap7/montbard_ft/base/3_place.def"
says = "FLOORPLAN CHECK FAIL (37 misses)"
needs = ["$build/results/asap7/montbard_ft/base/2_1_floorplan.def", "$build/results/asap7/montbard_ft/base/3_place.def"]

# Placement checks
[[fault]]
name = "layout_outside_core"
build = "make -f tests/faults/faults.mk BUILD=$build break-layout-outside_core"
command = "make check-place DESIGN_REVISION=d BUILD=$build -o $build/results/asap7/montbard_ft/base/3_place.odb"
says = "FAULT macro u_table1_way0.u_ram lies outside the core"
needs = ["$build/results/asap7/montbard_ft/base/3_place.odb"]

[[fault]]
name = "layout_off_grid"
build = "make -f tests/faults/faults.mk BUILD=$build break-layout-off_grid"
command = "make check-place DESIGN_REVISION=d BUILD=$build -o $build/results/asap7/montbard_ft/base/3_place.odb"
says = "signal pins off the M4 tracks"
needs = ["$build/results/asap7/montbard_ft/base/3_place.odb"]

[[fault]]
name = "layout_overlap"
build = "make -f tests/faults/faults.mk BUILD=$build break-layout-overlap"
command = "make check-place DESIGN_REVISION=d BUILD=$build -o $build/results/asap7/montbard_ft/base/3_place.odb"
says = "FAULT macros u_table1_way0.u_ram and u_table1_way1.u_ram overlap"
needs = ["$build/results/asap7/montbard_ft/base/3_place.odb"]

[[fault]]
name = "layout_orientation"
build = "make -f tests/faults/faults.mk BUILD=$build break-layout-orientation"
command = "make check-place DESIGN_REVISION=d BUILD=$build -o $build/results/asap7/montbard_ft/base/3_place.odb"
says = "FAULT macro u_table1_way0.u_ram faces u_table0_way1.u_ram across its pin edge"
needs = ["$build/results/asap7/montbard_ft/base/3_place.odb"]

[[fault]]
name = "layout_supply"
build = "make -f tests/faults/faults.mk BUILD=$build break-layout-supply"
command = "make check-place DESIGN_REVISION=d BUILD=$build -o $build/results/asap7/montbard_ft/base/3_place.odb"
says = "FAULT supply pin u_table1_way0.u_ram/VDD is not connected"
needs = ["$build/results/asap7/montbard_ft/base/3_place.odb"]

[[fault]]
name = "layout_placement"
build = "make -f tests/faults/faults.mk BUILD=$build break-layout-placement"
command = "make check-place DESIGN_REVISION=d BUILD=$build -o $build/results/asap7/montbard_ft/base/3_place.odb"
says = "FAULT illegal placement"
needs = ["$build/results/asap7/montbard_ft/base/3_place.odb"]

[[fault]]
name = "sdc_unmatched"
build = "cp tests/cases/sdc_unmatched/func.sdc constraints/func.sdc"
command = "make check-place DESIGN_REVISION=d BUILD=$build -o $build/results/asap7/montbard_ft/base/3_place.odb"
says = "port 'rsp_flow_index[*]' not found"
needs = ["$build/results/asap7/montbard_ft/base/3_place.odb"]

[[fault]]
name = "sdc_unconstrained"
build = "cp tests/cases/sdc_unconstrained/func.sdc constraints/func.sdc"
command = "make check-place DESIGN_REVISION=d BUILD=$build -o $build/results/asap7/montbard_ft/base/3_place.odb"
says = "func: FAULT unconstrained endpoints"
needs = ["$build/results/asap7/montbard_ft/base/3_place.odb"]

# Checks of the routed design
[[fault]]
name = "scan_chain_bypass"
build = "python3 tests/cases/break_scan.py $build/results/asap7/montbard_ft/base/6_final.v $build/results/asap7/montbard_ft/base/6_final.v --fault chain"
command = "make scan-check-final DESIGN_REVISION=d BUILD=$build -o $build/views/montbard_ft_test_access.json"
says = "scan shift: FAIL"
release = true
needs = ["$build/results/asap7/montbard_ft/base/6_final.v", "$build/views/montbard_ft_test_access.json"]

[[fault]]
name = "scan_macro_enable"
build = "python3 tests/cases/break_scan.py $build/results/asap7/montbard_ft/base/6_final.v $build/results/asap7/montbard_ft/base/6_final.v --fault enable"
command = "make scan-check-final DESIGN_REVISION=d BUILD=$build -o $build/views/montbard_ft_test_access.json"
says = "u_chain.u_ram enabled during shift"
release = true
needs = ["$build/results/asap7/montbard_ft/base/6_final.v", "$build/views/montbard_ft_test_access.json"]

[[fault]]
name = "description_idcode"
build = "python3 tests/cases/break_description.py $build/views/montbard_ft_test_access.json $build/views/montbard_ft_test_access.json --fault idcode"
command = "make tap-bist-check-final DESIGN_REVISION=d BUILD=$build -o $build/views/montbard_ft_test_access.json"
says = "TAP and BIST: FAIL"
release = true
needs = ["$build/results/asap7/montbard_ft/base/6_final.v", "$build/views/montbard_ft_test_access.json"]

[[fault]]
patch = "tests/faults/reset_without_tap.patch"
command = "make reset-check-final DESIGN_REVISION=d BUILD=$build"
says = "UNKNOWN tap_tdo_en is unknown after reset"
release = true
needs = ["$build/results/asap7/montbard_ft/base/6_final.v"]

[[fault]]
patch = "tests/faults/shift_scan_en_low.patch"
command = "make check-shift-exception DESIGN_REVISION=d BUILD=$build -o $build/results/asap7/montbard_ft/base/6_final.gds"
says = "FAULT "
release = true
needs = ["$build/results/asap7/montbard_ft/base/6_final.odb", "$build/results/asap7/montbard_ft/base/6_final.v"]

# Revision D's RTL is its patched copy, so the chain length is left at its placeholder there.
[[fault]]
name = "chain_length_placeholder"
build = "patch -p1 -d $build/source < tests/cases/revd_chain_length_placeholder.patch"
command = "make check-final-targets DESIGN_REVISION=d BUILD=$build -o $build/results/asap7/montbard_ft/base/3_place.def -o $build/results/asap7/montbard_ft/base/6_final.gds"
says = "MISS SCAN_CHAIN_LENGTH 0,"
release = true
needs = ["$build/results/asap7/montbard_ft/base/3_place.def"]

[[fault]]
name = "idcode_net_layer"
build = "python3 tests/cases/break_id_nets.py $build/results/asap7/montbard_ft/base/6_final.def $build/results/asap7/montbard_ft/base/6_final.def"
command = "make check-final-targets DESIGN_REVISION=d BUILD=$build -o $build/results/asap7/montbard_ft/base/3_place.def -o $build/results/asap7/montbard_ft/base/6_final.gds"
says = "MISS IDCODE bit net"
release = true
needs = ["$build/results/asap7/montbard_ft/base/3_place.def", "$build/results/asap7/montbard_ft/base/6_final.def", "$build/reports/asap7/montbard_ft/base/scan_chains.txt"]

# Checks of the released views
[[fault]]
name = "timing_model_arc"
build = "python3 tests/cases/break_views.py arc $build/views/montbard_ft_slow.lib $build/views/montbard_ft_slow.lib"
command = "make check-timing-model DESIGN_REVISION=d BUILD=$build CHECK_CORNERS=slow -o $build/views/montbard_ft_slow.lib -o $build/views/montbard_ft_func.sdc -o $build/views/montbard_ft_slow.spef -o $build/views/montbard_ft.v"
says = "timing model slow: FAIL"
release = true
needs = ["$build/views/montbard_ft_slow.lib", "$build/views/montbard_ft_func.sdc", "$build/views/montbard_ft_slow.spef", "$build/views/montbard_ft.v"]

[[fault]]
name = "view_sdc_source"
build = "python3 tests/cases/break_views.py sdc $build/views/montbard_ft_func.sdc $build/views/montbard_ft_func.sdc"
command = "make check-views-sdc DESIGN_REVISION=d BUILD=$build VIEW_MODES=func VIEW_CORNERS=slow -o $build/views/montbard_ft_func.sdc -o $build/views/montbard_ft_slow.spef -o $build/views/montbard_ft.v"
says = "the SDC sources a file"
release = true
needs = ["$build/views/montbard_ft_func.sdc", "$build/views/montbard_ft_slow.spef", "$build/views/montbard_ft.v"]

# Revision D's own fault: seed words that hold only through their gates, which the bench's clock-gate force check
# reads back (design review D1)
[[fault]]
name = "revd_seed_hold_gate"
build = "patch -p1 -d $build/source < tests/cases/revd_seed_hold_gate.patch"
fails = "bench:run/test=tap"

# HAND-OFF VIEWS
# The LEF abstract is release 1.0's, since outline, pins and pin order are kept. The timing models are revision D's
# own (make revd-release-views refreshes them).
[[rebuilt]]
committed = "views/montbard_ft.lef"
built = "$build/views/montbard_ft.lef"

[[rebuilt]]
committed = "views/revd/montbard_ft_*.lib"
built = "$build/views/montbard_ft_*.lib"
