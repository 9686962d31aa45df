# montbard-ft

montbard-ft is the flow table of a router line-card forwarding chip, one instance per 400 Gb/s port group. It takes
an IPv4 five-tuple key on a valid/ready port and answers with the flow index of the entry that holds it, learning the
key on request. The table is d-left hashed over four sub-tables of 256 two-way buckets, with a 256-entry chain bank
for overflow, nine 256x128 SRAM macros in all. An in-flight window keeps learns that are not yet written visible to
the requests behind them. APB carries configuration, hash seeds, counters and indirect entry access; a TAP and
memory BIST serve production test. The block is implemented flat in ASAP7 at 1.125 GHz with full scan and clock
gating.

![cells of the routed layout of commit 2000543: macros, channel logic (yellow), window (green), drawn by make route-picture](doc/layout_route.png)

## Targets and results

Figures come from the whole sign-off of commit 2000543 with `--record`, which ended **SIGNOFF PASS** and wrote
`runs/signoff.csv` (record `runs/r20_eco_parasitics.rst`), and from the project's final checks on the same
build, unless the row says otherwise; the release sign-off of commit f675c8c from a clean checkout built the same
final DEF and held every recorded figure within 2%. Slack and power through the SRAM macros rest on their
typical-only timing model and are estimates.

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 889 ps, setup slack >= 0 | +38.6 ps (worst of all modes) | sign-off `slack` |
| hold at FF and SS, every mode | >= 0 | +15.0 ps (FF) | sign-off `slack` |
| throughput, one learn per 16 lookups | >= 900 per mille | 941 | bench `+test=workload` |
| lookup rate | 1000 per mille | 1000 | bench `+test=lookup_rate` |
| main-table hit latency | <= 7 cycles | 7 (every hit) | bench `+test=latency` |
| chain step | <= 2 cycles | 2 | bench `+test=chain` |
| BIST, March C- on nine macros | pass within 20,000 cycles, on the final netlist | 5,410 cycles; passes in gate simulation of both netlists, and six planted faults give exactly their macros' fail bits | bench `+test=bist`, `+test=bist_fault`, sign-off `gatesim` |
| static IR drop at the workload's power | <= 2.4% per rail | 1.30% VDD, 1.24% VSS (20 um bump pads assumed) | sign-off `ir` |
| SLVT share | <= 35% of cells | 4.2% | `make check-final-targets` |
| outline | 1.5:1 at 52% starting utilization, die at most 42,600 um2 | 1.500, 52.0%, 42,578 um2; die, core and pins held at release 1.0's | `make check-floorplan`, sign-off `goals` |
| scan | 24 chains within one flop | 529 to 530 flops, 2 lockup latches | `make scan-check-final` |
| routing | M1 to M7, a third of M7 reserved | no signal wire in the 9 bands (84.2 um of 252.7 um) | `make check-final-targets` |
| global routing | no overflow | none, after 4 of 30 extra passes (20 tracks after 6 on release 1.1, 1,438 after 11 on release 1.0, all 30 used on the first signed-off layout) | layout log, `runs/r19_global_route_third.rst` |
| cells | about 46,000 | 47,605 after synthesis, 56,973 placed | sign-off `size`, `placement` |
| coverage | 90% lines and branches | 99.2%, 98.6% | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 | sign-off `mutants` |
| power at the workload | | 80.2, 56.6 of it in the macros mW | sign-off `power` |

## Status

Closed:

- Global routing ends with **no overflow**, after 4 of its 30 extra passes (`runs/r19_global_route_third.rst`). The
  macro grid's via stacks had closed M6, the only layer that crosses a macro row, in a row every 4 um over each
  macro; they now hold two rows of three cuts on 216 nm straps, and the static drop fell with them.
