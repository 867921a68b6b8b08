DRC coverage of the final base layout
=====================================

The sign-off's drc check cuts the die into 37 x 15 windows of about 9.9 x 9.7 um and runs the deck on 111 of them,
drawn anew with ``--seed``. The first whole sign-off read a fifth of the die, so we drew six more samples of the
final base layout and counted the distinct windows that the seven runs read together.

Runs
----

The layout is the base built from commit aa8f869 (the flow with the macro clock lead of 75 ps, chains stitched by
clock gate domain and the clip cells kept). The whole sign-off of the clean clone read the default draw, and six
runs of ``signoff run signoff/tree_aggregator.toml --only drc --seed N`` (N = 1 to 6, six cores each, about ten
minutes a run) read the others, on a build whose final DEF has the same checksum as the clone's.
``scripts/drc_windows.py`` reads the window GDS files that each run leaves in its ``drc`` folder and places each
window by the centre of its M1 shapes::

   drc_windows: .../tree_aggregator-base: 111 windows read, 111 new, 111 of 555 so far
   drc_windows: build/signoff/drc_seed1: 111 windows read, 63 new, 174 of 555 so far
   drc_windows: build/signoff/drc_seed2: 111 windows read, 42 new, 216 of 555 so far
   drc_windows: build/signoff/drc_seed3: 111 windows read, 25 new, 241 of 555 so far
   drc_windows: build/signoff/drc_seed4: 111 windows read, 16 new, 257 of 555 so far
   drc_windows: build/signoff/drc_seed5: 111 windows read, 9 new, 266 of 555 so far
   drc_windows: build/signoff/drc_seed6: 111 windows read, 13 new, 279 of 555 so far
   drc_windows: 279 of 555 windows read (50%)

Every run passed with no judged violation::

   PASS  drc          3 of 3 items passed, 592 s
         note: the deck ran on 111 of the die's 555 windows; --seed draws others
         note: 37038 markers lie in 15 rules that stock blocks break too, and are not judged

The draws overlap far more than uniform draws would (the sixth added 13 windows), so they favour part of the die.
77 windows lie wholly inside a macro, which the check takes as a black box with its LEF pins, so 279 of the 478
others (58%) have been read. The unjudged markers are the stock rules that the check names; the largest groups in
the first seed were V4.M5.AUX.2 (13,560), V2.M3.AUX.2 (6,505), V5.M6.AUX.2 (5,386), LIG.S.4-5 (4,216) and M1.S.2
(4,204).

Not checked
-----------

276 windows were never drawn, among them the 77 over the macros, whose layout the check does not have. The window
of each GDS file is placed by its M1 shapes, which was not compared with the check's own list of windows. The ECO
revisions were read only by the default draw of their own whole runs.
