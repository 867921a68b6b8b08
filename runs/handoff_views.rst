Hand-off views of the base
==========================

We built the hand-off views of the base revision from the routed layout of the flow's results folder (DEF SHA-256
``cb2026cd...``, the rebuild of 03:34 UTC on the RTL frozen at ``c358bd6``), at commit ``ceb82e9``, with the view
scripts of ``1bbc8cc`` and the make include of ``72ff9f0``. The Makefile does not include ``tools/views.mk`` yet, so
the include was given on the command line:

.. code-block:: text

   make -f Makefile -f tools/views.mk views REVISION=base

The run took 3 min 55 s on CPU 6, every session on one thread, and ended with
``views: 19 files of revision base in build/views/base``.

How the views are built
-----------------------

The layout tool reads its own database, so it writes the views that come from it. One session writes the abstract
(``write_abstract_lef -bloat_occupied_layers``, which blocks M1 to M7 over the outline), the netlist without taps,
fill and decaps, and a pin table with each pin's side and layer. One session for each corner loads that corner's
libraries and the database, extracts the wires with the platform's rules, writes the SPEF, reads it back and writes
the timing model. The constraints of the models are the functional SDC and its common file, copied with every
``set_driving_cell`` line removed, and the copy fails when one is left. The GDS and the three SDC files are copied.

Then the timer checks each corner's views twice. The flat run reads the hand-off netlist and SPEF with the committed
functional SDC, fails on any loaded net without parasitics, and reports the worst setup and hold slack of each group
of ports, with the arrival of the register that the SDC's port budgets count from. The model run puts the model in a
one-instance wrapper under the same SDC and reports the same groups. The wrapper has no registers, so its budgets count
from the clock pin, and the flat run's reference arrival is added back, late for setup and early for hold. The run
fails where the model reads more than 2 ps (``VIEWS_MODEL_MARGIN_PS``) better than the flat design.

What decided the method
-----------------------

The first model run gave the model's instance no derate, on the idea that the model already held the block's 5%. Its
outputs then read 15 to 30 ps better than the flat design at SS, while the inputs agreed within 1 ps. The path
reports showed why: the model's clock-to-output arcs are not derated (``cost_ready`` at 490.5 ps early and 556.8 ps
late from the pin, against 470.2 and 581.0 ps in the flat design), but its setup and hold checks are. With the SDC's
5% applied to the model's cell as to any other, the outputs agree within 9 ps, the model being the pessimistic one.
The integration notes now ask the chip to derate the block's cell.

.. list-table::
   :header-rows: 1

   * - Ports at SS, model less flat
     - Model not derated (ps)
     - Model derated 5% (ps)
   * - ``cost_ready``, setup / hold
     - +26.7 / +18.3
     - -1.2 / -6.2
   * - ``luma_ready``, setup / hold
     - +29.5 / +15.8
     - -1.2 / -8.9
   * - disparity, setup / hold
     - +25.5 / +21.3
     - -1.2 / +0.3
   * - APB out, setup / hold
     - +13.2 / +11.9
     - -3.2 / +0.3
   * - scan out, setup / hold
     - +21.3 / +18.0
     - -1.2 / +0.5

Two faults of the comparison itself were found on the way. Adding the mean register arrival (253.5 ps at SS) in place
of the reference register's early (230.9 ps) and late (276.1 ps) arrival moved every port by up to 40 ps. And taking
the worst path of a group before adding the offset mixed ``clk`` and ``pclk`` ports, which put ``scan_out[7]`` in
place of ``scan_out[6]`` and showed the model 8.2 ps optimistic where the same port agrees within 0.5 ps.

The layout writes flat names that hold a ``/``, for example ``u_aggregation_core.u_downward_pass.g_lane[0].u_lane.
u_product/_001_``, and the SPEF writes them bare. Read back into the layout tool's database and into the timer with
the hand-off netlist, the file annotates every loaded net (157 unannotated drivers, all unloaded: full-adder ``CON``
outputs and unread SRAM data bits). A copy with each ``/`` escaped left 10,625 drivers bare in the layout tool, so the
file is handed over as written. Every session of the models warns ``write_timing_model leaves out path exceptions
with -through or -to``. The exceptions concerned are the bounds between the clocks, which touch no port, and the cut
from ``presetn`` to ``apb_pready``, which the integration notes list with the reset arcs.

Figures
-------

Worst slack of each group of ports, model and flat views (``reports/ports_*.txt``), in ps. A positive difference is
an optimistic model.

.. list-table::
   :header-rows: 1

   * - Group, check
     - SS model / flat
     - TT model / flat
     - FF model / flat
   * - cost in, setup
     - 193.4 / 193.6
     - 337.6 / 337.7
     - 414.5 / 414.6
   * - cost in, hold
     - 78.4 / 78.7
     - 40.8 / 41.4
     - 19.1 / 19.6
   * - ``cost_ready``, setup
     - 312.7 / 313.9
     - 414.3 / 418.5
     - 464.4 / 468.4
   * - ``cost_ready``, hold
     - 240.5 / 246.7
     - 169.8 / 174.3
     - 128.3 / 131.7
   * - luma in, setup
     - 180.1 / 180.9
     - 295.4 / 296.1
     - 355.7 / 356.3
   * - luma in, hold
     - 83.3 / 82.7
     - 50.4 / 50.0
     - 25.7 / 26.6
   * - ``luma_ready``, setup
     - 253.3 / 254.5
     - 369.0 / 370.5
     - 434.6 / 435.9
   * - ``luma_ready``, hold
     - 243.9 / 252.8
     - 170.3 / 179.6
     - 128.7 / 136.6
   * - disparity, setup
     - 338.7 / 339.9
     - 440.5 / 441.7
     - 496.6 / 497.5
   * - disparity, hold
     - 173.9 / 173.6
     - 118.5 / 117.9
     - 86.5 / 86.2
   * - APB in, setup
     - 4,673.3 / 4,674.0
     - 4,938.6 / 4,939.1
     - 5,079.8 / 5,079.7
   * - APB in, hold
     - 50.7 / 51.0
     - 29.5 / 29.8
     - 18.6 / 18.8
   * - APB out, setup
     - 5,207.3 / 5,210.5
     - 5,297.2 / 5,299.6
     - 5,342.9 / 5,346.4
   * - APB out, hold
     - 138.8 / 138.5
     - 90.5 / 90.2
     - 62.6 / 62.4
   * - scan in, setup
     - 343.9 / 343.3
     - 448.5 / 447.8
     - 504.3 / 503.7
   * - scan in, hold
     - 48.0 / 48.3
     - 25.8 / 26.0
     - 13.2 / 13.4
   * - scan out, setup
     - 424.2 / 425.4
     - 491.1 / 492.3
     - 528.1 / 529.1
   * - scan out, hold
     - 98.7 / 98.2
     - 69.0 / 68.8
     - 47.5 / 47.3
   * - resets, bound
     - 391.2 / 395.8
     - 476.1 / 479.0
     - 523.3 / 525.7

