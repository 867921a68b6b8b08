First clock tree checks on the routed layout
============================================

The clock tree of the routed layout of commit d26a118 was checked against the clock-path slew limit of the
constraints (``set_max_transition -clock_path 70``), and its insertion delay and skew were read, by
``make -f scripts/clock.mk clock-slew clock-skew`` on four pinned CPUs. The final DEF of the flow was copied
to ``build/clock/layout`` first, so that a later flow run could not change it under the check:

.. code-block:: text

   make -j4 -f scripts/clock.mk CLOCK_LAYOUT=build/clock/layout CLOCK_WORK=build/clock/d26a118 clock-slew clock-skew

A run on the flow's own results folder, with the defaults, gave the same figures.

How the checks run
------------------

Both checks start from the final DEF alone. OpenROAD reads it, extracts the wires with OpenRCX and the
platform's rules, and writes a SPEF and a netlist of the same DEF. The platform's rules hold one RC corner,
so the one SPEF serves all three corners. OpenSTA then times each mode (``func`` and ``shift``) at each corner
(SS, TT and FF libraries of RVT, LVT and SLVT cells, with the macros' typical views) in a session of its own,
with the tree built and the clocks propagated, as sign-off does.

The slew check walks each clock from its port through every cell whose output stays on the clock, and reads
the worst rise or fall slew at every pin it meets: the port, the inputs and outputs of the tree buffers and
clock gates, and the clock pins of registers and macros. That is 9,317 pins for ``clk`` and 613 for ``pclk``.
Every pin that the timer puts on a clock must be on a walk, and every net of the walks must carry its
extracted wires, or the check fails. The limit is taken from the SDC as it is read, and
``CLOCK_SLEW_LIMIT_PS`` can only tighten it.

We need our own check because the timer does not apply the clock-path limit to propagated clocks. At the
tree pins its own slew report gives Liberty's limit instead:

.. code-block:: text

   Pin u_tree_order_0_u_macro_clock_feed_0_buffer/A ^
   max slew  320.00
   slew       41.89

This is consistent with sign-off's electrical check passing at 82.5 ps on the layout of f1eeade.

The skew check reads the rising edge's arrival at the ends of each clock's walk, midway between early and
late, and splits them into register and macro clock pins. It runs in the functional mode only. In shift mode
the clock gates' test enable is held at 1, and the timer then passes no rising edge through them.

Results
-------

========================  ==========================  ==========================  =========
Mode and corner           Worst pin of ``clk``        Worst pin of ``pclk``       Verdict
========================  ==========================  ==========================  =========
func and shift, SS        64.4 ps                     50.1 ps                     PASS
func and shift, TT        55.4 ps                     38.7 ps                     PASS
func and shift, FF        52.6 ps                     34.2 ps                     PASS
========================  ==========================  ==========================  =========

The worst ``clk`` pins at every corner are two loads of the tree net ``clknet_1_0_0_clk``: the first buffer
of the feeder chain of ``u_raw_cost_0`` and the tree buffer ``clkbuf_2_0_0_clk``. The worst ``pclk`` pins are
the inputs of its leaf buffers. Both modes read the same slews.

=============================================  ================  ================  ================
Functional mode                                SS                TT                FF
=============================================  ================  ================  ================
``clk`` register pins, mean arrival            243.6 ps          177.3 ps          141.1 ps
``clk`` register pins, earliest, latest        231.1, 259.5 ps   166.8, 192.8 ps   131.5, 158.6 ps
``clk`` skew over 8,664 register pins          28.4 ps           26.0 ps           27.1 ps
``clk`` macro pins (14), earliest, latest      161.4, 248.1 ps   120.3, 186.6 ps   97.7, 153.2 ps
``pclk`` register pins, mean arrival           78.7 ps           57.2 ps           45.7 ps
``pclk`` skew over 588 register pins           2.1 ps            2.2 ps            2.6 ps
=============================================  ================  ================  ================

At SS the macros are clocked from 82.2 ps before to 4.5 ps after the register mean. ``u_upward_result_1`` is
the earliest (161.4 ps) and ``u_tree_order_0`` the latest (248.1 ps).

The extraction matters at this margin. The same scripts on the flow's own SPEF and netlist read 66.5 ps at
the worst pin, a mean ``clk`` arrival of 248.4 ps and a skew of 32.0 ps at SS. Sign-off's figures for this
layout are 250.5 ps and 31.3 ps. OpenRCX with the platform's rules thus reads slews and arrivals 2 to 3% lower
than both, and the skew about 3 ps lower. The worst pin is 5.6 ps under the limit with OpenRCX and 3.5 ps
under it with the flow's extraction.

Bad inputs
----------

Each run below exited non-zero. The changed files were copies in ``build/clock``.

==============================================  ===================================================
Input                                           Result
==============================================  ===================================================
``CLOCK_SLEW_LIMIT_PS=60``, func at SS          FAIL, 4 ``clk`` pins over 60 ps, worst 64.4 ps
``clkbuf_leaf_10_clk`` as BUFx2 in the          FAIL, 31 ``clk`` pins over 70 ps, worst 116.1 ps at
netlist, original wires, func at SS             ``u_aggregation_core.u_cost_input.raw_wdata[58]``
``clkbuf_leaf_10_clk`` as BUFx2 in the DEF      FAIL, the wires miss the smaller cell's pins, so
                                                OpenRCX writes the net without its pins (RCX-0114)
                                                and the timer cannot read the SPEF
SPEF missing, both scripts                      FAIL, ``cannot read file``
One clock net taken out of the SPEF             FAIL, ``net of clkbuf_leaf_10_clk/Y has no or only
                                                part of its parasitics``
SDC without the clock-path limit                FAIL, ``the SDC sets no clock-path slew limit``
Skew check in shift mode                        FAIL, ``no arrival of the rising edge`` at the first
                                                register behind a clock gate
==============================================  ===================================================

Not checked
-----------

The macros have a typical view only, which stands in at every corner. Clock slew is checked against the
SDC's limit alone, and Liberty's own limits are left to sign-off. In an OpenROAD session that reads the DEF,
the extracted SPEF leaves 10,493 drivers unannotated and 1,215 partly so, because 8,643 instance names of the
product and share modules hold a ``/``. The timer therefore reads the netlist, where only 131 unconnected
outputs are left bare and no clock net is among them. Extraction took 19 s, and the nine timer sessions
2 min 14 s.
