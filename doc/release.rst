Release notes
=============

Release 1.5.1 is commit 2cd7c99. It holds five designs: revision A of each grade, built from the RTL, revision B
of the 1.125 GHz grade, and revision C of each grade, which adds clearing reads of the counters by a functional ECO.
Release 1.6 adds revision D of the 1.125 GHz grade, built again from its RTL for lower power with revision C's
function, and the mend of the ports' reset edges in all six designs, and is not yet made. Its first release run, on
commit 1dd94e1 before the mend, failed revision D on two defects of the project's own files, which later commits fix
(Release run of 1.6 below). All six are built by ``make`` from one checkout and signed off by ``make signoff``. The
table gives release 1.5.1's final DEFs and revision D's of 1dd94e1; the layouts of the mend have new ones (runs
record Reset edges of the ports).

.. list-table:: Designs
   :header-rows: 1

   * - design
     - core clock at SS
     - IDCODE
     - made by
     - sign-off configuration
     - final DEF (SHA-256, first 12 digits)
   * - 1.125 GHz grade, revision A
     - 889 ps
     - ``32'h14d46001``, version 1, manufacturer 0
     - the RTL and the layout flow, ``make``
     - ``signoff/montbard_ft.toml`` (``montbard_ft``)
     - ``8fc50ce50ff3``
   * - 1.125 GHz grade, revision B
     - 889 ps
     - ``32'h24d46001``, version 2, manufacturer 0
     - metal-only ECO on revision A's final database (``flow/revision.tcl``, ``eco/revision_b.patch``)
     - ``signoff/montbard_ft_revb.toml`` (``montbard_ft-revb``)
     - ``a29d36297207``
   * - 1.125 GHz grade, revision C
     - 889 ps
     - ``32'h34d46001``, version 3, manufacturer 0
     - functional ECO on revision B's final database (``flow/clearing_read_eco.tcl``, ``eco/revision_c.patch``),
       then the IDCODE script
     - ``signoff/montbard_ft_revc.toml`` (``montbard_ft-revc``)
     - ``2112b99baa7d``
   * - 1.25 GHz grade, revision A
     - 800 ps
     - ``32'h14d46001``, version 1, manufacturer 0
     - the same RTL and flow, ``make GRADE=1250``
     - ``signoff/montbard_ft_1250mhz.toml`` (``montbard_ft_1250mhz``)
     - ``516297980f16``
   * - 1.25 GHz grade, revision C
     - 800 ps
     - ``32'h34d46001``, version 3, manufacturer 0
     - the same functional ECO on the grade's revision A final database, then the IDCODE script
     - ``signoff/montbard_ft_1250mhz_revc.toml`` (``montbard_ft_1250mhz-revc``)
     - ``9858f49e0d67``
   * - 1.125 GHz grade, revision D
     - 889 ps
     - ``32'h44d46001``, version 4, manufacturer 0
     - the RTL with revision C's and D's patches through the whole flow, with a clock tree for power, ``make
       revd-all``
     - ``signoff/montbard_ft_revd.toml`` (``montbard_ft_revd``)
     - ``149c153685e0``

Release run of 1.6
------------------

``make signoff`` in a clean clone of commit 1dd94e1, with the lock beside it, took 190 minutes. It built all six
designs, the five of release 1.5.1 with the same final DEFs as release 1.5.1 and revision D with the same final DEF
as its recorded build (``149c153685e0``), and ran the whole sign-off of each with ``--release`` and the project's
final checks on each.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - faults
     - mutants (default draw)
     - record
   * - ``montbard_ft``
     - SIGNOFF PASS, 31 checks
     - 22 of 22
     - 27 of 30, 20 of 20
     - 23 of 23 within 2%
   * - ``montbard_ft-revb``
     - SIGNOFF PASS, 32 checks
     - 1 of 1
     - 27 of 30, 20 of 20
     - held
   * - ``montbard_ft-revc``
     - SIGNOFF PASS, 32 checks
     - 2 of 2
     - 28 of 30, 20 of 20
     - held
   * - ``montbard_ft_1250mhz``
     - SIGNOFF PASS, 31 checks
     - 18 of 18
     - 27 of 30, 20 of 20
     - held
   * - ``montbard_ft_1250mhz-revc``
     - SIGNOFF PASS, 32 checks
     - 2 of 2
     - 27 of 30, 20 of 20
     - held
   * - ``montbard_ft_revd``
     - SIGNOFF FAIL, 30 checks passed, ``faults`` failed
     - 18 of 19
     - 27 of 30, 20 of 20
     - 24 of 24 within 2%

