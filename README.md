# montbard-ft

montbard-ft is the flow table of a router line-card forwarding chip, one instance per 400 Gb/s port group. It takes
an IPv4 five-tuple key on a valid/ready port and answers with the flow index of the entry that holds it, learning the
key on request. The table is d-left hashed over four sub-tables of 256 two-way buckets, with a 256-entry chain bank
for overflow, nine 256x128 SRAM macros in all. An in-flight window keeps learns that are not yet written visible to
the requests behind them. APB carries configuration, hash seeds, counters and indirect entry access; a TAP and
memory BIST serve production test. The block is implemented flat in ASAP7 at 1.125 GHz with full scan and clock
gating.

![cells of the routed layout of revision A, commit e76c512: macros, channel logic (yellow), window (green), drawn by make route-picture](doc/layout_route.png)

Release 1.3 holds two revisions of the hardened block. Revision A is built from the RTL and reads IDCODE
`32'h14d46001` (version 1, manufacturer 0); revision B is a metal-only ECO on revision A's routed database that
reads `32'h24d46001` (version 2). The version and the manufacturer code are programmable in metal (Specification,
sections Identification code and Revisions; Integration notes, section Revisions).

## Targets and results

Figures of revision A come from the whole sign-off of commit 6720551 with `--record` (record
`runs/r22_metal_idcode.rst`), whose layout differs from the released one in fill alone, and from the project's
final checks; figures of revision B from the whole sign-off of its configuration with `--record`. The release
sign-off of commit 31d3ab1 from a clean checkout held every recorded figure of both within 2%. Slack and
power through the SRAM macros rest on their typical-only timing model and are estimates.

| target | specification | revision A | revision B | source |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 889 ps, setup slack >= 0 | +32.9 ps (worst of all modes) | +32.9 ps, every mode equal to A's | sign-off `slack` |
| hold at FF and SS, every mode | >= 0 | +15.0 ps (FF) | +15.0 ps (FF) | sign-off `slack` |
| throughput, one learn per 16 lookups | >= 900 per mille | 941 | 941 | bench `+test=workload` |
| lookup rate | 1000 per mille | 1000 | 1000 | bench `+test=lookup_rate` |
| main-table hit latency | <= 7 cycles | 7 (every hit) | 7 | bench `+test=latency` |
| chain step | <= 2 cycles | 2 | 2 | bench `+test=chain` |
| BIST, March C- on nine macros | pass within 20,000 cycles, on the final netlist | 5,410 cycles; passes in gate simulation, and six planted faults give exactly their macros' fail bits | 5,410 cycles | bench `+test=bist`, `+test=bist_fault`, sign-off `gatesim` |
| IDCODE | version and manufacturer programmable | `32'h14d46001` | `32'h24d46001` | bench `+test=tap`, `make tap-bist-check-final`, `make check-final-targets` |
| metal-only revision | no cell added, removed, moved or resized; no more rerouted nets than changed bits; nothing changed from V3 up | | 0 cells added, removed, moved or resized; 2 nets rerouted for 2 bits; 0 changes on base layers, pins, outline, clock tree and V3 to M9 | sign-off `frozen`, `goals` |
| static IR drop at the workload's power | <= 2.4% per rail | 1.30% VDD, 1.33% VSS (20 um bump pads assumed) | 1.30% VDD, 1.33% VSS | sign-off `ir` |
| SLVT share | <= 35% of cells | 4.3% | same cells | `make check-final-targets` |
| outline | 1.5:1 at 52% starting utilization, die at most 42,600 um2 | 1.500, 52.0%, 42,578 um2; die, core, pins and LEF held at release 1.2's | the same | `make check-floorplan`, sign-off `goals`, `rebuilt` |
| scan | 24 chains within one flop | 529 to 530 flops, 2 lockup latches | the same | `make scan-check-final` |
| routing | M1 to M7, a third of M7 reserved | no signal wire in the 9 bands (84.2 um of 252.7 um) | the same | `make check-final-targets` |
| global routing | no overflow | 3 tracks over the adjusted capacity on 3 edges, none short of tracks, after 6 of 30 extra passes (none after 4 on release 1.2) | not run again | layout log, `runs/r22_metal_idcode.rst` |
| cells | about 46,000 | 47,702 after synthesis, 57,419 placed | the same | sign-off `size`, `placement` |
| coverage | 90% lines and branches | 99.2%, 98.6% | 99.2%, 98.6% | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | sign-off `mutants` |
| power at the workload | | 80.6, 56.6 of it in the macros mW | 80.6, 56.6 of it in the macros mW | sign-off `power` |

