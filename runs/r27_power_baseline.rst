Power baseline
==============

We measured where release 1.5's power goes before any power work starts. Nothing was changed: the figures are of
the final netlists of revision A of both grades and of their revision C, with the build's extracted SPEF, at the
typical corner that sign-off's power check uses, and at each grade's signed-off period (0.889 ns and 0.8 ns). The
workload is sign-off's own: its activity file for ``test=workload``, which sign-off counts over the whole run on the
final netlist (4,928 ns, 5,542 ``clk`` cycles at 1.125 GHz; 4,476 ns at 1.25 GHz). Two more runs of a power bench
show the gating at work: an idle run and a lookup-only stream. Every figure below comes from
``make power-baseline`` on the built layouts of release 1.5, and names the run that made it. The macros' figures
rest on the typical-only model of ``fakeram_256x128`` and are estimates.

Method
------

``flow/power_breakdown.tcl`` reads the three Vt libraries at TT, the final DEF, the SPEF and the loads and drivers
of ``constraints/func.sdc``, then the activity, and writes every instance's power. The SPEF is the build's
``parasitics.spef``, which equals sign-off's ``TT.spef`` but for its date line. A second report with every
register's data pins (D, SI, SE and QN) held still at their measured duty gives each register's clock pin power,
since its internal power is then that of the clock pin alone. Clock gates stay whole. ``scripts/power_breakdown.py``
sorts the cells:

- clock network: the buffers and inverters traced from ``clk``, ``apb_pclk`` and ``tap_tck`` through to the
  clock pins (1,620 cells at 1.125 GHz, 1,544 at 1.25 GHz), the 50 clock gates, and the registers' clock pins;
- registers: the scan flops and lockup latches other than their clock pins;
- combinational: every other cell, timing repair buffers and tie cells included;
- macros: the nine ``fakeram_256x128``.

Units come from the registers' names. Synthesis numbered most logic cells (about 34,600) and the repair buffers
carry no unit, so each of these takes the unit of the nearest register D pin, clock gate enable, macro input or
output port that it feeds, with the scan paths (SI, SE, ``scan_out``) taken last. Logic shared by two units goes to
the nearer one. Of the final netlists only cells that drive nothing are left without a unit: 6 buffers of
revision C's old zeroing tree in the 1.125 GHz grade and 7 in the 1.25 GHz grade, at no power.

Two settings were needed before the totals met sign-off's. With the kit's macro Liberty the read data pins took no
activity and no switching power, because ``rd_out`` is timed from a ``rising_edge`` arc on a cell with no register.
The macros' switching then read 0 instead of 1.188 mW, and the total fell short of sign-off's by as much. The run now
reads a copy of that Liberty with the arc as ``combinational``, which moves no other figure. Second, with the SDC's
clocks defined, 11,047 pins on the clock networks took the clock's waveform in place of the measured activity, so
a gated clock pin counted as toggling in every cycle. The run deletes the clocks after the SDC is read, and then
all 252,116 signal pins take their activity from the file.

The idle and lookup-only activity comes from ``tb/montbard_ft_power_tb.sv`` on the final netlist in Verilator
(``scripts/power_activity.py``), which writes SAIF over the measured window only: 4,000 ``clk`` cycles after the
power-on clear with ``CTRL.enable`` set, no request and the APB bus idle; and 4,000 lookups back to back after 256
learns have drained, half of learned keys (each must hit) and half of fresh keys (each must miss). Both runs pass
their checks, and the stream is accepted at 1000 per mille. The first lookup run missed 593 of about 2,000 hits: the
kit's register models update in the time step where a gated clock rises, so registers behind a clock gate took
their neighbours' new values. Our own models (``tb/asap7_registers.sv``, updating at the end of the time step)
fixed it, and cut the model's build from 1,065 s to 460 s.

Commands::

    make power-baseline POWER_LAYOUTS=<folder holding flow, g1250, revc, g1250_revc and signoff> THREADS=4
    make -j4 power-baseline POWER_LAYOUTS=... THREADS=1     # the power and timing runs side by side

