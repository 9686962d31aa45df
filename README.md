# montbard-ft

montbard-ft is the flow table of a router line-card forwarding chip, one instance per 400 Gb/s port group. It takes
an IPv4 five-tuple key on a valid/ready port and answers with the flow index of the entry that holds it, learning
the key on request. The table is d-left hashed over four sub-tables of 256 two-way buckets, with a 256-entry chain
bank for overflow, nine 256x128 SRAM macros in all. An in-flight window keeps learns that are not yet written
visible to the requests behind them. APB carries configuration, hash seeds, counters and indirect entry access; a
TAP and memory BIST serve production test. The block is implemented flat in ASAP7 at 1.125 GHz, and as a second
grade at 1.25 GHz, with full scan and clock gating.

![cells of the routed layout of the 1.125 GHz grade, revision A: macros, channel logic (yellow), window (green), drawn by make route-picture](doc/layout_route.png)

Release 1.4 holds two grades of the hardened block, built from one checkout. The 1.125 GHz grade is built from
the RTL as revision A, which reads IDCODE `32'h14d46001` (version 1, manufacturer 0), and as revision B, a
metal-only ECO on revision A's routed database that reads `32'h24d46001` (version 2). The 1.25 GHz grade
(`make GRADE=1250`) is the same RTL, outline, pins and LEF with the core clock at 800 ps, and reads revision A's
IDCODE (Specification, section The 1.25 GHz grade; Integration notes, sections Grades and Revisions).

## Targets and results

Figures come from the whole sign-off of each configuration with `--record` on commit 72584f7 (records
`runs/r23_grade_1250.rst` and `runs/signoff.csv`) and from the project's final checks on the same builds. The
release sign-off of commit 1393425 from a clean checkout held every recorded figure of all three within 2%.
Slack and power through the SRAM macros rest on their typical-only model and are estimates.

| target | specification | 1.125 GHz, revision A | 1.125 GHz, revision B | 1.25 GHz | source |
|---|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 889 ps (1.125 GHz), 800 ps (1.25 GHz), setup slack >= 0 | +64.1 ps (worst of all modes) | +64.1 ps | +27.2 ps | sign-off `slack` |
| hold at FF and SS, every mode | >= 0 | +14.9 ps (FF) | +14.9 ps (FF) | +15.0 ps (FF) | sign-off `slack` |
| throughput, one learn per 16 lookups | >= 900 per mille | 941 | 941 | 941 | bench `+test=workload` |
| lookup rate | 1000 per mille | 1000 | 1000 | 1000 | bench `+test=lookup_rate` |
| main-table hit latency | <= 7 cycles | 7 (every hit) | 7 | 7 | bench `+test=latency` |
| chain step | <= 2 cycles | 2 | 2 | 2 | bench `+test=chain` |
| BIST, March C- on nine macros | pass within 20,000 cycles, on the final netlist | 5,410 cycles; passes in gate simulation | 5,410 cycles | 5,410 cycles | bench `+test=bist`, sign-off `gatesim` |
| IDCODE | version and manufacturer programmable | `32'h14d46001` | `32'h24d46001` | `32'h14d46001` | bench `+test=tap`, `make tap-bist-check-final` |
| metal-only revision | no cell changed, no more rerouted nets than changed bits, nothing changed from V3 up | | 0 cells changed, 2 nets rerouted for 2 bits, 0 changes from V3 up | trial only: 0 cells changed, 5 nets rerouted for 2 bits, 2 changes on V3 and M4 (open) | sign-off `frozen`, `goals` |
| static IR drop at the workload's power | <= 2.4% per rail | 0.97% (worst rail) | 0.97% | 0.99% | sign-off `ir` |
| power at the workload, macros counted once | reported | 53.2 mW, 29.6 in the macros, 1.27 leakage | 53.2 mW | 59.4 mW, 32.7 in the macros, 1.29 leakage | sign-off `power` |
| SLVT share | <= 35% of cells | 6.5% | same cells | 9.9% | `make check-final-targets` |
| outline | 1.5:1 at 52% starting utilization, die at most 42,600 um2 | 1.500, 52.0%, 42,578 um2; die, core, pins and LEF held at release 1.0's | the same | the same LEF | `make check-floorplan`, sign-off `goals`, `rebuilt` |
| scan | 24 chains within one flop | 529 to 530 flops, 2 lockup latches | the same | 529 to 530 flops, 2 lockup latches | `make scan-check-final` |
| routing | M1 to M7, a third of M7 reserved | no signal wire in the 9 bands | the same | the same | `make check-final-targets` |
| global routing | no overflow | none at the end of the stage | not run again | none, after 4 rounds of rerouting | layout log, `runs/r23_grade_1250.rst` |
| cells | about 46,000 | 47,973 after synthesis, 57,358 placed | the same | 47,957 after synthesis, 58,330 placed | sign-off `size`, `placement` |
| coverage | 90% lines and branches | 99.2%, 98.6% | 99.2%, 98.6% | 99.2%, 98.6% | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 | 26 of 30, 20 of 20 (the bench at 800 ps misses one more) | sign-off `mutants` |

