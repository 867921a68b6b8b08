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

ECO B's memory fault
--------------------

No legal input can set ECO B's SATURATION bit, so the design's own bench sets it with a fault that the interface
names, a corrupted word of the upward accumulator. ``eco_b_tests.patch`` gives the copy's 256x256 macro model a
read fault that two plusargs switch on:

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Meaning
   * - ``+sram_fault=NAME``
     - the instances whose path contains NAME, here ``u_upward_accum``
   * - ``+sram_fault_ns=FROM:TO,...``
     - up to eight windows of simulation time in ns, in which every read of those instances returns all ones

The model matches its own path as text, so the same plusargs find the accumulator in the RTL
(``dut.u_upward_accum.u_macro``), in the synthesized and final netlists and in the flattened netlist of the
mutants check (``dut.u_u_upward_accum.u_macro``). Without the plusargs it behaves as before. The apb run of the
copy's ``design.json`` names four windows (8 to 9, 29 to 30, 39 to 40 and 57 to 58 us), and the bench reads the
same plusargs to time its saturation phase, which runs before the register checks of that run. The bench fails
when the windows are missing, when a step reaches its window late, and when SATURATION is still 0 at the end of a
window, which is what a name that matches no instance gives. The phase and its results are in the run record
*ECO B release bench*.

The port-level fault bench ``tb/saturation_fault_tb.sv`` is retired. It forced the same fault through a module bound
into the macro model and ran only as an extra bench, which does not count at a release. The apb run now checks all
that it checked (set, hold with bit 8 on the idle bus, STATUS writes with bit 8 at 0, clear, a core reset alone, APB
resets alone over a held flag) and also writes elsewhere with bit 8 at 1, a core reset followed by an APB reset,
both resets over a held flag and a clear cut short by an APB reset, and catches the same mutants.

Both ECOs are in release 1.1 (``ab501e1``): each passed its release run, in which the design's own bench alone
counts for the mutants check, with ECO B at 28 of 30 (run record *Whole sign-off of the three revisions*, section Release 1.1).