No sign-off run of this layout existed, so sign-off's slack, clocks and parasitics checks were run on it, on CPU 6, in
19.5 minutes (``SIGNOFF PARTIAL``, all three passed):

.. code-block:: text

   taskset -c 6 signoff run signoff/tree_aggregator.toml -j 1 --only parasitics,slack,clocks --out build/views/signoff_base

Its report names a port at these items. The flat views agree within 2.3 ps and the model within 3.3 ps, and the model
is never more than 0.4 ps better.

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - Sign-off (ps)
     - Flat views (ps)
     - Model (ps)
   * - output_setup/func/SS, ``luma_ready``
     - 256.6
     - 254.5
     - 253.3
   * - output_setup/func/TT, ``luma_ready``
     - 371.5
     - 370.5
     - 369.0
   * - output_setup/func/FF, ``luma_ready``
     - 435.5
     - 435.9
     - 434.6
   * - output_hold/func/SS, ``scan_out[6]``
     - 98.9
     - 98.2
     - 98.7
   * - output_hold/func/TT, ``scan_out[7]``
     - 68.6
     - 68.8
     - 69.0
   * - output_hold/func/FF, ``scan_out[7]``
     - 47.2
     - 47.3
     - 47.5
   * - setup/func/FF, from ``luma_valid``
     - 358.6
     - 356.3
     - 355.7
   * - mean ``clk`` arrival SS / TT / FF
     - 255.4 / 187.1 / 149.9
     - 253.5 / 185.3 / 148.3
     -
   * - mean ``pclk`` arrival SS / TT / FF
     - 85.5 / 63.1 / 50.8
     - 85.8 / 63.2 / 50.9
     -

The models' clock tree paths from the pin, at the slew of the BUFx4 driver (37.0 ps for ``clk`` at SS), are 146.5 to
266.9 ps for ``clk`` and 75.7 to 84.4 ps for ``pclk`` at SS, 109.9 to 198.9 and 56.3 to 62.7 ps at TT, and 89.7 to
163.6 and 45.4 to 50.5 ps at FF. The abstract is 364.608 x 145.530 um with 220 signal pins and the two supplies: cost and luma on M4 at the west
edge, disparity on M4 at the east edge, clocks, resets, APB and scan on M5 at the north edge, and ``VDD`` and ``VSS``
as 34 M7 straps each.

The same target ran on the ECO A layout of 03:37 UTC and the ECO B layout of 04:31 UTC. Both passed. ECO A gave the
base's figures, and ECO B's models read at most 0.6 ps better than its flat timing.

Checks seen to fail
-------------------

Each was run against a bad input in its own folder under ``build/views/``:

* a margin of 0 ps on the base (``VIEWS_MODEL_MARGIN_PS=0``): ``the model's slack exceeds the flat one by more than
  0 ps at: luma_in hold, disparity hold, apb_out hold, scan_in setup, scan_out hold``, and the report was removed;
* a SPEF with the net of ``_45287_/Y`` taken out: ``1 drivers of loaded nets have no parasitics``;
* a database with the wires of that net destroyed: the extraction stops with ``RCX-0577 1 faults of the layout; no
  parasitics are kept``, and neither the model nor the SPEF is left;
* a database with the shapes of ``disp_valid`` removed: ``pin disp_valid has no shape``;
* an empty ``6_final.gds``: ``views: build/views/empty_gds/tree_aggregator.gds is missing or empty``;
* a common SDC whose ``set_driving_cell`` sits inside a ``foreach``: the filter leaves it, the guard prints the line
  and fails, and the models' SDC is removed.

What was not checked
--------------------

No router or DRC deck has read the abstract at a chip, and the GDS was not compared with it. The Liberty models were
loaded only by the timer, in the wrapper. Models were written for the functional mode only; the shift mode has its SDC
but no model. The views were not timed with two instances at once. The copied SDC files were not read outside the
repository, where they need the sign-off command's helper for the mean clock arrival. The Liberty cell's area is the
area of its cells and macros, 24,004 um2, not the outline's 53,062 um2. Every slow and fast figure rests on the SRAMs'
typical views and is an estimate.

Final base
----------

The base layout changed after the views above were built: at commit ``aa8f869`` the lane macros are clocked 75 ps
ahead of their earliest drivers in place of 40 ps, the scan chains are stitched by clock gate domain, and the clip
cells are kept from resizing. ``make signoff`` on a clean clone at ``aa8f869`` built fresh views of the base and of
ECO A with the same view scripts and make include, from the layouts that it signed off (``SIGNOFF PASS`` for both).
The base views' GDS has the SHA-256 of the signed-off layout's GDS, whose DEF (``86226d17...``) the sign-off report
lists as an input. The figures below are read from the views' reports as before: earliest and latest from the
``insertion`` lines of ``reports/ports_*.txt``, the register mean from the ``clock_arrival`` lines of
``reports/flat_*.txt``. Nothing was rerun for this section.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Earliest, ``ceb82e9`` / ``aa8f869`` (ps)
     - Register mean, ``ceb82e9`` / ``aa8f869`` (ps)
     - Latest, ``ceb82e9`` / ``aa8f869`` (ps)
   * - ``clk``, SS
     - 146.5 / 106.4
     - 253.5 / 257.2
     - 266.9 / 273.5
   * - ``clk``, TT
     - 109.9 / 80.5
     - 185.3 / 190.1
     - 198.9 / 204.1
   * - ``clk``, FF
     - 89.7 / 66.1
     - 148.3 / 153.8
     - 163.6 / 166.7
   * - ``pclk``, SS
     - 75.7 / 69.2
     - 85.8 / 80.9
     - 84.4 / 79.8
   * - ``pclk``, TT
     - 56.3 / 50.5
     - 63.2 / 58.9
     - 62.7 / 58.8
   * - ``pclk``, FF
     - 45.4 / 40.4
     - 50.9 / 47.2
     - 50.5 / 47.4

