Mutant survivors, second part
=============================

After the tests and proofs of the runs record Mutant draws, seven survivors of the second and third draws were
still argued without a proof, and mutant 27 of the default draw (row M4) was undecided on the released RTL. We went
back to each one. Two turned out not to be equivalent and are caught by a new bench test, mutant 27 is proved, and
the other five are proved in part: four while the clock-gate force is low, one up to its window miter. No
RTL, constraint or layout changed.

Seed change behind a walk (mutants 29 and 25)
---------------------------------------------

Mutant 29 of the second draw drops window entry 20 in REPLAY from ``waiting``, and mutant 25 of the third draw
drops entry 11 in WALK. ``waiting`` reaches resolve only through ``wait_match``, which sends a request to the walker
when its bucket has no valid head. The argument of rows M6 and M7 was that a key with a waiting entry always has a
valid head, because the hardware never clears a head and software changes a head only through indirect access,
which waits for the pipeline to be quiet.

The argument misses the seeds. A seed write needs only ``CTRL.enable`` at 0, and requests already accepted finish
normally, so walks can still be in flight when it lands. A request accepted after the write hashes to another
sub-table 0 bucket, which may have no chain, while the older request of its key still waits for the walker. The
design sends it to the walker behind that request, as the Interface's table of requests that meet asks. Each
mutant answers it at once as a miss.

The ``walker`` run now has that test. Request A of a key takes each window entry in turn behind a 90-entry walk, a
seed is written with ``CTRL.enable`` at 0 to a value that leaves the key's new bucket without a chain, and a lookup
of the key is accepted during A's walk, in each cycle from 13 to 8 before A's response (so it meets A's replay as
well), and, with A a lookup that misses, a lookup, a learn and a lookup follow. The reference model and the
scoreboard judge every response. Both mutants fail the run, on both RTLs, at 0.889 and 0.8 ns and with simulator
seeds 1, 2, 3, 5, 7 and 11:

::

    BENCH FAIL: walker: cycle 107613 (95667512): tag 09a8 lookup key 217683de0b1fa9bc0f8e1295b9 accepted at 107606:
    answered in 7 cycles but must wait for the walker

The Specification's section Hash said that the seeds are static while requests flow. That is not so for walks in
flight, and it now says what happens (design review M8). In this sequence the Interface's latency of a miss whose
chain is empty and its rule for a request behind a walk of its key disagreed. The design follows the second, which
the testbench has always ranked first, and the Interface's section Latency and order now says so. The test runs traffic between the seed change and the table clear that the
Interface asks software to make after changing seeds.

The test also covers the walker's take of a request whose chain head is not valid (``rtl/ft_chain_walker.sv``, lines
155, 156 and 250), which no earlier run reached.

Proof of mutant 27 (row M4)
---------------------------

Mutant 27 turns on the mark write at every allocation into window entry 21, so that the entry loads
``mark_location`` instead of ``alloc_location``. ``tests/cases/window_location_mutant.sby`` proves it equivalent
with ABC's pdr in three parts:

- ``proof``: ``ft_window`` against its mutant copy with every input free and free clocks, from zeros with the first
  edge in reset. Every window output and register is equal except entry 21's location, an entry's ``location`` is
  compared while the entry is placed and ``walker_location`` while ``walker_found`` is set. The invariant, written
  as an assertion, is that entry 21's two locations differ only while ``found[21]`` is 0 and the entry is neither
  PLACED nor WRITTEN. FREE has to be allowed, since a walk that finishes without a find frees the entry with the
  stale location in it.
- ``lemmas``: on the released ``ft_pipeline``, the two facts that ``proof`` assumes. A placement or spill carries one
  location on both buses, and the chain write queue never holds a second slot, because the walker writes the head
  in every cycle in which it is queued. The same task proves that resolve reads ``location[i]`` only while
  ``placed[i]`` and the walker reads ``walker_location`` only while ``walker_found``, and a yosys query on the
  elaborated pipeline shows that these are the only readers.
- ``wrong`` (entry 21 loads ``alloc_location ^ 1``) and ``unassumed`` (the miter without the facts) must fail, and
  fail in step 3.

