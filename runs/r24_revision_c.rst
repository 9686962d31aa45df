Revision C
==========

Revision C adds clearing reads of the seven counters at 0x0C0 to 0x0D8 to the closed layouts of release 1.4, by a
functional ECO on each grade's final database: revision B's (final DEF a29d36297207) in the 1.125 GHz grade and the
grade's revision A (516297980f16) in the 1.25 GHz grade. ``scripts/counter_eco_plan.py`` reads the start's netlist
and writes the plan, ``flow/clearing_read_eco.tcl`` makes the change, routes the changed nets and times the result
on extracted parasitics, and ``flow/revision.tcl`` then sets IDCODE version 3. ``make revision REVISION=c`` (with
``GRADE=1250`` for the second grade) runs all three. This record covers what the netlists held, the trials, the
result and what was left open.

What the netlists held
----------------------

Neither grade has a zeroing net per counter. Synthesis made one OR2 of ``counter_clear`` and the core reset, and a
tree of buffers and inverters carries it to all seven counters: 10 nets in the 1.125 GHz grade and 17 in the
1.25 GHz grade, with pins of several counters on each net and both polarities among them. Every load on the tree
belongs to one counter alone, so each counter's pins (36 to 42 of them, 24 to 35 of the inverted polarity) can move
to a zeroing net of the counter's own, which the strobe joins. That zeroes bits 1 to 31 with no gate on them. Bit 0
then needs the increment of the same cycle, which the netlists hold in different forms.

.. list-table:: Increment of each counter in the start netlist
   :header-rows: 1

   * - counter
     - 1.125 GHz (revision B)
     - 1.25 GHz (revision A)
   * - 0, lookups
     - one net (the accepting AND of ``req_valid`` and the ready register)
     - one net
   * - 1, 2, 4: hits, learns, full
     - AND of the response valid and its kind bit, two nets inside the enable's AO32; a new AND2
     - the same
   * - 3, spills
     - one net
     - one net
   * - 5, chain steps
     - a NOR of a key match AND walker state with a third net; a new AOI21
     - a NOR of two nets; a new NOR2
   * - 6, window stalls
     - the inverse of a flop output; a new inverter
     - one net

The first plan took each increment from random simulation of bit 0's fan-in. It took a single net for counter 5,
missing the key-match term, which random values almost never set. Both equivalence proofs rejected that layout at
exactly one register, ``u_regfile.g_counter[5].u_counter.value[0]``. The plan now cuts bit 0's fan-in at the nets
that neither the counter nor the zeroing flops reach, tabulates the toggle over every value of those nets for 81
counts below saturation, and matches the table to one net or one small gate.

The register file reads an alias as the counter at 0x080 to 0x098 and ends an alias write with ``apb_pslverr``,
because the ECO shows its decode address bit 6 low across words 0x030 to 0x037. Only the decode's loads of that
bit move (7 in the 1.125 GHz grade, 4 in the 1.25 GHz grade), not the flop's own hold loop or scan input.

Trials
------

