Timer correlation
=================

The post-route ECO times the block in the layout tool, and sign-off times it in OpenROAD's timer. Since the ECO
extracts as sign-off does (record ECO parasitics), both read the same SPEF, yet the ECO's worst setup at SS in
``func`` read +30.9 ps against sign-off's +38.6 ps, while at FF and in ``shift`` they agreed within 0.5 ps. The
timing models had a second gap of the same kind: the release record put the 12.7 ps of extra hold on ``tap_tms``
down to the early derate applied twice. Both come from one setting of the layout tool's delay calculation.

We worked on a copy of the release 1.2 build (final DEF 891b9257ab57) and on the folder of its last whole
sign-off. Each timer was run again on that copy: the ECO's timing as ``flow/eco.tcl`` loads it (both corners'
libraries, one scene for each mode and corner, each corner's SPEF, ``constraints/func.sdc`` and
``constraints/shift.sdc``), and sign-off's as its generated script loads it (the SS libraries with its own copy of
the clock gate's library, its ``final.odb`` and ``SS.spef``, the same SDC, propagated clocks, on-chip variation).
They gave +30.85 ps and +38.58 ps, the figures of ``eco.txt`` and of sign-off's ``sta.tsv``. The ECO's SPEF of
the final layout and sign-off's ``SS.spef`` differ only in their date line.

Post-route ECO against sign-off
-------------------------------

The ECO's worst path at SS in ``func`` runs from ``u_pipeline.u_free_bitmap.group_any[4]$_DFFE_PP_`` to
``u_pipeline.u_free_bitmap.group_low[30]$_DFFE_PP_/D``, both on ``clk``. Sign-off's worst ends at the same
register from ``group_any[5]`` (+38.58 ps); it reads the path from ``group_any[4]`` at +40.42 ps. We compared that
one path stage by stage:

.. list-table:: ``group_any[4]`` to ``group_low[30]``, func, SS, in ps
   :header-rows: 1

   * - point
     - ECO, as built
     - ECO, inputs timed one at a time
     - sign-off's timer
   * - launch clock at CLK
     - 299.05
     - 299.05
     - 299.13
   * - QN of ``group_any[4]``
     - 386.77
     - 386.77
     - 386.84
   * - Y of ``_067054_`` (AO32x1)
     - 456.47
     - 448.78
     - 448.85
   * - data arrival at D
     - 1,095.14
     - 1,085.57
     - 1,085.62
   * - clock reconvergence pessimism
     - 25.15
     - 25.15
     - 25.13
   * - data required time
     - 1,125.99
     - 1,125.99
     - 1,126.04
   * - slack
     - +30.86
     - +40.42
     - +40.42
   * - worst setup slack, func SS
     - +30.9
     - +38.6
     - +38.6

Clock arrivals, uncertainty (27 ps), reconvergence pessimism, setup time, slews and loads agree within 0.2 ps.
The 5% late derate of ``constraints/montbard_ft.sdc`` is applied once in each timer, and the macro and its
typical-only view are not on the path. The ECO's session holds the FF libraries too, but the scene's delays come
from the SS tables (58.83 ps for this AO32 arc in both). The whole gap comes from one stage. The ECO reports::

                       62.0026    0.2314  387.0017 v _067054_/B1 (AO32x1_ASAP7_75t_R)
         1    0.7543   20.6443   69.4679  456.4697 v _067054_/Y (AO32x1_ASAP7_75t_R)

and sign-off's timer::

                       62.0132    0.2314  387.0741 v _067054_/B1 (AO32x1_ASAP7_75t_R)
         1    0.7543   19.1749   61.7786  448.8527 v _067054_/Y (AO32x1_ASAP7_75t_R)

``group_any[4]/QN`` drives both A1 and B1 of ``_067054_``. The layout tool treats inputs of one gate that carry
the same signal as switching together, and by default adds a delay for it: 7.33 ps on this arc before the
derate (58.83 plus 7.33, times 1.05, is 69.47 ps), and 1.5 ps more output slew, which costs the 16 later
stages another 1.9 ps. Sign-off's timer takes one input at a time. With the layout tool told to do the same,
its session reads the path at +40.42 ps and its worst setup at +38.56 ps. Of the other scenes only ``func``
setup at FF moves, from +211.9 to +212.3 ps (sign-off +212.5 ps), which is why the gap showed in ``func`` at SS
alone.

Timing model of tap_tms
-----------------------

On the current layout the difference is gone. The timing-model check (``scripts/check_timing_model.py`` as
``make check-timing-model`` calls it) on the copy reads ``tap_tms`` hold at +109.0 ps flat and within 0.05 ps of
it through the view at SS, and within 0.1 ps at TT and FF. Its earliest path
now runs through the input buffer and six hold buffers (202 ps) straight into ``u_tap.tms_history[0]``, and the
view's hold table is the same whether the layout tool times shared inputs together or not.

The explanation of the release record does not hold. A second 5% early derate on the 199 ps of buffers of
today's path would show as about 10 ps; the check reads 0.04 ps, and neither ``flow/write_timing_view.tcl``, the
check nor the tool version has changed since. The models are written in the layout tool, and the same
joint-input timing is in them. Timed by the layout tool on the current layout, ``tap_tms``'s other endpoints
pass such gates (A1 and B1 of ``_080047_`` and ``_080048_`` share one net on the way to ``u_tap.state[1]``):