The earliest ``clk`` sinks are SRAM clock pins (sign-off's registers start at 248 ps mean arrival at SS), so the
earliest figures fall by 24 to 40 ps with the larger macro lead, while the register mean rises by 3.7 to 5.5 ps.
The BUFx4 driver now leaves 32.0 ps of slew at ``clk`` at SS, where it left 37.0 ps. Sign-off's own mean arrival
(``clock_arrival_clk_func_SS_ns`` and the like) is 259.5, 192.1 and 155.6 ps for ``clk`` and 80.7, 58.8 and 47.1 ps
for ``pclk`` at SS, TT and FF, 1.8 to 2.3 ps later than the flat views for ``clk``. It takes another reference
register (``u_aggregation_core.u_upward_pass.g_lane[2].u_lane.group_sum_delayed[5]``, where the flat views take
``u_aggregation_core.u_upward_pass.result_slice_a[119]``).

The models read at most 0.6 ps better than the flat timing at SS, 0.4 ps at TT and 0.3 ps at FF, and at most 7.2 ps
worse (``luma_ready`` hold at FF). The sign-off report names a port at these items:

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - Sign-off (ps)
     - Flat views (ps)
     - Model (ps)
   * - output_setup/func/SS, TT, FF, ``luma_ready``
     - 328.9 / 427.1 / 477.0
     - 320.0 / 422.0 / 478.2
     - 318.9 / 421.0 / 475.4
   * - output_hold/func/SS, TT, FF, ``scan_out[7]``
     - 124.9 / 80.8 / 55.6
     - 125.7 / 81.3 / 55.9
     - 125.8 / 81.4 / 56.0
   * - setup/func/TT, FF, from ``luma_valid``
     - 266.5 / 336.1
     - 268.0 / 336.3
     - 266.6 / 334.7
   * - hold/func/TT, FF, from ``apb_pwdata[23]``
     - 19.0 / 9.8
     - 19.5 / 10.3
     - 19.3 / 10.1

At ``luma_ready`` setup at SS the flat views read 8.9 ps below sign-off, where the old layout gave 2.1 ps. The two
runs count from different reference registers and extract the wires separately. Section Gap to sign-off below splits
the two causes.

Only the scan pins moved in the abstract: ``scan_in`` and ``scan_out`` now lie at x = 65.0 to 338.2 um, where they
lay at 50.4 to 330.8 um. The Liberty cell's area is 23,870 um2 (24,004 um2 before).

ECO A's six reports and its pin table are identical to the base's. ECO B's views were read from ``build/views/eco_b/``,
built from its layout of ``c9cac64``, whose GDS they hold unchanged and which passed its own whole sign-off. Its
``clk`` earliest figures equal the base's, its other clock figures differ by at most 1.5 ps (``pclk`` latest at SS,
81.3 ps), and its pin table is the base's. Its port slacks move by at most 15.7 ps: scan out hold up by 15.7 ps at
SS, APB in setup down by 13.2 ps, APB out setup down by 7.9 ps and scan in hold down by 4.1 ps, the rest within 2 ps.
Its models read at most 0.6 ps better than its flat timing.

Self-contained SDC
------------------

The SDC views used to be copies of the committed files, which source the sign-off command's helper for the mean
clock arrival, so the chip could not read them. ``make views`` now writes one SDC per mode in an openroad session
that reads the hand-off netlist with the abstracts and the SPEF of SS, TT and FF, sources the committed SDC with the
tree built and writes it back with ``write_sdc``. Every port budget then names its reference register by
``-reference_pin``. The writer's header is dropped, the driving cell loses its library name, and a derate written once
per corner's copy of a library is kept once. The session fails on a ``source`` line, an absolute path, the helper's
name or a port budget without a reference register in the result. The copies of the committed files stay in
``sdc/source/``.

A first session read the routed DEF. The SPEF names its instances as the hand-off netlist does, and on the DEF more
than 1,000 of its pins were not found (``STA-1648``), so the session now reads the netlist. The check then reads each
written file alone in sta with the hand-off netlist and one corner's SPEF, setup at SS and hold at FF, and compares
the worst slack of every group of ports and of the whole design with openroad's flat timing of the committed SDC. Our
first comparison took the flat figures from one-corner sessions. There the helper picks the register nearest the
mean at that corner only, while the written file keeps the register nearest the mean at all three, and shift mode of
the base failed at FF by 0.8 ps (``cost_in``, ``luma_in`` and ``disparity`` hold). The base's shift register was
0.49 ps from the FF mean.
The flat figures for the check now come from a session with all three SPEFs loaded, reported at the check's corner.

All three revisions passed ``make views REVISION=base`` (and ``eco_a``, ``eco_b``, run side by side on CPUs 0-1,
2-3 and 4-6) with the scripts of ``021f51b`` and the make include of ``1aee34f``, on the layouts in the flow's
results folder. The largest difference at any group of ports or
overall is below.

.. list-table::
   :header-rows: 1

   * - Revision
     - Func setup SS, worst difference / overall slack (ps)
     - Func hold FF (ps)
     - Shift setup SS (ps)
     - Shift hold FF (ps)
   * - base
     - 0.0 / 41.7
     - 0.0 / 10.3
     - 0.0 / 648.7
     - 0.0 / 10.3
   * - ECO A
     - 0.0 / 41.7
     - 0.0 / 10.3
     - 0.0 / 648.7
     - 0.0 / 10.3
   * - ECO B
     - 0.0 / 41.7
     - 0.0 / 10.4
     - 0.0 / 645.1
     - 0.0 / 10.4

The reference registers lie at most 0.49 ps from the mean register arrival of any corner (the first lines of each
file).

