# montbard-ft

montbard-ft is the flow table of a router line-card forwarding chip, one instance per 400 Gb/s port group. It takes
an IPv4 five-tuple key on a valid/ready port and answers with the flow index of the entry that holds it, learning
the key on request. The table is d-left hashed over four sub-tables of 256 two-way buckets, with a 256-entry chain
bank for overflow, nine 256x128 SRAM macros in all. An in-flight window keeps learns that are not yet written
visible to the requests behind them. APB carries configuration, hash seeds, counters and indirect entry access; a
TAP and memory BIST serve production test. The block is implemented flat in ASAP7 at 1.125 GHz, and as a second
grade at 1.25 GHz, with full scan and clock gating.

![cells of the routed layout of the 1.125 GHz grade, revision A: macros, channel logic (yellow), window (green), drawn by make route-picture](doc/layout_route.png)

Release 1.5.1 holds five designs built from one checkout. Revision A of each grade is built from the RTL. Revision
B of the 1.125 GHz grade is a metal-only ECO that sets the IDCODE version to 2. Revision C of each grade adds
clearing reads of the seven counters at 0x0C0 to 0x0D8, made as a functional ECO on the closed layout (revision B's
in the 1.125 GHz grade, revision A's in the 1.25 GHz grade), with IDCODE version 3. Revision D of the 1.125 GHz grade
is built again from its RTL for lower power: revision C's function, the macros' clocks gated by their chip enables,
47 new gates on register groups that hold their value, a clock tree built for power and IDCODE version 4
(`eco/revision_d.patch`, `make revd-all`), not yet released. All six keep the outline, pins and LEF
of release 1.0 (Integration notes,
sections Grades, Revisions and Counters and revision C; Specification, section Revision D; Release notes).

![cells of the routed layout of revision D: macros, channel logic (yellow), window (green), drawn by make revd-route-picture](doc/layout_route_revd.png)

## Targets and results

Figures of revisions A and B of the 1.125 GHz grade and of revision A of the 1.25 GHz grade come from the whole
sign-off of each with `--record` on commit 72584f7; their layouts are unchanged since (the same final DEFs, see the
Release notes). Figures of both revisions C come from their whole sign-off with `--record` on commit f954208
(`runs/r24_revision_c.rst`). Equivalence figures of all five come from the release sign-off of 2cd7c99, which held
every recorded figure within 2%. Bench, coverage and mutant figures come from sign-off's `bench`, `coverage` and
`mutants` groups of all four RTL configurations on commit 744621e, which added a bench test after the release
(`runs/r28_mutant_survivors.rst`). Figures of revision D come from its whole sign-off with `--record` on commit
64e91f1 and `make power-baseline` on that layout (`runs/r30_revision_d.rst`). Slack and power through the SRAM macros
rest on their typical-only model and are estimates.

| target | specification | 1.125 GHz (revisions A, B / C) | 1.25 GHz (revisions A / C) | 1.125 GHz, revision D | source |
|---|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 889 ps (1.125 GHz), 800 ps (1.25 GHz), setup slack >= 0 | +64.1 / +57.8 ps | +27.2 / +16.6 ps | +36.8 ps (goal >= +20 ps in `func`, `capture`, `bist`) | sign-off `slack` |
| hold at FF and SS, every mode | >= 0 | +14.9 / +15.0 ps (FF) | +15.0 / +15.0 ps (FF) | +15.0 ps (FF; goal >= +5 ps) | sign-off `slack` |
| throughput, one learn per 16 lookups | >= 900 per mille | 941 | 941 | 941 | bench `+test=workload` |
| lookup rate | 1000 per mille | 1000 | 1000 | 1000 | bench `+test=lookup_rate` |
| main-table hit latency | <= 7 cycles | 7 (every hit) | 7 | 7 | bench `+test=latency` |
| chain step | <= 2 cycles | 2 | 2 | 2 | bench `+test=chain` |
| BIST, March C- on nine macros | pass within 20,000 cycles, on the final netlist | 5,410 cycles; passes in gate simulation | 5,410 cycles | 5,410 cycles; passes in gate simulation | bench `+test=bist`, sign-off `gatesim` |
| clearing reads (revision C) | the values read add up to every event | every counter, against the model and a replay | the same | as revision C | bench `+test=random`, `make counter-unit` |
| functional ECO (revision C) | no start cell moved or removed, no flop added, cells and rerouted nets within the trial | 0 moved, 0 removed, 46 added, 92 nets rerouted | 0 moved, 0 removed, 45 added, 101 nets rerouted | built from the RTL | sign-off `frozen`, `goals` |
| equivalence of revision C | final netlist equal to the patched RTL | sign-off `equiv` and the project's proof | the same | sign-off `equiv`; RTL equal to revision C's with the force and `scan_en` free (`make revd-rtl-equivalence`) | `make revision-equivalence`, sign-off `equiv` |
| static IR drop at the workload's power | <= 2.4% per rail | 0.97% / 0.97% (worst rail) | 0.99% / 0.99% | 1.17% with each macro at its Liberty power plus 3 mW | sign-off `ir` |
| power at the workload, macros counted once | reported | 53.2 / 53.2 mW, 29.6 in the macros, 12.8 in the clock network, 1.27 leakage; idle 41.1 | 59.4 / 59.4 mW, 32.7 in the macros, 14.6 in the clock network, 1.29 leakage; idle 45.5 | 41.0 mW (goal <= 45.0 mW; `power_mw` 68.0 less 27), 22.0 in the macros, 4.0 in the clock buffers and gates; idle 5.1 (goal <= 10), lookups 51.2 | sign-off `power`, `make power-baseline` |
| SLVT share | <= 35% of cells | 6.5% / 6.5% | 9.9% / 9.9% | 3.4% | `make check-final-targets` |
| outline | 1.5:1 at 52% starting utilization, die at most 42,600 um2 | 1.500, 52.0%, 42,578 um2; die, core, pins and LEF held at release 1.0's | the same | the same | `make check-floorplan`, sign-off `goals`, `rebuilt` |
| scan | 24 chains within one flop | 529 to 530 flops, 2 lockup latches | the same | 529 to 530 flops, 2 lockup latches | `make scan-check-final` |
| routing | M1 to M7, a third of M7 reserved | no signal wire in the 9 bands | the same | no signal wire in the 9 bands | `make check-final-targets` |
| global routing | no overflow | none at the end of the stage | none, after 4 rounds of rerouting | 2 gcell edges one track over the adjusted capacity after 6 rounds, with free tracks; detailed routing clean | layout log, `runs/r23_grade_1250.rst` |
| cells | about 46,000 | 47,973 after synthesis, 57,358 placed / 57,404 | 47,957 after synthesis, 58,330 placed / 58,375 | 48,303 after synthesis, 58,592 final | sign-off `size`, `placement` |
| coverage | 90% lines and branches | 99.4%, 99.3% (both revisions) | 99.4%, 99.3% (both revisions) | 99.4%, 99.3% | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 / 28 of 30, 20 of 20 | 27 of 30, 20 of 20 / 28 of 30, 20 of 20 | 27 of 30, 20 of 20 | sign-off `mutants` |

Where a cell shows two figures, the first is revision A's (and B's, which has the same cells and timing) and the
second revision C's. The revisions differ in the IDCODE (A `32'h14d46001`, B `32'h24d46001`, C `32'h34d46001`) and,
in revision C, in the clearing reads.

## Status

Closed:

- **Revision D of the 1.125 GHz grade.** Built again from its RTL for lower power: the nine macros' clocks gated by
  their chip enables, 2,369 registers that hold their value moved behind 47 new gates, each keeping revision C's
  load condition on its D input, and a clock tree with fewer levels and larger leaf clusters. Workload power is
  41.0 mW against revision C's 53.2 mW (goal at most 45.0 mW), setup slack +36.8 ps and hold +15.0 ps (goals +20
  and +5 ps), drop 1.17% with each macro at its Liberty power plus 3 mW. `make revd-rtl-equivalence` proves its RTL
  equal to revision C's at every port, register and macro pin with the clock-gate force and `scan_en` free, and the
  bench reads seeds, counters and indirect data with the force set (design review D1). The outline, pins, pin order
  and LEF are release 1.0's (Specification, section Revision D; `runs/r30_revision_d.rst`; design review rows D1 to
  D4).
- **Power slack run.** `make power-baseline` timed every port from the ideal clock edge, which read `req_ready` at
  -181.5 ps. It now times as sign-off does and checks every endpoint against sign-off's timing
  (`runs/r29_power_slack.rst`).
- **Clock tree check.** `make check-clock-tree` holds the slew at every register, latch and macro clock pin within
  60 ps and every tree pin within the library's limit, in every mode at each corner, on all six designs.
- **Gated macro clock in simulation.** The macro model reads its pins as they stood before the clock edge, so a gated
  macro clock that rises after the registers' clock cannot read new values (`make macro-race-check`).
- **CI** (`.ci/run`, which calls `make ci`) runs the quick sign-off groups of revisions A, C and D, the counter's
  unit bench of revisions C and D, the macro clock race check, revision D's RTL and mutant proofs, the flow through
  placement with its checks and the early sign-off of revisions A and D, the equivalence proof, the idle-pin check,
  the 1.25 GHz grade's lock, design and placement checks, and beside them the mutant proofs. A clean clone of
  1dd94e1 with an empty HOME passed 25 of 25 steps in 28 minutes, run beside the release sign-off and the power runs.
- **Release run of 1.6** on commit 1dd94e1 (`make signoff` in a clean clone, with the lock beside it, 190 minutes):
  the five designs of release 1.5.1 built with the same final DEFs and ended SIGNOFF PASS with their final checks,
  and revision D built with the same final DEF as its recorded layout. Revision D's sign-off failed one fault, whose
  patch never reached its RTL copy, and its view check found the macro read paths unclocked in `shift` because
  OpenSTA held the macro gates low; both are fixed and checked on revision D (Release notes, Release run of 1.6).
- **Earlier work** (Release notes): revision C of both grades with sign-off's `equiv` deciding both, the second and
  third mutant draws (28 of 30 and 29 of 30 on every RTL), the power baseline, and releases up to 1.5.1.
Open and known limits:

- **Release 1.6 is not made, and revision D has no SIGNOFF PASS yet.** Its recorded run on 64e91f1 passed 29 checks
  and failed `faults` for want of the stage DEFs (10 of 10 with them written), and the release run of 1dd94e1 passed
  30 checks and failed one release fault, since fixed. The release run must be repeated from a clean checkout;
  until then release 1.5.1 (commit 2cd7c99) is the release.

- Sign-off's `rtl` check rests 5 of 39,420 compare points (the window's `used` count) on random cycles, not on a
  proof. The project's equivalence proof and sign-off's `equiv` prove them.
- Five survivors of the second and third mutant draws are proved only in part. Mutants 11, 97 (98) and 4, and the
  clear's row order (95), are proved while the clock-gate force is low. With the force set, every piece but the
  window is proved, and the window lemma that joins them is undecided in three forms
  (`tests/cases/window_force.sby`, `window_unknown.sby`, `window_reservation.sby`). Mutant 93 (94) is proved up to
  its window miter, which is undecided in the S4 query registers (`walk_take_window.sby`).
  Sign-off's own check still counts mutant 27 as a survivor, since its proof has a time limit, and its default draw
  puts no mutant on revision C's changed lines (review rows M4, M6, M7).
- A metal-only revision of the 1.25 GHz grade does not yet keep to M1 to M3 (Integration notes, Revisions).
- Revision D's global routing ends with 2 gcell edges one track over their adjusted capacity after six rounds of
  rerouting, both with free tracks, at the macro row's lower edge near x = 129 um. Detailed routing is clean and
  sign-off's `routing` and `drc` pass, but the project's rule of no overflow at the end of the stage is missed.
- Revision D gates the window's state and location arrays and the slot queues as whole variables rather than in
  groups of 16 to 32 registers, since an array split across gated clocks would have several clocks; finer groups
  would save about 0.1 mW more.
- Revision D's proof against revision C cuts the macros at their pins (an edge with `ce_in` low neither reads nor
  writes, which the macro model states) and takes unknown values as zero in both copies. Its mutant survivors 5 and
  26 are revision C's survivors of rows M1 and M2 under other numbers, argued as before.
- The idle-pin check holds the pins at X on revision A's RTL only; random values and the netlists are not checked,
  and `make signoff` does not run it on revision D. One run of `scripts/idle_x_check` on revision A's sources with
  revision C's and D's patches combined passed all 12 bench runs with no unknown output.
- A manufacturer code of 0 names no manufacturer; a chip that ships needs a revision with its owner's code.
- Current density is not checked. The kit's technology LEF has no current-density rules (no `ACCURRENTDENSITY` or
  `DCCURRENTDENSITY` statement), and sign-off's `ir` check reports each segment's current without judging it.
- The bump map is assumed, and the locked cell bound (92,000) is twice the estimate (review row G2).
- The power figures rest on the macros' typical-only model, which charges their clock at every edge they see, so
  the macros' share and the saving of their gates are estimates.

## Building

`.ci/run` runs the tests (`make ci`). `make` builds every design and view from committed files, `make signoff`
signs off all five and runs the project's final checks on each, and `make GRADE=1250 ...` runs any target for the
1.25 GHz grade. The targets, folders and views are listed in the Release notes, and the project's own checks in
`doc/project_checks.rst`.

The tools the project needs are the machine's `signoff` command, which is the project's sign-off, Verilator,
OpenROAD with OpenROAD-flow-scripts and the ASAP7 platform, OpenSTA, Yosys, KLayout with its Python module, Python 3
with pytest, and the synthesis, layout, simulation and equivalence tools listed with their versions in
`tools/README.rst`. `build/` is created by the first run and never committed.
