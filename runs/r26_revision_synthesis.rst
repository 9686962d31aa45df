Revision synthesis and sign-off equivalence
===========================================

Release 1.5 left sign-off's ``equiv`` of the 1.25 GHz grade's revision C open: it compared the final netlist with
the patched synthesis and left ``u_pipeline.u_window.used[1]`` and ``used[2]`` undecided (``points.txt`` named
those two registers and nothing else). The ECO does not touch them, and the grade's revision A and the 1.125 GHz
grade's revision C decide them. This record finds why and covers the change to the revision's synthesis that
decides them. No layout changed. Every final DEF is release 1.5's, since the revision layouts start from the base
databases and do not read the patched synthesis.

Cause
-----

``used`` is the population count of the 32 window entries' live bits, a sum that synthesis builds as one tree of
full adders shaped by the arrival times at its inputs. ``scripts/register_cone.py`` reports, for each netlist, the
cone in front of a register (cells, depth in cells, start points) and how many of its full adders add up the same
start points as the first netlist's. All netlists below keep the register names, and every cone starts at the same
76 registers.

.. list-table:: Cone of ``used[1]`` / ``used[2]``, 1.25 GHz grade
   :header-rows: 1

   * - netlist
     - cells
     - depth
     - full adders
     - grouped as in revision A's synthesis
   * - revision A's synthesis (the layout's source)
     - 75 / 80
     - 11 / 13
     - 17 / 19
     - all
   * - patched synthesis of release 1.5
     - 73 / 80
     - 8 / 11
     - 17 / 19
     - 2 / 4
   * - patched synthesis with the base's choices
     - 68 / 73
     - 9 / 11
     - 17 / 19
     - 17 / 19
   * - final netlist of revision C
     - 65 / 70
     - 11 / 13
     - 17 / 19
     - 17 / 19

The patched synthesis used the grade's own script, constraints, period and settings, so nothing in the set-up
differed. The change of the counters and the register file moved the estimated timing of the whole design (the
estimate's worst miss went from 17 ps to 25 ps at 800 ps), and synthesis built the adder tree anew around other
arrival times. Only 2 and 4 of its full adders added the same live bits as the layout's tree, so the two netlists
shared almost no internal points in those cones. Sign-off's comparison (ABC's ``&fraig`` and ``&sat`` with a limit
of 50,000 conflicts, as its log shows) stopped at that limit on these two bits. In the 1.125 GHz grade the same
rebuild kept 9 of 17 and 11 of 19 adders, and the check decided them.

.. list-table:: Cone of ``used[1]`` / ``used[2]``, 1.125 GHz grade
   :header-rows: 1

   * - netlist
     - depth
     - grouped as in revision A's synthesis
   * - revision A's synthesis
     - 11 / 13
     - all
   * - patched synthesis of release 1.5
     - 11 / 12
     - 9 / 11
   * - patched synthesis with the base's choices
     - 11 / 11
     - 17 / 19

Change
------

The base synthesis now writes the choices it made for each operator (``synth_choices.txt`` beside the netlist),
and a revision's synthesis reads them from its build folder, so that operators whose text and registers are
unchanged are built as in the base run (``tools/synth.tcl``, ``tools/revision.mk``). The base netlists come out
byte-identical to release 1.5's, checked with ``cmp`` for both grades, so the layouts are not redone. The patched
syntheses change: 20 of 23 operators follow the base's choices in the 1.25 GHz grade and 15 of 16 in the 1.125 GHz
grade. Revision B's synthesis follows all 15 and is byte-identical to before.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - 1.125 GHz revision C
     - 1.25 GHz revision C
   * - ``make revision-equivalence``, patched synthesis against patched RTL
     - EQUIVALENT
     - EQUIVALENT
   * - the same, final netlist against patched synthesis, register by register
     - EQUIVALENT
     - EQUIVALENT
   * - sign-off ``equiv`` (``--only equiv,faults``)
     - pass, 6 of 6 items, 48 s
     - pass, 6 of 6 items, 48 s (undecided on 2 registers before)
   * - fault ``eco_counter_left``
     - caught by ``equiv``
     - caught by ``equiv``: 32 of 12,700 registers' next states differ

The pending row of the 1.25 GHz grade's revision C is removed, and its counter-left fault is judged by sign-off's
``equiv`` again, as in the 1.125 GHz grade. Revision B's ``make revision-equivalence`` also passes both steps.

Open
----

- Three operators of the 1.25 GHz grade's patched synthesis (one at 1.125 GHz) do not follow the base's choices.
  The synthesis log counts them without naming them, and they were not traced.
- The choices steer synthesis but do not bind it. A later revision whose change moves timing further may again
  rebuild an unchanged operator, and ``scripts/register_cone.py`` is the first thing to run then.
