Test access
===========

montbard_ft is tested through 24 scan chains, a TAP and memory BIST. For chip-level test integration we deliver
one description of all three, ``montbard_ft_test_access.json`` in ``build/flow/views``, which ``make views``
writes with the other hand-off views. It is JSON, so that the chip's test team can read it with any tool, and it
carries a format name and version. The same file drives the project's own scan and BIST checks of the final
netlist, so a figure in it that disagrees with the netlist fails those checks.

What each value comes from
--------------------------

``scripts/scan_description.py`` writes the description from three inputs. Where the netlist shows a value, the
value is read from the netlist, and a fact of the specification is used only to name it and to hold it against.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - values
     - source
   * - chains, their cells in shift order, the polarity of each cell, clocks and edges of each segment, lockup
       latches and the latch phase, the falling-edge flops
     - traced in the final netlist from each ``scan_in`` pin to its ``scan_out`` pin, through buffers and
       inverters, and each clock pin back to its clock port; the cell functions come from the kit's Liberty
   * - chain lengths
     - the netlist, held against the stitch report (``scan_chains.txt``)
   * - instruction register length and capture value, the data register length of each of the 16 codes, the
       fixed bits of each capture value (IDCODE, BYPASS, the SCAN_CTRL chain count and longest chain)
     - the TAP's clock domain of the netlist, stepped in three values (0, 1 and unknown) from an unknown start by
       the pins alone, as a tester would: five TMS edges high, then an instruction scan and a data scan of every
       code, each with a random marker whose delay from TDI to TDO gives the length
   * - instruction names and codes, field names and positions, APB addresses, reset lengths, clock periods,
       tester windows, the BIST counts and the procedures
     - ``doc/test_access.toml``, typed from the Interface (sections Ports, Register map, BIST, TAP, Resets, Test
       pins) and the Specification (sections Scan, BIST, TAP)

The generator fails and writes nothing when the netlist and the facts disagree: a chain length other than the
stitch report's, lengths that differ by more than one, a domain change without a lockup latch on the launching
clock, a register length or a fixed capture bit other than the Interface gives, a SCAN_CTRL chain count or longest
chain other than the traced chains, or a BIST fail bit naming a macro that the netlist lacks. The version of
IDCODE and its manufacturer code are fixed capture values of each revision, which its patch sets in the facts, so
the generator holds the netlist to them (Integration notes, section Revisions).

Format
------

Instance names are written without Verilog's escape, so ``u_tap.tap_tdo$_DFF_N_`` is the netlist's
``\u_tap.tap_tdo$_DFF_N_``. Bit strings are written most significant bit first, with ``x`` for a bit that follows a
pin, the core or the TAP's own state. Times are in ns, relative to the rising edge of the clock named.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - key
     - contents
   * - ``format``, ``format_version``
     - ``montbard_ft test access description``, 1
   * - ``sources``
     - path and SHA-256 of the netlist, the stitch report and the facts
   * - ``clocks``, ``resets``
     - functional periods; each reset's active level and minimum length in cycles of each clock, and the TMS
       edges of the TAP reset
   * - ``scan.shift``
     - pin values, the three shift clocks (period, rising and falling edge), ``tolerated_skew_ps`` and its
       source, the window in which ``scan_in`` may change, the window in which ``scan_out`` is valid, and
       ``other_inputs``
   * - ``scan.capture``, ``scan.functional``
     - pin values of at-speed capture and of functional use and BIST
   * - ``scan.chains``
     - one object a chain, below
   * - ``tap``
     - pins, timing, reset, the states in which ``tap_tdo_en`` is high, shift order, instruction register, the 16
       codes with the register and length each selects, and each register's length, fixed capture bits and
       fields
   * - ``apb``
     - addresses and fields of CTRL, STATUS, BIST_CTRL and BIST_STATUS
   * - ``bist``
     - algorithm, backgrounds, clock, expected and limit cycle counts, what they are counted from, the macro
       behind each fail bit, and what a run needs and erases
   * - ``procedures``
     - ``power_up``, ``bist_tap`` and ``bist_apb``, each a list of steps

.. list-table:: A chain
   :header-rows: 1
   :widths: 26 74

   * - key
     - contents
   * - ``scan_in``, ``scan_out``
     - the pins that start and end the chain
   * - ``length``
     - flops, lockup latches not counted
   * - ``segments``
     - runs of flops on one clock and edge, by first and last position (1 is nearest ``scan_in``)
   * - ``lockup_latches``
     - position of the flop before each latch, its instance, its clock and the level at which it is open
   * - ``falling_edge_flops``
     - positions of the flops that load on the falling edge
   * - ``shift_latency_cycles``
     - shift cycles from a bit applied at ``scan_in`` to the cycle in which ``scan_out`` shows it, with the
       tester windows of ``scan.shift``
   * - ``scan_out_inverted``
     - ``scan_out`` shows each bit inverted
   * - ``cells``
     - every flop in shift order, with ``inverted`` true where the flop holds the complement of the bit applied
       at ``scan_in``