## Status

Closed:

- **Metal-programmable IDCODE.** Each of the 15 bits of version and manufacturer code comes from its own pair of
  kit tie cells behind `ft_id_bit`, fixed in one group beside the TAP with its bit nets kept to M2 and M3 and its
  free sites kept from other cells (`runs/r22_metal_idcode.rst`). This is the one RTL change since the RTL freeze
  at commit ffd74a8, made in commit 31e0a19 because a hardened block cannot take a parameter at integration.
- **Revision B** is made by `flow/revision.tcl` on revision A's routed database: two nets moved and routed again
  in 2 s, with its own final database, GDS, netlist, SPEF and views in `build/revb`. Its sign-off configuration
  `signoff/montbard_ft_revb.toml` reads the RTL, testbench and documents patched by `eco/revision_b.patch`, and
  holds the layout to revision A's (frozen check, goals). A trial revision that moved 14 bits rerouted exactly its
  14 nets with no change from V3 up.
- **Timer correlation.** The ECO's 7.7 ps setup gap against sign-off and the timing models' extra hold on
  `req_valid` both came from the layout tool timing two inputs of one gate on one net as switching together;
  with that off (`tools/timer.tcl`) the ECO reads sign-off's slack within 0.1 ps, and the timing models match the
  block at every port and corner with no explained difference (`runs/r21_timer_correlation.rst`). The `tap_tms`
  difference had already gone; the derate explanation did not hold.
- **Release 1.3** is signed off: `make signoff` in a clean clone of commit 31d3ab1, with the lock beside it,
  built both revisions (the same final DEFs as the recorded builds, ea884c81277a and b13edf3389ac) and ended
  SIGNOFF PASS for `montbard_ft` (31 checks, 20 of 20 faults caught, record 23 of 23 within 2%) and for
  `montbard_ft-revb` (32 checks, its fault caught, record held), with the project's final checks passed on both, in
  48 minutes. The first release run, of commit cd694d4, failed one release-only fault whose patch no longer
  applied to the top's parameter list; 31d3ab1 mends the patch. Later commits change documents only.
- CI (`.ci/run`, which calls `make ci`) passed all 19 steps on a clean clone of commit 7ac0f68 with an empty HOME
  in 25 minutes, revision B's quick groups, ECO and TAP check included; later commits change documents, records
  and one fault patch.
- Releases 1.2, 1.1 and 1.0 were the layouts of commits 2000543, d19bc9a and f68fc62, signed off by the release
  sign-offs of commits f675c8c, 3970352 and 5c3fca7.
- The layout is repeatable: two clean builds give the same final DEF, netlist, views and reports byte for byte
  (`runs/r09_repeatable_layout.rst`, `runs/r17_release_signoff.rst`), and a build at four threads gave the same
  final DEF as one at eight (`runs/r22_metal_idcode.rst`).
- A post-route ECO on extracted parasitics repairs hold to 15 ps at both corners on every build
  (`runs/r11_post_route_eco.rst`), and extracts and times as sign-off does (`runs/r20_eco_parasitics.rst`,
  `runs/r21_timer_correlation.rst`).
