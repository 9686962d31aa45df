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
in the 1.125 GHz grade, revision A's in the 1.25 GHz grade), with IDCODE version 3. All five keep the outline, pins
and LEF of release 1.0 (Integration notes, sections Grades, Revisions and Counters and revision C; Release notes).

## Targets and results

Figures of revisions A and B of the 1.125 GHz grade and of revision A of the 1.25 GHz grade come from the whole
sign-off of each with `--record` on commit 72584f7; their layouts are unchanged since (the same final DEFs, see the
Release notes). Figures of both revisions C come from their whole sign-off with `--record` on commit f954208
(`runs/r24_revision_c.rst`). Equivalence figures of all five come from the release sign-off of 2cd7c99, which held
every recorded figure within 2%. Bench, coverage and mutant figures come from sign-off's `bench`, `coverage` and
`mutants` groups of all four RTL configurations on commit 744621e, which added a bench test after the release
(`runs/r28_mutant_survivors.rst`). Slack and power through the SRAM macros rest on their typical-only model and are
estimates.

| target | specification | 1.125 GHz (revisions A, B / C) | 1.25 GHz (revisions A / C) | source |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 889 ps (1.125 GHz), 800 ps (1.25 GHz), setup slack >= 0 | +64.1 / +57.8 ps | +27.2 / +16.6 ps | sign-off `slack` |
| hold at FF and SS, every mode | >= 0 | +14.9 / +15.0 ps (FF) | +15.0 / +15.0 ps (FF) | sign-off `slack` |
| throughput, one learn per 16 lookups | >= 900 per mille | 941 | 941 | bench `+test=workload` |
| lookup rate | 1000 per mille | 1000 | 1000 | bench `+test=lookup_rate` |
| main-table hit latency | <= 7 cycles | 7 (every hit) | 7 | bench `+test=latency` |
| chain step | <= 2 cycles | 2 | 2 | bench `+test=chain` |
| BIST, March C- on nine macros | pass within 20,000 cycles, on the final netlist | 5,410 cycles; passes in gate simulation | 5,410 cycles | bench `+test=bist`, sign-off `gatesim` |
| clearing reads (revision C) | the values read add up to every event | every counter, against the model and a replay | the same | bench `+test=random`, `make counter-unit` |
| functional ECO (revision C) | no start cell moved or removed, no flop added, cells and rerouted nets within the trial | 0 moved, 0 removed, 46 added, 92 nets rerouted | 0 moved, 0 removed, 45 added, 101 nets rerouted | sign-off `frozen`, `goals` |
| equivalence of revision C | final netlist equal to the patched RTL | sign-off `equiv` and the project's proof | the same | `make revision-equivalence`, sign-off `equiv` |
| static IR drop at the workload's power | <= 2.4% per rail | 0.97% / 0.97% (worst rail) | 0.99% / 0.99% | sign-off `ir` |
| power at the workload, macros counted once | reported | 53.2 / 53.2 mW, 29.6 in the macros, 12.8 in the clock network, 1.27 leakage; idle 41.1 | 59.4 / 59.4 mW, 32.7 in the macros, 14.6 in the clock network, 1.29 leakage; idle 45.5 | sign-off `power`, `make power-baseline` |
| SLVT share | <= 35% of cells | 6.5% / 6.5% | 9.9% / 9.9% | `make check-final-targets` |
| outline | 1.5:1 at 52% starting utilization, die at most 42,600 um2 | 1.500, 52.0%, 42,578 um2; die, core, pins and LEF held at release 1.0's | the same | `make check-floorplan`, sign-off `goals`, `rebuilt` |
| scan | 24 chains within one flop | 529 to 530 flops, 2 lockup latches | the same | `make scan-check-final` |
| routing | M1 to M7, a third of M7 reserved | no signal wire in the 9 bands | the same | `make check-final-targets` |
| global routing | no overflow | none at the end of the stage | none, after 4 rounds of rerouting | layout log, `runs/r23_grade_1250.rst` |
| cells | about 46,000 | 47,973 after synthesis, 57,358 placed / 57,404 | 47,957 after synthesis, 58,330 placed / 58,375 | sign-off `size`, `placement` |
| coverage | 90% lines and branches | 99.4%, 99.3% (both revisions) | 99.4%, 99.3% (both revisions) | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 / 28 of 30, 20 of 20 | 27 of 30, 20 of 20 / 28 of 30, 20 of 20 | sign-off `mutants` |