- The design is **signed off and released as 1.2**: the release sign-off of commit f675c8c, run by `make signoff`
  from a clean checkout in 26 minutes, ended SIGNOFF PASS with 31 checks passed, all 19 faults of
  `signoff/montbard_ft.toml` caught and every figure within 2% of `runs/signoff.csv`, and the project's own final
  checks passed on the same build, whose final DEF (891b9257ab57) equals that of the recorded run of commit 2000543.
  Later commits change documents only.
- Release 1.2 keeps release 1.1's die, core, pins and LEF; its macro grid and post-route ECO are new, and so are its
  netlist, SPEF, timing models and the chain order of the test access description (`runs/r19_global_route_third.rst`,
  `runs/r20_eco_parasitics.rst`). Release 1.1 was the layout of commit d19bc9a, signed off by the release sign-off
  of commit 3970352.
- Release 1.1 kept release 1.0's die, core and pins (its LEF equals release 1.0's byte for byte), reordered the scan
  chains after the clock tree and had 7,228 fewer placed cells (`runs/r18_global_route_second.rst`). Release 1.0 was
  the layout of commit f68fc62, signed off by the release sign-off of commit 5c3fca7.
- CI (`.ci/run`, which calls `make ci`) passes all 16 steps on a clean clone of commit f675c8c with an empty HOME in
  about 19 minutes, the layout, the views and their checks included.
- The layout is repeatable: two clean builds give the same final DEF, netlist, views and reports byte for byte
  (`runs/r09_repeatable_layout.rst`, `runs/r17_release_signoff.rst`), and a build at six threads from placement on
  gave the same final DEF as one at eight (`runs/r18_global_route_second.rst`).
- A post-route ECO on extracted parasitics repairs hold to 15 ps at both corners on every build
  (`runs/r11_post_route_eco.rst`). It extracts as sign-off does, so sign-off reads the same hold at FF (+15.0 ps;
  14.3 ps when the ECO used the layout tool's extraction, which carries 8.4% more capacitance;
  `runs/r20_eco_parasitics.rst`).
- Each call of the flow's own make names the results it starts from as old files, so no stage is run again from
  inside a later one because a file is newer; such a rerun in a fresh clone had skipped the ECO
  (`runs/r20_eco_parasitics.rst`).
- The hand-off views (GDS, LEF, Liberty at three corners, netlist, SPEF at three corners, SDC for four modes and the
  test access description) come from `make views`. The LEF and Liberty views are committed in `views/` and held to
  the rebuilt ones by sign-off. The timing models match the flat block within 5 ps at every port and corner but one:
  `req_valid`'s hold at SS reads 5.9 ps more in the model, an explained difference on the pessimistic side.
- The die, core and pins are held at release 1.0's by `flow/outline.tcl`, generated from its LEF.
- RTL freeze is at commit ffd74a8. Later RTL changes need a reason from a report, a review or a failing test.
- `signoff/pending` is empty and therefore absent.

Open and known limits:

- The bump map and its 20 um pad are assumed; a different package plan needs `scripts/bump_sources.py` again.
- Three mutants survive; each is argued in the review table (rows M1 to M3). March C- with one data background
  misses a coupling fault between two bits of one word (row L5).
- Current density in the grid is not checked by sign-off or by the project. The stacks over the macros carry their
  supply through six cuts a via layer (eight before `runs/r19_global_route_third.rst`).
- The ECO's worst setup at SS in `func` reads 7.7 ps below sign-off's (+30.9 ps against +38.6 ps), on the safe side;
  not traced.
- The test access description's chain order follows the clock tree, and all 24 chains differ between releases 1.1
  and 1.2; patterns made from an earlier release's description must be made again from the new one.
- Sign-off's `rtl` check (RTL against the synthesized netlist) proves 39,415 of its 39,420 compare points and
  leaves five, `u_pipeline.u_window.used[0]` to `[4]`, to 20,000 random cycles, as a note of a passing check. The
  project's own proof of the placed netlist against the RTL (`make equivalence`, in CI) ends EQUIVALENT with
  `scan_en` held at 0.