A falling-edge flop takes a bit half a cycle after the rising edge, and a lockup latch passes it in the low half of
its clock, so a chain's latency is its length less one for the two falling-edge flops at the head of chain 0. Each
flop of the kit's scan cells drives the next through its inverting output, so a cell's polarity alternates along
a chain and ``scan_out`` is inverted on chains of odd length.

The chains of this layout
-------------------------

From the final netlist of commit caa13d8's layout:

.. list-table::
   :header-rows: 1

   * - chains
     - length
     - latency
     - ``scan_out``
     - segments
   * - 0
     - 530
     - 529
     - true
     - 1 to 2 ``tap_tck`` falling, 3 to 80 ``tap_tck``, 81 to 166 ``apb_pclk``, 167 to 530 ``clk``, with lockup
       latches on ``tap_tck`` after 80 and on ``apb_pclk`` after 166
   * - 1 to 3
     - 530
     - 530
     - true
     - all ``clk``
   * - 4 to 23
     - 529
     - 529
     - inverted
     - all ``clk``

Shift runs with ``test_mode`` and ``scan_en`` at 1 and all three clocks at 10 ns from one source, rising together.
``scan_in`` may change up to 4 ns after the rising edge and ``scan_out`` is valid from 6 ns until the next rising
edge (40% of the period, as the Specification, section Budgets, gives for the tester pins). Every other input is
free in shift. Between shift and capture ``scan_en`` changes 4 ns after a rising edge and settles before the next
one; the block asks no hold time of it.

The skew between ``clk``, ``apb_pclk`` and ``tap_tck`` that shift tolerates is set by the lockup latches' hold.
Its figure is not yet in the facts, so ``tolerated_skew_ps`` is ``null`` and the generator says so. It goes into
``doc/test_access.toml`` as ``tolerated_skew_ps``, with the document and section that derive it as
``tolerated_skew_source``.

TAP
---

The TAP follows IEEE 1149.1 without a reset pin, and is reset by five rising edges of ``tap_tck`` with
``tap_tms`` high. TMS and TDI may change up to 8 ns after the rising edge of the 20 ns clock, and TDO, which
changes on the falling edge, is valid from 12 ns. The registers read from the final netlist:

.. list-table::
   :header-rows: 1

   * - codes
     - register
     - length
     - fixed capture bits
   * - instruction register
     - IR
     - 4
     - ``0001``
   * - ``0001``, selected by Test-Logic-Reset
     - IDCODE
     - 32
     - ``0x14d46001`` (revision A: version 1, manufacturer 0)
   * - ``1000``
     - BIST_CTRL
     - 12
     - ``xxxxxxxxxxx0``
   * - ``1001``
     - SCAN_CTRL
     - 24
     - ``00000100001001011000xxxx`` (24 chains, longest 530)
   * - ``1111`` and the 12 other codes
     - BYPASS
     - 1
     - ``0``

The meaning of each field of BIST_CTRL and SCAN_CTRL is in the Interface, section TAP, and the description carries
each field's position and where its captured value comes from.

Procedures
----------

A procedure is a list of steps that a tester or software runs in order. A data register scan writes 0 to every
field that it does not name, and each step also spells out the bits it shifts or writes (``code``, ``tdi``,
``address``, ``wdata``), worked out from the fields.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - action
     - what the tester does
   * - ``reset``
     - holds each reset named at its active level for its minimum length, the clocks running, and the TAP reset
       alongside
   * - ``tap_reset``
     - the TAP reset, then one edge with TMS low into Run-Test/Idle
   * - ``instruction``
     - an instruction scan of ``code`` from Run-Test/Idle back to Run-Test/Idle
   * - ``scan``
     - a data scan of ``tdi`` through Capture-DR, Shift-DR, Exit1-DR and Update-DR back to Run-Test/Idle; a BIST
       start is taken only on that path
   * - ``tap_poll``
     - data scans of ``tdi`` until the captured fields equal ``until``
   * - ``apb_write``, ``apb_poll``
     - an APB write of ``wdata`` to ``address``, and APB reads of ``address`` until the fields equal ``until``
   * - ``expect``
     - the last value read from the register must hold the fields given

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - procedure
     - steps
   * - ``power_up``
     - ``rst_n`` low for 32 ``clk`` and 6 ``apb_pclk`` cycles, ``apb_presetn`` low for 4 ``apb_pclk`` cycles, and
       the TAP reset
   * - ``bist_tap``
     - TAP reset; instruction BIST_CTRL (``1000``); scan ``000000000001`` (start); poll with ``000000000000``
       until done is 1; expect done 1, running 0 and fail 0
   * - ``bist_apb``
     - write ``0x00000001`` to BIST_CTRL at ``0x180``; read BIST_STATUS at ``0x184`` until done is 1; expect done
       1, running 0, pass 1 and fail 0