The project's final checks passed on the five designs of release 1.5.1 and on revision D but for one. The two
failures on revision D:

- The fault ``chain_length_placeholder`` patched revision A's ``rtl/montbard_ft.sv``, which revision D's check never
  reads, since its RTL is the patched copy. The fault now patches the copy (``tests/cases/revd_chain_length_placeholder.patch``),
  and the check then prints ``MISS SCAN_CHAIN_LENGTH 0, stitched 530`` and fails, as the fault requires (run by hand
  on the same build; a sign-off run with ``--only`` leaves out the faults that only a release plants).
- ``make check-views-sdc`` found 963 unconstrained endpoints in ``shift``: the data pins of the registers that take
  the macros' read data. OpenSTA held each macro gate's output low there, because the gate's enable, the chip enable,
  is held at 0 in shift while its test enable is 1. The check's copy of the gate library now leaves out the enable
  pin's gating attribute as well, and the check passes on revision D in every mode at each corner (``worst slack``
  in shift: setup 458.1 ps, hold 29.6 ps at SS) and still on revision A.

Coverage is 99.39% of lines and 99.30% of branches on the released RTL and on revision C's, and 99.40% and 99.31%
on revision D's. The 1.25 GHz grade's revision C scored 27 of 30 mutants against 28 of 30 in release 1.5.1:
mutant 27, which design review row M4 proves equivalent, survived there as it does on revision A of both grades.

Views
-----

Each design's views are written by ``make`` into its build folder: ``build/flow/views`` (1.125 GHz, A),
``build/revb/views`` (B), ``build/revc/views`` (C), ``build/revd/views`` (D), ``build/g1250/views`` (1.25 GHz, A)
and ``build/g1250_revc/views`` (1.25 GHz, C). The LEF abstract is one for all six, unchanged since release 1.0, and
is committed in ``views/``. The Liberty models are committed as each sign-off holds them to the rebuilt ones:
``views/`` for the 1.125 GHz grade's revision A, ``views/revb/`` for its revision B, ``views/revc/`` for its
revision C, ``views/revd/`` for its revision D, ``views/1250mhz/`` for the 1.25 GHz grade's revision A and
``views/1250mhz_revc/`` for its revision C.

.. list-table::
   :header-rows: 1

   * - view
     - contents
     - committed
   * - ``montbard_ft.gds``
     - the routed layout
     - no, its own in each
   * - ``montbard_ft.v``
     - the final netlist
     - no, its own in each
   * - ``montbard_ft.lef``
     - outline, pins and obstructions
     - ``views/montbard_ft.lef``, the same for all six
   * - ``montbard_ft_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models at SS, TT and FF
     - yes, as above
   * - ``montbard_ft_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics of the final DEF
     - no, its own in each
   * - ``montbard_ft_func.sdc``, ``_shift.sdc``, ``_capture.sdc``, ``_bist.sdc``
     - the modes' constraints, at 800 ps for the 1.25 GHz grade
     - no
   * - ``montbard_ft_test_access.json``
     - chains, TAP registers and BIST, with each design's IDCODE and, in the 1.25 GHz grade, capture at 800 ps
     - no, its own in each
   * - IDCODE pair table
     - ``doc/id_cells.rst``, the same places in all six
     - yes, written by the floorplan script

