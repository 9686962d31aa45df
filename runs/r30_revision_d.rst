Revision D
==========

Revision D is the 1.125 GHz grade built again from its RTL for lower power: revision C's function, IDCODE version 4,
the macros' clocks gated by their chip enables, 47 new gates on register groups that hold, and a clock tree built
for power (Specification, section Revision D). Its sources are revision C's patch and ``eco/revision_d.patch``
applied to a copy, and ``make revd-<target>`` builds them in ``build/revd`` with revision A's scripts, floorplan,
macro placement, M7 bands and grid. This record covers the trials that decided the design, the layout and its
sign-off. Figures of sign-off come from the run named in each table. Power through the macros rests on their
typical-only model and is an estimate.

Macro clock gates
-----------------

The first trial gated each macro's clock with the project's usual gate, ``ICGx1``, and built the tree with release
1.5.1's settings. The macro branch then arrived 46.7 ps after the registers' mean at SS, where it should lead by
40 ps, and the slew at the macro clock pins was 288.5 ps:

.. code-block:: text

   clock     corner  sinks   min_ps  mean_ps   max_ps skew_ps macro_ps offset_ps tree_slew  reg_slew
   clk       slow   12534    300.5    307.0    315.9    15.5    353.7     46.7     288.5      28.2

A macro's clock pin is 25 fF. The library's ``ICGx1`` gives 329 ps of output slew into 23 fF at SS, and its
``ICGx8DC`` 46 ps. The macro gates became ``ICGx8DC`` behind a wrapper of their own (``ft_icg_macro``), and the
layout's tree step moves each gate beside its macro's clock pin and hangs it on the macro branch in the pin's place
(``flow/cts_prepare.tcl``). The second trial then had the branch at -33.3 ps with one delay buffer, and 56.1 ps of
slew in the tree. Routed with the release tree, it met setup by 49.1 ps and hold by 15.0 ps, and sign-off's power
check read 46.14 mW in the design's own cells and macros, against 53.24 mW for release 1.5.1's revision C. The
macros took 22.07 mW of it, 7.5 mW less.

Register groups
---------------

The groups follow the power baseline's candidates: the seeds, the counters' upper bits, ENTRY_DATA and the
maintenance unit's indirect data, the APB core's result, the window's entry states and locations, its three slot
queues, the free bitmap with its search and offer registers, and the walker's registers outside its read group. Each
keeps revision C's load condition on its D input. Enables come from registers: a learn or replay held in S4 for the
window, its queues and the free bitmap (design review D2), ``reg_access`` for the register file, and the counter's
registered increment with its low four bits all ones for a counter's upper bits. The window's state and location
arrays and the queues are gated as one group each, since an array split across gated clocks would have several
clocks. 2,369 registers moved behind 47 new gates. The bench passed on each group's patch. Enable terms were
taken out one at a time as a check that the bench sees a missing load event, eight in the register file, counters
and maintenance unit and four in the window, free bitmap and walker, and the bench failed on each but the walker's
reset term, which changes nothing on an idle walker. ``make revd-rtl-equivalence`` proves the result equal to
revision C with the force and ``scan_en`` free.

Clock tree
----------

The tree was tried on revision A's placement before revision D existed, by rebuilding the tree stage from the
placed database with each setting. With release 1.5.1's settings the stage rebuilt a database identical to the
release's, so the trials measure the settings alone. Figures are after the tree and its repair, on estimated wires,
with the clock buffers' power from ``report_power`` at TT and every gated tree counted as switching.

