Global routing, second part
===========================

The record Global routing left 1,137 tracks of overflow after the channel fences, in window entry register slices
where the hold buffers of scan hops gather. The release layout (f68fc62) ended its global route with 1,438 tracks
after 11 of its 30 extra passes. This record finds what those hold buffers were for, removes their cause, and
follows the crowding that was left.

What the hold buffers served
----------------------------

The flow's timing at FF on the release layout's global route (``constraints/flow.sdc``, estimated wires) showed
why scan hops need hold buffers although the trees' skew bound is 30 ps. A hop's launch clock is taken early and
its capture clock late, each with the 5% derate, and only the part above their common point is given back. Two
window entries sit on different clock gates, so their paths part near the root, and about 20 ps of the derate
stays. A lightly loaded QN gives 30 ps, the SI hold time 2 to 6 ps and the hold uncertainty 8 ps, so such a hop
misses the flow's 10 ps margin even with equal mean arrivals. One such hop on a trial build, which meets hold only
because its QN carries 11 fF and takes 50 ps::

    u_pipeline.u_window.g_entry[2].row_key_q[95]/CLK     155.9  (early)
    .../QN  50.0  205.9;  g_entry[15].row_key_q[16]/SI   214.8  arrival
    g_entry[15].row_key_q[16]/CLK                         182.7  (late)
    clock reconvergence pessimism                          -5.3
    library hold time                                       2.1
    slack                                                  27.4

The release layout's tree stage inserted 5,985 hold buffers. Followed to the pins they end at, 4,992 drive an SI
pin, 389 one or two SE pins and 266 a buffer of the ``scan_en`` tree. Scan stitching follows placement, so most
neighbours in a chain were registers of different gates.

The other kind was on ``scan_en``. The flow's constraints gave it an input delay on ``clk`` with a minimum of 0, so
hold repair delayed it past the clock's insertion at every scan flop and clock gate: with the first reorder below,
12,889 endpoints missed hold at the tree stage, and 2,594 once ``scan_en`` was bounded as a static pin. No sign-off
mode times ``scan_en``, since each holds it constant, and the interface gives it as a static pin.

Changes
-------

1. ``flow/scan_reorder.tcl``, run by ``flow/cts_finish.tcl`` after the tree is built and before hold repair,
   orders each chain again. It takes every scan input but the chain heads off the QN nets, so that each QN arrival
   is timed with its functional load alone, and then, within windows of 512 consecutive flops, picks as the next
   flop the nearest one whose hop is predicted to meet hold with the flow's margin and 2 ps more, or else the one
   with the best prediction. The prediction is the timer's: early arrival at the launching QN, late clock arrival
   at the capturing flop, the pessimism removed at their common clock point, 5 ps of hold time and the 8 ps
   uncertainty. Heads, ends, lengths and lockup latches stay as stitched, and the script walks each chain again
   on the database after rewiring it.
2. ``constraints/montbard_ft.sdc``: in the flow's mode ``scan_en`` is bounded at 889 ps from the pin without a hold
   check, as ``test_mode`` already was. The interface and the integration notes now say when it may change: 4 ns
   after a rising edge of the shift clocks, settled before the next.
3. ``flow/channel_groups.tcl``: each channel's fence reaches 6 um below the macro row, so that the drivers of the
   macros' inputs may stand at the channel's mouth.
4. ``flow/layout.mk``: the tree's double-spaced rule is kept to the three clock roots (``-apply_ndr root_only``).
5. ``flow/outline.tcl`` and ``flow/floorplan.py --outline``: the die, the core and every pin are held where release
   1.0 put them (see Outline below).
6. ``flow/cts_finish.tcl``: a scan input whose first cell stands over 10 um from its pin gets a buffer beside the pin,
   and its port net is kept from repair (see Outline below).