``proof`` took 247 to 414 s and ``lemmas`` 74 s, by the machine's load. The second fact was the missing piece: a
whole-pipeline miter with smtbmc (yices, z3) and ABC's bmc3 stalled before it, and without it pdr finds a failure in
step 13 that keeps slot 21 in a two-deep chain queue. Sign-off's own check still counts mutant 27 as a survivor on
the released RTL, since its proof has a time limit. The proof starts from zeros, so start states in which the
resetless registers differ from zero are not covered.

The clear's row order (mutant 95)
---------------------------------

Mutant 95 of the third draw inverts bit 1 of the clear's row counter at every reader, its own hold path included.
The clear then writes rows 2, 1, 0, 3, 6, 5, 4, 7 up to 254, 253, 252, 255, all 256 rows in 256 cycles, and ends
on row 255 in the same cycle as the design. The stored counter also toggles bit 1 at every March operation, and
March C- makes an even number of them (5,120), so the clear that ends BIST starts on row 2 as well.

- ``clear_order_mutant.sby`` (smtbmc with yices, k-induction of depth 2, 19 to 22 s): the maintenance engine and
  all nine wrappers, with the macros cut out, against the mutant. Each copy keeps one arbitrary row of one arbitrary
  macro; a read of another row gets one shared free value when both copies read the same row outside a clear and
  separate ones otherwise. The table starts arbitrary but equal. Every engine output but the row address is equal,
  the tracked row is equal whenever no clear is part done, the macro outputs are equal except after a clear cycle,
  its last write or an uninitialized core, and the copies' macro inputs differ only at clear writes. ``wrong`` (bit 0
  inverted) and ``scan`` (``scan_en`` free in every cycle, against the Interface's static pin) must fail and do.
- ``clear_order_quiet.sby`` (ABC's pdr, 14 to 199 s): on the pipeline and the engine, single copy, no read clock
  gate has its functional enable high after a clear cycle, its last write or an uninitialized core. ``hold``, which
  drops the quiesce hold from acceptance, must fail and does.

A yosys query at the head of the first file shows that the macro outputs are read by 32 registers (the eight way
read registers and way 0's link, the walker's read register, the indirect access capture and the nine BIST
mismatch registers) and the row address only by the macros and the BIST expected data. So with the clock-gate
force low the mutant is proved equivalent. With the force set during a clear, which the Interface allows, the way
read registers load the old contents of the rows being cleared, and the case joins the clock-gate survivors below.

The walker's take of entry 12 (mutant 93)
-----------------------------------------

Mutant 93 of the second draw (94 on revision C) inverts the reset at the enable of window entry 12's WALK
transition. Out of reset, a walker take of entry 12 leaves it in WAIT until its replay or finish. Inside a reset, a
take at the first reset edge sets WALK instead of FREE for one cycle, which the next reset edge clears. The
suspicious case of row M6, a replay of another entry of the key placing it while the walker holds entry 12, cannot
occur, since the walker waits in REPLAY_WAIT until that replay has passed S4, and the placement marks entry 12 in
both designs before the walker can take it.

- ``walk_take_lemma.sby`` (smtbmc with yices, k-induction of depth 4, 9 s): on the released pipeline with every
  input free and a modelled reset, a replay in S4 finds the walker waiting for its own slot, allocations take
  ``free_slot`` for a new request and the walker's slot for a replay, nothing is allocated, released or marked in a
  reset cycle after the first, and while the design's entry 12 is WALK, resolve's mark with ``queued[12]`` taken as
  1 is 0. A yosys query shows that ``queued`` reaches only ``mark`` inside resolve. ``wrong`` must fail and does,
  in step 31.
- ``walk_window_bound.sby`` (yices, depth 3, 10 s): a new request always allocates a FREE entry and a replay finds
  its entry still in REPLAY, with the window reservation (live entries, new requests in S0 to S4 and
  ``ready_q`` at most 25) among its invariants. The hashes, compares, chain reads and write slot numbers are cut to
  free inputs. It assumes that every earlier walker take was of a WAIT entry, and fails by induction without it.
- ``walk_queue_lemma.sby`` (yices, k-induction of depth 1, about a minute) proves that assumption: every take is
  of an entry in WAIT. A ghost register per entry holds the queue position of its last push, and the invariants are
  the queue's count (the number of WAIT entries), its pointers with the wrap written out, every WAIT entry's ghost
  position occupied by that entry, and every occupied position holding a WAIT entry whose ghost points back, so no
  slot is queued twice. The induction step is split into twelve tasks (the claim, the counters and pointers, five
  slices of entries and five of positions), each asserting its part with every invariant assumed at the edge
  before. ``wrong`` (the taken entry in WALK) and ``ghost`` (the ghost written one position off) must fail and
  fail in step 15. Without the ghost, and without the split, the same induction ran out of 10 minutes, and the
  membership and no-duplicate invariants each timed out given the other.
- ``walk_take_window.sby`` states the window of the design against the mutant's, with the real walker, under the
  facts above. Split into invariant groups the same way, every group passes (13 to 50 s each) except the S4 query
  registers for the occupied ways, the head and the row key, which ran over 6 minutes without an answer.

``walk_take_window.sby`` stays out of ``make mutant-proofs``, so mutant 93 (94) is proved up to the window miter.
``walk_window_bound.sby`` assumes the queue lemma's claim at earlier edges and the queue lemma assumes the bound's
at the same edge, so the two make one induction over time.

The clock-gate survivors (mutants 11, 4 and 97)
-----------------------------------------------

Mutant 11 of the second draw inverts the test enable at the clock gate of channel 0's key copy, mutant 4 of the
third draw does the same at macro 3's read register, and mutant 97 of the second draw (98 on revision C) holds the
chip enable of macro 6 (``u_table3_way0``) high in every functional cycle. Its write enable and address are
unchanged, so the table never differs, only the macro's output after an edge where the design leaves it idle. With
the clock-gate force low, all three were already proved (``channel_key_mutant``, ``way_read_mutant``,
``resolve_compare``), and ``func_ce_mutant.sby`` now proves macro 6's read register equal whenever S3 holds a
request and the indirect access capture taken only in the cycle after its own read.

The open case is the force set, which the Interface allows while ``STATUS.idle`` is 1 with acceptance stopped, and
with ``req_ready`` held low until it is cleared. The design then clocks every gated group in every cycle, so junk
spreads from the key copy or the read register to S4, resolve's allocation outputs, the window entries' data, the
write heads and the walker's read register. We split the case at the valid bits. Each piece below is in
``make mutant-proofs``, has a task that must fail and fails it, and starts from zeros:

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - file
     - claim
     - engine, time
   * - ``resolve_force.sby``
     - with all eight ways' compares free while S3 is empty and any test enable, resolve's control outputs are
       equal, and its allocation data equal wherever ``alloc``, a mark or ``s5_valid`` carries them
     - ABC's pdr, 15 to 18 s
   * - ``force_ports.sby``
     - with the write heads' data free while no write is queued, the macros' enables, addresses and write data are
       equal where used (macro 6's enable excepted for mutant 97), and a write is done only with one queued
     - ABC's pdr, 3 to 6 s
   * - ``force_walker.sby``
     - the same for the chain write through the walker, and the response register passes on only data that
       ``s5_valid`` carries
     - ABC's pdr, 21 to 41 s
   * - ``walker_read_force.sby``
     - two walkers whose chain read data differ except after their own reads give equal outputs at every step,
       with any test enable
     - ABC's pdr, 37 to 42 s
   * - ``force_idle.sby``
     - on the pipeline with a modelled reset, while the force is set by the Interface's rule, nothing is placed or
       waiting, the walk and chain queues are empty, the walker idles and nothing is allocated, marked, released or
       written; the force at any time fails this
     - ABC's pdr, 43 to 56 s

``walker_read_force.sby`` assumes that the maintenance port does not take the chain macro while the walker reads
it, which holds because maintenance starts only after the pipeline has been quiet for four cycles, but is not
proved. Yosys queries on the elaborated design show the readers that link the pieces: the way compares reach only
resolve, the allocation outputs only the window, the write heads only the issue stage and the walker, and the
chain macro's output only the walker's four read registers, the indirect capture and the chain's BIST compare.

The piece that joins them is the window: with resolve's allocation data free where no allocation or mark carries
them, and the force only while the window holds nothing, the window's outputs must be equal where they are read.
It was stated three times and decided by none:

- ``window_force.sby``, two windows with a shared walker and per-entry "clean" invariants as assertions: k-induction
  with yices ran out of 15 minutes, and of 19 in a longer run, and ABC's pdr stayed at frames 1 and 2.
- ``window_unknown.sby``, one window and walker with those data unknown under yosys's ``xprop``, asserting that
  every checked output is known: ABC's pdr reached frame 2 in 13 minutes, and yices at depth 1 gave no answer in
  10. The encoded model (about 16,600 flop bits) is as large as the two-copy miter.
- ``window_reservation.sby``, the invariant that the window lemma and ``force_idle`` still need (every queued main
  write belongs to a placed entry, and no placement is queued behind 25 writes), with the walker as its protocol:
  the ``walker`` task proves the protocol in under a second, the proof task reached frame 23 of pdr in 22 minutes.

The three files stay in ``tests/cases`` with their must-fail tasks, which fail, but out of ``make mutant-proofs``.
So mutants 11, 4 and 97 (98) are proved with the force low and argued with it set. Mutant 4 of the default draw,
the same mutant at channel 1's key copy (row M1), has no proof file of its own.

Results
-------

Sign-off's mutant check on commit 744621e (``signoff run ... --only bench,coverage,mutants`` and ``--only mutants
--seed N``), caught of 30, then of 20 in control:

.. list-table::
   :header-rows: 1

   * - draw
     - RTL
     - before (runs record Mutant draws)
     - now
     - survivors now
   * - default
     - released, 1.125 and 1.25 GHz
     - 27, 20
     - 27, 20
     - 4, 25, 27
   * - default
     - revision C, 1.125 and 1.25 GHz
     - 28, 20
     - 28, 20
     - 4, 25
   * - seed 2
     - released
     - 27, 18
     - 28, 18
     - 5, 11, 93, 97
   * - seed 2
     - revision C
     - 27, 18
     - 28, 18
     - 5, 11, 94, 98
   * - seed 3
     - released and revision C
     - 28, 18
     - 29, 18
     - 4, 94, 95

The ``func_ce`` mutant is 97 on the released RTL again in this run (96 in the runs record Mutant draws), since the
control draw depends on which mutants the earlier ones hit. Coverage is 99.39% of lines and 99.30% of branches on
both RTLs (981 of 987 and 426 of 429 released, 983 of 989 and 427 of 430 revision C), from 99.19% and 98.83%. The
twelve bench runs took 7.6 s on the released RTL and 8.7 s on revision C's (Verilator's wall times added), of which
the ``walker`` run 2.1 s.

``make mutant-proofs`` runs 16 files (44 tasks, every must-fail task among them failing), side by side. In CI on a
clean clone of commit ded502b, four at a time beside the other steps, the files took 1 to 99 s each, and 464 s for
``window_location_mutant.sby``, 903 s in all, and CI passed 17 of 17 steps in 15 minutes. With the proofs in
sequence after the other steps, CI on commit 7cdc2a6 had taken 21.5 minutes, 7.5 of them in the proofs. The walk
queue lemma added a 17th file (58 tasks in all), run with two tasks of a file at a time. CI on a clean clone of
commit 395b158 passed 17 of 17 steps in 15.5 minutes, the proofs taking 931 s beside the other steps (155 s for
the walk queue lemma, 502 s for ``window_location_mutant.sby``).

Not done
--------

- The case of the clock-gate force set for mutants 11, 4, 97 (98) and 95: the window lemma is undecided in three
  forms, and ``walker_read_force.sby`` assumes, without proof, that maintenance does not take the chain macro while
  the walker reads it.
- Mutant 93 (94): the window miter of the design against the mutant is undecided in its S4 query registers.
- The proofs start from zeros, some with a modelled reset first, so start states in which the resetless registers
  differ from zero are not covered. ``clear_order_mutant.sby`` starts its resetless registers and the table
  arbitrary but equal, and ``walker_read_force.sby`` the walker's four read registers arbitrary in each copy.
- Sign-off's own check still counts mutant 27 as a survivor on the released RTL, and its default draw's survivors 4
  (M1) and 25 (M2) were not tried again.
- The seed change test runs traffic between the seed write and the table clear that the Interface asks software to
  make after changing seeds.
