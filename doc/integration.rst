Integration notes
=================

montbard_ft is the flow table of one 400 Gb/s port group, and the chip carries four of them. It is delivered as a
hardened block in ASAP7: a flat layout of about 46,000 standard cells and nine fakeram_256x128 macros, with full
scan, clock gating, memory BIST and a TAP. These notes give what the chip team needs to place it, power it, time it
and test it. What is seen at each port and register is specified in the Interface, and how the block works in the
Specification.

Status
------

Release 1.5 holds five designs of the block, built from one checkout: in the 1.125 GHz grade, revision A, revision
B (a metal-only ECO that sets the IDCODE version to 2) and revision C (a functional ECO on revision B's routed
database that adds clearing reads of the counters and sets the version to 3), and in the 1.25 GHz grade (Grades
below), revision A and revision C (the same functional ECO on its own revision A). All five keep release 1.0's
die, core, pins and LEF. Revisions A and B and the 1.25 GHz grade's revision A are release 1.4's layouts, unchanged.
The release's sign-off and figures are in the Release notes and the README. The hand-off views below are built from
the layouts by ``make``, and two clean builds give the same files.

Power and leakage count every macro at its Liberty power at the grade's clock, and the macros' figures rest on
their typical-only model and are estimates. Between requests with ``req_ready`` high, the S0 register and the hash
key copies load whatever the request pins carry, so holding the pins steady between requests saves the power of the
hash units. The metal-only revision flow has been tried on the 1.25 GHz grade but does not yet keep to M1 to M3
there (Revisions).

Ports and clocks
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 14 10 54

   * - group
     - clock
     - edge
     - use
   * - ``req_*``
     - ``clk``
     - west
     - request port, valid/ready; ``req_ready`` comes from registers
   * - ``rsp_*``
     - ``clk``
     - east
     - response port, no back-pressure
   * - ``apb_*``
     - ``apb_pclk``
     - south
     - APB3 slave, 12-bit address, 32-bit data
   * - ``tap_*``
     - ``tap_tck``
     - south
     - IEEE 1149.1 TAP without a reset pin; ``tap_tdo`` and ``tap_tdo_en`` change on the falling edge
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - shift clock
     - south
     - scan control and 24 chains
   * - ``clk``, ``rst_n``
     -
     - south
     - core clock and reset, at the centre of the south edge

The three clocks are asynchronous to each other in functional use: ``clk`` at 1.125 GHz, ``apb_pclk`` at 250 MHz
and ``tap_tck`` at 50 MHz. Every crossing is inside the block. In scan shift all three run at 10 ns from one tester
source (Test clocks). West and east pins are on M4 and south pins on M5.

The chip must meet these budgets at the block's pins. Outside shift each budget is referred to the clock as it
reaches the block's registers (a register at the clock mean, as the written SDCs show), both bounds are timed, and
the block was closed with the drivers and loads given. The derivation is in the Specification, section Budgets.

.. list-table::
   :header-rows: 1

   * - ports
     - modes
     - budget at the pin
     - driver, load
   * - ``req_*`` inputs
     - func, capture, bist
     - arrival 0 to 450 ps after ``clk``
     - BUFx4, 4 fF
   * - ``req_ready``, ``rsp_*`` outputs
     - func, capture, bist
     - 355 ps of the period left to the chip (``req_ready`` 450 ps)
     - BUFx4, 4 fF
   * - ``apb_*``
     - func, capture, bist
     - 2.0 ns of the ``apb_pclk`` period in and out
     - BUFx4, 4 fF
   * - ``tap_*``
     - func, capture, bist
     - 40% of the ``tap_tck`` period in and out
     - BUFx2, 4 fF
   * - every port
     - shift
     - 40% of the 10 ns period in and out
     - BUFx2, 4 fF
   * - ``rst_n``, ``apb_presetn``
     - every mode
     - asynchronous, each into a two-flop synchronizer, bounded at one core period (889 or 800 ps) from the pin
       without hold
     - BUFx4, BUFx4
   * - ``test_mode``, ``scan_en``
     - between modes
     - static; ``scan_en`` changes 4 ns after a rising edge of the shift clocks and settles before the next, and the
       layout bounds both at one core period from the pin without hold
     - BUFx2, BUFx2

Reset and power-up
------------------

