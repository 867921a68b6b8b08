Hold repair of the compact derivative
=====================================

Release 1.5's compact layout carried 1,601 hold buffers, 500 more than release 1.4's, and 770 of them sat on the read
paths out of the accumulator (488) and the first upward result memory (282). By ``make -f scripts/hold.mk
hold-buffers HOLD_VARIANT=compact`` on the release build, every one of these paths meets the 10 ps margin at FF and SS,
in both modes and in the layout constraints, without its buffer (the worst at SS is 36.3 ps without and 98.4 ps with,
on ``accum_word[124]``).

Cause
-----

Nearly all of them came from the repair at global route, which found 47 ends below the margin and still added 1,100
buffers (the clock tree stage added 262 and placement 31):

.. code-block:: text

   [INFO RSZ-0046] Found 47 endpoints with hold violations.
       1 |       0 |     387 |            0 |    +0.1% |  -2.595 |  -2.595 | ...u_cost_input.beat_data\[31\]$_DFF_P_/D
       9 |     138 |     960 |            0 |    +0.3% |   7.810 |   0.000 | ...u_lane.cost_x\[0\]$_DFF_P_/SI
   final |     191 |    1100 |            0 |    +0.4% |  10.140 |   0.000 | ...u_lane.remainder_y\[14\]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 1100 hold buffers.

Timed on the same database with global-route parasitics before that repair, the closest path out of the accumulator
had +22.1 ps at SS and the closest out of the first upward result memory +25.8 ps, both above the margin. The layout
tool's hold repair also pads ends that meet the margin narrowly, and these read paths are the closest in the block
at SS, because each memory's clock comes about 80 ps ahead of the registers that it feeds and its typical view stands
in at SS. The padding is the layout tool's own default. Its option to repair only the ends that miss the margin is set
for the compact derivative at the clock tree and global route (``tools/hold_repair.tcl``, commits ``44161b3`` and
``9f90204``). The base keeps the stock repair, because its routed database is where the ECOs start, and the base, ECO
A, B and C final DEFs built with the new flow are byte for byte those of release 1.5 (MD5 2b5b5d35, 5cf704e2,
c7fb07f9, d66bcabf).

Result
------

The compact layout was built again by ``make compact`` (final DEF MD5 4f840742, the same in a second build from a
separate clone). The figures of sign-off come from ``signoff run signoff/tree_aggregator_compact.toml --only
size,placement,routing,power,slack,constrained,exceptions,clocks --record`` into ``build/signoff/compact-record``,
those of release 1.5 from its release run.

=====================================  =============  ===========
Figure                                 Release 1.5    New repair
=====================================  =============  ===========
Hold buffers inserted: place, CTS, GRT 31, 262, 1,100 31, 257, 46
Hold buffers in the layout             1,601          542
  out of a macro (met without)         770 (770)      0
  at input ports (needed)              368 (340)      259 (232)
  on scan links (needed)               197 (153)      131 (115)
  between registers (needed)           208 (1)        97 (1)
  into macros, reset, test, untimed    58             55
Placed cells (no taps, fill, decap)    48,467         47,408
Setup at SS (sign-off)                 +51.4 ps       +53.5 ps
Hold (sign-off)                        +9.4 ps        +8.0 ps
Power at TT, sustained workload        65.25 mW       65.15 mW
Wire                                   377,540 um     376,990 um
=====================================  =============  ===========

The hold slack at sign-off fell by 1.4 ps, because the ends that met the margin at global route are no longer
padded beyond it, and it stays above the 0 ps that the limits ask. The macro clock taps follow the same rule, and
the leads in the hold count's macro table moved by at most 0.7 ps. The 181 buffers that still meet the margin without them were added at placement and at the clock
tree, where the repair judges by placement parasitics.

Not done: the base was not laid out with the same setting, because any change of the base's layout would start the
ECOs again. By the same count on its final DEF (MD5 2b5b5d35), 187 of its 822 hold buffers meet the margin without
them: 85 between registers, 76 into macros, 17 on scan links, 6 at input ports and 3 on test controls.