Changes after release 1.5.1 (release 1.6, not yet made)
-------------------------------------------------------

- Reset edges of the ports (all six designs; runs record Reset edges of the ports): ``req_ready`` is low from the
  edge where the synchronized core reset rises, one edge earlier than before, ``apb_pready`` and ``apb_pslverr``
  are low from the edge where the synchronized APB reset rises, and the response fields clear under the core
  reset. Every design is laid out again from that RTL, so every netlist, final DEF and timing model is new.
  Revisions B and C are made by their ECO scripts on the new layouts, and the counter ECO's plan now also moves a
  counter's own pins on ``counter_clear`` and the core reset. Revision B's timing models are its own
  (``views/revb/``).
- The Interface states the state after the scan modes, the fields of a ``CTRL`` write that meets a running clear,
  the row bits outside the format, ``CTRL.clear`` during any clear, the order of unlinking an aged chain entry,
  repeated tags, and the order of requests against a command's transfer.
- Revision D of the 1.125 GHz grade (Specification, section Revision D; runs record Revision D): the macros' clocks
  gated by their chip enables, 47 new gates on register groups that hold, each keeping revision C's load condition
  on D, a clock tree for power and IDCODE version 4, with the outline, pins, pin order and LEF of release 1.0. Its
  workload power is 41.2 mW against revision C's 53.5 mW, and 5.2 mW idle against 41.0 mW, on the layouts of the
  mend.
- ``make revd-rtl-equivalence`` proves revision D's RTL equal to revision C's with the clock-gate force and
  ``scan_en`` free, and ``make revd-mutant-proofs`` proves its survivor on a new line.
- The macro model reads its pins as they stood before the clock edge (``make macro-race-check``).
- ``make check-clock-tree`` joins the final checks of every design.
- ``make power-baseline`` times as sign-off does (runs record Power slack run against sign-off) and compares
  revision C with revision D.
- The ``walker`` run writes a seed while a request of a key walks and sends requests of that key during the walk and
  its replay, which catches two mutant survivors argued equivalent before (design review M8). ``make mutant-proofs``
  proves mutant 27 of the default draw on the released RTL and further survivors in full or in part (runs record
  Mutant survivors, second part).

Commits after 1dd94e1 fix the two defects of that release run (revision D's chain length fault and the view checks'
library copy), and then mend the reset edges of the ports, which changes the RTL and the layout of all six designs.

Release 1.5.1: changes from release 1.5
---------------------------------------

No RTL, constraint or layout changed, and every final DEF equals release 1.5's.

- A revision's synthesis builds its operators from the choices of the grade's own synthesis (runs record Revision
  synthesis and sign-off equivalence). The patched syntheses of both revisions C change, and sign-off's ``equiv``
  now decides the 1.25 GHz grade's revision C, whose pending row is removed. The base netlists are byte-identical.
- The testbench gains tests for the survivors of two more mutant draws, and ``make mutant-proofs`` proves two
  survivors equivalent (runs record Mutant draws). CI runs the proofs.
- ``make power-baseline`` measures the power of every design by group, unit and Vt, idle and with a lookup stream,
  on a power bench of its own (runs record Power baseline). It changes nothing.

Release 1.5: changes from release 1.4
-------------------------------------

- Revision C of both grades: clearing reads of the seven counters at 0x0C0 to 0x0D8 (Interface of revision C,
  section Counters), IDCODE version 3, made by a functional ECO of 46 cells (1.125 GHz) and 45 cells (1.25 GHz)
  on the closed layouts, with the outline, pins, LEF, clock tree and scan chains kept.
- The testbench gains tests for the alias range on the released map, ``STATUS.idle`` with a request in S0 alone, a
  walker response behind a full-rate stream and the SCAN_CTRL copies across resets. Revision A, B and the 1.25 GHz
  grade's layouts are unchanged (same final DEFs as release 1.4).
