IR drop from the chip's M8 crossings
====================================

The first sign-off fed VDD and VSS over all 34 M7 strap pins of each rail, which spreads the supply along the whole
length of every strap and says little about the drop that the block will see on the chip. The integration notes
place the chip's feed where its own M8 straps cross the block's M7 straps, so the sign-off configuration now takes
those crossings as its supply sources.

Feed points
-----------

The chip's M8 straps run west to east over the block, one of each rail every 10.8 um (VDD on 2.7 um and VSS on
8.1 um of each period, counted from the block's lower edge), 1.6 um wide. ``scripts/feed_points.py`` reads the
block's M7 stripes from the routed DEF and writes one point per crossing, at the centre line of the M7 strap, into
``signoff/feed_points.toml`` (generated; ``make feed-points`` writes it again). A point stands for a via array of
0.544 x 1.6 um, so feeding at its centre is slightly pessimistic.

========  ==============  ==========
Rail      M7 straps       Crossings
========  ==============  ==========
VDD       34              476
VSS       34              442
========  ==============  ==========

Result
------

Run: ``signoff run signoff/tree_aggregator.toml --only power,ir`` on the base layout rebuilt from commit 4383f80
(the RTL of c358bd6), at TT with the sustained workload's activity, 86.1 mW of which 65.6 mW is in the macros.

::

   PASS  ir           2 of 2 items passed, 504 s
         note: static, with ideal supplies: VDD at the 476 points of power.sources; VSS at the 442 points of power.sources

========  ========================  ========================
Rail      Fed over the M7 pins      Fed at the M8 crossings
========  ========================  ========================
VDD       1.65% (11.6 mV)           1.78% (12.4 mV)
VSS       not recorded              1.76% (12.3 mV)
========  ========================  ========================

Both rails stay well within the 3% that the specification gives the block alone, so the grid keeps its straps
(M5 and M6 at 5.4 um, M7 at 10.8 um). The drop from the chip's bumps down to its M8 straps comes on top, and the
integration notes give the chip the rest of its budget.

Not checked
-----------

The M8 straps themselves, their vias to M7 and the chip's bumps are not part of this run, and current density is
not judged. The macros' power is the figure that the requirements give for each macro, so the drop is an estimate.
A coarser M8 grid on the chip would raise the drop: the run was not repeated at other pitches.