Every flop is a resetless scan flop, so each reset acts only while its own clock runs.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - reset
     - minimum length, with clocks running
     - what it clears
   * - ``rst_n`` low
     - 32 ``clk`` cycles and 6 ``apb_pclk`` cycles, whichever is longer (28.4 ns)
     - every register, then the table and free list by the clear that follows; requests in flight, BIST and a
       pending APB command are dropped, and the core copies of the SCAN_CTRL bits are cleared
   * - ``apb_presetn`` low
     - 4 ``apb_pclk`` cycles
     - the APB side only; configuration, table and traffic are left alone. In revision C, a clearing read that it
       aborts after the command has reached the core has restarted its counter, and that count is lost.
   * - TAP reset
     - 5 rising edges of ``tap_tck`` with ``tap_tms`` high
     - the TAP controller to Test-Logic-Reset with IDCODE selected and its SCAN_CTRL bits cleared; the core is not
       touched

The Interface, section Resets, gives what each port sees during and after each reset.

1. Start ``clk`` and ``apb_pclk`` with ``rst_n`` and ``apb_presetn`` low, and hold ``test_mode`` and ``scan_en`` at
   0. Keep both resets low for at least their minimum lengths.
2. Release the resets in either order. The block clears all nine macros by itself, and ``STATUS.init_done`` rises
   when the clear ends. ``req_ready`` stays low until then.
3. Reset the TAP by TMS (five ``tap_tck`` rising edges with ``tap_tms`` high) before ``tap_tck`` is used for anything
   else. It need not be reset before ``rst_n`` is released, and an unreset TAP never starts BIST or changes the core.
   A TAP command in the first three ``clk`` cycles after a core reset may be lost.
4. Write the hash seeds over APB if the reset seeds are not wanted, while ``CTRL.enable`` is 0, and then set
   ``CTRL.enable``.

``rst_n`` may be asserted alone at any time. It drops every request in flight, and the APB side answers with
``apb_pslverr`` until it sees the core out of reset. ``apb_presetn`` alone leaves configuration and traffic alone.

Hand-off views
--------------

``make``, the Makefile's default, builds every view of the five designs from a clean checkout and the installed
tools, and collects them in ``build/flow/views`` (1.125 GHz, revision A), ``build/revb/views``,
``build/revc/views``, ``build/g1250/views`` (1.25 GHz, revision A) and ``build/g1250_revc/views``. The release's
contents are listed in the Release notes. The LEF abstract is one for all five and is committed in ``views/``, with
the Liberty models of the 1.125 GHz grade's revision A; revision B's and C's models are committed in ``views/revb``
and ``views/revc``, and the 1.25 GHz grade's in ``views/1250mhz`` and ``views/1250mhz_revc``. ``make release-views``
(with ``GRADE=1250`` for the second grade, and ``make revision-release-views REVISION=b`` or ``c`` for a revision)
refreshes them
from a build. Sign-off holds the committed copies to the rebuilt ones. The other views are large and are not
committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - contents
   * - ``montbard_ft.gds``
     - the routed layout, written without time stamps, so that equal layouts give equal files
   * - ``montbard_ft.lef``
     - outline, pins on M4 and M5, and obstructions on the layers that the block uses. The nine M7 bands reserved
       for the chip (Top-level buses on M7) are left free.
   * - ``montbard_ft_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models at SS (0.63 V, 100 C), TT and FF, each written in a session with only its own corner loaded,
       from the routed block's SPEF and from constraints without a driving cell
   * - ``montbard_ft.v``
     - the final netlist with the stitched chains, lockup latches and scan port buffers
   * - ``montbard_ft_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics extracted from the final DEF with the platform's rules and cut resistances, as sign-off extracts
       them. The kit has one set of rules, so the three files hold the same extraction.
   * - ``montbard_ft_func.sdc``, ``_shift.sdc``, ``_capture.sdc``, ``_bist.sdc``
     - the constraints of each mode, standing alone, with each budget referred to a register at the clock mean
   * - ``montbard_ft_test_access.json``
     - chains, test setup, TAP registers and the BIST procedures (Test access)

Two checks hold the views to the block. ``make check-timing-model`` times each Liberty view in a one-instance
wrapper with the block's port budgets and compares every port's setup, hold and clock-to-output with the flat
timing of the routed block at that corner. ``make check-views-sdc`` reads each written SDC back into a fresh timer
with the netlist and SPEF and fails on any warning. The differences and their causes are in the runs records
Hand-off views, Release sign-off and Global routing, second part. Three points matter for the chip.

- The models' setup and hold arcs carry the constraints' 5% derates, but their clock-to-output arcs are nominal.
  The chip's own cell derates must therefore reach the block's instance, or the ``clk`` outputs read about 25 to
  30 ps early at the slow corner.