- A four-state check of the idle request pins (``make idle-x-check``) and its two faults.
- CI keeps the quick groups, the flow through placement with its checks, the early sign-off, the equivalence proof
  and the idle-pin check; the views, the final checks and revision B's layout run in ``make signoff``.

Release 1.4: changes from release 1.3
-------------------------------------

- A 1.25 GHz grade, a drop-in for the same slot: same LEF, pins and outline, its own Liberty, netlist, SPEF, SDC
  and test access description.
- ``req_valid`` no longer enables the S0 clock gate (Specification, Clock gating), so both grades' netlists, timing
  models, SPEF and the test access description's chain order are new. Every cycle latency and the behaviour at the
  ports are unchanged.
- Global routing moves single-load macro input drivers to their pins' rows and routes again the nets through edges
  left over capacity, which changes both grades' placement.
- Each macro counts its Liberty power alone; power and drop figures of the 1.125 GHz grade are lower than in
  release 1.3 for that reason.
- Die, core, pins and LEF are unchanged.

Earlier releases
----------------

Release 1.5.1 is commit 2cd7c99: ``make signoff`` in a clean clone ended SIGNOFF PASS for ``montbard_ft`` (31 checks,
22 of 22 faults, record 23 of 23), ``montbard_ft-revb`` (32 checks), ``montbard_ft-revc`` (32 checks, 2 of 2 faults),
``montbard_ft_1250mhz`` (31 checks, 18 of 18 faults) and ``montbard_ft_1250mhz-revc`` (32 checks, 2 of 2 faults),
with the project's final checks passed on all five, in 144 minutes.
Release 1.5 was commit ad35191: ``make signoff`` in a clean clone ended SIGNOFF PASS for ``montbard_ft`` (31 checks,
22 of 22 faults, record 23 of 23), ``montbard_ft-revb`` (32 checks), ``montbard_ft-revc`` (32 checks) and
``montbard_ft_1250mhz`` (31 checks), with the project's final checks passed on all five, in 132 minutes.
``montbard_ft_1250mhz-revc`` failed only ``equiv``, then a pending tool item. Release 1.4 was commit 1393425: ``make signoff`` in a clean clone ended SIGNOFF PASS for ``montbard_ft`` (31
checks, 20 of 20 faults, record 23 of 23 within 2%), ``montbard_ft-revb`` (32 checks) and ``montbard_ft_1250mhz``
(31 checks, 18 of 18 faults), with the project's final checks passed on all three, in 89 minutes. Releases 1.3,
1.2, 1.1 and 1.0 were the layouts of commits e76c512, 2000543, d19bc9a and f68fc62, signed off by the release
sign-offs of commits 31d3ab1, f675c8c, 3970352 and 5c3fca7. The layout is repeatable: two clean builds give the
same final DEF, netlist, views and reports byte for byte (runs records Repeatable layout and Release sign-off),
and a build at four threads gave the same final DEF as one at eight (runs record Metal-programmable IDCODE).