The check was seen to fail on a copy of ECO B's views in ``build/views/bad_handoff_sdc/``, whose func SDC had the
``-max`` input delay of ``cost_valid`` raised from 450 to 452 ps: ``cost_in setup SS 177.9 179.9 -2.0`` and ``the
hand-off SDC and the committed one differ by more than 0.5 ps at: cost_in setup``, with the report removed.

No tool outside this machine has read the written files yet, and the TT corner is not checked.


Gap to sign-off
---------------

The flat views read ``luma_ready`` output setup at SS below sign-off, and the cause is extraction. The views' SPEF
comes from the layout tool's own extractor, and sign-off extracts again with OpenROAD from the DEF, with the kit's
via resistances. Over the 51,030 nets that both files hold, the views' file has 8.1% more capacitance (58.2 pF
against 53.8 pF) and 1.6% less resistance. The reference register is a consequence of this. Each run takes the
register nearest its own mean clock arrival, and the mean moves with the parasitics (257.3 ps with the views' SPEF,
259.5 ps with sign-off's), so the flat views with sign-off's SPEF pick sign-off's register.

We timed the base views of ``make views REVISION=base`` (on the layout of ``aa8f869``, DEF ``86226d17...``) against
``signoff run signoff/tree_aggregator.toml -D variant=base --only slack -j 3 --out build/signoff/lumagap-slack`` on
the same DEF (5 min 19 s on CPUs 4 to 6). ``scripts/views_gap.tcl`` times one corner flat in openroad like the
views' flat check, with either the hand-off netlist or sign-off's database (``layout/final.odb``) and either SPEF,
and pins the ``clk`` budgets to a named register when ``VIEWS_REFERENCE`` is set. Each run took 1.5 to 2.5 minutes
on one CPU:

.. code-block:: text

   VIEWS_PLATFORM=$FLOW_HOME/platforms/asap7 VIEWS_CORNER=SS VIEWS_SDC=constraints/tree_aggregator_func.sdc \
   VIEWS_WORK=build/views/base/work VIEWS_NETLIST=build/views/base/tree_aggregator.v \
   VIEWS_SPEF=build/views/base/tree_aggregator_SS.spef \
   VIEWS_REFERENCE='u_aggregation_core.u_upward_pass.g_lane[2].u_lane.group_sum_delayed[5]$_DFF_P_/CLK' \
       taskset -c 4 openroad -no_splash -threads 1 -exit scripts/views_gap.tcl

and the same with ``VIEWS_ODB=build/signoff/lumagap-slack/layout/final.odb`` and
``VIEWS_SPEF=build/signoff/lumagap-slack/parasitics/SS.spef`` in place of the netlist and SPEF, with or without a
reference. The table gives ``luma_ready`` output setup at SS. Sign-off's database and SPEF with their own register
give sign-off's figures exactly at every item that we compared: ``luma_ready`` setup and hold and the worst setup and
hold of the design, at SS and at FF.

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Views' register, ``operand_history_3[1]`` (ps)
     - Sign-off's register, ``group_sum_delayed[5]`` (ps)
   * - views' SPEF
     - 321.2
     - 322.4
   * - sign-off's SPEF
     - 327.3
     - 328.9

Extraction accounts for 6.1 to 6.5 ps and the register for 1.2 to 1.6 ps. The path is the same in both runs, from
``u_tree_builder.u_luma_input.ready_register`` through four cells to the port. With the views' SPEF its launch clock
arrives 1.8 ps earlier and the reference register's late arrival, which the output setup check counts from, is 2.3
ps earlier, but the data take 7.2 ps longer, 4.2 ps of it at ``_51778_`` (INVx1), whose 1.39 kOhm net carries 6.65 fF
in the views' file and 6.04 fF in sign-off's.

The 8.9 ps of section Final base were read with the views' scripts of ``aa8f869``, which timed the flat design in sta
without the abstracts. That run took ``result_slice_a[119]`` as its register and gives 320.0 ps. The current scripts,
which load the abstracts, give 321.2 ps on the same files, so the gap is now 7.7 ps. We did not rerun the layout of
``ceb82e9``, on which the gap was 2.1 ps.

The other ports differ from sign-off through extraction as well. With the views' SPEF and sign-off's register every
group of ports moves by at most 1.2 ps, while sign-off's SPEF moves them as below (views' SPEF / sign-off's SPEF, each
with its own register). The views read worse at setup, by up to 11.5 ps at the APB inputs, and up to 2.7 ps better at
hold (cost inputs at SS).

.. list-table::
   :header-rows: 1

   * - Group, check, corner
     - Views' SPEF (ps)
     - Sign-off's SPEF (ps)
   * - APB in, setup, SS
     - 4,661.6
     - 4,673.1
   * - ``cost_ready``, setup, SS
     - 331.3
     - 339.2
   * - disparity, setup, SS
     - 362.0
     - 367.3
   * - whole design, setup, SS
     - 41.7
     - 50.8
   * - cost in, hold, SS
     - 74.5
     - 71.8
   * - ``luma_ready``, hold, FF
     - 124.7
     - 122.5
   * - whole design, hold, FF
     - 10.3
     - 9.8

The models' hold at the ready outputs has another cause, since model and flat views share the SPEF. At FF the
``luma_ready`` model reads 7.2 ps below the flat timing and ``cost_ready`` 5.8 ps. Both outputs fall with the core
reset through one OA222 (``_36238_``), whose inputs B2 and C2 sit on one net, as do A2 and C1. The layout tool, which
writes the models, times inputs on one net as switching together, and the timer times them one at a time. In a
layout tool session on the views' FF SPEF the cell's falling arc from B2 takes 13.3 ps, against 19.3 ps in openroad
at the same slew and load, and the earliest arrival at ``luma_ready`` is 259.4 ps against 266.8 ps. With the layout
tool's joint switching turned off it takes 19.3 ps and the arrivals agree within 0.1 ps at both ready outputs. The
model is the pessimistic side here, so it was left as written.

``scripts/views_gap.tcl`` stops where a driver is only partly annotated. It was seen to fail on sign-off's SPEF read
with the netlist that sign-off wrote beside its database (``layout/final.v``) in place of the database:
``Found 1156 partially unannotated drivers``. It does not catch a driver with no parasitics at all, so it rests on
the views' own annotation check and on sign-off's ``parasitics`` check for the files it reads.

