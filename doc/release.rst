Release notes
=============

Release 1.4 is commit 1393425. It holds two grades of montbard_ft and a second revision of the first, all built
by ``make`` from that checkout and signed off by ``make signoff`` (runs record The 1.25 GHz grade).

.. list-table:: Grades and revisions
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
   * - 1.25 GHz grade
     - 800 ps
     - ``32'h14d46001``, version 1, manufacturer 0
     - the same RTL and flow, ``make GRADE=1250``
     - ``signoff/montbard_ft_1250mhz.toml`` (``montbard_ft_1250mhz``)
     - ``516297980f16``

Views
-----

Each design's views are written by ``make`` into its own folder. The LEF abstract is one for all three and is
committed in ``views/``. The Liberty models of the 1.125 GHz grade are committed in ``views/`` and serve both of its
revisions; the 1.25 GHz grade's are committed in ``views/1250mhz/``. Each sign-off holds its rebuilt LEF and models
to the committed ones.

.. list-table::
   :header-rows: 1

   * - view
     - 1.125 GHz, revision A
     - 1.125 GHz, revision B
     - 1.25 GHz
     - committed
   * - ``montbard_ft.gds``
     - ``build/flow/views``
     - ``build/revb/views``
     - ``build/g1250/views``
     - no, its own in each
   * - ``montbard_ft.v``
     - ``build/flow/views``
     - ``build/revb/views``
     - ``build/g1250/views``
     - no, its own in each
   * - ``montbard_ft.lef``
     - ``build/flow/views``
     - ``build/revb/views``
     - ``build/g1250/views``
     - ``views/montbard_ft.lef``, the same for all three, unchanged since release 1.0
   * - ``montbard_ft_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``build/flow/views``
     - ``build/revb/views``
     - ``build/g1250/views``
     - ``views/`` for the 1.125 GHz grade, ``views/1250mhz/`` for the 1.25 GHz grade
   * - ``montbard_ft_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - ``build/flow/views``
     - ``build/revb/views``
     - ``build/g1250/views``
     - no, its own in each
   * - ``montbard_ft_func.sdc``, ``_shift.sdc``, ``_capture.sdc``, ``_bist.sdc``
     - ``build/flow/views``
     - ``build/revb/views``
     - ``build/g1250/views``, at 800 ps
     - no
   * - ``montbard_ft_test_access.json``
     - ``build/flow/views``, IDCODE ``0x14d46001``
     - ``build/revb/views``, IDCODE ``0x24d46001``
     - ``build/g1250/views``, IDCODE ``0x14d46001``, capture at 800 ps
     - no, its own in each
   * - IDCODE pair table
     - ``doc/id_cells.rst``
     - the same places
     - the same places
     - yes, written by the floorplan script

Changes from release 1.3
------------------------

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
