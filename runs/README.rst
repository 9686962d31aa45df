Runs
====

One row for each run that decided something. Slacks are at the slow corner in ``func`` mode, in ps, from the
stage's own timing report (ideal clocks before the clock tree). Area is the standard-cell area in um2 at that
stage. The record of each run is the ``.rst`` file of its name.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - r01_first_synthesis
     - 6a6ccbf
     - synthesis at depths 16 to 32
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,506 to 8,133
   * - r02_first_placement
     - 6a6ccbf
     - detailed placement, depth 16
     - -59.0
     - -623.7
     - not timed
     - not routed
     - not routed
     - 5,762
   * - r03_pipeline_timing
     - 2bb9b62
     - detailed placement, depths 16 and 25
     - +33.9 (16), -11.0 (25)
     - 0 (16), -22.6 (25)
     - not timed
     - not routed
     - not routed
     - not recorded
   * - r04_first_signoff
     - 31460cf
     - GDS and whole sign-off, depth 25
     - +17.0
     - 0
     - +7.4
     - not recorded
     - 0 router, 92 deck markers
     - 10,140
   * - r05_second_signoff
     - 15a2070
     - GDS and whole sign-off, depth 25
     - +5.7
     - 0
     - +0.3
     - 10,616 tracks at global route, 0 violations after detailed route
     - 0 router, 95 deck markers
     - 10,291
   * - r06_power_grid
     - ab0d05e
     - GDS, sign-off of grid, power, ir, drc, routing
     - not timed by sign-off
     - not timed by sign-off
     - +5.2 (flow's report)
     - converged, 0 violations after detailed route
     - 0 router, 0 grid markers
     - not recorded
   * - r07_signoff_pass
     - caa13d8
     - GDS and whole sign-off, SIGNOFF PASS
     - +34.2
     - 0
     - +5.4
     - converged, 0 violations after detailed route
     - 0 router, 0 deck markers judged
     - 10,280
   * - r08_mutants
     - cddecb1
     - mutant check of the bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r09_repeatable_layout
     - ac76551
     - GDS and views, two clean builds and one at four threads
     - +34.2 (same layout as r07)
     - 0
     - +5.4
     - unchanged
     - unchanged
     - 10,280
   * - r10_global_route
     - 832c818
     - global route ideas, GDS and sign-off slack, four threads
     - +33.3
     - 0
     - +8.1
     - 1,137 tracks after 12 extra passes (18,001 after 30 before)
     - 0 router
     - not recorded
   * - r11_post_route_eco
     - 3485ff5
     - post-route ECO on the layout of caa13d8, sign-off slack
     - +34.2
     - 0
     - +12.4
     - not rerouted globally
     - 0 router after the ECO
     - 10,294
   * - r12_timing_margins
     - fdcb59b
     - timing excerpt of every mode at SS and FF, layout of caa13d8
     - +34.2
     - 0
     - +5.4
     - n/a
     - n/a
     - n/a
   * - r13_bench_tests
     - 98ea166
     - bench, coverage, mutants and gate simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r14_views
     - a93e366
     - hand-off views of the layout of caa13d8 and their checks
     - +34.2 (flat, from the views)
     - 0
     - +5.6 (flat, from the views)
     - n/a
     - n/a
     - n/a
   * - r15_test_description
     - 85ccc18
     - test access description and its checks, final netlist of caa13d8
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r16_cell_count
     - fdcb59b
     - cell count by kind at every stage, layout of caa13d8
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 10,280
   * - r17_release_signoff
     - f68fc62
     - GDS, views and whole sign-off with the port buffers, SIGNOFF PASS
     - +34.1
     - 0
     - +11.5
     - 1,438 tracks after 11 extra passes
     - 0 router, 0 deck markers judged
     - 10,391
   * - r18_global_route_second
     - d19bc9a
     - GDS, views and whole sign-off with the scan reorder, in release 1.0's outline, SIGNOFF PASS
     - +38.4
     - 0
     - +13.5
     - 20 tracks after 6 extra passes
     - 0 router, 0 deck markers judged
     - 9,608
   * - r19_global_route_third
     - 2b034ba
     - GDS, views and whole sign-off with the macro grid's two-row via stacks, SIGNOFF PASS
     - +38.6
     - 0
     - +14.3
     - none after 4 extra passes
     - 0 router, 0 deck markers judged
     - 9,599
   * - r20_eco_parasitics
     - 2000543
     - GDS, views and whole sign-off with the ECO on sign-off's parasitics, SIGNOFF PASS
     - +38.6
     - 0
     - +15.0
     - none after 4 extra passes
     - 0 router, 0 deck markers judged
     - 9,604
   * - r21_timer_correlation
     - 3f3946e
     - the ECO's and sign-off's timing of one path on a copy of release 1.2's build
     - +38.6 (ECO, from +30.9)
     - 0
     - +15.0
     - not rerouted
     - not rerouted
     - 9,604
   * - r22_metal_idcode
     - e76c512
     - GDS, views and whole sign-off of revisions A and B, trial revision of 14 bits
     - +32.9
     - 0
     - +15.0
     - none at the end of the stage (3 after ``repair_design``, read as the end at first)
     - 0 router, 0 deck markers judged
     - 9,718
   * - r23_grade_1250
     - 72584f7
     - the 1.25 GHz grade: release 1.3 timed at 800 ps, three layouts, global-route overflow traced and removed,
       whole sign-off of both grades and revision B
     - +27.2 (1.25 GHz), +64.1 (1.125 GHz)
     - 0
     - +15.0, +14.9
     - none at the end of the stage in both grades
     - 0 router, 0 deck markers judged
     - 9,739, 9,630
   * - r24_revision_c
     - f954208
     - revision C of both grades by functional ECO on the closed layouts, four trials, whole sign-off of both with
       ``--record``
     - +57.8 (1.125 GHz), +16.6 (1.25 GHz)
     - 0
     - +15.0, +15.0
     - not run again (only changed nets routed)
     - 0 router, 0 deck markers judged
     - 9,638, 9,746
   * - r25_mutant_draws
     - e40ec2b
     - bench, coverage and mutants only: the second and third mutant draws before and after new tests, the
       default draw of all four configurations
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r26_revision_synthesis
     - e2ebccb
     - patched syntheses of both revisions C built from the base's operator choices; sign-off ``equiv`` and faults
       of both
     - not run again (layouts unchanged)
     - not run again
     - not run again
     - not rerouted
     - not rerouted
     - unchanged
   * - r27_power_baseline
     - 7c6ba22
     - power of release 1.5's final layouts by group, unit and Vt at the workload, idle and a lookup stream; no
       change made
     - unchanged
     - unchanged
     - unchanged
     - not rerouted
     - not rerouted
     - unchanged
   * - r28_mutant_survivors
     - 744621e
     - survivors of the second and third mutant draws and mutant 27 of the default draw, by a bench test and
       proofs; no design change
     - unchanged
     - unchanged
     - unchanged
     - not rerouted
     - not rerouted
     - unchanged
   * - r29_power_slack
     - f0e48ff
     - the power baseline's slack run made to equal sign-off's setup timing in ``func`` at SS at every endpoint of
       release 1.5.1's four layouts; ``make power-baseline`` prepared for revision D
     - unchanged
     - unchanged
     - unchanged
     - not rerouted
     - not rerouted
     - unchanged
   * - r30_revision_d
     - 64e91f1
     - revision D routed and signed off: gated macro clocks, 47 new register gates and a clock tree for power;
       workload 40.99 mW, idle 5.05 mW
     - +36.8
     - 0
     - +15.0
     - 2 gcell edges, one track each, after six rounds
     - 0
     - 9,727.9
   * - r31_reset_edges
     - 20c96aa
     - all six designs laid out again with the reset edges of the ports mended, and signed off; the counter ECO's
       plan moves each counter's own clear and reset pins
     - +62.6 (A), +54.9 (C), +22.9 / +4.3 (1.25 GHz), +20.9 (D)
     - 0
     - +14.5 to +15.0
     - none at the end of global routing in any design
     - 0
     - 9,613.7 (A)