Where a cell shows two figures, the first is revision A's (and B's, which has the same cells and timing) and the
second revision C's. The revisions differ in the IDCODE (A `32'h14d46001`, B `32'h24d46001`, C `32'h34d46001`) and,
in revision C, in the clearing reads.

## Status

Closed:

- **Revision C on both grades.** Clearing reads of the seven counters at 0x0C0 to 0x0D8 (`eco/revision_c.patch`:
  RTL, bench and documents, applied by make to a copy), made as a functional ECO on the closed layouts
  (`flow/clearing_read_eco.tcl`), with the outline, pins, LEF, clock tree and scan chains kept
  (`runs/r24_revision_c.rst`, design review rows E1 to E5).
- **Sign-off equivalence of the 1.25 GHz grade's revision C.** The patched synthesis had rebuilt the window's
  live-count adder tree, so sign-off could not match it to the layout's. A revision's synthesis now builds its
  operators from the choices of the grade's own synthesis, the base netlists stay byte-identical, and sign-off's
  `equiv` decides every register of both revisions C. The pending row is gone, and the counter-left fault is
  caught by `equiv` in both grades (`runs/r26_revision_synthesis.rst`, review row L13).
- **Mutant draws.** New bench tests catch the survivors of the second and third draws that an output can show, and
  `make mutant-proofs` proves others equivalent. A seed written while walks are in flight showed that two survivors
  argued equivalent were not, and the `walker` run now catches them (review row M8; the Specification and the
  Interface now say what happens). Mutant 27 of the default draw is proved equivalent on the released RTL (M4). The
  second draw scores 28 of 30 and the third 29 of 30 on both RTLs, from 25 and 24 (`runs/r25_mutant_draws.rst`,
  `runs/r28_mutant_survivors.rst`, review rows M6 and M7).
- **Power baseline** of both grades by group, unit and Vt, at the workload and in idle and lookup-only runs, with
  the clock gating's reach and a list of recovery measures (`make power-baseline`, `runs/r27_power_baseline.rst`,
  Integration notes, section Power). Nothing was changed. Its slack run now equals sign-off's setup timing at
  every endpoint and fails where it does not, and `make power-baseline` takes revision D's build once it exists
  and compares it with revision C (`runs/r29_power_slack.rst`).
- **Release 1.5.1** is commit 2cd7c99: `make signoff` in a clean clone, with the lock beside it, built all five
  designs with the same final DEFs as release 1.5 and ended SIGNOFF PASS for every configuration: `montbard_ft` (31
  checks, 22 of 22 faults, record 23 of 23), `montbard_ft-revb` (32 checks), `montbard_ft-revc` (32 checks, 2 of 2
  faults), `montbard_ft_1250mhz` (31 checks, 18 of 18 faults) and `montbard_ft_1250mhz-revc` (32 checks, 2 of 2
  faults, `equiv` decided), with the project's final checks passed on all five, in 144 minutes. Later commits add
  a bench test, mutant proofs and documents, and change no RTL, constraint or layout script.
- **CI** (`.ci/run`, which calls `make ci`) passed 17 of 17 steps on a clean clone of 395b158 with an empty HOME in
  16 minutes. It runs the quick sign-off groups of revisions A and C, the counter's unit bench, the flow through
  placement with its checks, the early sign-off, the equivalence proof, the idle-pin check, the 1.25 GHz grade's
  lock, design and placement checks, and the mutant proofs beside them. The views, the final checks and the
  revisions' layouts run in `make signoff`, on every design.

Open and known limits:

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
- The idle-pin check holds the pins at X on the RTL only; random values and the netlists are not checked.
- A manufacturer code of 0 names no manufacturer; a chip that ships needs a revision with its owner's code.
- Current density is not checked. The kit's technology LEF has no current-density rules (no `ACCURRENTDENSITY` or
  `DCCURRENTDENSITY` statement), and sign-off's `ir` check reports each segment's current without judging it.
- The bump map is assumed, and the locked cell bound (92,000) is twice the estimate (review row G2).
- The power figures idle rest on the macros' typical-only model, which charges their clock in every cycle, so
  the macro share idle is an estimate and may not exist on a real SRAM.

## Building

`.ci/run` runs the tests (`make ci`). `make` builds every design and view from committed files, `make signoff`
signs off all five and runs the project's final checks on each, and `make GRADE=1250 ...` runs any target for the
1.25 GHz grade. The targets, folders and views are listed in the Release notes, and the project's own checks in
`doc/project_checks.rst`.

The tools the project needs are the machine's `signoff` command, which is the project's sign-off, Verilator,
OpenROAD with OpenROAD-flow-scripts and the ASAP7 platform, OpenSTA, Yosys, KLayout with its Python module, Python 3
with pytest, and the synthesis, layout, simulation and equivalence tools listed with their versions in
`tools/README.rst`. `build/` is created by the first run and never committed.
