Global routing, third part
==========================

The record Global routing, second part left 20 tracks of overflow at the end of the global route stage, on 19 gcell
edges, all on M6 over the macros. This record finds what closed those tracks and opens them.

What closed the tracks
----------------------

Over a macro the kit's LEF blocks M1 to M4, M5 runs north and south and M7 is reserved over each macro's middle, so
M6 is the only layer on which a route can cross a macro row from one channel to the next. The macro grid's stacked
vias from M5 to M8 stand at every crossing of its M5 straps (a VDD and VSS pair every 2.7 um) with an M8 strap (one
every 4 um, VDD and VSS in turn), beside the M7 reservation. Its M5 straps were 120 nm wide, room for one column of
cuts, and each stack took eight rows of cuts, so that every stack had an M6 pad 0.046 um wide and 0.600 um high::

    - VIA56_8_1_78_78 + RECT M5 ( -60 -300 ) ( 60 300 ) + RECT M6 ( -23 -300 ) ( 23 300 ) ...

A row of such pads every 4 um closes about ten M6 tracks (0.60 um and the spacing on each side, at a pitch of
0.064 um) over the whole crossing. The gcells are 0.57 um high, so a gcell row that lies within a row of pads keeps
one M6 track across a macro. On ``u_table3_way0``, for example, the pads stand at x = 169.05, 179.85 and 182.55 um
and y = 91.08 um and every 4 um above, and the edges over capacity lay in the gcell rows from 91.20, 95.19, 99.18,
102.60, 107.16, 110.58 and 114.57 um. Of the 19 edges, 17 lay over the macros, 16 of them in a gcell row that a row
of pads crosses, and 9 had a capacity of one track. The other two lay in the window's part of the logic band (the
second record called all 19 edges macro edges; that was wrong for these two). The nets on the macro edges were
buses that two channels share (write data into the macros' wrappers, key copies of channels 2 and 3, read bits of
the maintenance multiplexer), whose drivers stand at the macro pins.

Change
------

``flow/pdn.tcl``: the macro grid's M5 straps are 216 nm wide, as the core's are, so that a stack has three columns of
cuts, and its stacks from M5 to M8 are held to two rows. Each M6 pad is now 0.202 um wide and 0.132 um high, and
each stack has six cuts on each via layer instead of eight::

    - VIA56_2_3_78_78 + RECT M5 ( -108 -66 ) ( 108 66 ) + RECT M6 ( -101 -66 ) ( 101 66 ) ...

