# montbard-ft

montbard-ft is the flow table of a router line-card forwarding chip, one instance per 400 Gb/s port group. It takes
an IPv4 five-tuple key on a valid/ready port and answers with the flow index of the entry that holds it, learning
the key on request. The table is d-left hashed over four sub-tables of 256 two-way buckets, with a 256-entry chain
bank for overflow, nine 256x128 SRAM macros in all. An in-flight window keeps learns that are not yet written
visible to the requests behind them. APB carries configuration, hash seeds, counters and indirect entry access; a
TAP and memory BIST serve production test. The block is implemented flat in ASAP7 at 1.125 GHz, and as a second
grade at 1.25 GHz, with full scan and clock gating.

![cells of the routed layout of the 1.125 GHz grade, revision A: macros, channel logic (yellow), window (green), drawn by make route-picture](doc/layout_route.png)

One checkout builds six designs. Revision A of each grade is built from the RTL. Revision B of the 1.125 GHz
grade is a metal-only ECO that sets the IDCODE version to 2. Revision C of each grade adds clearing reads of the
seven counters at 0x0C0 to 0x0D8, made as a functional ECO on the closed layout (revision B's in the 1.125 GHz grade,
revision A's in the 1.25 GHz grade), with IDCODE version 3. Revision D of the 1.125 GHz grade is built again from its
RTL for lower power: revision C's function, the macros' clocks gated by their chip enables, 47 new gates on
register groups that hold their value, a clock tree built for power and IDCODE version 4 (`eco/revision_d.patch`,
`make revd-all`). Since release 1.5.1, which holds the first five, the request and APB ports hold their handshake
outputs low from the edge where a reset takes hold and the response fields clear with `rsp_valid`, and all six
designs are laid out again with that RTL (`runs/r31_reset_edges.rst`). All six keep the outline, pins and LEF of release 1.0 (Integration notes, sections
Grades, Revisions and Counters and revision C; Specification, section Revision D; Release notes).

![cells of the routed layout of revision D: macros, channel logic (yellow), window (green), drawn by make revd-route-picture](doc/layout_route_revd.png)

## Targets and results

Every figure comes from the whole sign-off of each design with `--record` on commit 20c96aa (the 1.25 GHz
grade's revision A and revision D on 4f07088, since the two commits between change only revision C's ECO plan,
views and goals), run in a working build with the lock beside it (`runs/r31_reset_edges.rst`), and from the
project's final checks and `make power-baseline` on those layouts. Slack and power through the SRAM macros rest on
their typical-only model and are estimates.

| target | specification | 1.125 GHz (revisions A, B / C) | 1.25 GHz (revisions A / C) | 1.125 GHz, revision D | source |
|---|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 889 ps (1.125 GHz), 800 ps (1.25 GHz), setup slack >= 0 | +62.6 / +54.9 ps | +22.9 / +4.3 ps | +20.9 ps (goal >= +20 ps in `func`, `capture`, `bist`) | sign-off `slack` |
| hold at FF and SS, every mode | >= 0 | +15.0 / +15.0 ps (FF) | +14.5 / +14.6 ps (FF) | +15.0 ps (FF; goal >= +5 ps) | sign-off `slack` |
| ports at a reset | no transfer accepted or ended, and no response field set, while the logic behind the port is in reset | last request at edge 2, last `apb_pready` at edge 2, fields 0 with `rsp_valid` low | the same | the same | bench `+test=resets` |
| throughput, one learn per 16 lookups | >= 900 per mille | 941 | 941 | 941 | bench `+test=workload` |
| lookup rate | 1000 per mille | 1000 | 1000 | 1000 | bench `+test=lookup_rate` |
| main-table hit latency | <= 7 cycles | 7 (every hit) | 7 | 7 | bench `+test=latency` |
| chain step | <= 2 cycles | 2 | 2 | 2 | bench `+test=chain` |
| BIST, March C- on nine macros | pass within 20,000 cycles, on the final netlist | 5,410 cycles; passes in gate simulation | 5,418 cycles | 5,410 cycles; passes in gate simulation | bench `+test=bist`, sign-off `gatesim` |
| clearing reads (revision C) | the values read add up to every event | every counter, against the model and a replay | the same | as revision C | bench `+test=random`, `make counter-unit` |
| functional ECO (revision C) | no start cell moved or removed, no flop added, cells and rerouted nets within the trial | 0 moved, 0 removed, 46 added, 106 nets rerouted | 0 moved, 0 removed, 45 added, 121 nets rerouted | built from the RTL | sign-off `frozen`, `goals` |
| equivalence of revision C | final netlist equal to the patched RTL | sign-off `equiv` and the project's proof | the same | sign-off `equiv`; RTL equal to revision C's with the force and `scan_en` free (`make revd-rtl-equivalence`) | `make revision-equivalence`, sign-off `equiv` |
| static IR drop at the workload's power | <= 2.4% per rail | 0.91% / 0.91% (worst rail) | 1.03% / 1.03% | 1.16% with each macro at its Liberty power plus 3 mW | sign-off `ir` |
| power at the workload, macros counted once | reported | 53.5 / 53.5 mW, 29.6 in the macros, 12.9 in the clock network, 1.25 leakage; idle 41.0 | 59.4 / 59.4 mW, 32.8 in the macros, 14.4 in the clock network, 1.27 leakage; idle 45.6 | 41.2 mW (goal <= 45.0 mW; `power_mw` 68.2 less 27), 22.1 in the macros, 4.4 in the clock buffers and gates; idle 5.2 (goal <= 10), lookups 51.2 | sign-off `power`, `make power-baseline` |
| SLVT share | <= 35% of cells | 5.3% / 5.3% | 7.4% / 7.4% | 3.2% | `make check-final-targets` |
| outline | 1.5:1 at 52% starting utilization, die at most 42,600 um2 | 1.500, 52.0%, 42,578 um2; die, core, pins and LEF held at release 1.0's | the same | the same | `make check-floorplan`, sign-off `goals`, `rebuilt` |
| scan | 24 chains within one flop | 529 to 530 flops, 2 lockup latches | the same | 529 to 530 flops, 2 lockup latches | `make scan-check-final` |
| routing | M1 to M7, a third of M7 reserved | no signal wire in the 9 bands | the same | no signal wire in the 9 bands | `make check-final-targets` |
| global routing | no overflow | none at the end of the stage | none, after 5 rounds of rerouting | none, after 3 rounds of rerouting | layout log |
| cells | about 46,000 | 47,763 after synthesis, 57,540 final / 57,586 | 47,928 after synthesis, 58,519 final / 58,564 | 48,029 after synthesis, 58,521 final | sign-off `size`, layout report |
| coverage | 90% lines and branches | 99.4%, 99.3% (both revisions) | 99.4%, 99.3% (both revisions) | 99.4%, 99.3% | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 (both revisions) | 28 of 30, 20 of 20 (both revisions) | 27 of 30, 20 of 20 | sign-off `mutants` |

Where a cell shows two figures, the first is revision A's (and B's, which has the same cells and timing) and the
second revision C's. The revisions differ in the IDCODE (A `32'h14d46001`, B `32'h24d46001`, C `32'h34d46001`) and,
in revision C, in the clearing reads.

## Status

Closed:

- **Reset edges of the ports.** A request was accepted, and an APB transfer ended, at the third edge after the
  reset pin fell, one cycle after the synchronized reset had risen, and the response fields kept a response for a
  cycle of a core reset with `rsp_valid` low. `req_ready` is now the ready register gated by the synchronized core
  reset, `apb_pready` and `apb_pslverr` are gated by the synchronized APB reset, and the response fields clear
  under the core reset. The `resets` bench run counts the edge of the last acceptance and of the last `apb_pready`
  over 24 resets each (at most edge 2) and checks every response output through each core reset; it fails on each
  fault alone on the RTL before the mend. All six designs are laid out again with the mended RTL, revisions B and
  C by their ECO scripts on the new layouts, and each ended SIGNOFF PASS with its final checks
  (`runs/r31_reset_edges.rst`).
- **Interface points.** The Interface states the state after the scan modes (`rst_n` must follow them), the fields
  of a `CTRL` write that meets a running clear, the row bits outside the format, `CTRL.clear` during any clear, the
  order of unlinking an aged chain entry, repeated tags, and the order of requests against a command's transfer,
  with the clock ratio up to which it holds.
- **Revision D of the 1.125 GHz grade.** Built again from its RTL for lower power: the nine macros' clocks gated by
  their chip enables, 2,369 registers that hold their value moved behind 47 new gates, each keeping revision C's
  load condition on its D input, and a clock tree with fewer levels and larger leaf clusters. On the layout of the
  mended RTL, workload power is 41.2 mW (goal at most 45.0 mW), setup slack +20.9 ps and hold +15.0 ps (goals
  +20 and +5 ps), drop 1.16% with each macro at its Liberty power plus 3 mW, and global routing ends with no
  overflow. `make revd-rtl-equivalence` proves its RTL equal to revision C's at every port, register and macro pin
  with the clock-gate force and `scan_en` free, and the bench reads seeds, counters and indirect data with the
  force set (design review D1). The outline, pins, pin order and LEF are release 1.0's (Specification, section
  Revision D; `runs/r30_revision_d.rst`; design review rows D1 to D4).
- **Power slack run.** `make power-baseline` times as sign-off does and checks every endpoint against sign-off's
  timing (`runs/r29_power_slack.rst`).
- **Clock tree check.** `make check-clock-tree` holds the slew at every register, latch and macro clock pin within
  60 ps and every tree pin within the library's limit, in every mode at each corner, on all six designs.
- **Gated macro clock in simulation.** The macro model reads its pins as they stood before the clock edge, so a gated
  macro clock that rises after the registers' clock cannot read new values (`make macro-race-check`).
- **CI** (`.ci/run`, which calls `make ci`) runs the quick sign-off groups of revisions A, C and D, the counter's
  unit bench of revisions C and D, the macro clock race check, revision D's RTL and mutant proofs, the flow through
  placement with its checks and the early sign-off of revisions A and D, the equivalence proof, the idle-pin check,
  the 1.25 GHz grade's lock, design and placement checks, and beside them the mutant proofs. A clean clone of
  0d64565 with an empty HOME passed 25 of 25 steps in 29 minutes, run beside revision B's final checks.
- **Earlier work** (Release notes): revision C of both grades with sign-off's `equiv` deciding both, the second and
  third mutant draws, the power baseline, the first release run of 1.6 and releases up to 1.5.1.

Open and known limits:

- **Release 1.6 is not made.** Its first release run, on 1dd94e1 before the mend, failed revision D on two defects
  since fixed. The whole sign-offs above ran with `--record` in a working build, not as a release run from a clean
  checkout, so the faults that only a release plants were not run on the new layouts. Release 1.5.1 (commit
  2cd7c99) is the release, and it has the faults of the reset edges.
- Sign-off's `rtl` check rests 5 of 39,420 compare points (the window's `used` count) on random cycles, not on a
  proof. The project's equivalence proof and sign-off's `equiv` prove them.
- The default draw leaves mutants 4 and 25 on revision A of both grades (review rows M1 and M2), and sign-off now
  proves mutant 27 (row M4) equivalent itself. The second and third draws were run on the RTL before the mend and
  not again. Five of their survivors are proved only in part. Mutants 11, 97 (98) and 4, and the
  clear's row order (95), are proved while the clock-gate force is low. With the force set, every piece but the
  window is proved, and the window lemma that joins them is undecided in three forms
  (`tests/cases/window_force.sby`, `window_unknown.sby`, `window_reservation.sby`). Mutant 93 (94) is proved up to
  its window miter, which is undecided in the S4 query registers (`walk_take_window.sby`).
  The default draw puts no mutant on revision C's changed lines (review rows M6, M7).
- Two designs keep little setup margin: the 1.25 GHz grade's revision C has +4.3 ps, on the path from `req_valid`
  through the ECO's restart gate into bit 0 of counter 0, and revision D +20.9 ps against its goal of +20 ps.
- A metal-only revision of the 1.25 GHz grade does not yet keep to M1 to M3 (Integration notes, Revisions).
- Revision D gates the window's state and location arrays and the slot queues as whole variables rather than in
  groups of 16 to 32 registers, since an array split across gated clocks would have several clocks; finer groups
  would save about 0.1 mW more.
- Revision D's proof against revision C cuts the macros at their pins (an edge with `ce_in` low neither reads nor
  writes, which the macro model states) and takes unknown values as zero in both copies. Its mutant survivors 5 and
  26 are revision C's survivors of rows M1 and M2 under other numbers, argued as before.
- The idle-pin check holds the pins at X on revision A's RTL only; random values and the netlists are not checked,
  and `make signoff` does not run it on revision D. One run of `scripts/idle_x_check` on revision A's sources with
  revision C's and D's patches combined, before the mend of the reset edges, passed all 12 bench runs with no
  unknown output.
- A manufacturer code of 0 names no manufacturer; a chip that ships needs a revision with its owner's code.
- Current density is not checked. The kit's technology LEF has no current-density rules (no `ACCURRENTDENSITY` or
  `DCCURRENTDENSITY` statement), and sign-off's `ir` check reports each segment's current without judging it.
- The bump map is assumed, and the locked cell bound (92,000) is twice the estimate (review row G2).
- The power figures rest on the macros' typical-only model, which charges their clock at every edge they see, so
  the macros' share and the saving of their gates are estimates.

## Building

`.ci/run` runs the tests (`make ci`). `make` builds every design and view from committed files, `make signoff`
signs off all six and runs the project's final checks on each, and `make GRADE=1250 ...` runs any target for the
1.25 GHz grade. The targets, folders and views are listed in the Release notes, and the project's own checks in
`doc/project_checks.rst`.

The tools the project needs are the machine's `signoff` command, which is the project's sign-off, Verilator,
OpenROAD with OpenROAD-flow-scripts and the ASAP7 platform, OpenSTA, Yosys, KLayout with its Python module, Python 3
with pytest, and the synthesis, layout, simulation and equivalence tools listed with their versions in
`tools/README.rst`. `build/` is created by the first run and never committed.
