Frozen placement and power grid of the ECOs
===========================================

The specification freezes the macros, pins, power grid and clock tree for both ECOs. Until this change the frozen
tables of ECO A and ECO B held only the ports, pins, pin order, outline and clock tree, so a moved macro or a cut
strap would have passed. Both tables now keep ``placement`` too, and the power grid has its own check.

Placement
---------

With ``placement`` kept, no start cell may move or be removed, which holds every macro, tap, end cap and clock-tree
cell where the start layout placed it. We ran the frozen check alone on the layouts built from commit 9122a60
(``signoff run signoff/tree_aggregator.toml -D variant=eco_a --only frozen``, and the same for ``eco_b``) before
adding any exception. It failed on exactly the cells that each ECO moves or removes by design::

   eco_a: fail placement: 29 changes: u_aggregation_core.u_downward_pass.g_lane[0].u_lane.u_product._479__9 (removed), ...
   eco_b: fail placement: 2 changes: scan_chain_3_end (was 165.564 142.56 MY, is 165.51 142.56 MY),
          scan_chain_7_end (was 206.496 143.1 R0, is 206.442 143.1 R0)

ECO A's 29 are the tie-low cells of the rounding inputs (all TIELOx1, found by comparing the components of the two
DEFs), each replaced by a new tie-high cell. ECO B's two are the ends of the chains that grow by an odd count, swapped
between inverter and buffer and placed again because the buffer is wider. These names, and only these, stand under
``except`` with the reason. None is a macro, tap, end cap or clock-tree cell. Fill and decap cells that ECO B's new
cells displace are not compared by the check. With the exceptions both runs passed::

   eco_a: PASS  frozen       7 of 7 items passed      note: placement: frozen.except allows 29 changes
   eco_b: PASS  frozen       7 of 7 items passed      note: placement: frozen.except allows 2 changes

Power grid
----------

The grid shares M1, M2 and M5 to M7 with signal wiring, so a frozen layer list cannot hold it. ``make grid-frozen
REVISION=eco_a|eco_b`` (``scripts/grid_frozen.py``) reads the SPECIALNETS section of the ECO's start and final DEF
and compares every VDD and VSS wire (layer, width, shape type, end points) and via (layer, via, place) as a multiset.
It fails on any difference, on a missing file, section or supply net, and on any line of the section that it cannot
parse. It runs in the own checks of both ECOs in ``make signoff``. On the layouts of 9122a60 both pass::

   VDD: 53733 shapes in the start (M1 vias 957, M1 wires 957, M2 vias 11013, M2 wires 957, M3 vias 11013, ...)
   VSS: 53728 shapes in the start (M1 vias 960, M1 wires 960, M2 vias 10976, M2 wires 960, M3 vias 10976, ...)
   grid frozen: PASS: VDD and VSS special wiring and vias of .../eco_b/6_final.def equal .../eco_a/6_final.def

The check was seen to fail on four bad inputs: a start DEF with one VDD M7 strap moved by 0.8 um
(``tests/faults/move_strap.py``), a missing start DEF, a DEF cut off before its SPECIALNETS section ends, and an
unparsable statement added to the VDD net::

   VDD: 1 shapes missing from the final DEF, for example:
       wire M7 544 STRIPE (361232 2151) (361232 143379)
   grid frozen: FAIL: the power grid of .../eco_b/6_final.def differs from build/lead/start_bad.def
   grid frozen: FAIL: build/lead/none.def: No such file or directory
   grid frozen: FAIL: build/lead/cut.def: no single SPECIALNETS section
   grid frozen: FAIL: build/lead/garbage.def:179301: VDD: unparsed statement: M7 544 + SHAPE STRIPE ( 1 2 ) BOGUS EXTRA

Each ECO's sign-off configuration carries the moved strap as a ``[[fault]]``, so the sign-off itself plants it in a
copy of the project and sees the check fail (``--only faults`` on ECO B: 1 of 1 items passed, 12 s, "the command
exited with 2 and printed 'grid frozen: FAIL'").

What holds each frozen item
---------------------------

.. list-table::
   :header-rows: 1

   * - Frozen item
     - Check
   * - Macros, taps, end caps and every other start cell
     - sign-off's frozen ``placement``, with the named exceptions above
   * - Pins and their order, ports, outline
     - sign-off's frozen ``pins``, ``pin_order``, ``ports``, ``outline``
   * - Clock tree
     - sign-off's frozen ``clock_tree`` (ECO B's 15 new flops excepted as new sinks of existing leaves)
   * - Power grid
     - ``make grid-frozen`` in the own checks, with the moved strap as the sign-off's fault

Not checked: the special wiring of nets other than VDD and VSS (there are none in these DEFs) and the fill cells'
places.