The wider straps also lower the resistance of the M5 straps that carry the macros' current down to their M4 bars,
which more than makes up for the fewer cuts. The M5 tracks over the macros, which the routes across a macro row do
not need, fall by 2.0% of M5 (992,062 to 971,738 after the platform's adjustment).

Ideas judged at global route
----------------------------

Each row is one build of ``make THREADS=4 global-route`` in a copy of the build of commit d19bc9a with
``flow/pdn.tcl`` changed alone. The static drop comes from ``signoff run ... --only power,ir`` on that row's full
build with ``make THREADS=8``; rows without it were not built further. Overflow in tracks over the adjusted capacity.

.. list-table::
   :header-rows: 1

   * - macro grid: M5 strap width, rows of cuts (cuts a via layer)
     - first routes
     - extra passes
     - after the passes
     - end of stage
     - tightest area
     - static drop VDD / VSS
   * - 120 nm, 8 rows (8), before
     - 14,740
     - 6
     - 24
     - 20
     - 98%
     - 1.38% / 1.32% (whole sign-off of d19bc9a)
   * - 120 nm, 4 rows (4)
     - 11,523
     - 6
     - 7
     - 2
     - 100%
     - not run
   * - 120 nm, 2 rows (2)
     - 11,450
     - 5
     - 0
     - 0
     - 102%
     - 2.03% / 1.74%
   * - 216 nm, 3 rows (9)
     - 11,606
     - 6
     - 4
     - 0
     - 104%
     - not run
   * - 216 nm, 2 rows (6), kept
     - 10,831
     - 4
     - 0
     - 0
     - 99%
     - 1.30% / 1.24%

With four rows the two edges left lay at the east edge of ``u_table3_way0``, where that macro's pins bring the
channel's own wires onto M6. Two rows on the narrow straps cleared the overflow but left a quarter of the cuts and
raised the drop on VDD to 2.03% of the 2.4% allowed, at ``u_table3_way0``. The same two rows on the wide straps
clear it with the drop lower than before. On the kept build, the 3 tracks left after the third extra pass were gone
after the fourth, and neither repair nor its incremental routes added any.

Before and after
----------------

Before is the build of commit d19bc9a (``runs/r18_global_route_second.rst``); after is commit 2b034ba, built with
``make THREADS=8`` into the build folder of d19bc9a. Its global route database equals the kept trial's, which ran
the stages up to global route at four threads, and so does its final DEF (57d11252d8a1).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - overflow of the first routes
     - 14,740 tracks on 7,953 edges, 1,836 short of tracks
     - 10,831 tracks on 6,589 edges, 989 short of tracks
   * - extra passes used, of 30
     - 6
     - 4
   * - overflow after the passes
     - 24 tracks on 23 edges
     - none
   * - overflow at the end of the stage
     - 20 tracks on 19 edges
     - none
   * - largest overflow of one gcell edge, horizontal / vertical
     - 2 / 0 tracks
     - 0 / 0 tracks
   * - tightest area, share of the die over 100%
     - 98% near (160.7, 22.8), 0.0%
     - 99% near (160.7, 22.8), 0.0%
   * - global route wire length
     - 1,011,091 um
     - 1,007,581 um
   * - hold buffers at the tree and at global route
     - 889 and 1,316
     - 685 and 1,204
   * - post-route ECO: cells inserted, worst setup at SS and hold at FF after it
     - 183 cells; +28.2 ps and +15.1 ps
     - 172 cells; +24.9 ps and +15.0 ps
   * - detailed routing violations
     - 0
     - 0
   * - cells of the final layout, cell area
     - 56,936, 9,608.2 um2
     - 56,912, 9,599.1 um2
   * - static drop on VDD / VSS at the workload's power (sign-off ``ir``)
     - 1.38% / 1.32%
     - 1.30% / 1.24%

Placement is routability-driven, so it saw the opened tracks too; the tree and the repairs changed with it, and the
hold buffer counts move for that reason.

Sign-off
--------

The whole sign-off of commit 2b034ba with ``--record`` ended::

    SIGNOFF PASS montbard_ft: 30 passed; not applicable: frozen, antenna, levels, record

with setup +38.6 ps (+38.4 before), hold +14.3 ps at FF (+13.5), clock skew 24.8 ps, port skew 10.8 ps, clock slew
20.2 ps, static drop 1.30% on VDD at ``u_table3_way0`` and 1.24% on VSS, and 80.2 mW on the workload, 56.6 of it in
the macros (estimates through the macros' typical-only model). ``runs/signoff.csv`` was recorded again from this run,
since the layout changed: cell area 9,599.1 um2 (9,608.2), wire length 863 mm (864 mm), power 80.2 mW (80.4), hold
+14.3 ps (+13.5); setup and the other figures moved by less than 1%. The project's final checks passed on the same
build: shift exceptions, scan flush, TAP and APB BIST from the test access description, four-state reset, floorplan
(aspect 1.5000, 51.97%), final targets (SLVT 4.2%, no signal wire in the M7 bands, longest chain 530), SDC read-back
and timing models. The LEF view is unchanged; the Liberty views were released again (commit 2b034ba).

Not checked
-----------

Current density in the stacks and straps is checked by neither sign-off nor the project; the macros' supply
current now passes six cuts on each via layer of a stack instead of eight. The macros' power is an estimate from
their typical-only model.

The rows of the ideas table come from ``make THREADS=4 global-route`` and ``make THREADS=8`` in copies under the
build cache, the drop from ``signoff run signoff/montbard_ft.toml -D build=build/flow -j 8 --only power,ir --out
...`` on each, and the via shapes from the ``VIAS`` section of ``2_4_floorplan_pdn.def``. The figures after come from
the layout logs (``5_1_grt.log``, ``4_1_cts.log``, ``5_2_route.log``) and ``reports/.../eco.txt`` of the build of
commit 2b034ba.