Not run: TT, the shift mode, ECO A and ECO B, and the models with the layout tool's joint switching turned off. No
extraction of our own was tried with the kit's via resistances in the layout tool, or with OpenROAD in ``make
views``, so the views still hand over the layout tool's parasitics.


Views of 9122a60
----------------

The views of all three revisions were built again with ``make views REVISION=base`` (and ``eco_a``, ``eco_b``) on
the layouts built from commit ``9122a60``, with the view scripts of ``021f51b`` and the make include of ``1aee34f``.
The base DEF is ``86226d17...``, the one that ``make signoff`` on a clean clone at ``aa8f869`` signed off, so the
sign-off items of section Final base apply to it unchanged. No sign-off was run for this section.

ECO A's reports and pin table are identical to the base's, and ECO B's pin table is the base's too. The table gives
the worst slack of each group of ports as model / flat views (``reports/ports_*.txt``), in ps.

.. list-table::
   :header-rows: 1

   * - Group, check
     - Base, SS
     - Base, TT
     - Base, FF
     - ECO B, SS
     - ECO B, TT
     - ECO B, FF
   * - cost in, setup
     - 178.7 / 179.9
     - 325.9 / 326.4
     - 398.1 / 398.5
     - 178.3 / 179.7
     - 325.9 / 326.4
     - 397.6 / 398.1
   * - cost in, hold
     - 74.5 / 74.5
     - 43.2 / 43.5
     - 20.3 / 20.5
     - 74.5 / 74.4
     - 43.2 / 43.4
     - 19.8 / 20.0
   * - ``cost_ready``, setup
     - 330.3 / 331.3
     - 423.9 / 425.0
     - 477.4 / 478.9
     - 330.3 / 331.3
     - 423.9 / 425.0
     - 477.1 / 479.4
   * - ``cost_ready``, hold
     - 220.2 / 225.2
     - 156.5 / 161.0
     - 118.3 / 124.1
     - 221.4 / 226.4
     - 157.4 / 162.0
     - 119.6 / 125.2
   * - luma in, setup
     - 133.2 / 135.0
     - 266.5 / 268.0
     - 335.1 / 336.6
     - 133.2 / 135.0
     - 266.4 / 267.9
     - 334.5 / 336.1
   * - luma in, hold
     - 92.7 / 97.9
     - 53.2 / 54.6
     - 27.4 / 27.8
     - 92.7 / 97.9
     - 53.2 / 54.6
     - 26.9 / 27.3
   * - ``luma_ready``, setup
     - 320.2 / 321.2
     - 421.1 / 422.1
     - 475.0 / 477.8
     - 320.2 / 321.2
     - 421.1 / 422.1
     - 474.7 / 478.3
   * - ``luma_ready``, hold
     - 222.9 / 228.4
     - 156.8 / 163.1
     - 117.5 / 124.7
     - 224.0 / 229.6
     - 157.8 / 164.1
     - 118.8 / 125.9
   * - disparity, setup
     - 361.0 / 362.0
     - 457.7 / 458.7
     - 511.3 / 512.0
     - 361.0 / 362.1
     - 457.8 / 458.8
     - 511.9 / 512.5
   * - disparity, hold
     - 140.3 / 139.9
     - 92.1 / 91.8
     - 64.4 / 64.1
     - 140.2 / 139.9
     - 92.1 / 91.8
     - 64.9 / 64.5
   * - APB in, setup
     - 4,661.8 / 4,661.6
     - 4,922.9 / 4,922.9
     - 5,069.1 / 5,068.9
     - 4,648.6 / 4,648.4
     - 4,914.2 / 4,914.1
     - 5,062.4 / 5,062.3
   * - APB in, hold
     - 35.2 / 35.4
     - 19.3 / 19.5
     - 10.1 / 10.3
     - 35.3 / 35.6
     - 19.3 / 19.6
     - 10.2 / 10.4
   * - APB out, setup
     - 5,216.9 / 5,220.0
     - 5,300.7 / 5,305.3
     - 5,346.3 / 5,349.7
     - 5,209.0 / 5,212.1
     - 5,294.5 / 5,299.1
     - 5,341.8 / 5,345.1
   * - APB out, hold
     - 137.7 / 137.5
     - 89.1 / 88.9
     - 61.3 / 61.1
     - 137.6 / 137.2
     - 89.0 / 88.8
     - 61.2 / 60.9
   * - scan in, setup
     - 345.4 / 344.9
     - 450.8 / 450.4
     - 506.3 / 505.9
     - 345.3 / 344.8
     - 450.7 / 450.3
     - 505.7 / 505.4
   * - scan in, hold
     - 48.2 / 48.4
     - 26.5 / 26.7
     - 14.0 / 14.2
     - 44.1 / 44.4
     - 23.3 / 23.6
     - 11.8 / 12.0
   * - scan out, setup
     - 411.9 / 413.1
     - 488.1 / 489.1
     - 531.3 / 532.2
     - 412.0 / 413.1
     - 488.2 / 489.1
     - 531.8 / 532.6
   * - scan out, hold
     - 125.8 / 125.7
     - 81.4 / 81.3
     - 56.0 / 55.9
     - 141.5 / 141.2
     - 90.2 / 90.0
     - 61.6 / 61.4
   * - resets, bound
     - 426.1 / 429.8
     - 496.0 / 499.1
     - 535.0 / 537.4
     - 425.9 / 429.5
     - 495.9 / 498.9
     - 534.8 / 537.3

The models read at most 0.5 ps better than the flat timing in every revision and corner (scan in setup at SS), and
at most 7.2 ps worse (``luma_ready`` hold at FF, the joint switching of section Gap to sign-off). ECO B's clock
figures differ from the base's by at most 1.5 ps (``pclk`` latest at SS, 81.3 ps).

The views of section Final base were timed with the scripts of ``aa8f869``, on the same base layout. Against them,
the stream ports and scan setup move at SS by 0.9 to 1.3 ps, inputs down and outputs up, while the APB ports and
scan hold do not move. The current flat timing loads the abstracts and counts the ``clk`` budgets at SS from
``operand_history_3[1]`` in place of ``result_slice_a[119]``. ``luma_ready`` setup at SS now reads 321.2 ps flat
and 320.2 ps in the model, where it read 320.0 and 318.9 ps, so the gap to sign-off's 328.9 ps is the 7.7 ps of
section Gap to sign-off. At TT and FF the items that section Final base lists move by at most 0.4 ps. The register
mean of ``clk`` is 0.1 ps later at SS and TT (257.3 and 190.2 ps), and the other clock figures are unchanged.

