Power slack run against sign-off
================================

The power baseline's slack run (``flow/power_slack.tcl``) gives each low-Vt cell its worst setup slack in ``func``
at SS, for the Vt recovery estimate. It read the same SDC as sign-off and the same SPEF, but its worst path was
the ``req_ready`` output at -181.5 ps, where sign-off passes that port at +131.6 ps. No figure of revision D's
power work may rest on that run until both agree, so we traced the difference and made the run time every
endpoint as sign-off does.

Cause
-----

The port budgets in ``constraints/montbard_ft.sdc`` are set with ``at_mean_arrival``, which names a reference
register near the mean clock arrival only once the SDC is told that the clock tree is built
(``::clock_tree_built``). Sign-off's timing script sets that mark before it sources the SDC, as do
``flow/report_paths.tcl`` and the ECO scripts. The slack run did not, so each port budget stood from the ideal
clock edge while the registers launch and capture on the propagated tree, 289 ps later on average at SS. The same
path, from the two runs of release 1.5.1's 1.125 GHz layout::

    slack run (before)                           sign-off's timing and the slack run (after)
    593.5132   data arrival time                 593.5132   data arrival time
      0.0000  889.0000   clock network delay       2.4419 1202.1532 ^ u_pipeline.u_window.g_entry[9].key_q[35]$_DFF_P_/CLK
    -450.0000  412.0000   output external delay   -450.0000  725.1531   output external delay
    -181.5133   slack (VIOLATED)                  131.6399   slack (MET)

Every output budgeted from the core or APB clock read too little slack (91 of the 93 outputs, 115 to 313 ps; only
``tap_tdo`` and ``tap_tdo_en`` are timed against the pin), and every path from a request or APB input read too
much: 356 register endpoints behind ``req_key``, ``req_valid``, ``req_tag`` and ``req_learn`` and 47 behind
``apb_psel``, by up to 313 ps. The output load (4 fF), corner, SPEF and libraries were the same in both runs.

Fix
---

``flow/power_slack.tcl`` now marks the tree as built before the SDC and then sets what sign-off sets: propagated
clocks, on-chip variation, the recovery and gated clock checks, and a second read of the SPEF after the
constraints. It writes the setup slack at every endpoint (``endpoints.tsv``), and
``scripts/power_slack_check.py`` compares it with sign-off's timing facts of the same layout in ``func`` at SS
(``timing/func/SS/sta.tsv`` in the sign-off record). The check fails when an endpoint is missing on either side,
when one differs by more than 0.5 ps, or when sign-off's file is missing, and the rule then deletes
``slack.tsv``, so that no summary reads an unchecked table. ``tests/test_power_slack_check.py`` holds the passing
case and three failing ones, the port budget from the ideal edge among them.

Results
-------

``make power-baseline`` on release 1.5.1's layouts, with the outputs of the power baseline's clean rerun copied in,
so that only the slack runs and the summaries ran again (3.5 minutes with ``-j4``).

.. list-table:: Setup slack in ``func`` at SS (ps)
   :header-rows: 1

   * - configuration
     - WNS, slack run before
     - WNS, slack run after
     - WNS, sign-off
     - ``req_ready``, after and sign-off
     - endpoints off by more than 0.5 ps
   * - 1.125 GHz, revision A
     - -181.51
     - 64.117
     - 64.117
     - 131.640
     - 494 before, 0 of 26,834 after
   * - 1.125 GHz, revision C
     - -182.45
     - 57.760
     - 57.760
     - 128.984
     - 0 of 26,834 after
   * - 1.25 GHz, revision A
     - -225.53
     - 27.198
     - 27.198
     - 100.582
     - 0 of 26,834 after
   * - 1.25 GHz, revision C
     - -225.58
     - 16.633
     - 16.633
     - 103.458
     - 0 of 26,834 after

.. list-table:: Worst setup slack by endpoint class, 1.125 GHz revision A (ps; the slack run after equals sign-off
   at every endpoint)
   :header-rows: 1

   * - class
     - endpoints
     - before
     - after and sign-off
   * - register data pins
     - 25,447
     - 64.117
     - 64.117
   * - clock gate enables
     - 50
     - 77.355
     - 77.355
   * - macro pins
     - 1,242
     - 104.075
     - 104.075
   * - lockup latches
     - 2
     - 1,823.394
     - 1,823.394
   * - output ports
     - 93
     - -181.513
     - 131.640

