First whole sign-off
====================

We ran the whole sign-off, ``signoff run signoff/tree_aggregator.toml``, twice on routed layouts, with a few short
runs of single checks in between. The first run took the layout of d26a118 (commit 16ae40c). The second took a
clean clone of c358bd6, rebuilt with ``make synth`` and ``make flow-finish``, and ran with ``--record``, which
wrote ``runs/signoff.csv``. Both runs used eight cores and took about 20 minutes, most of it in DRC and mutants.

.. image:: layout_first_route.png
   :width: 100%

The picture shows the routed layout of d26a118 (``runs/layout_first_route.rst``). The layout of c358bd6 differs
from it only by the RTL fixes below.

First run
---------

Three checks failed:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1]
   FAIL  crossings    1 of 3 items passed
           fail unlisted/func: 288 crossings with no [[crossing]] entry: u_aggregation_core.u_sequencer.core_busy (clk)
           to u_status_crossing.u_core_busy_sync.stages[0] (pclk), u_apb_registers.held_table[9] (pclk) to
           u_table_crossing.pending_table[9] (clk), ...
           fail reset/rst_n: presetn to u_apb_registers.apb_prdata[0]: stage 1 of 2 (u_apb_registers.apb_prdata[0])
           must feed one flip-flop of its own clock and nothing else, ...
   ERROR record       runs/signoff.csv has no row for tree_aggregator-base

The byte offset of an APB address is unread by design, so it is listed under ``[[allow]]`` with its reason. The
crossings were not yet listed in the configuration: the four synchronized single bits, the held similarity table
and the held tree statistics now have entries. The reset failure was real. The port ``apb_pready`` falls with the
synchronizer's output, which asserts with ``presetn`` through its asynchronous clear, and the APB transfer logic read
that port, so the raw reset reached every APB register's data input. We gave the synchronized APB reset one more
register, as on the core side, and let the transfer logic read the registered ready. The next crossings run then
found the same pattern at ``luma_input``, whose beat counter took a beat on the gated ``luma_ready``; it now takes
the beat on its registered ready too. After these changes crossings and structure passed on their own.

Second run
----------

.. code-block:: text

   PASS  crossings    6 of 6 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD over its 34 pin shapes on M7; VSS over its 34 pin shapes on M7
   PASS  drc          3 of 3 items passed
           note: the deck ran on 111 of the die's 555 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS tree_aggregator-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock was not applicable because the clone had no locked limits beside it; the project's own run compares them
and passes. The project's own checks on the same layout (``make signoff`` runs them after the command) passed: the
scan shift simulation through all eight chains (9,249 flops), the four-state reset check, the SLVT share (8.72% of
49,394 cells), the floorplan and scan check, and the clock slew check at SS, TT and FF in both modes.

===================================  =====================  =====================
Figure                               First run (16ae40c)    Second run (c358bd6)
===================================  =====================  =====================
Setup slack, worst mode and corner   +56.8 ps (func, SS)    +41.0 ps (func, SS)
Hold slack, worst mode and corner    +8.7 ps (FF)           +8.0 ps (FF)
Power in the workload (TT)           85.6 mW                86.1 mW (65.6 mW macros)
Static IR drop                       not read               1.65% (11.6 mV)
Lines and branches covered           passed                 99.9%, 99.4%
Mutants caught (all, control)        passed                 90%, 95%
Router and DRC violations            0                      0
Synthesized cells                    42,771                 42,643
Placed cells (no taps or fill)       50,650                 49,394
Die                                  53,061 um2             364.608 x 145.530 um, 53,061 um2
===================================  =====================  =====================

Clock figures of the second layout, from ``make clock-slew clock-skew``:

=======================================  ==============  ==============  ==============
Figure                                   SS              TT              FF
=======================================  ==============  ==============  ==============
Worst ``clk`` tree pin slew (limit 70)   62.8 ps         44.6 ps         41.7 ps
``clk`` mean insertion at registers      248.9 ps        180.5 ps        143.1 ps
``clk`` skew over 8,664 registers        27.7 ps         23.3 ps         22.1 ps
Macro clock pins from the register mean  -87.6, -3.7 ps  -62.6, +1.3 ps  -48.7, +4.4 ps
=======================================  ==============  ==============  ==============

The slew check read 9,479 clock tree pins of ``clk`` and 642 of ``pclk`` in each mode and corner.

RTL freeze
----------

The RTL of c358bd6 is frozen. Its outline, from the 47% starting utilization of that netlist, is a die of
364.608 x 145.530 um (53,061 um2) with a core of 360.288 x 141.21 um (50,876 um2), inset by 2.16 um. From now on
``flow/config.mk`` gives this outline, and an RTL change needs a reason from a report, a review or a failing test,
written in its commit.

Not checked or left open
------------------------

- The IR drop is fed over the whole M7 supply pins. The integration notes place the feed points at the crossings
  with the chip's M8 straps at the M7 strap pitch, which is close to that, but the run names no feed points of its
  own.
- DRC ran on a fifth of the die's windows, as the command does for a die of this size.
- The SRAMs have typical timing views only, so every path that touches them, and their power, is an estimate.
- Both ECO revisions are not built.