Each trial ran the ECO on both grades and timed the result with sign-off's ``timing`` group. All failing paths
start at the APB side's address, write and acknowledge registers, whose crossing into the core has one core period.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - 1.125 GHz worst setup at SS
     - 1.25 GHz worst setup at SS
   * - 1
     - strobes four AND levels from the address flops
     - -117.5 ps, 27 endpoints (``cmd_addr[8]`` to counter 1)
     - not timed
   * - 2
     - strobes two levels deep (page, control, top and bit-pair decodes, then one AND5 a counter)
     - -16.5 ps, 12 endpoints (``cmd_addr[8]`` through the address mapping to ``cmd_rdata``)
     - -57.0 ps, 188 endpoints (``cmd_addr[9]`` through the mapping to the seed registers)
   * - 3
     - the mapping in one AO31 with a page gate of its own
     - met
     - -27.2 ps, 2 endpoints (``cmd_ack`` through an AND3x1 with 7 loads to counter 4's bit 0)
   * - 4
     - control and top decodes at twice the drive, targets relaxed between new cells, each restart gate at its
       flop
     - +57.8 ps
     - +16.6 ps

Trial 4 is the released ECO. Its cells and rerouted nets are the goals of both sign-off configurations, since the
layout repeats: the same final DEF came out of every rebuild.

The ECO
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.125 GHz, revision C
     - 1.25 GHz, revision C
   * - cells added
     - 46: 13 decode and mapping (5 INVx1, AND4x2, AND4x1, AND3x2, NOR3x2, AND2x2, 3 NOR2x1, AO31x2), 7 AND5x2
       strobes, 7 OR2x6 zeroing gates and 7 INVx8, 7 AO31x2 restart gates, 5 increment gates (3 AND2x2, AOI21x1,
       INVx1)
     - 45: the same decode and mapping (4 INVx1 among them), strobes, zeroing gates and restart gates, 4 increment
       gates (3 AND2x2, NOR2x1)
   * - cells moved, removed, resized
     - 0, 0, 0
     - 0, 0, 0
   * - nets with changed pins
     - 86
     - 91
   * - nets rerouted (sign-off ``frozen``)
     - 92
     - 101
   * - fill cells taken out and put back
     - 1,655
     - 1,722
   * - hold repair cells
     - 0
     - 0
   * - run time of the ECO script
     - 45 s
     - 41 s

Worst slack by class in ``func`` before and after, from ``make timing-excerpt EXCERPT_MODES=func`` (parasitics
extracted by the excerpt), in ps.

.. list-table::
   :header-rows: 1

   * - class, check
     - 1.125 GHz, B (start)
     - 1.125 GHz, C
     - 1.25 GHz, A (start)
     - 1.25 GHz, C
     - worst path of revision C
   * - port, setup at SS
     - +100.4
     - +86.5
     - +44.8
     - +22.4
     - ``req_valid`` to the lookup counter's bit 0, through its restart gate
   * - crossing, setup at SS (744 endpoints before, 968 after)
     - +192.3
     - +91.8
     - +100.9
     - +56.6
     - ``cmd_addr[8]`` to the read data (1.125 GHz), ``cmd_addr[9]`` to a seed register (1.25 GHz), both through
       the address mapping
   * - control, setup at SS
     - +94.4
     - +62.3
     - +68.7
     - +24.3
     - ``cmd_ack`` through the strobe and zeroing gates to a counter
   * - worst of every class, setup at SS
     - +73.3 (window and resolve)
     - +62.3 (control)
     - +29.8 (pipeline)
     - +22.4 (port)
     -
   * - worst of every class, hold at FF
     - +14.9
     - +14.8
     - +14.7
     - +14.9
     - a scan input in each, not an ECO path

The excerpt's own extraction reads 5 to 9 ps above sign-off's worst setup here (sign-off: +57.8 and +16.6 ps for
revision C), so the sign-off figures below are the ones that count.

Sign-off's whole run of each configuration (with ``--record``):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.125 GHz, revision C
     - 1.25 GHz, revision C
   * - verdict
     - SIGNOFF PASS, 31 checks (antenna, levels and record not applicable), 2 of 2 faults caught
     - 29 checks passed, ``equiv`` open (pending, tool); ``faults`` failed in this run, because the counter-left
       fault was judged by sign-off's ``equiv``, which had already failed in the clean copy. The fault now runs the
       project's proof, and ``--only faults`` then caught 2 of 2.
   * - setup at SS, worst of all modes
     - +57.8 ps (release 1.4's revision B: +64.1)
     - +16.6 ps (release 1.4's revision A: +27.2)
   * - hold at FF, worst of all modes
     - +15.0 ps (+14.9)
     - +15.0 ps (+15.0)
   * - power at the workload, macros, leakage
     - 53.2 mW, 29.6 mW, 1.27 mW (53.2 mW before)
     - 59.4 mW, 32.7 mW, 1.29 mW (59.4 mW before)
   * - static drop, worst rail
     - 0.97%
     - 0.99%
   * - routing and DRC
     - 6 of 6 routing items, 3 of 3 DRC items passed
     - the same
   * - LVS, gate simulation
     - passed (7 items, 24 runs)
     - passed (7 items, 24 runs)
   * - cells placed, cell area
     - 57,404, 9,637.8 um2 (57,358 and 9,630 before)
     - 58,375, 9,746.4 um2 (58,330 and 9,739 before)
   * - SLVT share
     - 6.5%
     - 9.9%
   * - mutants, coverage
     - 28 of 30, 20 of 20 in control; 99.2% lines, 98.6% branches
     - the same

.. image:: ../doc/revision_c_cells.png

The 1.125 GHz grade's new cells (yellow) among the register file's (green), drawn by ``make eco-picture``. The
decode sits between the APB registers and the counters, and each counter's zeroing gate at the middle of its pins.
The 1.25 GHz grade's picture is ``doc/revision_c_cells_1250.png``.

Equivalence
-----------

With free registers, the project's checker found no relation between the ECO's netlist and the patched RTL: it
gave up after 18 minutes with the patched synthesis's hints, and had none after 7 minutes with revision A's, when
it was stopped. ``make revision-equivalence`` therefore proves two steps: the patched synthesis against the patched
RTL with that synthesis's hints, then the final netlist against the patched synthesis register by register, with the two lockup latches as buffers in the
candidate's copy, since they feed only scan inputs that ``scan_en`` held at 0 deselects. Both grades pass both
steps. One slip was found on the way: the second step once resynthesized from revision A's RTL, because its make
call lacked the patched file list, and reported the read data as different; the call now passes it.

Sign-off's ``equiv`` passes in the 1.125 GHz grade. In the 1.25 GHz grade it leaves ``u_pipeline.u_window.used[1]``
and ``used[2]`` undecided, registers that the ECO does not touch, because its SAT step stops at its conflict limit,
with ``patience`` 3 and 10 alike. That item stands in ``signoff/pending`` with a reason that starts with 'tool:',
and the project's proof stands in for it, also as the check that the grade's counter-left fault must fail.

Open
----

- Sign-off's ``equiv`` of the 1.25 GHz grade's revision C, as above.
- Sign-off's mutant draw puts no mutant on the changed lines. The second draw (``--seed 2``) puts two there (the
  restart branch and the alias decode), and both are caught, but that draw scores 25 of 30 on the released RTL and
  on revision C's alike (review row M6). Hand-made mutants of the restart value, the restart with an increment and
  a plain read that clears were caught by the bench, and three of the counter were caught by ``make counter-unit``.
- The bench's chain-step and window-stall totals come from a replay of the same script without the poller, not
  from a model.
- The revision C bench was run on the RTL only by the project; gate simulation of the revision's netlists is
  sign-off's ``gatesim``.