## Project checks

Sign-off does not trace scan chains, simulate netlists from X, measure the floorplan targets or compare the views
with the block, so short scripts of the project cover them. Each was seen to fail on a broken input, and for every
check but the ECO and the timing excerpt, sign-off plants such an input again as a `[[fault]]` in every release run.

| check | what it holds | failing input it was seen to reject |
|---|---|---|
| `scripts/check_floorplan.py` | aspect, utilization at the floorplan, keep-outs, pin sides, macro order and orientation, 24 chains within one flop, routing layers, the M7 bands | `tests/cases/floorplan_bad.def` (37 misses) |
| `flow/check_place.tcl` (`make check-place`) | in every mode: no unmatched constraint or unconstrained endpoint, legal placement, legal macros, connected supplies | the six faults of `tests/cases/break_layout.tcl`, `tests/cases/sdc_unmatched`, `tests/cases/sdc_unconstrained` |
| `scripts/scan_shift_check` | every chain shifts as the test access description says, cell by cell; every macro enable low in shift | a netlist with one flop bypassed, and one with a macro enable tied high (`tests/cases/break_scan.py`); descriptions with a chain length, order or polarity wrong (`tests/cases/break_description.py`) |
| `scripts/tap_bist_check` | the TAP's registers and IDCODE as described, BIST through the TAP and through APB within the described cycles, with the described result bits | a description with one IDCODE bit flipped or a BIST limit of 5,000 (`tests/cases/break_description.py`), a macro with a stuck bit (`tests/cases/break_macro.py`) |
| `scripts/reset_x_check` | no control output unknown after the stated reset sequence, from all X | the same sequence without the TAP reset |
| `flow/check_shift_exception.tcl` | every endpoint of the shift-mode exceptions is a scan flop or gate enable that `scan_en` deselects | the shift constraints with `scan_en` cased to 0 |
| `scripts/check_final_targets.py` | SLVT share, no signal wire in the M7 bands, the longest chain reported by SCAN_CTRL | the RTL's chain length left at its placeholder |
| `scripts/check_timing_model.py` (`make check-timing-model`) | each corner's Liberty view against the flat routed block, port by port, within 5 ps or an explained bound | a slow view with one arc removed (`tests/cases/break_views.py`) |
| `scripts/read_back_sdc.tcl` (`make check-views-sdc`) | each written SDC stands alone and reads back with the netlist and SPEF without a warning | an SDC that sources a file (`tests/cases/break_views.py`) |
| `flow/eco.tcl` (`make eco`) | the ECO stops on a missing corner, missing parasitics, a failed extraction or routing violations | `tests/cases/eco_spef_fault.tcl`, a run with one corner, a run with `VIEW_EXE=false` |
| `flow/report_paths.tcl` (`make timing-excerpt`) | every worst path of every mode and corner falls in a class | `tests/cases/excerpt_unclassed.tcl` |

## Building

| command | what it does |
|---|---|
| `make` | the layout and every hand-off view, into `build/flow` and `build/flow/views` |
| `make ci` | the CI steps (also `.ci/run`): the quick sign-off groups, the flow with its checks, the early sign-off, the equivalence proof, the views and their checks, and the released views against the rebuilt ones |
| `make signoff` | the release sign-off on the final layout and the project's final checks |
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
| `models/` | simulation models of the SRAM macro and the clock gate |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the Murphi protocol models |
| `constraints/` | SDC for the modes `func`, `shift`, `capture` and `bist`, and for the flow |
| `flow/` | flow settings, floorplan generation, power grid, placement, scan, ECO and view scripts |
| `tools/` | the tool layer: synthesis script, tool invocations, versions |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the specification's limits and the faults that sign-off plants |
| `views/` | the released LEF and Liberty views, written by `make views` and copied by `make release-views` |
| `doc/` | specification, interface, design review, models, test access, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | the reference model's tests, bad inputs of the project's checks, and the faults' patches |
