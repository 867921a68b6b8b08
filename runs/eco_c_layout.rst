ECO C layout
============

ECO C makes the rounding of the weighted products a setting of software (CONTROL bit 1, ROUNDING) and is laid out
as a change of wiring only on ECO B's routed database. ``flow/eco_c.tcl`` rewires spare cells of the base and the
29 rounding inputs that ECO A's tie-high cells drove. The ECO notes list the spare cells by function.

First layout: the rounding inputs missed setup
----------------------------------------------

The first layout drove each pass's rounding inputs from its last delay register through a buffer and an inverter,
one inverter on all 13 share inputs. Sign-off (``--only``) gave:

::

    FAIL  slack        44 of 45 items passed
            fail setup/func/SS: -0.12061 ns (at least 0), spare_22_flop_clk/QN to
            u_aggregation_core.u_downward_pass.g_lane[0].u_lane.share_x[7]$_DFF_P_/D; 132 of 20385 endpoints miss
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 16 pins over; worst ...g_lane[1].u_lane.u_share/_493_/B 0.3699 ns (at most 0.32)

The path shows why. The rounding row enters the product's sum at bit 7, and its carry ripples through the rest of
the product in the same cycle, about 0.7 ns at SS. The spare flop sits on a free clock leaf that arrives 50 ps after
the pass's gated leaves, its inverting output is slow, and the inverter took 149 ps at 0.32 ns of slew. Clusters of
four inputs with an inverter each still missed by 88 ps, and one flop for each cluster, with no gate, by 208 ps,
because four products of a downward cluster lay up to 120 um apart and the flop's output reached 0.6 ns of slew.

Fix
---

The rounding needs a register beside each product whose output drives the input with no gate between. The RTL's
last delay register before the products now holds the complement, so that the scan flop's inverting output is the
rounding itself, and the layout clones that register beside each of the 24 products. The base keeps a spare flop
with its tie cell at each product's tied rounding input for this (run record *Spare cells in the base*); 21 of the
24 clones landed on those flops and three on nearby group flops. A buffer beside the last plain delay register
drives the clones' D inputs.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup, SS
     - Hold, FF
     - Slew
   * - buffer and inverter to the inputs
     - -120.6 ps (132 endpoints)
     - +9.0 ps
     - 16 pins over
   * - a flop for each cluster of four
     - -207.9 ps (107 endpoints)
     - +9.0 ps
     - 12 pins over
   * - a clone beside each product
     - +56.0 ps
     - +9.7 ps
     - none over

Change and masks
----------------

The stage uses 60 spare cells (24 ``clk`` flops as clones, 11 more ``clk`` flops, one ``pclk`` flop, 4 ``AOI22``, 10
inverters, 3 ``NAND2``, 2 ``NAND3``, ``NOR2``, ``NOR3`` and 3 ``BUFx4f``). It adds, removes, moves and resizes no
cell, and sign-off's frozen check held ports, pins, pin order, outline, clock tree, placement and base layers with no
exception. ``make mask-layers`` against ECO B's DEF:

::

    mask layers: 147 nets rewired, 0 components added, removed or changed
      M1       135 nets    V1       135 nets
      M2       147 nets    V2       125 nets
      M3       125 nets    V3        90 nets
      M4        90 nets    V4        62 nets
      M5        62 nets    V5        32 nets
      M6        32 nets    V6        14 nets
      M7        14 nets

So the stepping needs new masks for every metal layer from M1 to M7 and every via layer from V1 to V6, and no base
layer. Every rewired pin is reached on M1, and the nets that lost their wires (115 of them, among them long nets such
as the table enables and the port net of ``apb_pwdata[1]``) were routed again across all layers. The rest of the
147 are neighbours that the router moved. Keeping the upper layers would need the changed nets held to M1 to M4 and
the other nets' wiring held as it was; that was not tried.

What was not run
----------------

The gate-level bench of the final netlist, the whole sign-off and the own checks of ECO C ran in the release run
(run record *Whole sign-off of the three revisions*, section Release 1.2). No spare other than these 60 was tried.
