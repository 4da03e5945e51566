======================================
Run D1: DRC windows of release 1.4
======================================

Sign-off's ``drc`` check cuts the die of 281.88 x 187.92 um into a grid of
29 x 19 windows of about 10 um, 551 in all, and runs the deck on 111 of
them. The draw is ranked by the signal wiring in each window, so dense
windows come up often and windows with little wiring rarely. ``--seed``
draws another set. Run D1 ran the check alone on the build of release 1.4
(run F12, final DEF md5 76bb51fa) under seeds 1 to 5, one run at a time at
3 cores, each with its own output folder::

   signoff run signoff/tag_matcher.toml --only drc --seed N -j 3 --out DIR

The check writes the windows that it reads as clips, ``window<N>.gds`` in
its ``drc`` folder. A clip holds every shape that touches its window whole,
and the shapes of one tap cell, so ``flow/scripts/drc_windows.py`` places
each clip on the grid by the square that holds most of its small shapes
and fails when fewer than half of them lie near one square. On a folder
whose only clip is the whole die it failed as it should (1.4% near one
square). It ran as::

   $PYTHON_EXE flow/scripts/drc_windows.py --gds build/flow/tag_matcher.gds \
       --out windows.txt build/signoff/tag_matcher/drc SEED_DIRS...

The windows read are listed below.

======== ============ ======== ============ ============== ============
Seed     Time (s)     Drawn    New windows  Read so far    Markers
======== ============ ======== ============ ============== ============
default  3,315 [#]_   111      111          111            0
1        2,822        111      69           180            0
2        2,441        111      60           240            0
3        2,181        111      49           289            0
4        2,452        111      27           316            0
5        2,572        111      18           334            0
======== ============ ======== ============ ============== ============

.. [#] Inside the record run of F12, beside the other checks. The release
   run drew the same 111 windows.

Every run passed its three items, with no marker outside the rules that
stock blocks break too. Those stock markers numbered 63,929 to 67,938 a
run, in the same 18 rules as in release 1.3, led by ``V5.M6.AUX.2``,
``V7.M8.AUX.2``, ``V2.M3.AUX.2`` and ``M8.W.2``.

Open items
==========

334 of the 551 windows have been read, and 217 have not. Each further seed
adds fewer new windows (69, 60, 49, 27 and 18), because the draw keeps returning to the dense
ones, and a run takes 36 to 47 minutes, so reading every window this way
would take many more runs than were made. Because the draw is ranked by
wiring, the windows left are those with the least signal wiring. Where
they lie on the die was not mapped. The windows of release 1.3's
layout were read only in its own runs, and this layout differs from it.