## Status

Closed:

- **The 1.25 GHz grade.** `make GRADE=1250` builds it in `build/g1250` from the same scripts, with the mode
  constraints written there from the committed ones with the core period set to 800 ps
  (`scripts/grade_files.py`), and `signoff/montbard_ft_1250mhz.toml` signs it off against its locked limits. Its
  LEF equals the 1.125 GHz grade's byte for byte. Release 1.3's layout timed at 800 ps missed in four classes (188
  endpoints, worst -52.8 ps); layouts synthesized and built for 800 ps met every class with no change of the
  outline, grid or floorplan (`runs/r23_grade_1250.rst`).
- **`req_valid` off the S0 clock gate** (review G1): the S0 payload and hash key copies are gated by registers
  alone, so the request pins reach only flop D pins. Every cycle latency and every bench figure are unchanged, the
  placed netlists are proved equal to the RTL, and an independent review found no functional fault (rows V1 to V8).
  A layout of the old RTL also met 800 ps, so the change is a margin gain (V1).
- **Global routing ends with no overflow** in both grades. The residual edges were at `u_table3_way0`'s pin edge and
  under the M7 bands and grid stacks. Macro input drivers are now moved to their pins' rows before the route, and
  nets through edges left over capacity are routed again afterwards. Release 1.3's "3 tracks" had been read from
  the report after `repair_design`; that stage in fact ended with none, and the count moves with the placement
  draw, not with the IDCODE work (`runs/r23_grade_1250.rst`).
- **Macro power counted once** (review G3): the locked limits no longer add 3 mW a macro on top of its Liberty
  power, so the 1.125 GHz grade's power fell from 80.6 to 53.2 mW and its drop from 1.33% to 0.97%, recorded again.
- **Vt plan**: flops, latches and clock buffers LVT, clock gates RVT, logic any of LVT, RVT and SLVT by synthesis at
  each grade's period and by the repair steps; SLVT 6.5% and 9.9% of cells (Specification, section Vt).
- **Release 1.4** is signed off: `make signoff` in a clean clone of commit 1393425, with the lock beside it, built
  both grades and revision B (the same final DEFs as the recorded builds: 8fc50ce50ff3, a29d36297207 and
  516297980f16) and ended SIGNOFF PASS for `montbard_ft` (31 checks, 20 of 20 faults caught, record 23 of 23 within
  2%), `montbard_ft-revb` (32 checks, its fault caught, record held) and `montbard_ft_1250mhz` (31 checks, 18 of 18
  faults caught, record held), with the project's final checks passed on all three, in 89 minutes. Later commits
  change documents and records only.
- CI (`.ci/run`, which calls `make ci`) passed all 23 steps on a clean clone of commit 02b384c with an empty HOME
  in 29 minutes, the 1.25 GHz grade's lock, design, placement and floorplan checks included; later commits change
  documents and records.
- Releases 1.3, 1.2, 1.1 and 1.0 were the layouts of commits e76c512, 2000543, d19bc9a and f68fc62, signed off by
  the release sign-offs of commits 31d3ab1, f675c8c, 3970352 and 5c3fca7.
- The layout is repeatable: two clean builds give the same final DEF, netlist, views and reports byte for byte
  (`runs/r09_repeatable_layout.rst`, `runs/r17_release_signoff.rst`), and a build at four threads gave the same
  final DEF as one at eight (`runs/r22_metal_idcode.rst`).
- A post-route ECO on extracted parasitics repairs hold to 15 ps at both corners on every build, timing as sign-off
  does (`runs/r11_post_route_eco.rst`, `runs/r20_eco_parasitics.rst`, `runs/r21_timer_correlation.rst`).