``POWER_LAYOUTS`` is ``build`` by default. Results go to ``build/power``: a folder for each configuration and run
with the power reports, ``workload.json``, ``idle.json`` and ``lookups.json`` with every figure below, and
``tables.rst`` with all of them side by side. Run times: the netlist model of each grade 460 s to build on two
threads, and the idle and lookup runs (three simulations each: the check and the two ends of the window) under a
minute; each power run 4 to 5 minutes on one thread, of which about 2 minutes are the clock pin report; each timing
run under 2 minutes; the eight power runs, four timing runs and the summaries 13 minutes with ``-j4`` once the
models were built. A second ``make power-baseline`` into an empty output folder, at the commit that moved the
register models into ``tb/``, gave the same eight summaries and ``tables.rst`` byte for byte (17 minutes for the two
models and their runs with ``-j2`` beside other work on the machine, then 14 minutes with ``-j4``).

Totals against sign-off
-----------------------

.. list-table:: Total power at the workload (mW), ``make power-baseline``, ``build/power/<configuration>/workload.json``
   :header-rows: 1

   * - configuration
     - period (ns)
     - this run
     - sign-off ``power_mw``
     - difference
   * - 1.125 GHz, revision A
     - 0.889
     - 53.233
     - 53.233
     - under 2 pW
   * - 1.125 GHz, revision C
     - 0.889
     - 53.237
     - 53.237
     - under 2 pW
   * - 1.25 GHz, revision A
     - 0.800
     - 59.379
     - 59.379
     - under 2 pW
   * - 1.25 GHz, revision C
     - 0.800
     - 59.382
     - 59.382
     - under 2 pW

The script fails when its total is more than 0.5% from sign-off's. Revision C differs from revision A by 4 uW and 3 uW
(its 46 and 45 cells), so the tables below give revision A, and revision C's own figures are in its
``workload.json``.

Power by group
--------------

.. list-table:: Power by group at the workload (mW and share), ``workload.json`` of revision A
   :header-rows: 1

   * - group
     - 1.125 GHz
     - 1.25 GHz
   * - clock buffers and inverters
     - 5.674 (10.7%)
     - 6.655 (11.2%)
   * - clock gates (50)
     - 0.063 (0.1%)
     - 0.069 (0.1%)
   * - register clock pins
     - 7.110 (13.4%)
     - 7.880 (13.3%)
   * - clock network, all
     - 12.847 (24.1%)
     - 14.604 (24.6%)
   * - registers, other than clock pins
     - 3.548 (6.7%)
     - 3.951 (6.7%)
   * - combinational
     - 7.248 (13.6%)
     - 8.085 (13.6%)
   * - macros (estimate)
     - 29.591 (55.6%)
     - 32.739 (55.1%)
   * - total
     - 53.233
     - 59.379

The clock network group agrees with sign-off's ``clock_power_mw`` where both count the same cells: buffers,
inverters and gates 5.737 mW against 5.737 mW at 1.125 GHz. Sign-off counts the registers' clock pins under
``sequential_power_mw``.

.. list-table:: Cells and leakage by threshold voltage at the workload (mW), ``workload.json`` of revision A
   :header-rows: 1

   * - class
     - cells, 1.125 GHz
     - leakage, 1.125 GHz
     - cells, 1.25 GHz
     - leakage, 1.25 GHz
   * - RVT (``_R``)
     - 35,242
     - 0.0037
     - 31,771
     - 0.0033
   * - LVT (``_L``)
     - 18,407
     - 0.0486
     - 20,804
     - 0.0514
   * - SLVT (``_SL``)
     - 3,709
     - 0.0549
     - 5,755
     - 0.0783
   * - macros (estimate)
     - 9
     - 1.1601
     - 9
     - 1.1601

Standard-cell leakage is 0.107 mW and 0.133 mW, 0.2% of the total. The leakage that the 1.25 GHz grade's lower Vt
adds is 0.026 mW.

Power by unit
-------------

