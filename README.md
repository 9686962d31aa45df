# montbard-ft

montbard-ft is the flow table of a router line-card forwarding chip, one instance per 400 Gb/s port group. It takes
an IPv4 five-tuple key on a valid/ready port and answers with the flow index of the entry that holds it, learning
the key on request. The table is d-left hashed over four sub-tables of 256 two-way buckets, with a 256-entry chain
bank for overflow, nine 256x128 SRAM macros in all. An in-flight window keeps learns that are not yet written
visible to the requests behind them. APB carries configuration, hash seeds, counters and indirect entry access; a
TAP and memory BIST serve production test. The block is implemented flat in ASAP7 at 1.125 GHz, and as a second
grade at 1.25 GHz, with full scan and clock gating.

![cells of the routed layout of the 1.125 GHz grade, revision A: macros, channel logic (yellow), window (green), drawn by make route-picture](doc/layout_route.png)

Release 1.5 holds five designs built from one checkout. Revision A of each grade is built from the RTL. Revision
B of the 1.125 GHz grade is a metal-only ECO that sets the IDCODE version to 2. Revision C of each grade adds
clearing reads of the seven counters at 0x0C0 to 0x0D8, made as a functional ECO on the closed layout (revision B's
in the 1.125 GHz grade, revision A's in the 1.25 GHz grade), with IDCODE version 3. All five keep the outline, pins
and LEF of release 1.0 (Integration notes, sections Grades, Revisions and Counters and revision C; Release notes).

## Targets and results

Figures of revisions A and B of the 1.125 GHz grade and of revision A of the 1.25 GHz grade come from the whole
sign-off of each with `--record` on commit 72584f7; their layouts are unchanged since (the same final DEFs, see the
Release notes). Figures of both revisions C come from their whole sign-off with `--record` on commit f954208
(`runs/r24_revision_c.rst`). Bench, coverage and mutant figures of all five come from the release sign-off of
ad35191, which held every recorded figure within 2%. Slack and power through the SRAM macros rest on their
typical-only model and are estimates.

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
| equivalence of revision C | final netlist equal to the patched RTL | sign-off `equiv` and the project's proof | the project's proof; sign-off `equiv` undecided on 2 registers (open) | `make revision-equivalence`, sign-off `equiv` |
| static IR drop at the workload's power | <= 2.4% per rail | 0.97% / 0.97% (worst rail) | 0.99% / 0.99% | sign-off `ir` |
| power at the workload, macros counted once | reported | 53.2 / 53.2 mW, 29.6 in the macros, 1.27 leakage | 59.4 / 59.4 mW, 32.7 in the macros, 1.29 leakage | sign-off `power` |
| SLVT share | <= 35% of cells | 6.5% / 6.5% | 9.9% / 9.9% | `make check-final-targets` |
| outline | 1.5:1 at 52% starting utilization, die at most 42,600 um2 | 1.500, 52.0%, 42,578 um2; die, core, pins and LEF held at release 1.0's | the same | `make check-floorplan`, sign-off `goals`, `rebuilt` |
| scan | 24 chains within one flop | 529 to 530 flops, 2 lockup latches | the same | `make scan-check-final` |
| routing | M1 to M7, a third of M7 reserved | no signal wire in the 9 bands | the same | `make check-final-targets` |
| global routing | no overflow | none at the end of the stage | none, after 4 rounds of rerouting | layout log, `runs/r23_grade_1250.rst` |
| cells | about 46,000 | 47,973 after synthesis, 57,358 placed / 57,404 | 47,957 after synthesis, 58,330 placed / 58,375 | sign-off `size`, `placement` |
| coverage | 90% lines and branches | 99.2%, 98.6% (both revisions) | 99.2%, 98.6% (both revisions) | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 / 28 of 30, 20 of 20 | 27 of 30, 20 of 20 / 28 of 30, 20 of 20 | sign-off `mutants` |

Where a cell shows two figures, the first is revision A's (and B's, which has the same cells and timing) and the
second revision C's. The revisions differ in the IDCODE (A `32'h14d46001`, B `32'h24d46001`, C `32'h34d46001`) and,
in revision C, in the clearing reads.

## Status

Closed:

- **Revision C on both grades.** Clearing reads of the seven counters at 0x0C0 to 0x0D8 (`eco/revision_c.patch`:
  RTL, bench and documents, applied by make to a copy), made as a functional ECO on the closed layouts
  (`flow/clearing_read_eco.tcl`). The netlists have no zeroing net per counter, so each counter's pins on the shared
  zeroing tree move to a net of its own that the strobe joins, and only bit 0 takes a gate. The 1.125 GHz grade's
  revision C ends SIGNOFF PASS (31 checks, both faults caught, goals met), and both pass the project's final checks
  and the project's equivalence proof (`runs/r24_revision_c.rst`, design review rows E1 to E5).
- **Surviving mutants answered** (review rows M4 and M5): mutant 23 is caught at both periods by a new `apb` test,
  so the 1.25 GHz grade scores 27 of 30; mutant 27 is argued equivalent and proved so on revision C's RTL.
- **The four-state check of the idle request pins** (`make idle-x-check`, review row V3), with two faults planted
  by sign-off, one of which the two-state bench misses.
- **The reference model** models the counters, `counter_clear`, resets and the clearing reads, with its own tests.
- **Release 1.5** is commit ad35191: `make signoff` in a clean clone, with the lock beside it, built all five designs
  (the same final DEFs as the recorded builds) and ended SIGNOFF PASS for `montbard_ft` (31 checks, 22 of 22 faults,
  record 23 of 23), `montbard_ft-revb` (32 checks), `montbard_ft-revc` (32 checks, 2 of 2 faults, record held) and
  `montbard_ft_1250mhz` (31 checks), with the project's final checks passed on all five, in 132 minutes.
  `montbard_ft_1250mhz-revc` passed 31 checks, its faults and its record, and failed only `equiv`, the tool limit
  below, which a release run does not allow open. Later commits change documents only.
- **CI** (`.ci/run`, which calls `make ci`) passed 16 of 16 steps on a clean clone of ad35191 with an empty HOME in
  13 minutes, run beside the release sign-off at a lower priority. It runs the quick sign-off groups of revisions A
  and C, the counter's unit bench, the flow through placement with its checks, the early sign-off, the equivalence
  proof, the idle-pin check and the 1.25 GHz grade's lock, design and placement checks. The views, the final checks
  and the revisions' layouts moved to `make signoff`, which runs them on every design.

Open and known limits:

- Sign-off's `equiv` of the 1.25 GHz grade's revision C leaves two window registers that the ECO does not touch
  undecided at its solver's limit. It stands in `signoff/pending` as a tool limit, and the project's two-step proof
  (`make GRADE=1250 revision-equivalence REVISION=c`) stands in for it. That configuration ends SIGNOFF OPEN, and
  FAIL in a release run.
- Sign-off's mutant draw puts no mutant on revision C's changed lines; a second draw does, and catches both. The
  second and third draws score 27 and 28 of 30 on both RTLs after tests for their survivors. Seven survivors of
  theirs are argued equivalent without a full proof, two of them proved only with the clock-gate force clear
  (review rows M6 and M7, `make mutant-proofs`). Mutant 27 still ends at the time limit on the released RTL (M4).
- A metal-only revision of the 1.25 GHz grade does not yet keep to M1 to M3 (Integration notes, Revisions).
- The idle-pin check holds the pins at X on the RTL only; random values and the netlists are not checked.
- A manufacturer code of 0 names no manufacturer; a chip that ships needs a revision with its owner's code.
- The bump map is assumed, current density is not checked, and the locked cell bound (92,000) is twice the
  estimate (review row G2).

## Building

`.ci/run` runs the tests (`make ci`). `make` builds every design and view from committed files, `make signoff`
signs off all five and runs the project's final checks on each, and `make GRADE=1250 ...` runs any target for the
1.25 GHz grade. The targets, folders and views are listed in the Release notes, and the project's own checks in
`doc/project_checks.rst`.

The tools the project needs are the machine's `signoff` command, which is the project's sign-off, Verilator,
OpenROAD with OpenROAD-flow-scripts and the ASAP7 platform, OpenSTA, Yosys, KLayout with its Python module, Python 3
with pytest, and the synthesis, layout, simulation and equivalence tools listed with their versions in
`tools/README.rst`. `build/` is created by the first run and never committed.
