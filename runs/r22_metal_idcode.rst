Metal-programmable IDCODE
=========================

The block is delivered hardened, so the manufacturer field of IDCODE could not be the RTL parameter that the
notes had called it, and the version never changed with a revision. The version (bits 31 to 28) and the
manufacturer code (bits 11 to 1) now come from 15 pairs of tie cells, and a revision moves a bit's net to the other
cell of its pair in metal alone. This record covers revision A (the pairs, version 1, manufacturer 0), revision B
(version 2, by a metal-only ECO on revision A's routed database) and a trial revision that moved 14 bits.

Revision A
----------

``ft_id_bit`` holds a ``TIEHIx1_ASAP7_75t_R`` and a ``TIELOx1_ASAP7_75t_R`` and puts the bit on the cell of its
value. Synthesis keeps both cells (dont_touch) and gave 47,711 cells, 106 more than release 1.2's netlist, from the
30 tie cells and the capture logic that now reads 15 nets instead of constants. The floorplan script places the
pairs as a fixed group of five rows by three at (145.800, 22.140) um, east of the TAP's pins (Specification,
section IDCODE cells).

Four faults were found on the way, each on a build:

- The scan stitch removes tie cells that drive nothing, and stopped on the spare cells with ODB-0362 (destroying a
  dont_touch instance). It now skips dont_touch cells.
- On the first routed build, the net of manufacturer[0] (9.3 um to its AO332) took an M4 segment. A revision that
  moved that bit would have had to change M4, which the revision's frozen check holds (review row I8). The 15 bit
  nets now get the router's layer range M2 to M3 at the floorplan, which the database keeps for every later
  reroute; on every later build they lie on M1 to M3, 1.6 to 8.4 um long.
- A trial revision that moved 14 bits (below) also rerouted a net of the capture logic, ``_040011_``, onto M4 (a
  VIA34 at 144.765, 22.764 um): 15 nets rerouted and one change each on V3 and M4. Placement blockages now cover
  every free site of the group and one row pitch around it (26 rectangles), so that no other cell's pins or wires
  sit on the group's M2 and M3 tracks.
- Fill is not placed in blockages, and with the group's free sites empty sign-off's LVS failed::

      fail wells: 15 n-wells reach no tap (fill every row): 147.042,24.5025 um, 145.962,24.5025 um, ...

  The post-route ECO now removes the keep-out before it places fill; only fill changed.

The layout with the keep-out, built in a clone at four threads, gave the same final DEF as the project's build at
eight (e8bb6f6a6023). The ECO on the final layout read +32.8 ps setup at SS and +15.0 ps hold at FF, against sign-off's +32.9 ps and
+15.0 ps (runs record Timer correlation). Global routing ended with 3 tracks over the adjusted capacity on 3 gcell
edges, all with free tracks, after 6 extra passes; release 1.2's layout ended with none after 4. The overflow of the
first routes was 15,980 tracks (10,831 on release 1.2; 12,502 on the first build with the pairs). The edges are
scattered (tightest area at 59, 16 um) and not at the group; the detailed router left no violation. The LEF is
byte for byte release 1.2's.

Correction (runs record The 1.25 GHz grade): the 3 tracks were the router's count after ``repair_design``. The
stage's last incremental route, after ``repair_timing``, stored no overflow, so this layout's global routing ended
with none. The edges left after the passes lay in one gcell column at x 73.5 um, not scattered.

Revision B
----------

``flow/revision.tcl`` reads revision A's final database, checks every pair (the bit's net on exactly one cell, no
net on both), moves each changed bit's net to the other cell and the spare net to the first, removes the moved
net's wires inside an incremental global route, and runs the detailed router. Version 1 to 2 moves bits 28 and 29:

.. list-table::
   :header-rows: 1

   * - pair
     - net
     - from
     - to
     - wire before
     - wire after
   * - ``u_tap.g_version[0].u_bit``
     - ``_040001_``
     - TIEHI
     - TIELO
     - 5.06 um
     - 4.90 um
   * - ``u_tap.g_version[1].u_bit``
     - ``_040006_``
     - TIELO
     - TIEHI
     - 2.88 um
     - 3.08 um

The ECO itself took 2 s; with the final report, the GDS and the views the revision is built in about 2 minutes.
Both nets lie on M1 to M3, and no routing or antenna violation was left. ``check-final-targets`` reads version 2
and manufacturer 0 from the pairs of revision B's final DEF.

Trial revision with 14 bits
---------------------------

``make revision-layout REVISION=c REVISION_VERSION=14 REVISION_MANUFACTURER=0x7bf`` moves every bit but
manufacturer[6]: version 0x1 to 0xE, and 0x000 to 0x7BF, the most bits that a legal code can change (a code whose
low seven bits are all ones is refused). It was judged by sign-off's frozen check alone, with revision B's
configuration pointed at its build; it has no patch, so its equivalence was not checked.