.. list-table:: Power by unit at the workload (mW), ``workload.json`` of revision A
   :header-rows: 1

   * - unit
     - cells, 1.125 GHz
     - 1.125 GHz
     - 1.25 GHz
   * - macros (estimate)
     - 9
     - 29.591
     - 32.739
   * - clock tree
     - 1,620
     - 5.674
     - 6.655
   * - window
     - 23,949
     - 5.118
     - 5.682
   * - hash units
     - 7,842
     - 3.003
     - 3.310
   * - way comparators and channel keys
     - 1,644
     - 2.551
     - 2.815
   * - resolve
     - 3,020
     - 1.815
     - 2.129
   * - register file and counters
     - 3,508
     - 1.262
     - 1.403
   * - stage registers and issue
     - 1,092
     - 1.195
     - 1.279
   * - memory wrappers (BIST and write muxes)
     - 3,739
     - 1.039
     - 1.131
   * - clear and indirect access
     - 1,738
     - 0.621
     - 0.681
   * - free bitmap
     - 2,749
     - 0.449
     - 0.500
   * - input stage
     - 256
     - 0.323
     - 0.376
   * - chain walker
     - 1,835
     - 0.291
     - 0.330
   * - APB interface
     - 1,051
     - 0.086
     - 0.091
   * - scan and test (lockup latches, scan port and SI/SE buffers)
     - 2,653
     - 0.079
     - 0.102
   * - response
     - 152
     - 0.067
     - 0.077
   * - BIST controller
     - 117
     - 0.044
     - 0.051
   * - TAP and SCAN_CTRL copies
     - 383
     - 0.019
     - 0.021

A unit's figure holds its clock gates and its registers' clock pins. The reset synchronizers and the pipeline's idle
flag add 4 uW (6 uW at 1.25 GHz). ``workload.json`` splits each unit into clock, registers, combinational and leakage. The register
file's 1.26 mW is 1.24 mW of clock pins: its 884 registers hold the seeds, counters and indirect-access data and
are clocked in every cycle.

Clock gating
------------

.. list-table:: Registers and clock gates, ``workload.json`` of revision A (equal in both grades)
   :header-rows: 1

   * - figure
     - value
   * - registers (scan flops and lockup latches)
     - 12,702
   * - behind a clock gate
     - 9,591
   * - clocked directly, in every cycle of their clock
     - 3,111
   * - clock gates
     - 50
   * - candidates: clocked in at least 90% of ``clk`` cycles, QN changing in at most 2% of them, 1.125 GHz
     - 2,762 (clock pins 3.891 mW)
   * - the same, 1.25 GHz
     - 2,761 (clock pins 4.325 mW)

.. list-table:: Registers by unit, 1.125 GHz workload, ``build/power/flow/workload.json``
   :header-rows: 1

   * - unit
     - gated
     - clocked directly
     - candidates
     - candidates' clock pins (mW)
   * - window
     - 6,846
     - 1,066
     - 934
     - 1.321
   * - register file and counters
     - 0
     - 884
     - 876
     - 1.233
   * - clear and indirect access
     - 0
     - 325
     - 321
     - 0.453
   * - free bitmap
     - 0
     - 324
     - 324
     - 0.447
   * - chain walker
     - 114
     - 170
     - 170
     - 0.243
   * - APB interface, TAP, BIST, response, memory wrappers and others
     - 0
     - 325
     - 134
     - 0.191
   * - way comparators and channel keys
     - 1,265
     - 0
     - 0
     - 0
   * - resolve, stage registers, input stage and hash key copies
     - 1,366
     - 17
     - 3
     - 0.004

The gates' enables at the workload (static probability of the ENA pin, which equals the share of cycles clocked):