- The hand-off views (GDS, LEF, Liberty at three corners, netlist, SPEF at three corners, SDC for four modes and the
  test access description) of both grades and both revisions come from `make` (listed in `doc/release.rst`). The
  LEF and Liberty views are committed in `views/` and `views/1250mhz/` and held to the rebuilt ones by sign-off.
- The die, core and pins are held at release 1.0's by `flow/outline.tcl`, generated from its LEF.
- `signoff/pending` is empty and therefore absent.

Open and known limits:

- A metal-only revision of the 1.25 GHz grade does not yet keep to M1 to M3: a trial of revision B's change on its
  routed database moved the two bits but also rerouted three neighbouring nets, two of them onto M4, below the pairs
  where the grade's bit nets run about 18 um to their capture cells. The 1.125 GHz grade's revision B is unaffected.
- Mutant 27 (a constant bit of a window entry's location load) was proved equivalent before the S0 change and now
  ends at the mutant check's time limit, so it counts as a third survivor (review rows M4 and V7). The bench is
  locked, so no test was added. Rows M1 to M3 argue the others. At the 1.25 GHz grade's period the bench's `apb`
  test no longer catches mutant 23 (`pipe_idle` ignoring `s0_valid`), which it catches at 889 ps, so that grade
  has four survivors (row M5). March C- with one data background misses a
  coupling fault between two bits of one word (row L5).
- The four-state check of the request pins (`make idle-x-check`, review row V3) holds them at X between requests
  on the RTL only. Random values there and the netlists are not checked by the project.
- A manufacturer code of 0 names no manufacturer: a chip that ships needs a revision with its owner's code, made
  as the Integration notes say. The part number 0x4d46 is fixed in the logic.
- The bump map and its 20 um pad are assumed; a different package plan needs `scripts/bump_sources.py` again.
- Current density in the grid is not checked by sign-off or by the project.
- The test access description's chain order follows the clock tree and is new in release 1.4; patterns must be
  made again from each design's own description.
- Sign-off's `rtl` check leaves a few compare points to random simulation as a note of a passing check. The
  project's own proof of the placed netlist against the RTL (`make equivalence`, in CI) ends EQUIVALENT with
  `scan_en` held at 0.
- The layout tool's other timed steps still time shared gate inputs together, on the pessimistic side; not measured.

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
| `scripts/idle_x_check` (`make idle-x-check`) | on the RTL, every bench run passes with the request payload pins at X between requests, with no response output or `req_ready` unknown after a full core reset and no unknown S1 payload while valid | `make idle-x-check IDLE_X_CASE=tests/cases/idle_x_reservation.patch` (`req_ready` follows the pins between requests, which the sign-off bench passes), and `tests/cases/idle_x_key_copy.patch` (X reaches S1 with a replay) |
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
| `make` | the layouts and every hand-off view of the 1.125 GHz grade's revision A (`build/flow`), its revision B (`build/revb`) and the 1.25 GHz grade (`build/g1250`) |
| `make GRADE=1250 ...` | any target for the 1.25 GHz grade, in its own build folder (also `make grade-1250-TARGET`) |
| `make revision` | a revision by metal-only ECO on revision A's routed database (`REVISION`, `REVISION_VERSION`, `REVISION_MANUFACTURER`; revision B by default) |
| `make ci` | the CI steps (also `.ci/run`): the quick sign-off groups of revisions A and B, the flow with its checks, the early sign-off, the equivalence proof, the views and their checks, the released views against the rebuilt ones, revision B and its TAP check, and the 1.25 GHz grade's lock and design groups, placement and placement checks |
| `make signoff` | the release sign-off of both grades and of revision B (`signoff/montbard_ft.toml`, `signoff/montbard_ft_revb.toml`, `signoff/montbard_ft_1250mhz.toml`) and the project's final checks on each |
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
| `constraints/` | SDC for the modes `func`, `shift`, `capture` and `bist`, and for the flow, for both grades (the core period in one variable) |
| `flow/` | flow settings, floorplan generation, power grid, placement, scan, ECO and view scripts |
| `tools/` | the tool layer: synthesis script, tool invocations, versions |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configurations of both grades and of revision B, their shared settings, the specification's limits and the faults that sign-off plants |
| `eco/` | the patch of each revision to the RTL, testbench and documents |
| `views/` | the released LEF and Liberty views, written by `make views` and copied by `make release-views`; the 1.25 GHz grade's Liberty views in `views/1250mhz/` |
| `doc/` | specification, interface, design review, models, test access, integration notes, release contents |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | the reference model's tests, bad inputs of the project's checks, and the faults' patches |