- The hand-off views (GDS, LEF, Liberty at three corners, netlist, SPEF at three corners, SDC for four modes and the
  test access description) of both revisions come from `make` (listed in `doc/release.rst`). The LEF and Liberty
  views are committed in `views/` and held to each revision's rebuilt ones by sign-off.
- The die, core and pins are held at release 1.0's by `flow/outline.tcl`, generated from its LEF.
- `signoff/pending` is empty and therefore absent.

Open and known limits:

- Global routing ends with 3 tracks over the adjusted capacity on 3 scattered edges, none short of physical tracks,
  where release 1.2's layout ended with none; the first routes' overflow rose from 10,831 to 15,980 tracks with
  the pairs' layout. Detailed routing leaves no violation. Not traced.
- A manufacturer code of 0 names no manufacturer: a chip that ships needs a revision with its owner's code, made
  as the Integration notes say. The part number 0x4d46 is fixed in the logic.
- The bump map and its 20 um pad are assumed; a different package plan needs `scripts/bump_sources.py` again.
- Two mutants survive, argued in the review table (rows M1 and M2; row M3 argues a survivor of earlier runs).
  March C- with one data background misses a coupling fault between two bits of one word (row L5).
- Current density in the grid is not checked by sign-off or by the project. The stacks over the macros carry their
  supply through six cuts a via layer.
- The test access description's chain order follows the clock tree and is new in release 1.3; patterns must be
  made again from each revision's own description, since each captures its own IDCODE.
- Sign-off's `rtl` check (RTL against the synthesized netlist) leaves a few compare points to 20,000 random cycles
  as a note of a passing check (five in release 1.2, `u_pipeline.u_window.used[0]` to `[4]`). The project's own
  proof of the placed netlist against the RTL (`make equivalence`, in CI) ends EQUIVALENT with `scan_en` held at 0.
- The layout tool's other timed steps (repair during the tree and routing, the final report) still time shared
  gate inputs together, on the pessimistic side; not measured.

## Project checks

Sign-off does not trace scan chains, simulate netlists from X, measure the floorplan targets or compare the views
with the block, so short scripts of the project cover them. Each was seen to fail on a broken input, and for every
check but the two ECOs' own checks and the timing excerpt, sign-off plants such an input again as a `[[fault]]` in
every release run.

| check | what it holds | failing input it was seen to reject |
|---|---|---|
| `scripts/check_floorplan.py` | aspect, utilization at the floorplan, keep-outs, pin sides, macro order and orientation, 24 chains within one flop, routing layers, the M7 bands | `tests/cases/floorplan_bad.def` (37 misses) |
| `flow/check_place.tcl` (`make check-place`) | in every mode: no unmatched constraint or unconstrained endpoint, legal placement, legal macros, connected supplies | the six faults of `tests/cases/break_layout.tcl`, `tests/cases/sdc_unmatched`, `tests/cases/sdc_unconstrained` |
| `scripts/scan_shift_check` | every chain shifts as the test access description says, cell by cell; every macro enable low in shift | a netlist with one flop bypassed, and one with a macro enable tied high (`tests/cases/break_scan.py`); descriptions with a chain length, order or polarity wrong (`tests/cases/break_description.py`) |
| `scripts/tap_bist_check` | the TAP's registers and IDCODE as described, BIST through the TAP and through APB within the described cycles, with the described result bits | a description with one IDCODE bit flipped or a BIST limit of 5,000 (`tests/cases/break_description.py`), a macro with a stuck bit (`tests/cases/break_macro.py`) |
| `scripts/reset_x_check` | no control output unknown after the stated reset sequence, from all X | the same sequence without the TAP reset |
| `flow/check_shift_exception.tcl` | every endpoint of the shift-mode exceptions is a scan flop or gate enable that `scan_en` deselects | the shift constraints with `scan_en` cased to 0 |
| `scripts/check_final_targets.py` | SLVT share, no signal wire in the M7 bands, the longest chain reported by SCAN_CTRL, the IDCODE pairs (30 fixed cells, each bit on one cell, bit nets on M1 to M3) and the version and manufacturer they give | the RTL's chain length left at its placeholder; a bit net with an M4 segment (`tests/cases/break_id_nets.py`) |
| `flow/revision.tcl` (`make revision`) | the ECO refuses a manufacturer code ending in 0x7F (or in 0 under a bank), and stops on a pair whose bit is on neither cell or joins both | codes 0x7ff, 0x080, 0x07f; `tests/cases/break_pair.tcl`; a revision with one bit left on its old cell fails sign-off `equiv` (fault `revision_bit_left`) |
| `scripts/check_timing_model.py` (`make check-timing-model`) | each corner's Liberty view against the flat routed block, port by port, within 5 ps or an explained bound | a slow view with one arc removed (`tests/cases/break_views.py`) |
| `scripts/read_back_sdc.tcl` (`make check-views-sdc`) | each written SDC stands alone and reads back with the netlist and SPEF without a warning | an SDC that sources a file (`tests/cases/break_views.py`) |
| `flow/eco.tcl` (`make eco`) | the ECO stops on a missing corner, missing parasitics, a failed extraction or routing violations | `tests/cases/eco_spef_fault.tcl`, a run with one corner, a run with `VIEW_EXE=false` |
| `flow/report_paths.tcl` (`make timing-excerpt`) | every worst path of every mode and corner falls in a class | `tests/cases/excerpt_unclassed.tcl` |