The hand-off SDC read back as below (``reports/sdc_*.txt``, worst difference to the committed SDC's flat timing over
every group of ports and the whole design, and the overall slack), the same as with ``1aee34f``. The reference
registers lie at most 0.49 ps from the mean register arrival (base and ECO A shift mode, 0.31 ps in ECO B).

.. list-table::
   :header-rows: 1

   * - Revision
     - Func setup SS, worst difference / overall slack (ps)
     - Func hold FF (ps)
     - Shift setup SS (ps)
     - Shift hold FF (ps)
   * - base
     - 0.0 / 41.7
     - 0.0 / 10.3
     - 0.0 / 648.7
     - 0.0 / 10.3
   * - ECO A
     - 0.0 / 41.7
     - 0.0 / 10.3
     - 0.0 / 648.7
     - 0.0 / 10.3
   * - ECO B
     - 0.0 / 41.7
     - 0.0 / 10.4
     - 0.0 / 645.1
     - 0.0 / 10.4

These are the figures that the *Integration notes* now give for the clocks, the pins and the port timing. The
notes' sign-off column and their comparisons with sign-off's parasitics still come from the runs on the base layout
of ``aa8f869`` named above. The DEFs of ECO A and ECO B were not compared here with the ones that passed sign-off.


Sign-off's extraction
---------------------

The views used to hand over the layout tool's own parasitics, about 8% above sign-off's in capacitance (section Gap
to sign-off), and the clock slew and skew checks extracted from a database built from the LEFs, whose via layers carry
no resistance. Sign-off extracts each revision once, in OpenROAD from the final DEF, with the platform's
``rcx_patterns.rules`` in one process corner (model index 0) that serves SS, TT and FF, after giving the via layers
the kit's resistances (17.2 ohm for V1 to V3, 11.8 for V4 and V5, 8.2 for V6 and V7, 6.3 for V8). We found this in
the parasitics step that the release runs of release 1.1 keep beside their SPEF.

``scripts/views_extract.tcl`` now does the same, with the via resistances read from the platform's RC settings, and
both ``make views`` and the clock checks take their SPEF from it. On the base layout of release 1.1 (DEF
``86226d17...``) its file equals the release run's SPEF line for line but for the date and the divider line (``/``
where sign-off writes ``|``), 462,229 resistors and 515,756 coupling capacitors in both. The layout tool still writes
the models, now from that SPEF, with its joint switching of inputs on one net turned off. A new step of ``make views``
times sign-off's own database and SPEF of the revision (``VIEWS_SIGNOFF``, which must name a run whose inputs list
the views' DEF) with the views' flat script and compares every signal port, setup and hold at SS, TT and FF, with the
flat views and with the model. It fails where either differs by more than 1 ps or reads better than sign-off at hold.

We ran it on the layouts of release 1.1 against their release runs, with the scripts of ``800704b`` and the make
include of ``e11f518`` (the base again with ``3345f7d``, which only keeps the per-port reports), on CPUs 0 to 3:

.. code-block:: text

   make -k -f tools/views.mk -j 2 views REVISION=base VIEWS_CPUS=0-3 \
       VIEWS_LAYOUT=/var/cache/tree_aggregator/release_build/flow/results/asap7/tree_aggregator/base \
       VIEWS_DIR=build/views_x/base VIEWS_SIGNOFF=/var/cache/tree_aggregator/release_build/signoff/tree_aggregator-base

and the same for ``eco_a`` and ``eco_b``. The flat views now give sign-off's figure at every port, corner and check,
within 0.00 ps in all three revisions, and every revision's hand-off SDC still reads back within 0.0 ps. The models do not
reach 1 ps everywhere, so the target fails, as listed below.

Worst slack at each group of ports of the base, less sign-off's, in ps. "Before" is the views of release 1.1 with the
layout tool's parasitics, "after" this change.

.. list-table::
   :header-rows: 1

   * - Group, check, corner
     - Sign-off (ps)
     - Flat before / after
     - Model before / after
   * - cost in, setup, SS
     - 183.7
     - -3.8 / +0.0
     - -5.0 / -0.3
   * - cost in, hold, FF
     - 20.3
     - +0.2 / +0.0
     - +0.0 / -0.2
   * - ``cost_ready``, setup, SS
     - 339.2
     - -7.9 / +0.0
     - -8.9 / -1.1
   * - ``cost_ready``, hold, FF
     - 123.1
     - +1.0 / +0.0
     - -4.8 / +0.2
   * - luma in, setup, SS
     - 134.3
     - +0.7 / +0.0
     - -1.1 / -2.1
   * - luma in, hold, FF
     - 27.3
     - +0.5 / +0.0
     - +0.1 / -0.2
   * - ``luma_ready``, setup, SS
     - 328.9
     - -7.7 / +0.0
     - -8.7 / -1.0
   * - ``luma_ready``, hold, FF
     - 122.5
     - +2.2 / +0.0
     - -5.0 / +0.2
   * - disparity, setup, SS
     - 367.3
     - -5.3 / +0.0
     - -6.3 / -0.9
   * - disparity, hold, FF
     - 63.3
     - +0.8 / +0.0
     - +1.1 / +0.2
   * - APB in, setup, SS
     - 4,673.1
     - -11.5 / +0.0
     - -11.3 / +0.4
   * - APB in, hold, FF
     - 9.8
     - +0.5 / +0.0
     - +0.3 / -0.2
   * - APB out, setup, SS
     - 5,220.7
     - -0.7 / +0.0
     - -3.8 / -0.8
   * - APB out, hold, FF
     - 60.9
     - +0.2 / +0.0
     - +0.4 / +0.2
   * - scan in, setup, SS
     - 347.0
     - -2.1 / +0.0
     - -1.6 / +0.4
   * - scan in, hold, FF
     - 14.0
     - +0.2 / +0.0
     - +0.0 / -0.3
   * - scan out, setup, SS
     - 415.6
     - -2.5 / +0.0
     - -3.7 / -1.1
   * - scan out, hold, FF
     - 55.6
     - +0.3 / +0.0
     - +0.4 / +0.2

