ECO patches
===========

The base revision's RTL changes only with fixes that every revision takes, such as the reset crossing mend, so each
ECO's changes to the sources are kept here as patches, applied with ``patch -p1`` from the repository root to a copy,
never to the repository itself. A fix of the base's RTL is carried into the patches by applying them to the new base
and writing them again from the result.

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
   * - ``eco_c_rtl.patch``
     - ECO C, after ECO B's patches
     - CONTROL.ROUNDING and its copies in the core, the model's rounding by tile and the truncated cases
   * - ``eco_c_tests.patch``
     - ECO C, after ``eco_c_rtl.patch``, where present
     - the benches' changes for ECO C
   * - ``compact_power.patch``
     - compact derivative, after ECO C's patches
     - a clock gate in front of every macro clock pin (two for the union-find file), opened by the macro's access
       and in reset

``make eco-a-source`` copies ``rtl``, ``tb``, ``model``, ``tests`` and ``design.json`` into ``build/eco/a/src``,
applies the revision's patches in order, writes the cases again from the patched model and points the copy's
``design.json`` at the copy (its files, model and cases, with ``+cases=`` added to every bench run, since the bench
runs from the repository root). ``make eco-b-source`` does the same in ``build/eco/b/src`` and fails when
``eco_b_rtl.patch`` is missing, and ``make eco-c-source`` in ``build/eco/c/src``, failing when ``eco_c_rtl.patch``
is missing. ``make compact-source`` makes the compact derivative's copy in ``build/eco/compact/src`` from ECO C's
patches and ``compact_power.patch``. A change of a patch or of any copied file redoes the copy. Two runs of the same
target at once remove each other's files, so run them one at a time.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``eco-a-synth``, ``eco-b-synth``, ``eco-c-synth``
     - the copy synthesized with the base's recipe, in ``build/eco/a/syn``, ``build/eco/b/syn`` and
       ``build/eco/c/syn``
   * - ``eco-a-model``, ``eco-c-model``
     - the model's checks and a comparison of the copy's cases with a fresh generation
   * - ``eco-a-unit``
     - the aggregation unit bench inside the copy
   * - ``eco-c-unit``
     - the aggregation and saturation status unit benches inside the copy, as ``eco-b-unit`` does for ECO B
   * - ``eco-a-formal``
     - the no-clip proofs on the copy's lanes and the rounding cover, which must fail on the base RTL

The sign-off configuration of ECO A names ``build/eco/a/src/design.json`` and the netlist
``build/eco/a/syn/tree_aggregator.v``, and those of ECO B and ECO C name their own copies in the same way.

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
same plusargs to time its saturation phase, which runs before the register checks of that run. ECO C's copy adds
two more (72 to 73 and 88 to 89 us), in which a clear is cut short by an APB reset in the cycle of its write. The bench fails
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


ECO C, selectable rounding
--------------------------

ECO C makes the rounding of the weighted products a setting of software. CONTROL bit 1, ROUNDING, rounds to nearest
at 1, its reset value, as ECO A does, and truncates at 0, as the base does. A write to CONTROL with COMMIT at 1 takes
bit 1 with the table, the bit crosses to the core beside the held table, and each pass copies it with its own table,
so a tile is aggregated with the rounding of the commit whose table it uses. The interface gives the rule and each
reset alone, and the specification, section ECO C, gives the four new registers and the delay registers that carry
each pass's copy to its products with the node.

Sources
~~~~~~~

``eco_c_rtl.patch`` applies after ECO B's patches. It changes these sources of the copy:

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``rtl/apb_registers.sv``
     - register ``rounding``, set to bit 1 of the write data on a commit and read back in CONTROL bit 1
   * - ``rtl/table_crossing.sv``
     - register ``pending_rounding``, loaded with the pending table
   * - ``rtl/upward_pass.sv``, ``rtl/downward_pass.sv``
     - registers ``upward_rounding`` and ``downward_rounding`` on ``clk``, loaded with each pass's table, and the
       delay registers behind each (``upward_rounding_delay`` and ``upward_round_n``, ``downward_rounding_delay``,
       ``share_round_n`` and ``product_round_n``)
   * - ``rtl/upward_lane.sv``, ``rtl/downward_lane.sv``
     - a ``round`` input of the upward lane's product, and ``share_round`` and ``product_round`` inputs of the
       downward lane's two products, in place of the constant 1
   * - ``rtl/aggregation_core.sv``, ``rtl/tree_aggregator.sv``
     - wiring
   * - ``model/tree_aggregator_model.py``, ``model/test_model.py``
     - the rounding of each tile, 1 unless given, and the model's checks with truncation named where they use it
   * - ``model/make_cases.py``
     - each case also gives its words under truncation

The copy's cases therefore hold, beside the files of the base, ``disp_truncated.hex`` with every tile's words under
truncation and the reset or case table, ``disp_alt_truncated.hex`` with the same under the second table where a
case has one, and the key ``truncated 1`` in ``case.txt``. ``disp.hex`` and ``disp_alt.hex`` keep the rounded words
of the reset value.

The aggregation unit bench instantiates the core, which now has a rounding input, and the design's own bench
commits with CONTROL bit 1 and reads it back, so both need the bench's changes in ``eco_c_tests.patch`` (run record
*ECO C tests*). Without them the unchanged bench commits truncation and fails.

Layout
~~~~~~

ECO C is a change of wiring only, on ECO B's routed database (``flow/eco_c.tcl``, ``make eco-c``). It rewires 60
of the base's spare cells and the 24 rounding inputs that ECO A's tie-high cells drove, and adds, removes, moves or
resizes no cell, so the base layers and the fill stay as they are. ECO A's tie-high cells keep their places with
their outputs open.

.. list-table::
   :header-rows: 1

   * - Function
     - Spare cells
   * - ROUNDING on ``pclk``: its next state from the commit and its complement, which the held table's next state
       gives, and the APB reset
     - a ``pclk`` flop, an inverter, ``AOI22``, ``NAND2``
   * - CONTROL read: address 0x004 in the setup phase, out of reset, added to bit 1 of the read data's next state.
       ECO B's STATUS decode gives address bits 11:4 and the access phase
     - ``NAND3`` (2), ``NOR3``, ``NOR2``, ``NAND2`` (2), an inverter
   * - pending, upward and downward copies, each an ``AOI22`` on the load and hold enables found behind bit 0 of its
       table
     - 3 ``clk`` flops, 3 ``AOI22``
   * - delay registers, four plain stages in each pass, each through an inverter
     - 8 ``clk`` flops, 8 inverters
   * - the last delay register, one clone beside each product, with a buffer that drives the clones of each group
     - 24 ``clk`` flops (21 of them the flops kept beside the products), 3 ``BUFx4f``

The table enables are found by query: the script follows the D input of bit 0 of each table to its AND-OR or
OR-AND gate and takes the two pins that no register drives, so the rounding bit loads, holds and resets exactly as
the table does. Sign-off's frozen check holds ports, pins, pin order, outline, clock tree, placement and base
layers with no exception, ``make grid-frozen`` the power grid, and ``make mask-layers`` lists the layers that
changed: every routing layer M1 to M7 and every via layer V1 to V6, because each rewired pin is reached on M1 and
the nets that lost their wires were routed again across the layers. The run record *ECO C layout* gives the
figures.