.. list-table:: Setup slack at a few endpoints, 1.125 GHz revision A (ps)
   :header-rows: 1

   * - endpoint
     - before
     - after
     - sign-off
   * - ``req_ready``
     - -181.513
     - 131.640
     - 131.640
   * - ``rsp_learned``
     - -84.159
     - 228.994
     - 228.994
   * - ``scan_out[18]``
     - -11.487
     - 301.667
     - 301.667
   * - ``u_pipeline.u_input.s0_request[14]$_DFF_P_/D`` (from ``req_tag[7]``)
     - 405.960
     - 92.807
     - 92.807
   * - ``u_pipeline.u_window.head_row_key[32]$_DFF_P_/D`` (the worst)
     - 64.117
     - 64.117
     - 64.117

The largest difference at any endpoint is now 0.000 ps in all four configurations. The Vt recovery estimate moves
little. The cells on the output paths now count as having slack, and in the 1.25 GHz grade some cells on the
input paths no longer do:

.. list-table:: Vt recovery estimate, ``recovery.vt`` of ``workload.json``
   :header-rows: 1

   * - configuration
     - LVT with 50 ps, before / after
     - SLVT with 50 ps, before / after
     - saving (mW), before / after
   * - 1.125 GHz, revision A
     - 18,216 / 18,407 of 18,407
     - 3,708 / 3,709 of 3,709
     - 0.097 / 0.098
   * - 1.125 GHz, revision C
     - 18,216 / 18,407 of 18,407
     - 3,708 / 3,709 of 3,709
     - 0.097 / 0.098
   * - 1.25 GHz, revision A
     - 20,339 / 20,504 of 20,804
     - 5,335 / 5,337 of 5,755
     - 0.115 / 0.116
   * - 1.25 GHz, revision C
     - 20,332 / 20,497 of 20,804
     - 5,343 / 5,324 of 5,755
     - 0.116 / 0.116

No other figure of the power baseline changed. The eight summaries equal those of the power baseline's clean
rerun in every other field.

Revision D
----------

``make power-baseline`` takes revision D once ``build/revd`` holds its final DEF and ``parasitics.spef`` (``make
revd-views``) and ``build/signoff/montbard_ft_revd`` its sign-off record. It then powers revision D at the workload
as it does the others, checks its slack run against that record, simulates revisions C and D idle and with the
lookup stream, and writes ``revisions.rst``: power by group and unit of revision C against revision D in each run,
registers behind a gate and clocked directly with their clock pins' power by unit and by Vt, and every clock gate of
each revision with its enable's duty, its enable's toggles per cycle and the share of cycles it passes the clock.
``POWER_REVD=yes`` asks for revision D whether or not it is built, and the run then stops at the first missing file.
Every summary now also holds those figures by unit and Vt, each gate's enable toggles and the clock pin power behind
it.

We rehearsed that path with revision C's layout and sign-off record standing in for revision D's (a folder of
links as ``POWER_LAYOUTS``, ``make -j2 THREADS=2``, 33 minutes, of which 15.5 were the two netlist models). Both
slack runs equalled sign-off at every endpoint, both workload totals met sign-off's 53.237 mW, the power bench
passed on revision C's netlist, and ``revisions.rst`` showed no difference in any row, as it must for one layout
on both sides. The rehearsal gave revision C's first idle and lookup-only figures, 41.085 mW and 59.296 mW at
1.125 GHz (revision A's are 41.084 and 59.291). Revision D itself is not built, so the path has not run on it. The
power bench's model now takes every clock gate model in ``models/``, so that revision D's macro gates
(``ICGx8DC``) are simulated by the project's own model. That model was linted with the others, but no netlist
with the cell has yet been simulated.

What was left out
-----------------

- Only setup in ``func`` at SS is compared. The slack run reports no hold and no other mode or corner.
- The endpoint classes are named from the pin names (``ENA``, the macro's input pins, latch checks, ports).
- The rehearsal's idle and lookup-only figures of revision C were simulated with the macro model as it stood
  before it took its pins from before the clock edge's time step. A run with the present model may differ.