Port by port, the models miss at these ports in every revision (base figures, ECO A's are the same):

.. list-table::
   :header-rows: 1

   * - Ports
     - Model less sign-off
     - Cause
   * - ``presetn``, setup (the reset bound)
     - +66.7 ps at SS, +49.2 at TT, +39.9 at FF
     - The SDC bounds the reset by 1,122 ps with ``-ignore_clock_latency``. A Liberty constraint arc folds the
       register's clock insertion delay in and cannot ignore it, so the model reads the bound too easy by about the
       ``pclk`` insertion delay. ``rst_n`` agrees, because its worst path ends at the ready outputs.
   * - ``luma_valid`` and ``scan_in[0]``, setup and hold
     - -1.9 to -2.2 ps at setup and +1.5 to +1.8 ps at hold
     - Both pins drive long nets (9.6 and 8.9 fF of wire). The model lumps the net at the pin, where the flat
       timing sees the driver through the wire's resistance, so the model's data arrive about 2 ps late.
   * - ``scan_in[1]`` setup, and the setup of ``cost_ready``, ten ``disp_data`` and six ``scan_out`` pins at SS
       (``disp_data[10]`` at TT)
     - -1.0 to -1.3 ps
     - The same lumping at the ``clk`` pin puts the model's clock about 0.5 ps late, and its output arcs are a
       little slower than the flat paths. The model is the pessimistic side here.
   * - 63 more ports at hold, outputs of both clocks and some ``clk`` inputs
     - better by 0.09 to 0.95 ps
     - the late model clock of the row above

At these ports the chip should time the block flat from the netlist and SPEF, or allow 2 ps at hold for the models.
ECO A's comparison tables equal the base's. ECO B's models miss at the same kind of ports: ``presetn`` by 69.1, 51.1
and 41.6 ps at SS, TT and FF, ``luma_valid`` and ``scan_in[0]`` by up to 2.2 ps, 63 ports better at hold by at most
0.93 ps, and fewer output setups beyond 1 ps (78, 73 and 69 failing checks at SS, TT and FF, against 86, 70 and 69 in
the base).

The check was seen to fail on a bad input. A copy of the base views in ``build/views_x/bad_spef`` had every
capacitance of its SS SPEF raised by 3%, and the SS comparison then failed at 394 port checks instead of 86, with
the flat views up to 3.58 ps off (``apb_paddr[4] setup SS: flat 4669.55 against 4673.13``, ``apb_paddr[2] hold SS:
flat 128.38 is better than 127.81``).

The clock checks with the kit's via resistance read as below (release 1.1 before, this change after, worst slew over
both modes and the register skew of ``func``, in ps). The vias add resistance along the trunk, so the slew at the leaf
buffers rises most at the fast corner, where the cells no longer hide it. Every pin stays below the 70 ps limit. The
register mean of ``clk`` is now 259.5 ps at SS and the skew 27.6 ps, which are sign-off's own figures.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``clk`` slew SS / TT / FF
     - ``pclk`` slew SS / TT / FF
     - ``clk`` skew SS / TT / FF
     - ``pclk`` skew SS / TT / FF
   * - base, before
     - 62.3 / 46.3 / 44.0
     - 44.8 / 33.3 / 28.1
     - 26.2 / 22.7 / 21.3
     - 2.0 / 2.3 / 2.8
   * - base, after
     - 64.2 / 54.1 / 52.8
     - 48.0 / 37.0 / 32.5
     - 27.6 / 23.7 / 23.4
     - 2.6 / 3.0 / 3.4
   * - ECO A, before
     - 62.3 / 46.3 / 44.0
     - 44.8 / 33.3 / 28.1
     - 26.2 / 22.7 / 21.3
     - 2.0 / 2.3 / 2.8
   * - ECO A, after
     - 64.2 / 54.1 / 52.8
     - 48.0 / 37.0 / 32.5
     - 27.6 / 23.7 / 23.4
     - 2.6 / 3.0 / 3.4
   * - ECO B, before
     - 62.3 / 46.4 / 44.1
     - 45.7 / 33.3 / 28.1
     - 26.2 / 22.7 / 22.9
     - 3.6 / 3.3 / 3.4
   * - ECO B, after
     - 64.2 / 54.2 / 52.8
     - 48.2 / 37.0 / 32.5
     - 27.6 / 23.7 / 25.2
     - 4.4 / 4.1 / 4.1

The clock runs used ``make -f scripts/clock.mk clock-slew clock-skew CLOCK_VARIANT=REVISION`` with ``CLOCK_LAYOUT``
at the release layouts and ``CLOCK_WORK=build/clock_x/REVISION``, on one CPU, about 9 minutes a revision.

Not run: the models of the shift mode (there are none), ECO C (no layout yet), and a fresh sign-off run, since the
release runs' reports were read. No chip-level tool has read the new SPEF, and the divider line was left as the
extractor writes it, because the hand-off netlist then annotates every loaded net.


Corrected timing models
-----------------------

The flat views now give sign-off's figure at every port, but the models still missed it, for two reasons that no
setting of the layout tool's model writer removes. A Liberty cell has no wire between a pin and its first loads, so
the writer lumps each port's net at the pin. The BUFx4 that the SDC puts at each input then drives the whole net
capacitance at once, where the flat timing sees it through the wire's resistance. At ``luma_valid`` and
``scan_in[0]`` (9.6 and 8.9 fF of wire) that puts the model's data about 2 ps late, and at ``clk`` it puts the
model's clock about 0.5 ps late. The writer also folds the capture clock's insertion delay into every constraint
arc, while the SDC bounds both resets into the block by 1,122 ps with ``-ignore_clock_latency``, so the model read
the ``presetn`` bound 40 to 67 ps too easy. The same fault hid behind ``rst_n``. Its bound into the registers read
221.7, 169.2 and 140.9 ps too easy at SS, TT and FF, but the port's figure comes from its arcs to the ready outputs,
so the port-by-port comparison never showed it.

