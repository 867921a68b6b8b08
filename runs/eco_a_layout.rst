ECO A on the routed base
========================

ECO A rounds every weighted product to nearest. The function side (patch, model, cases, proofs, bench) is in the
run record *ECO A, function side*. This record covers the layout stage and the first whole sign-off of the revision.

Stage
-----

``flow/eco_a.tcl`` runs as an ECO stage of the stock flow (``make eco-a``, through ``flow-eco`` of the flow's make
include) on a copy of the base's ``6_final.odb``. It traces the cells that read a product's ``round`` port in the
synthesized base netlist, finds each one in the layout under the product's path, checks that a tie-low cell alone
drives it, and replaces that cell by a TIEHIx1 of the same width in the same place. ``flow/eco_finish.tcl`` then
removes the wires of the 29 touched nets, closes the incremental global route and runs the detailed router, which
routes them and leaves every other wire in place. The stock final report writes the DEF, netlist, parasitics and
GDS. The whole stage takes about 20 s on eight threads.

::

   eco_a: 29 rounding inputs on 29 tie-low cells
   eco_a: count: 29 cells added, 29 removed, 0 resized, 0 moved
   eco: 29 nets routed again, 0 router violations

Sign-off
--------

Run: ``signoff run signoff/tree_aggregator.toml -D variant=eco_a -j 6`` on the layout built from commit 75d09d9,
with the patched copy and its synthesis from eco/eco.mk (29 minutes).

::

   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        45 of 45 items passed
   PASS  goals        5 of 5 items passed
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for tree_aggregator-eco_a: run once with --record, and commit it
   SIGNOFF FAIL tree_aggregator-eco_a (not signed off): 29 passed; failed: record

Every check but ``record`` passed. That check needs the revision's figures in ``runs/signoff.csv``, which only a
run with ``--record`` writes, so the next whole run records them.

==============================  ===================  ===================
Figure                          Base (c358bd6)       ECO A
==============================  ===================  ===================
Setup slack, SS                 +41.0 ps             +41.0 ps
Hold slack, FF                  +8.0 ps              +8.0 ps
Synthesized cells               42,643               42,614
Placed cells                    49,394               49,394
Instances added (frozen check)                       29 (29 removed)
Nets rerouted (frozen check)                         16
Power, sustained workload       86.1 mW             86.1 mW
IR drop                         1.78% (M8 feed)      1.78%
Mutants, all and control        90% and 95%          90% and 95%
==============================  ===================  ===================

The frozen check kept ports, pins, pin order, outline and clock tree unchanged. A tie output starts no timing path,
so no slack moved. The four mutant survivors are the same four as on the base, in unchanged RTL.

Not checked
-----------

DRC ran on the command's default draw of 111 of the 555 windows. The rounding of the products in the routed
netlist rests on the equivalence and RTL checks and the gate-level bench runs.
