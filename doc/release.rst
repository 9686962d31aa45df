Release notes
=============

Release 1.3 is commit 31d3ab1. It holds two revisions of montbard_ft, both built by ``make`` from that
checkout, and both signed off by ``make signoff`` (runs record Metal-programmable IDCODE).

.. list-table:: Revisions
   :header-rows: 1

   * - revision
     - IDCODE
     - made by
     - sign-off configuration
     - final DEF (SHA-256, first 12 digits)
   * - A
     - ``32'h14d46001``, version 1, manufacturer 0
     - the RTL and the layout flow
     - ``signoff/montbard_ft.toml`` (``montbard_ft``)
     - ``ea884c81277a``
   * - B
     - ``32'h24d46001``, version 2, manufacturer 0
     - metal-only ECO on revision A's final database (``flow/revision.tcl``, ``eco/revision_b.patch``)
     - ``signoff/montbard_ft_revb.toml`` (``montbard_ft-revb``)
     - ``b13edf3389ac``

Views
-----

Each revision's views are written by ``make`` into its own folder. The LEF and the Liberty models are committed
in ``views/`` once for both: revision B's sign-off holds its rebuilt LEF and models to the committed ones.

.. list-table::
   :header-rows: 1

   * - view
     - revision A
     - revision B
     - committed
   * - ``montbard_ft.gds``
     - ``build/flow/views``
     - ``build/revb/views``
     - no, its own in each revision
   * - ``montbard_ft.v``
     - ``build/flow/views``
     - ``build/revb/views``
     - no, its own in each revision
   * - ``montbard_ft.lef``
     - ``build/flow/views``
     - ``build/revb/views``
     - ``views/montbard_ft.lef``, the same for both, unchanged since release 1.0
   * - ``montbard_ft_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``build/flow/views``
     - ``build/revb/views``
     - ``views/``, the same for both
   * - ``montbard_ft_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - ``build/flow/views``
     - ``build/revb/views``
     - no, its own in each revision
   * - ``montbard_ft_func.sdc``, ``_shift.sdc``, ``_capture.sdc``, ``_bist.sdc``
     - ``build/flow/views``
     - ``build/revb/views``
     - no
   * - ``montbard_ft_test_access.json``
     - ``build/flow/views``, IDCODE ``0x14d46001``
     - ``build/revb/views``, IDCODE ``0x24d46001``
     - no, its own in each revision
   * - IDCODE pair table
     - ``doc/id_cells.rst``
     - the same places
     - yes, written by the floorplan script

Changes from release 1.2
------------------------

- IDCODE version and manufacturer code are programmable in metal; revision B is the first revision made so.
- The IDCODE pairs and their keep-out change placement, so netlist, SPEF, timing models and the test access
  description's chain order are new. Die, core, pins and LEF are unchanged.
- The post-route ECO and the timing models time shared gate inputs as sign-off does (runs record Timer
  correlation).