- Each input port drives one buffer or inverter placed beside its pin, so a port's load is one cell input. The
  models match the block within 5 ps at every port and corner with no explained difference (0.9 ps at most on
  release 1.2's layout, runs record Timer correlation).
- In shift, the kit's clock-gate cell has a clock arc that holds only with its test enable low, and a timer that
  keeps that condition leaves every register behind a clock gate unclocked. The chip's timing of shift needs a
  run-time copy of the cell's Liberty without the condition, as ``tools/views.mk`` makes for the read-back check.

Paths through the macros rest on the typical-only macro model at every corner and are estimates, in the views as
in sign-off.

Top-level buses on M7
---------------------

One third of the M7 tracks across the block is kept for the chip's north-south buses. The block's router sees nine
full-height M7 routing blockages, one centred over each macro, each a ninth of a third of the die width (84.2 um in
all on the 252.72 um die of this layout). The chip may route its buses straight across the block in those bands. The rest of M7 carries the
block's own read and write buses over the macros and in the channels. M8 and M9 carry the power grid.

Power
-----

The block's power at the typical corner, from the final netlist and its extracted parasitics, is given below by
group (runs record Power baseline, run again on the present layouts). The workload is sign-off's peak case and its
totals are sign-off's ``power_mw``. Idle is the block enabled with no request and the APB bus idle, and the lookup
stream is one lookup in every cycle. Revision C adds 3 uW (1.125 GHz) and 4 uW (1.25 GHz) to revision A's workload
figure. The macros' figures rest on their typical-only model and are estimates. Their Liberty charges the clock in
every cycle, which sets most of the idle figure, and idle they also carried 3.1 mW (1.125 GHz, release 1.5's
layout) of the random read data that the simulation model gives while a macro is not enabled.

.. list-table:: Power by group (mW), revision A
   :header-rows: 1

   * - group
     - 1.125 GHz workload
     - 1.125 GHz idle
     - 1.125 GHz lookups
     - 1.25 GHz workload
     - 1.25 GHz idle
     - 1.25 GHz lookups
   * - clock network (tree, gates, register clock pins)
     - 12.95
     - 8.80
     - 14.39
     - 14.40
     - 9.79
     - 16.06
   * - registers, other than clock pins
     - 3.58
     - 0.33
     - 4.95
     - 3.95
     - 0.36
     - 5.53
   * - combinational
     - 7.33
     - 0.38
     - 10.87
     - 8.19
     - 0.40
     - 12.26
   * - macros (estimate)
     - 29.60
     - 31.54
     - 29.48
     - 32.83
     - 35.00
     - 32.64
   * - total
     - 53.46
     - 41.04
     - 59.69
     - 59.37
     - 45.55
     - 66.48

Standard-cell leakage is 0.09 mW (1.125 GHz) and 0.11 mW (1.25 GHz). The macros leak 1.16 mW in both grades.

Power grid and bumps
--------------------

- M1 and M2 rails along the standard-cell rows, M5 and M6 straps, and the macros' M4 supply bars taken by M5 straps
  over each macro.
- An M8 and M9 mesh of 2 um straps, VDD and VSS alternating, each net's straps 8 um apart on both layers, so that
  two or three straps of each net lie under every bump pad. The stacked vias from M5 to M8 land on small M7 pads
  (0.3% of the die, none in the reserved bands); M7 carries no power strap.
- Package bumps on a 50 um pitch over the block, VDD and VSS in a checkerboard, first site 25 um from the die's
  origin. Sign-off takes these bump sites as the block's supply sources, each as a 20 um square pad that feeds every
  M9 strap of its net under it, so the chip's bump plan over the block must keep that pattern and at least that
  pad.

A different package plan needs three steps. ``scripts/bump_sources.py`` on the final DEF writes the new bump sites
as sources, they replace ``power.sources`` in ``signoff/montbard_ft.toml``, and sign-off's ``ir`` check runs again.
Fewer bumps of a rail over the block, a wider pitch or a smaller pad raise the drop (a 16 um pad raised it by about
6% of its value in a trial), and the grid then needs wider or denser M8 and M9 straps.

The specification's static drop is 3% per rail at 1.25 times peak power, which is 2.4% at the power of the workload
run. That 2.4% is the block's share, measured from the bump sites. Any drop between the package and the bumps is the
chip's and comes on top.

Outline and keep-outs
---------------------

The die is 252.72 x 168.48 um (42,578 um2, 1.5:1) with the core 245.70 x 166.32 um inside it. Pins stand on the
die's edge, as Ports and clocks gives their sides.

The nine macros stand in one row along the north edge of the core, flush with it, with a 1 um halo on every side in
which no cell is placed. Channels of about 16.5 um between facing macros hold the wrappers, read registers,
comparators and BIST compares. The strip left at the west end of the macro row is too short for taps and carries a
soft placement blockage. The block owns every layer up to M9 over its outline, apart from the M7 bands above, so
the chip places nothing inside the outline.

Scan and TAP
------------

The block's test access is described in full, for the chip's test tools, by ``montbard_ft_test_access.json`` and
the notes Test access, which give its format. The project's scan flush and its BIST check through the TAP run from
that file on the final netlist. In short:

- 24 chains, each from ``scan_in[i]`` to ``scan_out[i]``, whose lengths differ by at most one. Every flop is an SDFH
  scan flop with only a QN output, so each chain inverts once per flop.
- ``test_mode`` is 1 in both scan modes and holds request acceptance off. ``scan_en`` is 1 in shift only. It holds
  every macro's chip and write enable low and turns on every clock gate through its test enable. At-speed capture
  runs with ``test_mode`` 1 and ``scan_en`` 0 at 1.125 GHz. In functional use and BIST both pins are 0.
- Shift runs at 10 ns on ``clk``, ``apb_pclk`` and ``tap_tck`` together, with the scan pins at 40% of the period.
- The TAP has a 4-bit instruction register, which captures ``4'b0001``, and no boundary register, because the
  block has no pads. ``tap_tdo_en`` is high in Shift-DR and Shift-IR only, so the chip's TAP network can select the
  block's ``tap_tdo`` by it. The codes are IDCODE (``4'b0001``, selected by Test-Logic-Reset), BIST_CTRL
  (``4'b1000``), SCAN_CTRL (``4'b1001``) and BYPASS (every other code).