Make targets
------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - command
     - what it does
   * - ``make``
     - the layouts and every hand-off view of all six designs, in the folders listed under Views
   * - ``make GRADE=1250 ...``
     - any target for the 1.25 GHz grade, in its own build folder (also ``make grade-1250-TARGET``)
   * - ``make revision``
     - a revision (``REVISION``: ``b`` by default, a metal-only ECO on revision A's database; ``c``, the functional
       ECO on the base's database, then the IDCODE script); ``REVISION_VERSION`` and ``REVISION_MANUFACTURER`` for
       an IDCODE of a chip's own
   * - ``make revd-TARGET``
     - any target of the flow for revision D, on its patched copy of the sources in ``build/revd`` (``revd-all``,
       ``revd-views``, ``revd-signoff-grade``); ``DESIGN_REVISION=d`` makes a target on a copy already written
   * - ``make revision-equivalence REVISION=c``
     - the project's proof of a revision's final netlist against its patched RTL, in two steps
   * - ``make revd-rtl-equivalence``, ``make revd-mutant-proofs``
     - revision D's RTL proved equal to revision C's with the clock-gate force and ``scan_en`` free, and revision D
       with a mutant that only changes when a gate opens proved equal to revision C, each with tasks that must fail
   * - ``make mutant-proofs``
     - the proofs that mutant survivors are equivalent, or pieces of such proofs, each with a task that must fail
   * - ``make power-baseline``
     - the power of every design's final netlist by group, unit and Vt, at the workload, idle and with a lookup
       stream, into ``build/power``
   * - ``make counter-unit REVISION=c`` (or ``d``)
     - the unit bench of the revision's counter, at and below saturation
   * - ``make macro-race-check``
     - the macro model driven by the kit's scan flops through a clock gate, which must read no value of the edge's
       own time step
   * - ``make check-clock-tree``
     - the clock slew at every sink and tree pin in every mode at each corner, with skew and the macro branch's lead,
       one of the final checks
   * - ``make ci``
     - the CI steps (also ``.ci/run``): the quick sign-off groups (lock, design, bench, coverage, mutants) of
       revisions A and C and revision D's without mutants, the counter unit benches, the macro clock race check, the
       flow through placement with its checks and the early sign-off of revisions A and D, the equivalence proof, the
       idle-pin check, the mutant proofs, revision D's proofs, and the 1.25 GHz grade's lock and design groups,
       placement and placement checks
   * - ``make signoff``
     - the release sign-off of all six designs (the configurations under Designs) and the project's final checks
       on each
   * - ``make synth``, ``make place``, ``make global-route``, ``make route``, ``make eco``, ``make final``
     - synthesis and the layout stages
   * - ``make views``, ``make release-views``
     - the hand-off views, and the copy of the LEF and Liberty views into ``views/``
   * - ``make timing-excerpt``, ``make cell-count``
     - the classed worst paths of every mode and corner, and the cell count by kind at every stage
   * - ``make route-picture``, ``make eco-picture``
     - the README's picture, and where an ECO's cells went
   * - ``make model``
     - the Murphi protocol models (outside CI; needs Debian's ``rumur``)
   * - ``make test-model``
     - unit tests of the Python reference model

Repository
----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - folder
     - contents
   * - ``rtl/``
     - the SystemVerilog RTL, one module per file
   * - ``models/``
     - simulation models of the SRAM macro, the clock gate and the tie cells
   * - ``tb/``
     - the self-checking top-level testbench, its four-state wrapper for the idle-pin check, and the power bench of
       the final netlist with its register models
   * - ``model/``
     - the Python reference model and the Murphi protocol models
   * - ``constraints/``
     - SDC for the modes ``func``, ``shift``, ``capture`` and ``bist``, and for the flow, for both grades (the core
       period in one variable)
   * - ``flow/``
     - flow settings, floorplan generation, power grid, placement, scan, ECO and view scripts
   * - ``tools/``
     - the tool layer: synthesis script, tool invocations, versions
   * - ``scripts/``
     - the project's own checks
   * - ``signoff/``
     - the sign-off configurations of the five designs, their shared settings, the specification's limits, the
       faults that sign-off plants
   * - ``eco/``
     - the patch of each revision to the RTL, testbench and documents
   * - ``views/``
     - the released LEF and Liberty views, written by ``make views`` and copied by ``make release-views`` (``make
       revision-release-views`` for a revision); the other designs' Liberty views in ``views/revb/``,
       ``views/revc/``, ``views/revd/``, ``views/1250mhz/`` and ``views/1250mhz_revc/``
   * - ``doc/``
     - specification, interface, design review, models, test access, integration notes, release contents
   * - ``runs/``
     - the table of runs and a record of each run that decided something
   * - ``tests/``
     - the reference model's tests, bad inputs of the project's checks, the faults' patches and the mutant proofs