## Building

| command | what it does |
|---|---|
| `make` | the layout and every hand-off view of revision A, into `build/flow` and `build/flow/views`, and revision B's, into `build/revb` |
| `make revision` | a revision by metal-only ECO on revision A's routed database (`REVISION`, `REVISION_VERSION`, `REVISION_MANUFACTURER`; revision B by default) |
| `make ci` | the CI steps (also `.ci/run`): the quick sign-off groups of both configurations, the flow with its checks, the early sign-off, the equivalence proof, the views and their checks, the released views against the rebuilt ones, revision B and its TAP check |
| `make signoff` | the release sign-off of revision A and of revision B (`signoff/montbard_ft.toml`, `signoff/montbard_ft_revb.toml`) and the project's final checks on each |
| `make synth`, `make place`, `make global-route`, `make route`, `make eco`, `make final` | synthesis and the layout stages |
| `make views`, `make release-views` | the hand-off views, and the copy of the LEF and Liberty views into `views/` |
| `make timing-excerpt`, `make cell-count` | the classed worst paths of every mode and corner, and the cell count by kind at every stage |
| `make route-picture` | the picture above |
| `make model` | the Murphi protocol models (outside CI; needs Debian's `rumur`) |
| `make test-model` | unit tests of the Python reference model |

The tools the project needs are the machine's `signoff` command, which is the project's sign-off, Verilator,
OpenROAD with OpenROAD-flow-scripts and the ASAP7 platform, OpenSTA, Yosys, KLayout with its Python module, Python 3
with pytest, and the synthesis, layout, simulation and equivalence tools listed with their versions in
`tools/README.rst`. `build/` is created by the first run and never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `models/` | simulation models of the SRAM macro, the clock gate and the tie cells |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the Murphi protocol models |
| `constraints/` | SDC for the modes `func`, `shift`, `capture` and `bist`, and for the flow |
| `flow/` | flow settings, floorplan generation, power grid, placement, scan, ECO and view scripts |
| `tools/` | the tool layer: synthesis script, tool invocations, versions |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configurations of revisions A and B, their shared settings, the specification's limits and the faults that sign-off plants |
| `eco/` | the patch of each revision to the RTL, testbench and documents |
| `views/` | the released LEF and Liberty views, written by `make views` and copied by `make release-views` |
| `doc/` | specification, interface, design review, models, test access, integration notes, release contents |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | the reference model's tests, bad inputs of the project's checks, and the faults' patches |