- IDCODE reads ``{version[3:0], 16'h4d46, manufacturer[10:0], 1'b1}``. Version and manufacturer code are programmable
  in metal, and each revision of the block has its own value (Revisions below).
- BIST runs March C- on all nine macros at the core clock, started through the TAP (BIST_CTRL) or through APB. A
  start through the TAP needs ``clk`` running and ``CTRL.enable`` at 0 or the SCAN_CTRL request hold at 1. The run
  takes 5,410 core cycles. Each macro has its own fail bit.

Test clocks
~~~~~~~~~~~

In shift the three clocks must reach the block's pins within 0.7 ns of one another. Chain 0 is the only chain that
crosses clocks. It runs from the two falling-edge TAP flops through the other ``tap_tck`` flops, a lockup latch, the
``apb_pclk`` flops and a second lockup latch into the ``clk`` flops. Each latch is transparent while its launching
clock is low, so these two crossings tolerate about 4.5 ns of skew either way at the 10 ns shift period. The bound
is set at the head of chain 0, where ``scan_in[0]``, timed against ``clk`` at 40% of the period, is sampled on the
falling edge of ``tap_tck``. There ``tap_tck`` may lead ``clk`` by at most 727 ps at FF and 741 ps at SS in the
1.125 GHz grade, and by 730 ps and 753 ps in the 1.25 GHz grade. The other 23 chains are clocked by ``clk`` alone.
Outside shift the clocks are asynchronous and have no skew bound. The figures come from ``make timing-excerpt`` on
the layouts of release 1.4; revision B changes no clock or scan path.

Revisions
---------

The block is delivered hardened, so the version (IDCODE bits 31 to 28) and the manufacturer code (bits 11 to 1)
cannot be set by a parameter at integration. They are programmed in metal instead. Each of the 15 bits comes from a
tie-high and a tie-low cell side by side, with the bit's net on the cell of its value and a net without load on the
other. A revision moves the nets of the bits that change to the other cells of their pairs, and routes them again
on M2 and M3. No cell is added, moved or resized, and nothing above M3 changes, so a revision is a change of the
metal and via masks M1 to M3 and V1 to V2 only. The pairs stand in one fixed group east of the TAP's pins. The
floorplan script writes the table below from its own slots.

.. include:: id_cells.rst

.. list-table:: Revisions in this release
   :header-rows: 1

   * - revision
     - version
     - manufacturer
     - IDCODE
     - made by
   * - A
     - 1
     - 0
     - ``32'h14d46001``
     - the RTL and the layout flow (``make``)
   * - B
     - 2
     - 0
     - ``32'h24d46001``
     - the metal-only ECO on revision A's routed database (``make revision``), bits 28 and 29 moved
   * - C
     - 3
     - 0
     - ``32'h34d46001``
     - the functional ECO of the clearing reads (Counters and revision C), on revision B's routed database in the
       1.125 GHz grade and on the grade's revision A in the 1.25 GHz grade, then bit 28 (from B) or bit 29 (from A)
       moved (``make revision REVISION=c``)