We now correct each model by the flat timing of the same netlist and SPEF (``scripts/views_correct.tcl``). sta times
the model in the wrapper under the functional SDC, that is at the block's stated drivers (BUFx4) and loads (10 fF).
For every signal pin, the arcs then move by the model's excess slack over the flat figure plus a guard of 0.05 ps.
An input's setup and hold constraints move apart, and so do an output's late and early clock-to-output arcs (the
writer keeps the early ones in the groups with an ``sdf_cond``). The resets' setup constraints move by their bound
into the block, which the flat views, the model and sign-off's database now each report as a ``bound`` line (the
worst path from the port that ends inside the block). A second pass takes up the 5% derate that the chip applies to
the output arcs. Only the offset of each table moves, so its slopes over slew and load stay the writer's, and the
models are exact at the stated drivers and loads and approximate elsewhere. A correction beyond 3 ps stops the
target, since a lumped wire costs about 2 ps and anything more points at a path that the model times wrongly. The
resets may move by up to their clock's latest insertion delay, because that is what the writer took off.

The corrections come from the views' own flat timing, and the check still compares with sign-off's own database and
SPEF, so a hand-off SPEF that differs from sign-off's still fails (below). We did not try a model with a buffer at
each port, or one written from a netlist that keeps the port wires outside the pin. Both would fix the lumped wire
for one driver only, as the correction does, and neither fixes the resets' bound.

We ran the same command as in section Sign-off's extraction on the layouts and release runs of release 1.1, with
the scripts of ``5693088`` and the make include of ``450129e``: the base on CPUs 0 to 3 with ``-j 4`` (13 minutes,
most of it the hand-off SDC's checks), ECO A on CPUs 0 and 1 and ECO B on CPUs 2 and 3, each with ``-j 2``. All three
pass:

.. code-block:: text

   signoff SS: 428 port checks, flat views +0.00 ps and model -0.06 ps at worst
   signoff SS: PASS, every port within 1 ps of sign-off and none better at hold
   signoff TT: 428 port checks, flat views +0.00 ps and model -0.22 ps at worst
   signoff TT: PASS, every port within 1 ps of sign-off and none better at hold
   signoff FF: 428 port checks, flat views +0.00 ps and model -0.06 ps at worst
   signoff FF: PASS, every port within 1 ps of sign-off and none better at hold

The 428 checks are the 426 port checks of before and the two bounds. The model less sign-off at the ports that
missed, before and after, base (in ps):

.. list-table::
   :header-rows: 1

   * - Port, check
     - SS before / after
     - TT before / after
     - FF before / after
   * - ``presetn``, setup (its bound)
     - +66.68 / -0.05
     - +49.20 / -0.05
     - +39.89 / -0.05
   * - ``rst_n``, bound into the block
     - +221.71 / -0.05
     - +169.23 / -0.05
     - +140.86 / -0.05
   * - ``luma_valid``, setup / hold
     - -2.05 / -0.05, +1.73 / -0.05
     - -1.85 / -0.05, +1.51 / -0.05
     - -1.88 / -0.05, +1.83 / -0.05
   * - ``scan_in[0]``, setup / hold
     - -2.05 / -0.05, +1.68 / -0.05
     - -2.23 / -0.05, +1.76 / -0.05
     - -2.05 / -0.05, +1.71 / -0.05
   * - ``scan_in[1]``, setup
     - -1.06 / -0.05
     - -1.31 / -0.05
     - -1.04 / -0.05
   * - ``disp_data[14]``, setup
     - -1.26 / -0.06
     - -0.91 / -0.06
     - -0.83 / -0.05
   * - checks beyond 1 ps
     - 23 / 0
     - 7 / 0
     - 6 / 0
   * - checks better at hold (worst)
     - 65 (1.73) / 0
     - 65 (1.76) / 0
     - 65 (1.83) / 0

The ``rst_n`` bound's "before" is the uncorrected model of this run against the new ``bound`` lines. Every other
check now reads 0.04 to 0.06 ps below sign-off, but for ``rst_n``'s own setup (+0.05, -0.22 and -0.04 ps), whose
worst path is a combinational arc to ``luma_ready`` that the correction leaves alone. The largest correction away
from the resets is 2.0 ps at SS and FF and 2.18 ps at TT (``luma_valid`` and ``scan_in[0]``); ``presetn`` moves by
66.73, 49.25 and 39.94 ps and ``rst_n`` by 221.76, 169.28 and 140.91 ps (``reports/model_corrections_*.txt``).

ECO A gives the base's figures and corrections. ECO B passes in the same way: its models read 0.04 to 0.06 ps below
sign-off at every check but ``rst_n``'s setup (+0.05, -0.22 and -0.04 ps), with the largest corrections away from the
resets at 2.06, 2.15 and 1.98 ps, ``presetn`` at 69.17, 51.19 and 41.66 ps and ``rst_n`` at 222.47, 169.79 and
141.21 ps at SS, TT and FF. ECO A took 21 minutes and ECO B 23, side by side on two CPUs each. All three revisions'
hand-off SDC still reads back within 0.0 ps.

Three bad inputs were tried, each in its own copy under ``build/views_x/``:

* the SPEF of section Sign-off's extraction with every capacitance raised by 3%, built again with the correction: the
  SS comparison fails (``signoff SS: FAIL``), with the flat views 3.58 ps and the model 3.63 ps off at
  ``apb_paddr[4]`` setup and ``apb_paddr[2] hold SS: model 128.33 is better than 127.81``. The model follows the
  flat views of the bad SPEF, and both miss sign-off;
* ``VIEWS_BOUND_PORTS`` empty, so that ``presetn`` is corrected as a plain input: ``corrections beyond 3 ps: presetn
  setup arcs +66.73 ps``, and the SS model is removed. ``rst_n`` passes that case, because its port figure comes
  from the ready outputs, which is why its bound is compared apart;
* ``VIEWS_MODEL_GUARD_PS=-0.3``, which aims every correction 0.3 ps above the flat timing: ``signoff SS: FAIL``,
  starting with ``apb_paddr[2] hold SS: model 128.11 is better than 127.81``.

Not run: the current layouts of the base, ECO A, ECO B and ECO C, because no finished sign-off run of them was
there to compare with (``build/signoff/tree_aggregator-REVISION`` held none while this was done). The shift mode
still has no model. No chip-level tool has read the corrected models, and they were not timed with other drivers or
loads than the block's, where only the layout tool's slopes stand behind them.
