Reset edges of the ports
========================

Two faults at the edge where a reset takes hold broke rules of the Interface. A request was accepted, and an APB
transfer ended, in the first cycle in which the logic behind the port was already in reset. And for one cycle of a
core reset the response fields kept a response while ``rsp_valid`` was low. Both are mended in the RTL of every
design, and all six designs were laid out again from it.

Cause
-----

Edge k of a reset is the k-th rising edge of the domain's clock that samples the reset pin low. The two-flop
synchronizer raises the synchronized reset at edge 2, and a register that it clears is cleared only at edge 3.

- ``req_ready`` came straight from the ready register in ``ft_input_stage``. With ``req_valid`` high, a request
  was accepted at edge 3 while the core had been in reset since edge 2, and S0 dropped it at the same edge.
- ``apb_pready`` and ``apb_pslverr`` came straight from the completion registers in ``ft_apb_if``. An answer that
  arrived for edge 2 set them there, so a transfer ended at edge 3 inside the APB reset.
- The field register in ``ft_response`` had no reset branch. At edge 3 the reset cleared ``rsp_valid`` while the
  fields loaded the response of S5, which then stood at the ports for a cycle with ``rsp_valid`` low.

Fix
---

``req_ready`` is now the ready register AND NOT the synchronized core reset, and the acceptance is taken from it.
``apb_pready`` and ``apb_pslverr`` are their registers AND NOT the synchronized APB reset. The response fields
clear under the core reset. The first stage of a synchronizer still feeds only its second stage. ``req_ready``
keeps no path from ``req_valid``. The Interface now says ``req_ready`` is low after the second ``clk`` edge after
``rst_n`` falls, where it said the third.

Tests
-----

The ``resets`` run gained 24 core resets in a stream of requests with ``req_valid`` high in every cycle, ``rst_n``
falling at a random phase, and 24 APB resets, one in each ``apb_pclk`` cycle of a read at four phases. It counts
the edge of the last acceptance and of the last ``apb_pready`` after the fall, which must be at most 2, and checks
every response output at every edge of each reset. The bench's monitors now also hold ``req_ready`` low at the
third edge of a core reset, the response fields at 0 through it and ``apb_pready`` low from the third edge of an
APB reset. ``+test=reset_edges`` runs the new cases alone.

On the RTL before the mend, with one of the three modules taken back at a time, the ``resets`` run fails each
time:

.. list-table::
   :header-rows: 1

   * - module taken back
     - first failures
   * - ``ft_input_stage``
     - ``req_ready not low at the third edge of a core reset`` in the older core reset in mid-traffic, then
       ``core reset 0: a request was accepted at edge 3`` and the same in each new core reset until the run stopped
       at 20 mismatches
   * - ``ft_response``
     - ``core reset 0, edge 4: rsp_valid low with tag 017e ...`` and the monitor's ``response outputs not 0 while
       the core is in reset``, in most new core resets until the run stopped at 20 mismatches
   * - ``ft_apb_if``
     - ``APB reset 3: apb_pready high at edge 3``, and the monitor's ``apb_pready not low while the APB side is in
       reset`` there and in two of the older APB reset cases, 4 mismatches in all

With the mend the last request came at edge 2 in 22 of the 24 core resets (in the other two no request was
accepted at edge 2), a response was in flight in all 24, and 8 of the 24 APB resets met a transfer that ended at
edge 1 or 2.

Layouts
-------

The mend adds three AND terms and a reset branch on the 31 response field flops, but synthesis and placement differ
everywhere, so each design was laid out again rather than changed by an ECO: revision A of both grades and revision
D from the RTL by the unchanged flow, revision B by its metal-only script on the new revision A, and both revisions
C by the counter ECO on their new starts. The new synthesis folds ``counter_clear`` and the core reset into each
counter's next-state logic in ways the counter ECO's plan had not met, which the plan now handles:

- The 1.125 GHz grade's zeroing tree has two roots (the layout copied the OR of ``counter_clear`` and the reset), and
  the 1.25 GHz grade's root gives the complement. The plan takes every root and reads each net's polarity against
  ``counter_clear`` or reset.
- Counter 0's increment reaches bit 0 as two nets that are copies of each other. A frontier net equal to another
  or its complement now takes that net's column in the table.
