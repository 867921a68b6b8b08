ECO patches
===========

The RTL of the base revision is frozen, so each ECO's changes to the sources are kept here as patches, applied with
``patch -p1`` from the repository root to a copy, never to the repository itself.

.. list-table::
   :header-rows: 1

   * - Patch
     - Revision
     - Content
   * - ``eco_a.patch``
     - ECO A
     - every weighted product rounds to nearest, the model's rounding bit, the unit bench's reference
   * - ``eco_b_rtl.patch``
     - ECO B, after ``eco_a.patch``
     - the sticky saturation bit and its RTL
   * - ``eco_b_tests.patch``
     - ECO B, after ``eco_b_rtl.patch``, where present
     - the benches' changes for ECO B

``make eco-a-source`` copies ``rtl``, ``tb``, ``model``, ``tests`` and ``design.json`` into ``build/eco/a/src``,
applies the revision's patches in order, writes the cases again from the patched model and points the copy's
``design.json`` at the copy (its files, model and cases, with ``+cases=`` added to every bench run, since the bench
runs from the repository root). ``make eco-b-source`` does the same in ``build/eco/b/src`` and fails when
``eco_b_rtl.patch`` is missing. A change of a patch or of any copied file redoes the copy. Two runs of the same
target at once remove each other's files, so run them one at a time.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``eco-a-synth``, ``eco-b-synth``
     - the copy synthesized with the base's recipe, in ``build/eco/a/syn`` and ``build/eco/b/syn``
   * - ``eco-a-model``
     - the model's checks and a comparison of the copy's cases with a fresh generation
   * - ``eco-a-unit``
     - the aggregation unit bench inside the copy
   * - ``eco-a-formal``
     - the no-clip proofs on the copy's lanes and the rounding cover, which must fail on the base RTL

The sign-off configuration of ECO A names ``build/eco/a/src/design.json`` and the netlist
``build/eco/a/syn/tree_aggregator.v``.