.. list-table:: Clock tree settings on revision A's placement
   :header-rows: 1

   * - settings
     - buffers and inverters
     - levels
     - power (mW)
     - skew SS (ps)
     - macro branch SS (ps)
     - sink slew SS (ps)
     - setup SS (ps)
   * - release 1.5.1
     - 1,620
     - 7 to 9
     - 5.397
     - 23.7
     - -46.1
     - 28.2
     - +19.9
   * - leaf slew aim 37.5 ps (load ratio 0.6)
     - 1,112
     - 6 to 8
     - 4.674
     - 24.3
     - -28.0
     - 37.9
     - +20.3
   * - aim 48 ps (load ratio 0.8)
     - 1,164
     - 6 to 7
     - 4.670
     - 15.1
     - -45.8
     - 46.6
     - +25.2
   * - 0.6 with sink clusters of 32 within 40 um
     - 1,334
     - 5 to 7
     - 4.561
     - 30.5
     - -34.7
     - 39.3
     - +38.1
   * - 0.6, no root cell named
     - 1,287
     - 6 to 9
     - 4.411
     - 27.7
     - -28.5
     - 37.5
     - +18.9
   * - 0.6, no root cell, BUFx3 added, macro branch trimmed (taken)
     - 1,189
     - 6 to 7
     - 4.460
     - 24.3
     - -35.7
     - 38.1
     - +29.3

The leaves of the release tree were held by their slew aim to about ten registers each. At a 37.5 ps aim the
``clk`` tree has 932 leaves in place of 1,214. The named root cell (BUFx24) also went to the root of each of the 50
gated trees, including one of 31 registers, and those roots took 0.361 mW; with no root cell named they took
0.194 mW. An aim of 48 ps saved nothing more and added 174 hold buffers, and cluster limits only split clusters
that the builder had filled to their slew aim. With a faster tree the macro branch fell between two steps of its
delay buffer, so revision D also tries the last delay buffer in faster sizes and keeps the nearest (``flow/cts_finish.tcl``,
under ``MACRO_DELAY_CELLS``). Revision D takes the last setting (``CLOCK_TREE = power`` in ``flow/layout.mk``), and
release 1.5.1's layouts keep their own: their tree stage, rebuilt with the committed scripts, wrote a database
identical to the release's (SHA-1 ``cb01bca4``).

Layout
------

Revision D's layout has 56 new gates (106 in all), and the tree for power built it with the macro branch at -44.7 ps
after the tree and -52.3 ps after routing at SS, as release 1.5.1's. The post-route ECO added 376 hold buffers and
routed 762 nets again.

.. list-table:: Final clock trees of ``clk`` (``reports/.../6_clock_tree.txt``)
   :header-rows: 1

   * - figure
     - release 1.5.1, revision A
     - revision D
   * - latency mean SS / FF (ps)
     - 291.0 / 174.0
     - 268.7 / 158.1
   * - skew SS / FF (ps)
     - 28.4 / 22.8
     - 29.7 / 24.1
   * - macro branch against the register mean SS / FF (ps)
     - -52.3 / -31.3
     - -52.3 / -31.9
   * - register clock pin slew SS / FF (ps)
     - 29.1 / 18.1
     - 39.1 / 24.5
   * - largest slew in the tree and at the macro pins SS / FF (ps)
     - 61.6 / 51.3
     - 78.1 / 55.6

``make check-clock-tree`` measures every clock pin in each mode at each corner from the hand-off SPEF. The four
modes agree within 0.1 ps. On ``clk`` (12,543 sinks with the macros and latches), slow, typical and fast:

.. list-table:: ``make check-clock-tree``, ``clk``
   :header-rows: 1

   * - build
     - worst sink slew (ps, limit 60)
     - worst tree pin slew (ps)
     - skew (ps)
     - macro branch (ps)
   * - release 1.5.1, revision A
     - 46.3 / 35.8 / 30.5
     - 59.9 / 52.1 / 51.1
     - 27.3 / 22.6 / 23.6
     - -48.7 / -36.1 / -29.1
   * - revision D
     - 40.3 / 27.5 / 24.2
     - 78.1 / 63.0 / 58.2
     - 26.8 / 24.1 / 24.5
     - -49.1 / -36.8 / -30.1

The worst sink is a macro clock pin in both. Revision D's macro pins are driven by their ``ICGx8DC`` gates, and its
register pins reach 39.1 ps at SS against 29.1 ps, the price of the larger leaf clusters. Slew inside the tree rises
to 78.1 ps at SS, within the library's limit of 320 ps.

Slack by class
--------------

