ECO parasitics
==============

The post-route ECO repairs hold to 15 ps at FF on its own extraction, and sign-off read less on every layout since
it was added: 13.5 ps on release 1.1 and 14.3 ps on commit 2b034ba (runs record Global routing, third part). This
record traces the gap and closes it, together with a fault of the layout make that a trial build found.

Cause
-----

The worst hold path of 2b034ba's sign-off, timed again as the ECO times it (its libraries, ``constraints/func.sdc``,
its fast-corner SPEF), read 15.6 ps against sign-off's 14.3 ps. Clock arrivals agree within 0.2 ps; the data
arrives 1.6 ps later in the ECO, because every net carries more capacitance there (QN of the launching register
1.58 fF against 1.41 fF)::

    ECO       u_pipeline.u_s1.data_out[125]$_DFF_P_/QN   cap 1.5847  delay 32.0  arrival 192.9
    sign-off  u_pipeline.u_s1.data_out[125]$_DFF_P_/QN   cap 1.4070  delay 31.4  arrival 191.3

Summed over all nets, the ECO's SPEF holds 154.9 pF and sign-off's 143.0 pF, 8.4% more. The ECO extracted with the
layout tool's own extraction. The hand-off SPEF had the same fault and was moved to ``flow/write_parasitics.tcl``
(runs record Hand-off views); its total equals sign-off's to the last digit (142.9598 pF), but the ECO had kept
the old way. Two corners loaded in one session were ruled out as a cause: on a trial build of the same layout the
ECO's session read 15.03 ps at FF both with the two corners loaded and with the fast corner alone.

Change
------

1. ``flow/eco.tcl``: each extraction writes the database as DEF and runs ``flow/write_parasitics.tcl`` in the
   open OpenROAD, as the hand-off SPEF is made; each corner reads its copy of the file. A failed or empty
   extraction stops the stage. The test case ``tests/cases/eco_spef_fault.tcl`` now spoils the copy of each
   corner's file.
2. ``tools/layout.mk``: the ECO's call passes the program and the LEF files, and the ECO's stamp holds
   ``flow/write_parasitics.tcl`` and the program's version.

A fault of the layout make
--------------------------

The first trial of the change ran in a fresh clone with a copy of the build folder. Its ECO ran, but the final
layout had none of its 233 cells, and sign-off read 9.1 ps of hold, the figure before the ECO. The flow's own make
goes by dates: every file of the clone was newer than the copied results, so the finishing stage's call ran the
power grid, placement, tree and routing again inside itself, copied the router's database over the ECO's, and
finished from that. Our content stamps never saw it, since no input had changed.

``tools/tools.mk`` and ``tools/layout.mk`` now name, in each stage's call, the results it starts from as old files
(``-o``), so the flow's make never runs an earlier stage from inside a later one, and the finishing stage cleans its
own results before it runs. On the same trial build, with ``flow/pdn.tcl``, ``flow/cts_finish.tcl`` and
``flow/config.mk`` touched and ``eco.txt`` removed, ``make`` ran the ECO, the finishing stage and the views alone,
and the final layout held the ECO's cells.

Checks seen to fail
-------------------

On the trial build, with ``eco.txt`` removed before each, every command ended with exit status 2::

    make eco ECO_SCRIPT=tests/cases/eco_spef_fault.tcl FAULT=partial
        56597 loaded drivers have no parasitics, first apb_paddr[10]
    make eco ECO_SCRIPT=tests/cases/eco_spef_fault.tcl FAULT=missing
        no parasitics for corner slow: .../5_route_pre_eco.slow.spef
    make eco VIEW_EXE=false
        extraction of .../5_route_pre_eco.def failed, see .../5_route_pre_eco.extract.log

Before and after
----------------

Before is the build of commit 2b034ba, after the build of commit 62e6985 (the same layout up to the ECO).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ECO's worst setup at SS / hold at FF before its repair
     - +24.7 / +10.3 ps
     - +30.9 / +9.1 ps
   * - cells the ECO inserted
     - 172
     - 233
   * - ECO's worst hold at FF after its repair
     - +15.0 ps
     - +15.0 ps
   * - sign-off's worst hold at FF
     - +14.3 ps
     - +15.0 ps (15.04)
   * - ECO run time
     - 28 s
     - about 100 s
   * - sign-off's worst setup at SS
     - +38.6 ps
     - +38.6 ps
   * - cells of the final layout, cell area
     - 56,912, 9,599.1 um2
     - 56,973, 9,603.5 um2
   * - final DEF
     - 57d11252d8a1
     - 891b9257ab57

The ECO's worst setup at SS still reads below sign-off's (+30.9 ps against +38.6 ps) in ``func``, while in
``shift`` and at FF the two agree within 0.5 ps; the gap is on the safe side and was not traced.

Sign-off
--------

The whole sign-off of commit 2000543 with ``--record`` ended::

    SIGNOFF PASS montbard_ft: 30 passed; not applicable: frozen, antenna, levels, record

with setup +38.6 ps, hold +15.0 ps at FF, clock skew 24.8 ps, port skew 10.8 ps, clock slew 20.2 ps, static drop
1.30% on VDD and 1.24% on VSS, and 80.2 mW on the workload, 56.6 of it in the macros (estimates through the macros'
typical-only model). ``runs/signoff.csv`` was recorded again from this run, since the final layout changed (61 more
ECO cells); hold moved from +14.3 ps to +15.0 ps, within the record check's bound for a slack (2% of the period,
17.8 ps), and cell area, wire length and power by less than 0.1%. The project's final checks passed on the same build, the Liberty views were released again
(commit 2000543) and the LEF view is unchanged.

``make timing-excerpt`` on the same build, with sign-off's parasitics, gives the shift crossings of chain 0: at
its head, where ``scan_in[0]`` is sampled on the falling edge of ``tap_tck``, setup slack is +715.8 ps at FF and
+726.1 ps at SS (+724.6 and +741.4 on release 1.1), so ``tap_tck`` may lead ``clk`` by that much and the tolerated
skew of the test clocks stays 0.7 ns. Through the two lockup latches setup slack is +4,590.9 ps or more, and the
hold into the latches is +17.9 ps at FF.

Release sign-off
----------------

``make signoff`` in a clean clone of commit f675c8c, with the lock beside it, took 26 minutes and ended::

    PASS  rebuilt      4 of 4 items passed
    PASS  faults       19 of 19 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS montbard_ft: 31 passed; not applicable: frozen, antenna, levels

and every final check passed (shift exceptions, scan flush, TAP and APB BIST, four-state reset, floorplan, final
targets, SDC read-back, timing models at three corners, one explained difference at SS on ``req_valid``'s hold).
Its final DEF (891b9257ab57) equals that of the recorded build. ``.ci/run`` with an empty HOME on a clean clone of
the same commit passed 16 of 16 steps in 19 minutes.

The figures before come from ``reports/asap7/montbard_ft/base/eco.txt`` of the build of 2b034ba and from its whole
sign-off; the path comparison from a short script that loads the ECO's libraries, database, SPEF and constraints in
the layout tool and reports the path, against sign-off's ``timing/func/FF/hold.rpt``; the capacitance totals from
the ``*D_NET`` lines of each SPEF. The trial ran in a clone of commit 464a539 with the changes applied, at four
threads.