Items 3 and 4 answer what was left after 1 and 2. The remaining crosses lay in two places. At the bottom of the
macro row, buses that every channel takes (write data, address and the key copies' inputs) ran between channels
at the height of their drivers, over the macros, where M6 is the only horizontal layer. In the band, the window's
25 clock gates stand together, and the upper levels of their 25 trees leave that spot in both directions with the
double-spaced rule (91 nets carried it, 6 now).

Ideas judged at global route
----------------------------

Each row is one build at four to eight threads with ``make global-route``, the changes applied on top of
commit 7a26d53 (the release layout), in the order they were tried. "Short" counts the scan inputs below the 10 ps
hold margin after the reorder, as the timer reads them before hold repair. Overflow in tracks over the adjusted
capacity (the platform takes 25% off M2 to M7).

.. list-table::
   :header-rows: 1

   * - change
     - short scan inputs
     - hold buffers at the tree
     - first routes
     - extra passes
     - after the passes
     - end of stage
   * - none (the release layout)
     - 3,039 (not reordered)
     - 5,985
     - 108,058
     - 11
     - 1,634
     - 1,438
   * - reorder: windows of 16 sorted by mean arrival
     - not counted
     - 5,404
     - 52,703
     - 7
     - 1,308
     - 1,173
   * - the same and ``scan_en`` static
     - not counted
     - 4,081
     - 57,245
     - 5
     - 2,126
     - 1,809
   * - greedy windows of 32, fixed 30 ps clock to QN and 6 ps hold time
     - 1,463
     - 2,233
     - 42,318
     - 9
     - 229
     - 229
   * - greedy windows of 128, QN timed without scan load
     - 648
     - 1,174
     - 22,593
     - 6
     - 88
     - 65
   * - greedy windows of 256
     - 360
     - 849
     - 18,117
     - 6
     - 73
     - 55
   * - greedy windows of 512
     - 188
     - 668
     - 17,101
     - 6
     - 64
     - 50
   * - and fences to the channel mouths
     - 239
     - 894
     - 13,594
     - 6
     - 21
     - 13
   * - and the double-spaced rule on the roots only (kept)
     - 239
     - 894
     - 12,650
     - 6
     - 6
     - 6
   * - the kept changes without the static ``scan_en``
     - 208
     - 1,696
     - 18,798
     - 7
     - 38
     - 26
   * - kept, and a buffer at each channel's mouth for every band net that feeds two channels (1,423 buffers on
       671 nets; dropped)
     - not counted
     - 681
     - 37,246
     - 6
     - 181
     - 120
   * - kept, in release 1.0's outline and pins (kept)
     - 219
     - 893
     - 14,351
     - 6
     - 29
     - 27
   * - and a buffer beside each far scan input's pin (kept, the final layout)
     - 219
     - 889
     - 14,740
     - 6
     - 24
     - 20

The mouth buffers put every shared bus into each channel through one point, 3 um below the row, and the crowding
moved there (the tightest area, 106%, at the mouth of channel 1). The last two rows differ from the row before them
by the outline and the port buffers alone, and show how much the 6 tracks of that build owed to its placement.

Two windows of 32 were also run with the QN arrival taken as the chain was stitched. A shorter hop then loads QN
less and it arrives earlier, so the prediction read high: the timer found 3,511 short inputs with a 2 ps guard and
2,427 with an 8 ps guard. Timing QN with the scan inputs taken off removed that error: with the rewired chains the
prediction and the timer then agree within 5% (237 predicted, 239 counted on the kept build). The reorder adds about
15 s to the tree stage.

Outline
-------

Synthesis reads the flow's constraints, so the static ``scan_en`` also changed the netlist: 47,602 cells and
8,593.9 um2 against 47,655 and 8,609.2. The floorplan script sized the die from it, 252.774 um wide instead of
252.720, and the pins are placed after the first global placement, so they follow placement: in the build of
commit e07d865, 267 of the 297 pins had moved against release 1.0, and the M7 bands with the macros by 0.054 um.
That build passed the whole sign-off with ``--record`` (30 checks; setup +26.7 ps, hold +8.4 ps at FF, power
80.4 mW), but a chip that had placed release 1.0 would have had to move its routes to the block.

``flow/outline.tcl`` now holds release 1.0's die, core and pins, generated by ``scripts/outline_from_lef.py`` from
that release's LEF and the core area of its floorplan. ``flow/floorplan.py --outline`` places the macro row in that
core as before, checks that the netlist fills it to 52% within one point (51.96%), and places every pin with
``place_pin``, which marks it firm, so that the pin placer of the placement stage finds nothing to place. The
rebuilt LEF equals release 1.0's byte for byte.

In that outline, ``make check-timing-model`` failed on ``scan_in[11]`` at all three corners, by 5.1 to 5.6 ps
against a tolerance of 5: the port's first cell, a buffer that placement's repair put on the long scan net, stood
92 um from the pin, and the view lumps that wire at the chip's driver. The clock tree stage gave scan inputs a
buffer at the pin only when a port drove no buffer at all; it now gives one to every input whose first cell stands
over 10 um away, and keeps its port net from repair. All 24 scan inputs got one, and the model check passes at
every corner with no explained difference.

Before and after
----------------

Before is the release layout rebuilt from a clean clone of commit 7a26d53 (final DEF 09714942ffa1, as recorded).
After is commit d19bc9a, built with ``make THREADS=8`` (final DEF 8cfa172fae28). A trial build of commit e07d865's changes,
run at six threads from placement on, gave the same DEF as its build at eight (7852b11cf5e8).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - overflow of the first routes
     - 108,058 tracks on 50,613 edges, 10,238 short of tracks
     - 14,740 tracks on 7,953 edges, 1,836 short of tracks
   * - extra passes used, of 30
     - 11
     - 6
   * - overflow after the passes
     - 1,634 tracks on 1,518 edges
     - 24 tracks on 23 edges
   * - overflow at the end of the stage
     - 1,438 tracks on 1,374 edges
     - 20 tracks on 19 edges, all on M6 over the macros, none short of tracks
   * - largest overflow of one gcell edge, horizontal / vertical
     - 2 / 3 tracks
     - 2 / 0 tracks
   * - tightest area, share of the die over 100%
     - 113% near (59.3, 30.8), 5.8%
     - 98% near (160.7, 22.8), 0.0%
   * - global route wire length
     - 1,418,887 um
     - 1,011,091 um
   * - hold buffers at the tree and at global route
     - 5,985 and 1,920
     - 889 and 1,316
   * - scan wire between chain neighbours (centre to centre)
     - 398 mm as stitched (this build, before its reorder)
     - 120 mm after the reorder
   * - cells of the final layout, cell area
     - 64,164, 10,390.7 um2
     - 56,936, 9,608.2 um2
   * - post-route ECO: cells inserted, worst setup at SS and hold at FF after it
     - 141 cells and 8 resized; +14.3 ps and +15.0 ps
     - 183 cells; +28.2 ps and +15.1 ps
   * - detailed routing violations
     - 0
     - 0