- the S0 register and the three hash key copies: 0.865, the share of cycles with ``req_ready`` high;
- S1, S2 and S3, the channel keys, the eight way read registers, S4 and S5, and the window query: 0.794;
- the window head group: 0.506; the resolve unit's last-placement group: 0.050;
- window entry 0: 0.050, and entries 1 to 24: 0 (each of the workload's learns is written before the next comes,
  so only entry 0's group is ever enabled);
- the walker's read group: 0 (no learn spills in the workload, so no chain is walked).

The largest candidate groups at 1.125 GHz are the four seeds (512 registers) and 216 counter bits in the register
file, its indirect write data (128), the free bitmap (256 free bits and 68 of search state, which hold while nothing
spills), the indirect read and write data in ``u_maint`` (256), the walker's key, tag, response and pointer registers
outside its gated read group (170), and the window's entry locations (292), its three slot queues (375) and entry
states (73).

Idle and lookup-only
--------------------

.. list-table:: Power by group in the three runs (mW), ``build/power/<configuration>/{workload,idle,lookups}.json``
   :header-rows: 1

   * - group
     - 1.125 GHz workload
     - 1.125 GHz idle
     - 1.125 GHz lookups
     - 1.25 GHz workload
     - 1.25 GHz idle
     - 1.25 GHz lookups
   * - clock buffers and inverters
     - 5.674
     - 3.816
     - 6.299
     - 6.655
     - 4.346
     - 7.470
   * - clock gates
     - 0.063
     - 0.030
     - 0.068
     - 0.069
     - 0.033
     - 0.076
   * - register clock pins
     - 7.110
     - 4.990
     - 7.857
     - 7.880
     - 5.542
     - 8.734
   * - registers, other than clock pins
     - 3.548
     - 0.328
     - 4.902
     - 3.951
     - 0.361
     - 5.547
   * - combinational
     - 7.248
     - 0.393
     - 10.703
     - 8.085
     - 0.439
     - 12.101
   * - macros (estimate)
     - 29.591
     - 31.528
     - 29.462
     - 32.739
     - 34.809
     - 32.591
   * - total
     - 53.233
     - 41.084
     - 59.291
     - 59.379
     - 45.529
     - 66.518

Idle, the gated groups stop and the logic is quiet, but the clock network still takes 8.84 mW of the 12.85 mW that
it takes at the workload, because 3,111 registers are clocked directly, and the S0 register with the three hash key
copies (439 registers, enabled by ``req_ready``) and the window head group (124) stay enabled in every idle
cycle. The macros dominate idle power, and two things in their models set that figure, so it is an estimate
twice over. Their Liberty charges the clock pin's 1.345 pJ at every edge whether or not ``ce_in`` is high (27.23
mW of the 31.53 mW), and the project's simulation model gives random read data after every edge with ``ce_in``
low, so that the design is seen never to use a stale read. That random data is 3.13 mW of switching on ``rd_out``
idle (1.19 mW at the workload), which a macro that holds its output would not take.

The lookup-only stream is 11% above the workload at 1.125 GHz and 12% at 1.25 GHz: one request in every cycle
instead of 0.94, and every read compared, with the hash units at 3.710 mW, the way comparators at 3.281 mW and the
memory wrappers at 2.418 mW (from 3.003, 2.551 and 1.039). The window's entries are not allocated by lookups, and its query path and
head group still toggle.

Recovery measures
-----------------

None of these was applied. Savings are at the 1.125 GHz workload (53.233 mW) unless stated, and scale by about
1.1 at 1.25 GHz.