Revisions A and B share the LEF and the three Liberty models, and the sign-off of B holds its rebuilt LEF and
models to the committed ones. GDS, netlist, SPEF, SDC and the test access description are each revision's own and
are built in ``build/flow/views`` (A) and ``build/revb/views`` (B). Scan chains, their order and the lockup latches
are the same in both, but a pattern set made on one revision captures that revision's IDCODE, so patterns must be
simulated again on the netlist of the revision that is built.

A manufacturer code of 0 is a placeholder, since it names no manufacturer. A chip that ships needs a revision with
its owner's code: bits 11 to 8 give the number of continuation codes and bits 7 to 1 the code without its parity bit.
Bits 7 to 1 may not be all ones (0x7F, the continuation code), and the ECO refuses such a value. The part number
0x4d46 is fixed in the logic, so the code's owner must hold that part number free for this block. A revision with a
chip's own code is made as revision B was:

1. Write ``eco/revision_X.patch`` as a copy of ``eco/revision_b.patch`` with the new values: ``IDCODE_VERSION`` and
   ``IDCODE_MANUFACTURER`` in ``rtl/montbard_ft.sv``, the testbench's ``IDCODE_VALUE``, the version and manufacturer
   capture values in ``doc/test_access.toml`` and the IDCODE row of the Interface.
2. Copy ``signoff/montbard_ft_revb.toml`` to ``signoff/montbard_ft_revX.toml``. Give it the name
   ``montbard_ft-revX``, set ``revision = "build/revX"``, set the goal ``nets_rerouted`` to the number of bits that
   change, and let its fault leave one of those bits on its old cell.
3. Run ``make revision REVISION=X REVISION_VERSION=V REVISION_MANUFACTURER=M`` and then ``make signoff`` with the
   same variables.

The revision is accepted only on SIGNOFF PASS of its configuration with the project's final checks passing on its
build. That sign-off shows no change on the base layers, pins, outline, clock tree or any layer from V3 up, no cell
added, removed, moved or resized, no more rerouted nets than changed bits, its netlist equal to the patched RTL, the
testbench and gate simulation reading the new IDCODE, the TAP check passing against the revision's own test access
description, and the fault of a bit left on its old cell caught. Every instance on the chip carries the same
IDCODE.

The revisions above are of the 1.125 GHz grade. On the 1.25 GHz grade's routed database the same ECO for version 2
(``make GRADE=1250 revision-layout REVISION=b``) moved its two bits in 3 s, but the router also took three
neighbouring nets again, and two of them gained a via to M4 below the pairs, where the grade's bit nets run about
18 um south to their capture cells. Its frozen check therefore fails on V3 and M4 (5 nets rerouted), and a revision
of that grade is not yet metal-only within M1 to M3 (runs record The 1.25 GHz grade).

Counters and revision C
-----------------------

In revision C every counter can also be read at a clearing alias, ``CNT_LOOKUPS_RC`` to ``CNT_WINDOW_STALLS_RC``
at 0x0C0 to 0x0D8 (Interface, section Counters). A read there returns the count and restarts the counter, keeping
an event of the same cycle for the next read, so the values read add up to every event. A statistics driver polls
the aliases and adds what it reads to its own totals, and never writes ``CTRL.counter_clear``. Reads at 0x080 to
0x098 still return the count without clearing it.

At start-up the driver reads one alias, for example 0x0C0. Revisions A and B end that read with ``apb_pslverr``,
because the address is not in their map, and the driver then falls back to plain reads and ``CTRL.counter_clear``.
Revision C returns a count, which belongs in the totals. IDCODE version 3 marks revision C for test only, since the
TAP is wired to the chip's test network.

A counter that counts in every cycle saturates after 2^32 core cycles, 3.82 s in the 1.125 GHz grade and 3.44 s in
the 1.25 GHz grade, so the driver must read each alias more often than that at its grade. A core reset clears every
counter, and an APB reset can abort a clearing read after the core has restarted the counter, so the driver treats
either reset as a gap in its statistics.

A chip team takes revision C of the grade that it has chosen. Revision C keeps the outline, pins, LEF, clock tree,
scan chains and test access procedures of release 1.4, but its netlist, SPEF, timing models and GDS are new, and
patterns must be simulated again on its netlist, since it captures version 3.

Known limits
------------

- Every slack, hold figure and power figure through the macros rests on the typical-only model of
  ``fakeram_256x128``, timed at every corner with that one view, and is an estimate. The macros' 50 ps hold time
  is met with about 40 ps to spare at FF by that model.
- Current density in the supply grid and in signal wires is not checked. The kit's technology LEF gives no limits,
  and sign-off checks none.
- The bump map and its 20 um pads are assumed (Power grid and bumps).
