Mutant draws
============

Sign-off judges one draw of 30 mutants over all modules and 20 in control logic. We ran two more draws
(``signoff run ... --only mutants --seed 2`` and ``--seed 3``) on the released RTL and on revision C's, to find
what the testbench misses beyond that draw. Both fell below the bar before this work. The testbench gained tests
for the survivors that an output can show, and the rest were argued or proved equivalent. No RTL changed.

Survivors and their answers
---------------------------

Each survivor's mutated line was read to find the behaviour that differs, and a stimulus was then chosen where the
Interface states the outcome. The new tests judge through the bench's reference model and scoreboard.

- The first spill of a bucket allocated behind 0 to 24 waiting walks, with a lookup of its bucket three cycles
  later, catches a spill's head correction lost at window entries 19, 22 and 23 (a lookup answered in 7 cycles that
  must walk) and a chain write never counted at entry 18 (the window does not empty).
- A learn after software deletes the last placement, for each of the eight ways, catches a stale placement in the
  previous-entry repeat.
- A chain entry aged out by software with the chain bank full catches the walker comparing entries whose valid bit
  is 0 and a free-bitmap bit written by another entry's indirect write.
- A lookup queued 0 to 12 walks behind a learn of its key catches a replay's own-entry compare against the wrong
  slot, which left the lookup unmarked, so it walked and missed.
- ENTRY_DATA written from word 3 down catches every data write landing in word 3.

Each new test was run with the mutant on, by rebuilding sign-off's mutant bench (``mutants/bench0``, the same
``mutated.v``) with the new testbench and passing ``+signoff_mutant=N``, and after the commit through the
``mutants/runs/N.log.cmd`` that sign-off writes. For example:

::

    BENCH FAIL: window: cycle 31339 (27859926): tag 0381 lookup key cc8a76f28c3dff3027e50892ba accepted at 31332:
    answered in 7 cycles but must wait for the walker