.. list-table::
   :header-rows: 1

   * - layout
     - nets rerouted
     - changes from V3 to M9
     - base layers, pins, outline, clock tree
   * - without the keep-out
     - 15
     - V3 1, M4 1 (``_040011_``)
     - 0
   * - with the keep-out
     - 14
     - 0
     - 0

The ECO moved its 14 nets in 3 s; the longest bit net grew from 8.35 to 8.94 um.

Checks seen to fail
-------------------

- The ECO refuses a manufacturer code whose low seven bits are 0x7F or, under a non-zero bank, 0::

      manufacturer code 0x7ff ends in 0x7f
      manufacturer code 0x080 ends in 0
      manufacturer code 0x07f ends in 0x7f

- ``tests/cases/break_pair.tcl`` breaks version[0]'s pair on revision A's database; the ECO stops before any
  edit with ``the bit's net is on neither cell`` and ``both cells drive one net``.
- ``tests/cases/break_id_nets.py`` adds an M4 segment to a bit net of the final DEF, and ``check-final-targets``
  fails with ``MISS IDCODE bit net _040001_ (version[0]) on M4`` (sign-off fault ``idcode_net_layer``).
- Revision B's sign-off plants the ECO run again with version[1] left on its old cell (fault
  ``revision_bit_left``); its equivalence check must fail.

Sign-off
--------

The whole sign-off of commit 6720551 (revision A) with ``--record`` passed every check but LVS wells, the fault
of the keep-out above, which the next commit (e76c512) mended by changing fill alone; a partial run of
e76c512's layout (``--only lvs,drc,routing``) then passed all three. The recorded figures come from checks that
passed. The whole sign-off of revision B on e76c512's layout with ``--record`` ended::

    SIGNOFF PASS montbard_ft-revb: 31 passed; not applicable: antenna, levels, record

Its frozen check found no change on the base layers, pins, outline, clock tree or any layer from V3 to M9, and
the goals read 0 cells added, removed, moved or resized and 2 nets rerouted. Equivalence and the RTL check
against the patched RTL passed (the RTL check leaves 5 of 39,420 points to random cycles, as on revision A), the
testbench and gate simulation read ``32'h24d46001``, and the rebuilt LEF and timing models equal the committed
ones. Its fault was caught::

    revision_bit_left  caught by equiv:registers: 1 of 12700 registers' next states differ from the
                       synthesised netlist: u_tap.dr_shi...

The project's TAP check of revision B's netlist against its own test access description (IDCODE ``0x24d46001``)
passed, as did its scan flush, reset check and final targets (version 2, manufacturer 0).

Worst slack of each mode at SS and FF, in ps, from the two sign-offs. The tie nets carry no timed path, and the two
moved nets changed no other wire, so every figure is equal:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS, A
     - setup SS, B
     - hold SS, A / B
     - setup FF, A / B
     - hold FF, A / B
   * - func
     - +32.9
     - +32.9
     - +33.4
     - +206.4
     - +15.0
   * - shift
     - +396.3
     - +396.3
     - +33.4
     - +640.8
     - +15.0
   * - capture
     - +32.9
     - +32.9
     - +33.4
     - +206.4
     - +15.0
   * - bist
     - +32.9
     - +32.9
     - +33.4
     - +206.4
     - +15.0

Against release 1.2, setup at SS fell from +38.6 to +32.9 ps and cell area rose from 9,603.5 to 9,718.0 um2; hold
at FF stayed +15.0 ps, power 80.6 mW (80.2), static drop 1.30% and 1.33% (1.30% and 1.24%). ``runs/signoff.csv`` was
recorded again for revision A and holds revision B's figures under ``montbard_ft-revb``. With the new layout,
``tap_tck`` may lead ``clk`` by 718 ps at FF and 730 ps at SS in shift (``make timing-excerpt``); the 0.7 ns
requirement of the Integration notes stands.

Release sign-off
----------------

``make signoff`` in a clean clone of commit cd694d4 built both revisions with the recorded final DEFs
(ea884c81277a and b13edf3389ac), and revision B ended SIGNOFF PASS, but revision A's release-only fault
``chain_length_placeholder`` ended as an error: its patch named the line that ``IDCODE_VERSION`` now follows and
did not apply. With the patch mended (commit 31d3ab1), the release sign-off from a clean clone ended::

    SIGNOFF PASS montbard_ft: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS montbard_ft-revb: 32 passed; not applicable: antenna, levels

with 20 of 20 faults caught and the record held (23 of 23) for revision A, the fault ``revision_bit_left`` caught
and the record held for revision B, and every final check of the project passed on both builds, in 48 minutes.

Not checked
-----------

- The trial revision's equivalence and timing; only its frozen check was run.
- Stuck-at faults on the tie nets: a changed bit's tie value moves between tied and testable, which the project's
  scan checks do not model.
- The reason for the larger first-route overflow of these layouts was not traced.