BIST needs the core out of reset for at least 3 ``clk`` cycles, and ``CTRL.enable`` at 0 (its reset value) or the
SCAN_CTRL request hold at 1. It erases every row of the nine macros. Done rises at most 20,000 ``clk`` cycles after
the start reaches the core with the block quiet, and 5,381 with an idle pipeline (Specification, section BIST).
Fail bit 2t+w is sub-table t way w (``u_table<t>_way<w>.u_ram``) and bit 8 the chain bank (``u_chain.u_ram``).
Polling through the TAP reads done through a synchronizer of at most three ``tap_tck`` cycles and at one scan a
poll, about 17 ``tap_tck`` cycles, so a tester sees done up to about 450 ``clk`` cycles after it rises.

Checks
------

Both checks simulate the netlist in four states through ``tools/four_state_sim``, from all unknown, and take every
figure that they hold from the description. ``make scan-check-final`` and ``make tap-bist-check-final`` run them
on the final netlist and its description in ``build/flow/views``; ``make scan-check-placed`` writes a description
of the placed netlist beside its check and runs the scan check on it.

- ``scripts/scan_shift_check`` drives the shift setup of the description and shifts random bits, walking ones and
  zeros and square waves through every chain, with every free input random in each cycle. It compares
  ``scan_out`` with each chain's latency and polarity, and after one chain length reads every flop of every chain
  by name and compares it with the bit and polarity that the description's cell list gives. It also checks that no
  macro's chip or write enable rises in shift. It checks the description's latency against its own lengths, edges
  and latches first. ``--simulator icarus`` runs the same bench in Icarus Verilog.
- ``scripts/tap_bist_check`` runs ``power_up``, resets the TAP, checks that Test-Logic-Reset selects the reset
  instruction, then for each of the 16 codes the instruction register's capture, the length of the register
  between TDI and TDO, and its fixed capture bits and pin fields. It then runs ``bist_tap`` and ``bist_apb`` as
  their steps say, holds the cycle from each start to the first poll that reads done against the description's
  limit, checks the result fields, and names the macro of any fail bit. ``tap_tdo_en`` is checked in every TCK
  cycle.

Each check was seen to fail on a broken input, made by the scripts in ``tests/cases``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - input
     - failure
   * - description with chain 5 a flop shorter, consistent in itself (``break_description.py --fault length``)
     - scan check: 370 of 708 bits wrong at ``scan_out[5]``
   * - description with two cells of chain 5 swapped (``--fault order``)
     - scan check: 2 of 529 cells hold the wrong bit
   * - description with the polarity of chain 5 flipped (``--fault inversion``)
     - scan check: 707 of 707 bits wrong
   * - netlist with one flop of chain 5 bypassed (``break_scan.py --fault chain``)
     - scan check: 337 bits wrong at ``scan_out[5]``, 161 cells wrong; the generator stops on the chain
   * - netlist with the chain bank's chip enable tied high (``break_scan.py --fault enable``)
     - scan check: ``u_chain.u_ram`` enabled in every shift cycle
   * - description with one IDCODE bit flipped (``break_description.py --fault idcode``)
     - TAP check: IDCODE captured ``0x14d46001`` against ``0x14d47001``, after the TAP reset and under its code
   * - description with a BIST limit of 5,000 cycles (``--fault limit``)
     - TAP check: done read after 5,752 cycles through the TAP and 5,411 through APB, above the limit
   * - macro model with bit 37 of row 100 of ``u_table1_way0`` stuck at 0 (``break_macro.py``)
     - TAP check: fail bit 2 set through both interfaces, naming ``u_table1_way0.u_ram``
   * - facts with the IDCODE part number 0x4d47 (``break_description.py --fault part``)
     - generator: ``IDCODE.part captures 19782, 19783 expected``, nothing written

For example, with the final build in ``build/flow``::

    python3 tests/cases/break_description.py build/flow/views/montbard_ft_test_access.json /tmp/bad.json --fault length
    scripts/scan_shift_check --description /tmp/bad.json --work /tmp/scan_bad build/flow/results/asap7/montbard_ft/base/6_final.v
    python3 tests/cases/break_macro.py /tmp/faulty_ram.sv
    scripts/tap_bist_check --description build/flow/views/montbard_ft_test_access.json --macro-model /tmp/faulty_ram.sv \
        --work /tmp/tap_bad build/flow/results/asap7/montbard_ft/base/6_final.v

The simulation has no cell delays, so neither check says anything about hold in shift or about the skew that
shift tolerates. Those belong to timing in the ``shift`` mode.