.. list-table:: Hold slack from ``tap_tms`` at SS, in ps
   :header-rows: 1

   * - endpoint
     - layout tool, as built
     - layout tool, one at a time
     - flat check (OpenSTA)
   * - ``u_tap.tms_history[0]``
     - 108.94
     - 108.94
     - 108.97
   * - ``u_tap.state[1]``
     - 138.35
     - 144.85
     - 144.88
   * - ``u_tap.state[0]``
     - 139.17
     - 144.40
     - 144.42
   * - ``u_tap.scan_cg_force_tck``
     - 279.37
     - 301.03
     - 301.07

A layout whose earliest ``tap_tms`` path ran through one of these gates would give a view that asks several ps
more hold than the block, as release 1.0's did. Its view (commit f68fc62) also shows that path to have been
edge-dependent: its hold constraints for rising and falling data lie 28.7 ps apart at the first table point
(-142.37 and -171.10 ps), against 1.5 ps in today's view. That layout was not rebuilt, so its path was not seen
and this cause is likely, not shown.

The one difference the check still explains, ``req_valid`` hold ("the fastest condition of a state-dependent
AO32 arc"), is this effect too: its earliest path in the layout tool passes ``_053170_``, an AO32 whose B1 and B2
share one net. Written with inputs timed one at a time, the views at the three corners gave:

.. list-table:: View against flat block, hold slack difference in ps
   :header-rows: 1

   * - port
     - SS before
     - SS after
     - TT before
     - TT after
     - FF before
     - FF after
   * - ``req_valid``
     - -5.9
     - +0.1
     - -4.4
     - -0.1
     - -3.9
     - +0.0
   * - ``tap_tms``
     - -0.0
     - -0.0
     - -0.0
     - -0.0
     - -0.0
     - -0.0
   * - largest of any port
     - 5.9
     - 0.9
     - 4.4
     - 0.6
     - 3.9
     - 0.4

Each corner's check ended as the slow one did::

    timing model slow: PASS (0 faults, 0 explained differences, tolerance 5 ps)

Change
------

The setting is the layout tool's own, so it goes in ``tools/``, and the two scripts take it by a variable:

1. ``tools/timer.tcl`` (new): the layout tool's command that times inputs carrying one signal one at a time.
2. ``flow/eco.tcl``, after ``source $::env(SET_RC_TCL)``, and ``flow/write_timing_view.tcl``, after
   ``read_spef``: ``source $::env(TIMER_SETTINGS)``, which stops the script if the variable is missing.
3. ``tools/layout.mk``: ``TIMER_SETTINGS=$(abspath tools/timer.tcl)`` in the ECO's call, and
   ``tools/timer.tcl`` in the ECO's stamp. ``tools/views.mk``: the same variable in the timing model's call, and
   the file among that target's inputs.
4. ``scripts/timing_model_differences.tsv``: the ``req_valid`` row is no longer needed.

These were first run as patched copies on a copy of the release 1.2 build, and then made in the project.

The ECO with the change, from the same ``5_route_pre_eco.odb``, gave in ``eco.txt``::

                 setup SS    hold SS   setup FF    hold FF
    before           38.6       28.1      212.3        9.1
    after            38.6       28.1      212.3       15.0

with the same 233 hold buffers as before (cells inserted 233, nets routed again 466). Against the ECO run again
without the change, which gave the build's SPEF exactly, 493 lines of its SPEF differ and total capacitance is
equal (142.968 pF). Sign-off's timing session, rebuilt as above, read on that layout
+38.58 ps setup and +28.04 ps hold at SS, and +212.54 ps setup and +15.04 ps hold at FF in ``func``, the figures of
the release layout. The ECO's setup margin stays 0, and its extracted setup now reads as sign-off's.

On the next layout
------------------
On the layout with the IDCODE pairs (runs record Metal-programmable IDCODE), the first built with the change, the
ECO read +32.8 ps setup at SS and +15.0 ps hold at FF, and sign-off +32.9 ps and +15.0 ps. The timing models
matched the flat block at every port and corner with no explained difference::

    timing model slow: PASS (0 faults, 0 explained differences, tolerance 5 ps)

Not checked
-----------

- Sign-off's timer ran only in our reconstruction of its session (``func`` at SS and FF), not in ``signoff run``,
  and not on the other modes of the ECO's new layout.
- The 0.2 ps left at FF in ``func`` (ECO +212.3, sign-off +212.5 ps) was not traced.
- The layout tool's other timed steps (repair during the clock tree and routing, the finishing report, the
  placement and shift-exception checks) still time shared inputs together and were not measured. They are on the
  pessimistic side for setup. The comment on ``ECO_SETUP_SLACK_MARGIN`` in ``flow/layout.mk`` quotes gaps of an
  earlier layout that this may partly explain.
- Release 1.0's layout was not rebuilt, so the ``tap_tms`` path behind its 12.7 ps was not seen.
- Which timer is right about a gate with one signal on two inputs was not judged. Sign-off's timer decides, and
  the change only makes the ECO and the views read as it does.