- Each counter's logic also takes ``counter_clear`` and the reset apart from the shared tree. The first ECO on the
  new starts left those pins alone, and ``make revision-equivalence`` found the final netlists of both revisions C
  NOT-EQUIVALENT to the patched RTL (in the 1.125 GHz grade, counter 1 kept its value during its clearing read).
  The plan now also moves every pin of the two trees that reaches one counter's flops alone onto that counter's
  zeroing net. Since the counter is 0 whenever either is 1, all those pins can take the zeroing condition with the
  strobe. Both grades were then proved EQUIVALENT, by the project's proof and by sign-off's ``equiv``.

This moves 25 to 79 pins a counter, where the first plan on the new starts moved 2 to 33, so the trial routes more
nets again. The goals of both revision C configurations are the new trial's, as before.

.. list-table:: Before (recorded runs of release 1.5.1's layouts and of revision D on 64e91f1) and after (commits
   20c96aa and 4f07088)
   :header-rows: 1

   * - design
     - setup at SS (ps)
     - hold at FF (ps)
     - workload power (mW)
     - final DEF
     - global routing
   * - 1.125 GHz, revision A
     - +64.1 / +62.6
     - +14.9 / +15.0
     - 53.23 / 53.46
     - 8fc50ce50ff3 / 31c5ca3024cc
     - no overflow, 1 round
   * - 1.125 GHz, revision B
     - +64.1 / +62.6
     - +14.9 / +15.0
     - 53.23 / 53.46
     - a29d36297207 / 47ead335a167
     - as revision A
   * - 1.125 GHz, revision C
     - +57.8 / +54.9
     - +15.0 / +15.0
     - 53.24 / 53.46
     - 2112b99baa7d / 6415197984f5
     - ECO: 46 cells added, 106 nets rerouted (92 before)
   * - 1.25 GHz, revision A
     - +27.2 / +22.9
     - +15.0 / +14.5
     - 59.38 / 59.37
     - 516297980f16 / 11d7c20dab59
     - no overflow after 5 rounds (4 before)
   * - 1.25 GHz, revision C
     - +16.6 / +4.3
     - +15.0 / +14.6
     - 59.38 / 59.37
     - 9858f49e0d67 / 361e51777d15
     - ECO: 45 cells added, 121 nets rerouted (101 before)
   * - 1.125 GHz, revision D
     - +36.8 / +20.9
     - +15.0 / +15.0
     - 40.99 / 41.16 (``power_mw`` less 27)
     - 149c153685e0 / dfa9e5b86dc0
     - no overflow after 3 rounds (2 edges over after 6 before)

The new worst setup paths are not the mended ports: ``req_ready`` has +121.3 ps on revision A, and in revision D
the path from the synchronized reset to ``req_ready`` has +89.1 ps. Revision D's worst path is a carry of counter 1
(+20.9 ps against its goal of +20 ps) and the 1.25 GHz grade's revision C's is ``req_valid`` into bit 0 of counter
0 through the ECO's restart gate (+4.3 ps). Revision D's global routing now ends with no overflow, which closes the
overflow left open in the record of revision D.

Sign-off
--------

Each design's whole sign-off ran with ``--record`` in the working build, with the lock beside it, three at a time
with 3 to 5 jobs each. The first runs of revisions A and B were killed by the kernel for memory, with four sign-offs,
equivalence proofs and a layout on the machine, and were run again. The project's final checks passed on every design.

.. code-block:: text

   SIGNOFF PASS montbard_ft: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS montbard_ft-revb: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS montbard_ft-revc: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS montbard_ft_1250mhz: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS montbard_ft_1250mhz-revc: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS montbard_ft_revd: 30 passed; not applicable: frozen, antenna, levels, record

Mutants scored 28 of 30 and 20 of 20 on revisions A and C of both grades, where sign-off now proves mutant 27
(design review M4) equivalent itself, and 27 of 30 and 20 of 20 on revision D, whose survivors are those of its
first record. Coverage is 99.4% of lines and 99.3% of branches on every RTL.

Not run
-------

- The faults that only a release plants (``note: 9 faults are planted only at a release``) did not run, since no
  release run was made of the new layouts.
- The second and third mutant draws were not run again on the mended RTL.
- ``make mutant-proofs`` run beside the sign-offs timed out in four tasks of ``walker_read_force.sby``, which had
  2 s of CPU in their 300 s; CI runs the proofs on a quieter machine.
