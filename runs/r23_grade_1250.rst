The 1.25 GHz grade
==================

The 1.25 GHz grade is the same block with the core clock at 800 ps at SS in ``func``, ``capture`` and ``bist``. It
is built by ``make GRADE=1250`` into ``build/g1250`` from the scripts of the 1.125 GHz grade, with the mode
constraints written there from the committed ones with ``core_period`` set to 800 (``scripts/grade_files.py``).
This record covers the measurement of release 1.3 at 800 ps, the layouts built for the grade, the RTL change of
review G1, the overflow left at the end of global routing, and the Vt plan.

Release 1.3 timed at 800 ps
---------------------------

Release 1.3's routed layout (final DEF ea884c81277a) was timed with the project's timing excerpt
(``flow/report_paths.tcl``, parasitics extracted by the excerpt) against the grade's constraints, before any change.
Setup at SS by class, ``func``, with the endpoint counts of release 1.3 (394 port, 744 crossing, 278 chain step,
2,100 macro, 8,780 window and resolve, 1,312 other pipeline and 1,279 control endpoints). ``capture`` and ``bist``
read the same, and ``shift`` and every hold check had no failing endpoint.

.. list-table::
   :header-rows: 1

   * - class
     - release 1.3 at 800 ps, failing / worst
     - b1
     - b2
     - b3
     - worst path of release 1.3
   * - control
     - 5 / -52.8
     - met
     - +42.1
     - +68.7
     - lookup counter, ``value[0]`` to ``value[31]``
   * - other pipeline stages
     - 22 / -41.7
     - met
     - +44.3
     - +29.8
     - hash key copy to S1; in b2 and b3 the free bitmap search
   * - window and resolve
     - 154 / -40.8
     - met
     - +43.0
     - +41.5
     - main queue read pointer to the window's state
   * - port
     - 7 / -36.6
     - met
     - +40.3
     - +44.8
     - ``req_valid`` to the S0 gate's enable; in b2 and b3 a key bit into S0
   * - chain step
     - 0 / +1.7
     - met
     - +60.6
     - +58.0
     - walker slot to walker key register
   * - macro (estimate)
     - 0 / +15.2
     - met
     - +82.8
     - +83.7
     - maintenance address to the chain bank's write data
   * - crossing
     - 0 / +25.8
     - met
     - +98.1
     - +100.9
     - APB command address to read data

The columns b1 to b3 are the layouts built for the grade (next section), timed by the same excerpt on each final
layout; b1 was timed by sign-off's ``slack`` check only, which it passed, before it was replaced by b2. Every hold
check met in all four layouts.

Of the 188 failing endpoints, the groups with the worst slack were the lookup counter's carry (-52.8 ps),
the hash (-41.7), the window's state from the main and chain queues' read pointers (-40.8, -38.2, 34 endpoints),
the free bitmap's group search (-37.5), ``req_valid`` into the S0 gate (-36.6) and into the lookup counter (-33.9),
and the resolve's counts (-31.7). The plan had estimated 55, 45, 44, 37 and 31 ps short for the free bitmap, window,
control, chain step and port classes; the chain step was met here.

The free bitmap's search is a chain. From ``group_any`` two wide ANDs (fanouts 20 and 17) decode which group is
searched, and ten AO and OA cells in a row then pick the lowest free group for ``group_low``: 16 cells, half of them
RVT, and the launching register's clock 39 ps later than the capturing one's. Nothing in it is fixed by
construction, so it is a case for Vt and sizing, not for the RTL.

Layouts built for the grade
---------------------------