Mutant 5 of the second draw (the main write queue's pointer compared with position 23 with bit 3 stuck at 0) is
proved equivalent by ``tests/cases/slot_queue_mutant.sby`` (ABC's pdr, 4 s). The same miter with bit 2 stuck fails
(its task ``wrong``), so the check can fail. The proofs that follow cover mutant 94 of the third draw in full and
mutants 11 of the second and 4 of the third in part. The rest are argued in design review rows M6 and M7.

Proofs of the clock-gate survivors
----------------------------------

Mutant 11 of the second draw inverts the test enable at the clock gate of channel 0's key copy, and mutant 4 of the
third draw does the same at the read register of macro 3 (``u_table1_way1``). Each proof is a miter of the RTL
against a copy with the mutant applied, from zeros, with the clock-gating cell's model from ``models/`` (its enable
latch included) and free clocks (SBY's ``multiclock on``). ``make mutant-proofs`` runs them all and fails if any
result differs from the expected one. All five proof files together took 96 s and 143 s of wall time on two runs,
as the machine's load varied.

.. list-table::
   :header-rows: 1
   :widths: 26 40 14 20

   * - proof
     - claim
     - engine, time
     - with a wrong mutant
   * - ``channel_key_mutant.sby``
     - Channel 0's key copy and the compares of macros 0 and 1 equal the design's whenever S3 holds a request,
       for every input sequence.
     - ABC's pdr, 1.5 to 4 s
     - the copy's gate enable held at 0: fails
   * - ``way_read_mutant.sby``
     - The same for macro 3's read register, with the mutant copy made by ``way_compare_mutant.patch``.
     - ABC's pdr, 0.3 to 2 s
     - the gate enable held at 0: fails
   * - ``resolve_compare.sby``
     - Resolve's outputs ignore the way compares while S3 is empty, if the test enable is low.
     - ABC's pdr, 20 to 56 s
     - the compares tied while S3 is empty instead: fails

The same resolve miter with the test enable free fails in the first cycle, on ``alloc_location``,
``alloc_macro``, ``alloc_row_link`` and ``mark_location``. With the clock-gate force set, S4 loads the compares in
every cycle, and the window's entry data then load resolve's allocation outputs in every cycle as well. So the
proofs cover both mutants while ``scan_en`` and the force are low, and the case of the force rests on the
Specification's rule that software sets it only while the block is idle. That case is not proved, and both
mutants stay argued. The ``func_ce`` mutant of the second draw (96 on the released RTL, 98 on revision C's)
changes what one way's read register sees in idle cycles, so it meets the same case of the force, and we did not
try it.

Proof of the request synchronizer survivor
------------------------------------------

Mutant 94 of the third draw leaves the first stage of the core's request synchronizer (``u_apb_core.u_req_sync``)
out of the core reset. It differs only if the APB side's request is still high at the last edge of a core reset,
so the proof needs the reset synchronizer, the APB side and the core side together, and the reset length and the
clock ratio that the Interface states. ``stated_clocks.sv`` assumes 4 or 5 ``clk`` rises between two ``apb_pclk``
rises, which holds at any phase for ``clk`` at 1.125 or 1.25 GHz against ``apb_pclk`` at 250 MHz, and ``rst_n``
low for at least 32 ``clk`` cycles. The APB bus, ``apb_presetn`` and the register file's answers are free.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - task of ``request_sync_mutant.sby``
     - change
     - result (ABC's pdr)
   * - ``proof``
     - mutant 94, from ``request_sync_mutant.patch``
     - proved, 45 s alone, 52 s in ``make mutant-proofs``
   * - ``wrong``
     - the second stage's reset lost as well
     - fails in frame 5
   * - ``short``
     - ``rst_n`` low for 8 ``clk`` cycles instead of 32
     - fails in frame 20

A first model with both clocks at exactly their stated periods, in steps of 1/18 ns and then 1/9 ns, needed
512 or 256 steps of reset before anything could differ. ABC's pdr ran 4.5 minutes on each and reached frames 124
and 30 without a result, so we stopped it and counted clock edges instead.

None of the files in these proofs is changed by revision C, so they hold for both RTLs.

Mutant 27 of the default draw (row M4) was tried once more on the released RTL, on the mutant and design netlists
that sign-off's own proof writes (``proofs/proof27.blif``, ``proofs/proof.aig``, taken while a run was in its proof
phase). ABC's register correspondence with 5,000 conflicts a step took the miter from 25,396 to 23,647 registers,
and pdr then ran to its limit:

::

    Reached timeout (2200 seconds) in frame 249.
    Block =20655  Oblig =106432  Clause = 48647  Call =4253916 (sat=55.8%)  Cex =   0  Start =13978
    Property UNDECIDED.  Time =  2200.98 sec

About 42 minutes of CPU were spent on it in all. The row stays open.

Results
-------

Scores are caught of 30, then caught of 20 in control. "Before" is commit dc96f26 for the second and third draws
and the release sign-off for the default draw, "after" is commit e40ec2b.

.. list-table::
   :header-rows: 1

   * - draw
     - RTL
     - before
     - after
   * - default
     - released, 1.125 GHz
     - 27, 20
     - 27, 20
   * - default
     - revision C, 1.125 GHz
     - 28, 20
     - 28, 20
   * - default
     - released, 1.25 GHz
     - 27, 20
     - 27, 20
   * - default
     - revision C, 1.25 GHz
     - 28, 20
     - 28, 20
   * - seed 2
     - released, revision C
     - 25, 17
     - 27, 18
   * - seed 3
     - released
     - 24, 16
     - 28, 18
   * - seed 3
     - revision C
     - 24, 17
     - 28, 18

Coverage after the tests, from ``--only bench,coverage,mutants`` on both RTLs:

::

    lines     pass 99.189 % (at least 90), 979 of 987 covered
    branches  pass 98.834 % (at least 90), 424 of 429 covered
    lines     pass 99.191 % (at least 90), 981 of 989 covered     (revision C)
    branches  pass 98.837 % (at least 90), 425 of 430 covered     (revision C)

All twelve bench runs together took 6.3 s of wall time on the released RTL and 7.7 s on revision C's, against the
limit of 40 s. The ``window`` run grew from 0.2 s to 0.7 s, and from 12,693 to 46,970 cycles.

Not done
--------

- Survivors 29, 93 (94 on revision C) and 96 (98 on revision C) of the second draw and 25 and 95 of the third
  were not tried. Their arguments rest on states that the whole block reaches (the macros' contents, the window's
  entries, the walker's order). Survivors 11 of the second draw and 4 of the third are proved only while
  ``scan_en`` and the clock-gate force are low, and 96 (98) meets the same case of the force.
- Mutant 27 of the default draw stays undecided on the released RTL.
- The same route on sign-off's netlists was tried for the clock-gate survivors (mutant 4 of the default and third
  draws, 11 of the second). After register correspondence each miter's output was the constant 1, so the check's
  model tells them apart in the first cycle, which we take to be at the gate's own enable pin. That route cannot
  prove them.