.. list-table:: Recovery measures by estimated saving
   :header-rows: 1

   * - measure
     - saving (mW, %)
     - basis
     - risk to timing and test
   * - Gate each macro's clock with its chip enable
     - 6.61 (12.4%); 7.56 (12.7%) at 1.25 GHz; 27.2 idle (estimate)
     - ``macro_clock_gating_mw``: the clock pin's internal power times the share of cycles with ``ce_in`` low
       (chain bank 0.046, main macros 0.84 to 0.87). Rests wholly on the typical-only Liberty, which charges the
       clock in every cycle; a real SRAM may gate itself, and the saving may then not exist.
     - The macro branch is clocked about 40 ps ahead of the registers for the read paths and the 50 ps hold. A
       gate there moves that offset, and its enable (the wrapper's ``ce_in``, from the pipeline, the clear,
       indirect access and BIST) loses the early clock and the gate's setup against today's ``ce_in`` path. The
       gate's SE sits on ``scan_en``, and the macros' enables are held low in scan already.
   * - Gate the registers that hold (the 2,762 candidates), one gate for about 32 registers
     - 3.77 (7.1%); 4.19 (7.1%) at 1.25 GHz; 4.88 idle
     - ``register_gating_mw``: the candidates' clock pin power less 97 gates at their mean power (1.3 uW). Leaf
       clock buffers freed behind the new gates are not counted.
     - Low for the seeds, the indirect data and the counters' upper bits, whose enables are register writes. The
       free bitmap's search was the tightest class in the 1.25 GHz grade's budgets, so its enable must come from a
       register. Each
       group's enable logic is tested at capture only, and the gates join the window's 25 gated trees in the clock
       tree's skew and hold work.
   * - Build the clock tree for power
     - about 0.9 to 1.4 (2 to 3%), assumed
     - 15 to 25% of the tree's 5.674 mW (1,620 buffers, 976 of them leaf buffers), taken as the usual range for a
       tree built with fewer levels and larger leaf clusters; not measured here.
     - Larger clusters raise sink slew toward the 60 ps limit at SS and skew, and hold buffers would grow. The macro
       branch's offset and the three trees' shift hold through the lockup latches must be kept.
   * - Isolate the hash units' operands (key copies loaded only with ``req_valid``)
     - about 0.08 at the workload; idle, up to the lookup stream's 3.71 if the pins carry data between requests
     - The key copies load whenever ``req_ready`` is high (enable 0.865 against ``req_valid`` 0.843). The bench
       holds the pins at zero between requests, so idle the hash units take 0.456 mW; with changing pins they
       would take about their lookup-stream 3.71 mW.
     - High at 1.25 GHz: ``req_valid`` on the gate enable is the port path that design review row G1 took off it
       (31 ps short at 800 ps). The Integration notes' advice to hold the pins steady gives the same saving at no
       risk.
   * - Swap low-Vt cells with slack to RVT
     - 0.098 (0.18%); 0.116 (0.20%) at 1.25 GHz
     - ``recovery.vt`` in ``workload.json``: the leakage of each LVT or SLVT cell with at least 50 ps of setup
       slack at its output (func, SS, ``flow/power_slack.tcl``, equal to sign-off's timing at every endpoint), less
       its RVT twin's mean leakage (all 18,407 LVT and 3,709 SLVT cells at 1.125 GHz).
     - One cell's slack does not allow for other swaps on the same path, so this is an upper bound. Most LVT
       cells are the scan flops and clock buffers, which stay in one Vt by the plan. Dynamic power would not move.
   * - Downsize on paths with slack
     - under 0.45 (0.8%), assumed
     - The combinational group switches 4.45 mW; a 10% cut in its load capacitance is assumed as the most that
       sizing on a routed layout gives. Not measured.
     - Each resize needs the ECO's timing at both corners and hold at FF; scan shift paths are unaffected.

The idle and lookup-only figures come from another path than sign-off's activity: our register models, the
simulator's SAIF and ``read_saif``. We checked that path once on the workload itself. The main bench's
``test=workload`` ran on the 1.125 GHz netlist model with a two-line top around it that dumps SAIF from time zero
(a file in ``build/power/crosscheck``, not committed), passed with the same figures as sign-off's run (941 per
mille, 5,543 cycles, 4,928 ns), and the power run and breakdown were then run on that SAIF::

    build/power/crosscheck/obj/bench +verilator+seed+1 +verilator+rand+reset+2 +test=workload +period_ns=0.889
    ACTIVITY=build/power/crosscheck/workload.saif SAIF_SCOPE=power_workload_top/bench/dut OUT=build/power/crosscheck \
        ... openroad -no_init -exit flow/power_breakdown.tcl
    scripts/power_breakdown.py ... --power build/power/crosscheck --tolerance-pct 100

.. list-table:: The workload by both activity paths, 1.125 GHz (mW)
   :header-rows: 1

   * - group
     - sign-off's activity (``build/power/flow/workload.json``)
     - SAIF path (``build/power/crosscheck/workload.json``)
   * - clock buffers, inverters and gates
     - 5.737
     - 5.737
   * - register clock pins
     - 7.110
     - 7.102
   * - registers, other than clock pins
     - 3.548
     - 3.542
   * - combinational
     - 7.248
     - 7.320
   * - macros
     - 29.591
     - 29.595
   * - total
     - 53.233
     - 53.296 (+0.12%)

The clock network and registers agree within 0.01 mW. The combinational group reads 1% higher on the SAIF path.
We did not trace the cause: the two paths differ in their register models, their random start state and the way
each counts a change. The idle and lookup-only figures may therefore read up to about 1% high in their logic.

What was left out
-----------------

- Revision C was not simulated idle or lookup-only here. Its workload figures are 4 uW and 3 uW above revision A's,
  from its 46 and 45 added cells. A later run at 1.125 GHz gave 41.085 mW idle and 59.296 mW for the lookup stream
  (runs record Power slack run against sign-off).
- The slack run first timed the port budgets from the ideal clock edge (``req_ready`` at -181.5 ps). It now
  times every endpoint as sign-off does, and the Vt figures above are from that run (runs record Power slack run
  against sign-off).
- The clock tree and sizing savings are assumed ranges, not measured.

Each script was seen to fail once on a bad input: the power run with a missing SPEF (``no parasitics``) and with
sign-off's activity file cut to half its lines (``activity annotates 47.95% of the signal pins, below 95%``); the
breakdown against the other grade's sign-off report (``total differs from sign-off's by more than 0.5%``); the
tables with one summary given twice; the activity script with an empty window (its two SAIF files do not come from
one run); and the slack run with a missing SPEF.
