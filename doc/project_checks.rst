Project checks
==============

Sign-off does not trace scan chains, simulate netlists from X, measure the floorplan targets or compare the views
with the block, so short scripts of the project cover them. Each was seen to fail on a broken input, and for every
check but the ECO scripts' own checks, the counter's unit bench, the timing excerpt and the clock tree check,
sign-off plants such an input again as a ``[[fault]]`` in every release run.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - check
     - what it holds
     - failing input it was seen to reject
   * - ``scripts/check_floorplan.py``
     - aspect, utilization at the floorplan, keep-outs, pin sides, macro order and orientation, 24 chains within
       one flop, routing layers, the M7 bands
     - ``tests/cases/floorplan_bad.def`` (37 misses)
   * - ``flow/check_place.tcl`` (``make check-place``)
     - in every mode: no unmatched constraint or unconstrained endpoint, legal placement, legal macros, connected
       supplies
     - the six faults of ``tests/cases/break_layout.tcl``, ``tests/cases/sdc_unmatched``,
       ``tests/cases/sdc_unconstrained``
   * - ``scripts/scan_shift_check``
     - every chain shifts as the test access description says, cell by cell; every macro enable low in shift
     - a netlist with one flop bypassed, and one with a macro enable tied high (``tests/cases/break_scan.py``);
       descriptions with a chain length, order or polarity wrong (``tests/cases/break_description.py``)
   * - ``scripts/tap_bist_check``
     - the TAP's registers and IDCODE as described, BIST through the TAP and through APB within the described
       cycles, with the described result bits
     - a description with one IDCODE bit flipped or a BIST limit of 5,000 (``tests/cases/break_description.py``), a
       macro with a stuck bit (``tests/cases/break_macro.py``)
   * - ``scripts/reset_x_check``
     - no control output unknown after the stated reset sequence, from all X
     - the same sequence without the TAP reset
   * - ``scripts/idle_x_check`` (``make idle-x-check``)
     - on the RTL, every bench run passes with the request payload pins at X between requests, with no response
       output or ``req_ready`` unknown after a full core reset and no unknown S1 payload while valid
     - ``make idle-x-check IDLE_X_CASE=tests/cases/idle_x_reservation.patch`` (``req_ready`` follows the pins
       between requests, which the sign-off bench passes), and ``tests/cases/idle_x_key_copy.patch`` (X reaches S1
       with a replay)
   * - ``flow/check_shift_exception.tcl``
     - every endpoint of the shift-mode exceptions is a scan flop or gate enable that ``scan_en`` deselects
     - the shift constraints with ``scan_en`` cased to 0
   * - ``scripts/check_final_targets.py``
     - SLVT share, no signal wire in the M7 bands, the longest chain reported by SCAN_CTRL, the IDCODE pairs (30
       fixed cells, each bit on one cell, bit nets on M1 to M3) and the version and manufacturer they give
     - the RTL's chain length left at its placeholder; a bit net with an M4 segment
       (``tests/cases/break_id_nets.py``)
   * - ``flow/check_clock_tree.tcl`` (``make check-clock-tree``)
     - in every mode at each corner, on the hand-off SPEF: every register, latch and macro clock pin within the
       60 ps clock slew, every buffer, inverter and gate input of the trees within its library's limit, and no
       other cell on a clock net; each clock's skew and the macro branch's lead are reported
     - revision A's layout with the most loaded leaf buffer of ``clk`` made a BUFx2
       (``tests/cases/break_clock_tree.tcl``, its 27 registers at 106.7 ps at SS and over 60 ps at TT), and the
       same layout against a sink limit of 40 ps (``SINK_SLEW_LIMIT=40``, eight macro clock pins at SS)
   * - ``flow/revision.tcl`` (``make revision``)
     - the ECO refuses a manufacturer code ending in 0x7F (or in 0 under a bank), and stops on a pair whose bit is
       on neither cell or joins both
     - codes 0x7ff, 0x080, 0x07f; ``tests/cases/break_pair.tcl``; a revision with one bit left on its old cell
       fails sign-off ``equiv`` (fault ``revision_bit_left``)
   * - ``scripts/check_timing_model.py`` (``make check-timing-model``)
     - each corner's Liberty view against the flat routed block, port by port, within 5 ps or an explained bound
     - a slow view with one arc removed (``tests/cases/break_views.py``)
   * - ``scripts/read_back_sdc.tcl`` (``make check-views-sdc``)
     - each written SDC stands alone and reads back with the netlist and SPEF without a warning
     - an SDC that sources a file (``tests/cases/break_views.py``)
   * - ``flow/eco.tcl`` (``make eco``)
     - the ECO stops on a missing corner, missing parasitics, a failed extraction or routing violations
     - ``tests/cases/eco_spef_fault.tcl``, a run with one corner, a run with ``VIEW_EXE=false``
   * - ``flow/report_paths.tcl`` (``make timing-excerpt``)
     - every worst path of every mode and corner falls in a class
     - ``tests/cases/excerpt_unclassed.tcl``
   * - ``scripts/counter_eco_plan.py``, ``flow/clearing_read_eco.tcl`` (``make revision REVISION=c``)
     - the plan stops unless gates from counter_clear and the core reset, each giving their OR or its complement,
       root the zeroing tree, every pin on that tree, and every pin of either flop's own tree that reaches a counter,
       reaches one counter alone, and bit 0's toggle below saturation is one net or one small gate over the nets
       that cut its fan-in; the ECO stops on a moved start cell, routing or antenna violations, a setup miss or
       a hold miss left after repair
     - the first plan, which took counter 5's increment from random simulation, missed a rare term; both
       equivalence proofs found the one differing register (``u_regfile.g_counter[5]...value[0]``). On the layouts
       of the mended reset edges, a plan that left the counters' own clear and reset pins alone was found
       NOT-EQUIVALENT in both grades
   * - ``make revision-equivalence`` (``tools/tools.mk``, ``scripts/equivalence_netlist.py``)
     - the patched synthesis equal to the patched RTL, and the revision's final netlist equal to that synthesis
       register by register
     - the layout of the first plan (NOT-EQUIVALENT at counter 5's bit 0); sign-off's ``equiv`` rejects a counter
       left out (fault ``eco_counter_left``)
   * - ``make counter-unit`` (``tb/ft_counter_tb.sv`` of revision C)
     - the counter at and below saturation, with clearing reads, ``counter_clear`` and reset
     - a copy of revision C's counter that restarts at 0 (``UNIT FAIL`` on the first clearing read with an
       increment)
   * - ``make mutant-proofs`` (``tests/cases/*.sby`` named in ``MUTANT_PROOFS``)
     - mutant survivors equivalent to the RTL, or one piece of such a proof, each proved by ABC's pdr or by
       k-induction with the invariants written as assertions; the files run side by side
     - a task of each file with another bit stuck, a dropped assumption, a shorter reset or the clock-gate force at
       any time, which must fail
   * - ``make revd-rtl-equivalence`` (``scripts/register_correspondence.py``,
       ``tests/cases/revd_rtl_equivalence.sby``)
     - revision D's RTL equal to revision C's at every port, register and macro pin, by register correspondence,
       with ``scan_en`` and the clock-gate force free; k-induction on yices
     - revision D with the seed gate's enable short of the core reset (``tests/cases/revd_seed_gate_reset.patch``,
       ``cfg_seed``), with seed words that hold only through their gates
       (``tests/cases/revd_seed_hold_gate.patch``, ``cfg_seed``), and with a macro gate that leaves out the maintenance port
       (``tests/cases/revd_macro_gate_maint.patch``); revision C without IDCODE version 4 (``u_tap.dr_shift``)
   * - ``make revd-mutant-proofs`` (``tests/cases/revd_mutants.sby``)
     - revision D with a mutant that changes only when a clock gate opens, and still opens it at every load event
       (``tests/cases/revd_mutant_*.patch``), equal to revision C by the same proof
     - each mutant's twin whose gate also misses a load event (``*_narrow.patch``)
   * - ``scripts/register_cone.py``
     - reports a register's cone (cells, depth, start points, full adders grouped alike) across netlists
     - a register name that no netlist holds
   * - ``make power-baseline`` (``flow/power_breakdown.tcl``, ``scripts/power_breakdown.py``)
     - each design's power by group, unit and Vt, with its total within 0.5% of sign-off's ``power_mw``
     - a missing SPEF, an activity file cut to half its lines, the other grade's sign-off report
   * - ``scripts/power_slack_check.py`` (in ``make power-baseline``)
     - the power run's setup slack at every endpoint in ``func`` at SS equal to sign-off's within 0.5 ps
     - ``tests/test_power_slack_check.py``: an endpoint missing on either side, a slack moved by -181.5 ps, no
       sign-off file
   * - ``make macro-race-check`` (``tb/macro_clock_race_tb.sv``)
     - the macro model reads its pins as they stood before the edge, driven by the kit's scan flops through the
       kit's clock gate and buffers in Verilator
     - the macro model of release 1.5.1 (538 of 1,489 reads wrong, ``MACRO_MODEL=``)

Revision D against revision C
-----------------------------

Both copies of the RTL are read and flattened with every flop kept by name. A clock gate cell is taken as its model
is, a latch open while the clock is low and an AND, so a register behind gates loads at an edge of the gates' own
clock only when every gate on its path has enable or test enable high before the edge. The proof turns each such
register into one on the ungated clock with that condition as its load enable, and refuses a gated clock that
reaches anything but a rising-edge clock pin.

Every register is then cut: its value is an input shared by both copies and its next value an output, matched by
name and by clock and edge. The two must agree in every state, which is the induction step of register
correspondence, so from any common state the two copies stay equal. A register of one copy without its namesake in
the other fails the proof before it starts.

The macros are cut at their pins. Read data is an input shared by both copies. A macro neither reads nor writes at
an edge with ``ce_in`` low, so an edge that the macro's gate holds back counts as one with ``ce_in`` low, and the
proof compares the chip enable (ANDed with the gate's condition), the write enable, the address while enabled and
the write data while writing. Revision C's model gives unknown read data after an edge with ``ce_in`` low, which
covers the held data of a gated macro. Undefined constants are zero in both copies.

Revision C is read with ``IDCODE_VERSION`` set to 4, the one difference allowed, and both copies must give IDCODE
``0x44d46001``. The clock gate cell models must all be the same latch and AND, and the macro model the same in both
copies.