The gating checks and the other endpoints of sign-off's timing at SS, worst slack in ps, from sign-off's
``sta.tsv`` of each build (release 1.5.1's revision C and revision D). The three functional modes give the same
figures.

.. list-table:: Setup at SS in ``func``, ``capture`` and ``bist`` (endpoints, worst slack in ps)
   :header-rows: 1

   * - class
     - revision C
     - revision D
   * - register data pins
     - 25,447, +57.8
     - 25,503, +36.8
   * - gate enables of revision C's 50 gates
     - 50, +72.2
     - 50, +43.8
   * - gate enables of the 47 new register gates
     -
     - 47, +107.7
   * - macro gate enables (the chip enables)
     -
     - 9, +79.2
   * - macro pins
     - 1,242, +68.7
     - 1,242, +88.9
   * - output ports
     - 93, +129.0
     - 93, +101.2
   * - lockup latches
     - 2, +1,823.4
     - 2, +1,800.1

Every new register gate keeps more than the plan's 100 ps at its enable. The worst enables are revision C's own
window entry gates, whose enable is the resolve's allocation: +43.8 ps at entry 21, from +72 to +117 ps in release
1.5.1. Their gates now stand higher in a shallower tree, so their clock pins come earlier. Shift hold through the
lockup latches is +17.9 ps at FF (revision C +16.8 ps).

Sign-off
--------

The whole sign-off of ``signoff/montbard_ft_revd.toml`` with ``--record`` on commit 64e91f1 passed 29 checks and
failed one: the fault ``floorplan_bad``, whose command failed without the fault because the build had no stage DEFs
yet (``2_1_floorplan.def`` is written by ``make revd-layout-defs``, which ``make`` runs and the layout target does
not). With them written, ``--only faults`` passed 10 of 10. The release run of ``make signoff`` on 1dd94e1 then
passed 30 checks and failed one release fault, whose patch never reached revision D's RTL copy, and the project's
view check found the macro read paths unclocked in ``shift``; both are fixed (Release notes, Release run of 1.6), so
revision D has no SIGNOFF PASS yet.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 336 s
   PASS  slack        69 of 69 items passed, 559 s
   PASS  power        5 of 5 items passed, 1205 s
   PASS  gatesim      24 of 24 items passed, 1345 s
   PASS  ir           2 of 2 items passed, 1358 s
   PASS  mutants      2 of 2 items passed, 1538 s
   PASS  clocks       44 of 44 items passed, 1660 s
   PASS  goals        9 of 9 items passed, 0 s
   figures: ... power_mw=67.992 period_ns=0.889 setup_slack_ns=0.03683 hold_slack_ns=0.014999 ... workload_power_mw=40.992

.. list-table:: Sign-off figures, release 1.5.1's revision C (record of f954208) against revision D (record of 64e91f1)
   :header-rows: 1

   * - figure
     - revision C
     - revision D
     - goal
   * - setup slack at SS, ``func``, ``capture``, ``bist`` (ps)
     - +57.8
     - +36.8
     - at least +20
   * - hold slack at FF, every mode (ps)
     - +15.0
     - +15.0
     - at least +5
   * - power at the workload, macros at their Liberty power (mW)
     - 53.24
     - 40.99
     - at most 45.0
   * - of it in the macros (mW)
     - 29.59
     - 22.04
     -
   * - clock buffers, inverters and gates (mW)
     - 5.74
     - 3.98
     -
   * - registers (mW)
     - 10.66
     - 7.53
     -
   * - combinational (mW)
     - 7.25
     - 7.44
     -
   * - static IR drop (``power_mw`` with 3 mW added to each macro)
     - 0.97%
     - 1.17%
     - at most 2.4%
   * - mutants (default draw)
     - 28 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - 85%, 70%
   * - coverage, lines and branches
     - 99.4%, 99.3%
     - 99.4%, 99.3%
     - 90%

The survivors of the default draw are mutant 5 (a channel key gate's test enable inverted, the survivor of design
review row M1 under another number), 21 (the test enable inverted at one macro gate) and 26 (a window entry's
``chain_pending`` on the wrong condition, row M2). Mutant 21 only
changes when a macro's clock gate opens, and ``make revd-mutant-proofs`` proves it equal to revision C by the
register correspondence proof, with a twin that also drops the maintenance port from that gate failing. In the
control draw, sign-off's own check proved mutant 93 (``walk_take`` stuck at 1 in the walker's update enable)
equivalent. The second and third draws score 28 of 30, 18 of 20 and 29 of 30, 18 of 20 on revision D, as on
revision C, each with sign-off's ``--only mutants`` on commit 46ee991.