Each column is a layout built from the floorplan at 8 threads. Slacks in ps at SS in ``func``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 at 800 ps
     - b1: release RTL
     - b2: S0 change
     - b3: global-route hooks
   * - synthesized cells
     - 47,711 (at 889 ps)
     - 48,097
     - 47,966
     - 47,966
   * - worst at global route
     - n/a
     - -9.8 (``req_valid`` to a key copy's gate)
     - +18.6
     - +17.1
   * - edges over capacity at the end of global routing
     - 0 (see below)
     - 9
     - 3
     - 0
   * - worst setup after the ECO
     - n/a
     - +15.0
     - +36.3
     - +27.2
   * - hold at FF after the ECO
     - n/a
     - +15.0
     - +15.0
     - +15.0
   * - SLVT share
     - 4.3%
     - 8.6%
     - 6.9%
     - 9.9%

b1 met setup at sign-off (``slack``, ``electrical`` and ``corners`` passed) with the old RTL: its worst path in the
whole block was the S0 gate's enable at about +15 ps, so the RTL change of review G1 gains margin but is not needed
for closure. b2's excerpt by class, all with no failing endpoint: port +40.3, window and resolve +43.0, control
+42.1, other pipeline stages +44.3 (the free bitmap search), chain step +60.6, macro +82.8 (estimate), crossing
+98.1; hold at FF +15.0 and more in every mode. The free bitmap's chain came out with its decode in SLVT and its AO
and OA cells in LVT.

b3 is the released layout of the grade. Its excerpt by class at SS in ``func`` (``capture`` and ``bist`` the same),
all with no failing endpoint: other pipeline stages +29.8 ps (the free bitmap search), window and resolve +41.5,
port +44.8, chain step +58.0, control +68.7, macro +83.7 (estimate), crossing +100.9. Hold at FF is +14.7 ps and
more in every mode. In shift ``tap_tck`` may lead ``clk`` by 730 ps at FF and 753 ps at SS at the head of chain 0.

The S0 change
-------------

The S0 payload and the three hash key copies are now gated by the ready and injection registers, and the S0 valid
bit is an ungated flop (Specification, Clock gating). The bench's figures did not change (throughput 941 per mille,
hit latency 7, chain step 2, BIST 5,410 cycles), the placed netlist was proved equal to the RTL, and the request
ports reach only flop D pins: 121 in S0, 312 in the key copies, 1 valid bit and the 32 bits of the lookup counter,
and no clock-gate enable (before: the four gates of S0 and the key copies). The mutant check's draw is the same,
but one mutant that it proved equivalent before now ends at its time limit and counts as a survivor, so mutants
fell from 28 of 30 to 27 of 30 (design review M4 and V7).

Global routing
--------------

Release 1.3's record said that global routing ended with 3 tracks over the adjusted capacity. That count was the
router's report after ``repair_design``; the stage's last incremental route, after ``repair_timing``, stored no
overflow (GRT-1279), and the database read again has none. Rebuilding release 1.3 with the IDCODE keep-out
removed, the bit nets' layer range removed, both, or the pairs left to the placer ended with 5, 2, 0 and 1 tracks,
and five other placement seeds of the unchanged release with 1 to 4; release 1.2's seeds ended with 0 to 14. The
residual count moves with the placement draw, and nothing of the IDCODE work causes it.

The grade's layouts ended with 9 (b1) and 3 (b2). The router ends its extra passes once no gcell edge is short of
physical tracks, and the edges left were of two kinds:

- At ``u_table3_way0``'s east edge (x 181.8 to 182.4 um) in two builds. The macro's edge lies 0.37 um inside a gcell
  column that holds two ``wd_in`` pins a row and the macro grid's VSS strap on M5. 66 of the macro's 128 write-data
  drivers stood more than 5 um from their pins, at the channel's mouth, so their wires ran up a channel already
  full on M3, M5 and M7, spilled onto the macro and hopped onto the pins on M6, where the buses between channels
  already used every track (capacity 3 where the grid's stack pads stand).
- In the logic band under the M7 bands and on the core grid's strap pairs, whose stacks put M6 pads every 4 um.
  Both are release 1.3's and stay.

Three ways were tried on b2, and two of them together, judged at global route:

.. list-table::
   :header-rows: 1

   * - attempt
     - 1.25 GHz grade
     - 1.125 GHz grade
   * - nets through the edges left routed again, their cells moved one site, in rounds
     - 3, 2, 2, 1 (the capacity-3 edge stays)
     - not run
   * - macro input drivers moved to their pins' rows before legalization
     - 9, all in the band
     - 5
   * - the same after the clock tree
     - 1, in the band (-4.7 ps at global route)
     - 2
   * - the same after the clock tree, drivers within 2 um of the row left
     - 3, all in the band
     - 0
   * - the last two together
     - 0 after 4 rounds (+17.1 ps at global route)
     - 0 after 0 rounds (+29.5 ps)

The project keeps the last: ``flow/global_route_prepare.tcl`` moves single-load macro input drivers to their
pins' rows before the route, and ``flow/global_route_finish.tcl`` routes the nets through any edge left over
capacity again, up to six rounds. A region adjustment on M6 over the macros was also tried and made the overflow far
worse (2,385 tracks), and is not used.

Vt plan
-------

Flops, latches, clock gates and clock buffers keep their library: flops and latches LVT (the flow's don't-use list),
clock buffers LVT (the tree's buffer list), and the gates' ICGx1 RVT behind ``ft_icg``. Logic may use LVT, RVT and
SLVT in both grades. Synthesis picks among the three at the grade's own period, and the repair steps and the ECO
change Vt as well as size. SLVT is held to 35% of cells by ``check-final-targets``.

Vt mix of the final netlists, counting every cell with a Vt (fill and taps included):

.. list-table::
   :header-rows: 1

   * - grade
     - LVT
     - RVT
     - SLVT
   * - 1.125 GHz, revision A
     - 18,407
     - 35,242
     - 3,709 (6.5% of the placed cells by ``check-final-targets``)
   * - 1.25 GHz
     - 20,804
     - 31,771
     - 5,755 (9.9%)

Trial revision
--------------

Revision B's change (version 2, bits 28 and 29) was run on the grade's routed database with
``make GRADE=1250 revision-layout REVISION=b``. It moved the two bit nets in 3 s (``_017615_`` 22.90 to 22.52 um,
``_017617_`` 24.93 to 26.64 um), with no routing violation. Revision B's frozen check on the result
(``--only frozen``) failed on V3 and M4: the router also took three neighbouring nets again (5 nets rerouted), and
two of them, ``_003124_`` and ``_041757_``, gained a VIA34 at (145.665, 11.004) and (145.269, 16.092) um. In this
grade the bit nets run from the pairs at y = 22 um to capture cells near y = 5 um, twice as far as in the 1.125 GHz
grade, across wires of the logic band that the keep-out around the group does not cover. The revision script
therefore serves the grade only with changes above M3; this is open.

Sign-off
--------

The S0 change and the global-route scripts changed both grades' layouts, and the limits no longer add 3 mW a macro
on top of its Liberty power (review G3), so all three configurations were signed off again with ``--record`` on
commit 72584f7's scripts and RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.125 GHz, revision A
     - 1.125 GHz, revision B
     - 1.25 GHz
   * - verdict
     - every check passed but ``faults``; see below
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 30 checks
   * - worst setup at SS (ps)
     - +64.1
     - +64.1
     - +27.2
   * - worst hold at FF (ps)
     - +14.9
     - +14.9
     - +15.0
   * - power at the workload (mW)
     - 53.2 (80.6 in release 1.3)
     - 53.2
     - 59.4
   * - of it in the macros (mW)
     - 29.6 (56.6)
     - 29.6
     - 32.7
   * - leakage (mW)
     - 1.27
     - 1.27
     - 1.29
   * - static drop, VDD and VSS
     - 0.84%, 0.97% (1.30%, 1.33%)
     - 0.84%, 0.97%
     - 0.95%, 0.99%
   * - cells synthesized, placed
     - 47,973, 57,358
     - 47,970, 57,358
     - 47,957, 58,330
   * - cell area (um2)
     - 9,630
     - 9,630
     - 9,739
   * - SLVT share
     - 6.5%
     - same cells
     - 9.9%
   * - mutants, coverage
     - 27 of 30, 99.2% and 98.6%
     - 27 of 30
     - 26 of 30, 99.2% and 98.6%
   * - nets rerouted by the revision
     - 
     - 2
     - 

Revision A's run ran out of disk space while it planted its faults (``No space left on device`` in the copies of
the project), so its ``faults`` check failed with 8 of 11 items unable to run; every other check passed and its
figures were recorded. After space was freed, ``--only faults`` on the same build caught all 11 faults. The whole
release run below covers it again. The project's final checks passed on all three builds.

The drop fell because each macro now counts 3.3 mW, its Liberty power at the workload's clock, instead of that and
3 mW more. The 1.25 GHz grade's power is higher at its faster clock; its macros count 3.6 mW each.

The 1.25 GHz grade's mutant check found one survivor more than the 1.125 GHz grade's: mutant 23, ``~s0_valid``
stuck at 1 in ``pipe_idle``, which the ``apb`` test catches at 889 ps but not at 800 ps. The likely cause, not
traced further, is that the core and APB clocks meet at other phases at 800 ps (design review M5). Its bench figures are the same as the other grade's.

Release sign-off
----------------

``make signoff`` in a clean clone of commit 1393425, with the lock beside it, built both grades and revision B
with the same final DEFs as the recorded builds (8fc50ce50ff3, a29d36297207, 516297980f16) and ended:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - faults
     - record
   * - ``montbard_ft``
     - SIGNOFF PASS, 31 checks
     - 20 of 20 caught
     - 23 of 23 within 2%
   * - ``montbard_ft-revb``
     - SIGNOFF PASS, 32 checks
     - 1 of 1 caught
     - 23 of 23
   * - ``montbard_ft_1250mhz``
     - SIGNOFF PASS, 31 checks
     - 18 of 18 caught
     - 23 of 23

The project's final checks (shift exceptions, scan shift, TAP and BIST, reset from X, floorplan where it applies,
final targets, views' SDC read back, timing models at three corners) passed on all three builds. The run took 89
minutes.