.. image:: r18_congestion_before.png

.. image:: r18_congestion_after.png

Congestion markers of the first global route over the cells after the clock tree, before and after
(``flow/picture.tcl`` with ``CONGESTION``); each cross is one gcell edge over capacity, and the shaded columns are
the reserved M7 bands.

Sign-off
--------

The whole sign-off of commit d19bc9a with ``--record`` ended::

    SIGNOFF PASS montbard_ft: 30 passed; not applicable: frozen, antenna, levels, record

with setup +38.4 ps (``func`` at SS, a walk-queue pointer into the window state), hold +13.5 ps (FF, a resolve key
register into a window register's scan input), clock skew 29.8 ps, port skew 11.5 ps, clock slew 21.0 ps, static
drop 1.38% on VDD and 1.32% on VSS, and 80.4 mW on the workload, 56.6 of it in the macros (estimates through the
macros' typical-only model). ``runs/signoff.csv`` was recorded again from this run, since the layout changed: cell
area 9,608.2 um2 (10,390.7), wire length 864 mm (1,233 mm, as sign-off measures it), synthesized cells 47,605
(47,658), power 80.4 mW (83.0), setup +38.4 ps
(+34.1), hold +13.5 ps (+11.5). The project's final checks passed on the same build: the shift exceptions (12,700
scan flops, 50 clock gates, 0 faults), the scan flush and the TAP and APB BIST from the test access description,
the four-state reset, the floorplan (aspect 1.5000, 51.97%), the final targets (SLVT 3.6%, no signal wire in the
M7 bands, longest chain 530), the SDC read-back and the timing models.

``make timing-excerpt`` on the same build, with sign-off's parasitics, gives the shift crossings of chain 0: at its
head, where ``scan_in[0]`` is sampled on the falling edge of ``tap_tck``, setup slack is +724.6 ps at FF and
+741.4 ps at SS (+730.6 and +752.8 before), so ``tap_tck`` may lead ``clk`` by that much and the tolerated skew of
the test clocks stays 0.7 ns. Through the two lockup latches, setup and hold slack are +4,579 ps or more, and the
hold into the first latch is +17.5 ps at FF.

Release sign-off
----------------

``make signoff`` in a clean clone of commit 3970352, with the lock beside it, took 23 minutes and ended::

    PASS  rebuilt      4 of 4 items passed
    PASS  faults       19 of 19 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS montbard_ft: 31 passed; not applicable: frozen, antenna, levels

and every final check passed (shift exceptions, scan flush, TAP and APB BIST, four-state reset, floorplan, final
targets, SDC read-back, timing models at three corners with no explained difference). Its final DEF
(8cfa172fae28) equals that of the recorded build.

Open
----

Global routing still ends with 20 tracks over the adjusted capacity, on 19 gcell edges over the macros, most with a
capacity of one to six tracks. Over a macro, M6 is the only horizontal layer, and in every row of the macro grid's
M5 to M8 via stacks (one row under each M8 strap) their M6 pads leave one track per gcell edge. The nets there are
buses shared by two channels whose drivers stand at their macro pins, higher in the channel than the fences' reach
below the row (key copies of channels 2 and 3, address drivers, and read bits of the maintenance multiplexer). The
router ends once no edge is short of tracks, and detailed routing routes them with no violation. The count moves
with placement: 6, 27 and 20 tracks on three builds that differ only in pins and port buffers. Not tried: fewer cut
rows in the macro grid's via stacks, which would weaken the macros' supply, and a smaller capacity adjustment over
the macros, which would only move the measure.

Figures before come from ``make THREADS=8 final`` in a clean clone of 7a26d53; the rows of the ideas table from
``make global-route`` in copies of that build with each change applied; the reorder counts from
``reports/asap7/montbard_ft/base/scan_reorder.txt``; the hold buffer sorting from a script over the tree stage's
database that follows each ``hold*`` buffer to the pins it ends at. The pictures come from
``QT_QPA_PLATFORM=offscreen DEF=4_cts.def CONGESTION=congestion.rpt WIDTH=600 IMAGE=... openroad -exit -no_init
flow/picture.tcl``, with the tree stage's database written as DEF by the layout tool.