Global routing ended with 2 gcell edges one track over their adjusted capacity after six rounds of rerouting
(GRT-9010: both still have free tracks), at about (129.0, 83.8) um, at the lower edge of the macro row between
``u_table1_way1`` and ``u_table2_way0``. Detailed routing left no violation, and sign-off's ``routing`` and ``drc``
checks pass. Release 1.5.1's revision A ended the stage with none, so this is a miss of the project's rule for the
stage, left open.

Power
-----

``make power-baseline`` on revision D's layout, with revision C's beside it (``build/power/revisions.rst``), at
TT with the build's SPEF, over sign-off's workload and the power bench's idle and lookup-only runs of 4,000 cycles
on the final netlists. The workload total agrees with sign-off's ``power_mw`` less the 27 mW that revision D's
limits add to the macros (40.992 mW both). The power slack run first had to time as sign-off does (runs record
Power slack run against sign-off). Macro figures are estimates.

.. list-table:: Power by group (mW), revision C against revision D, ``make power-baseline``
   :header-rows: 1

   * - group
     - workload, C
     - workload, D
     - idle, C
     - idle, D
     - lookups, C
     - lookups, D
   * - clock buffers and inverters
     - 5.676
     - 3.777
     - 3.817
     - 2.110
     - 6.300
     - 4.268
   * - clock gates
     - 0.063
     - 0.200
     - 0.030
     - 0.050
     - 0.068
     - 0.215
   * - register clock pins
     - 7.110
     - 3.947
     - 4.990
     - 1.653
     - 7.857
     - 4.535
   * - registers, other than clock pins
     - 3.548
     - 3.587
     - 0.328
     - 0.037
     - 4.902
     - 4.975
   * - combinational
     - 7.250
     - 7.439
     - 0.393
     - 0.042
     - 10.707
     - 11.245
   * - macros (estimate)
     - 29.591
     - 22.043
     - 31.528
     - 1.160
     - 29.462
     - 25.938
   * - total
     - 53.237
     - 40.992
     - 41.085
     - 5.053
     - 59.296
     - 51.176

What each measure saved at the workload, measured:

- The macro gates: 7.55 mW, from 29.59 to 22.04 mW in the macros. The main macros' gates are enabled in 84% to 87%
  of the workload's cycles and the chain bank's in 4.6%. Idle the macros keep only their leakage (1.16 mW), since
  no clock edge reaches them and their read data no longer changes between edges. This rests on the typical-only
  macro model and is an estimate.
- The register groups: 3.16 mW of register clock pins, from 7.11 to 3.95 mW. 11,960 of 12,702 registers are now
  behind a gate (9,591 in revision C), and the 742 clocked directly take 0.84 mW. The new gates' enables are high
  in at most 18% of cycles (the window's state gate 18.0%, the free bitmap's search 12.8%, the seeds 3.4%, the
  walker's request gate never) and in none idle. The gates themselves add 0.14 mW, and the resolve unit, which
  builds the window's enables from S4, rose by 0.20 mW.
- The tree: 1.90 mW of clock buffers and inverters, from 5.68 to 3.78 mW, with 1,383 cells in place of 1,620. Part
  of this comes from the register groups, whose leaves no longer switch while their gates are closed.

The total fell by 12.25 mW to 40.99 mW (goal at most 45.0 mW, plan about 43 mW). Idle fell from 41.09 to 5.05 mW
(goal at most 10 mW), and the lookup stream from 59.30 to 51.18 mW. By unit, the register file and counters fell
from 1.26 to 0.14 mW, the free bitmap from 0.45 to 0.04 mW and the walker from 0.29 to 0.01 mW at the workload.

What was not checked
--------------------

- The macros' figures rest on their typical-only model, which charges the clock at every edge it sees. A gated
  macro's saving is only as real as that model.
- The window's state and location arrays and the slot queues are gated as whole variables, not in groups of 16 to
  32. Finer groups would save about 0.1 mW more by the enables' measured duty, at the cost of a lint waiver on each
  array.
