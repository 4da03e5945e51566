=====================================================
Runs L1 to L15: routing room, grid and floorplan
=====================================================

These runs followed release 1.0. They settled the second read beside the
banks, the SRAM stacks and the floorplan in that order, each judged at
placement and global route before anything was routed. L1 rebuilt release
1.0 as it stands. L2 to L4 kept its RTL, and L5 onward built the RTL in
which the second read is decided beside the banks (commit c88944f). Every run
used 3 to 6 threads, and the figures are the flow's own: setup in ``func`` at
SS after detailed placement and after global route, overflow in tracks over
the global router's adjusted capacity (adjustment 0.25 on M2 to M7).

Release 1.0 rebuilt (L1)
========================

L1 built e9dcdfa from an empty build folder at 8 threads and repeated F8:
placement -24.2 ps, global route -111.7 ps after its repair, the routed
repair from -63.6 ps to 0.0 ps, hold at FF +5.7 ps and the same three router
markers. The first global route overflowed by 3,533 tracks, 3,274 of them on
M6, and the congestion map puts nearly all of it over the PRQ entry stores,
from the core's south edge to 80 um up::

   M6              900881        454082           50.40%             2 /  0 / 3274
   Total          6439410       2104055           32.67%             6 /  3 / 3533

``make routing_budget`` counts the nets that cross each boundary of the
field. Over the first PRQ column 1,525 nets lie wholly within the field's
height and cross it, where M6 is the only horizontal layer and has 1,788
free tracks, or 1,341 after the adjustment. The entry stores' read data
leave their macros at the bottom 37 um of each column, and the channels open
only to the north, so that traffic has no other way west.

The same layout's static drop, taken from sign-off's ``ir`` run (power and
ir on L1's final DEF), is 20.4 mV at UMQ 3's bucket table. Sign-off injects
a macro's current at its centre on each stacked M4 bar. Each bucket table
hangs from one strap of each supply through 13 stacks, each carrying
0.46 mA, and across the eight bucket tables the drop follows about
14 mV plus 2.1 mV for every micron of M4 bar between the strap and the
macro's centre (3.0 um at UMQ 3, 0.4 um at UMQ 2, which drops 15.0 mV). The
14 mV is the stack, about 30 ohm, of which the single cut of V5 is 11.8 ohm
and the two-cut V4 and V6 to V8 the rest.

Floorplans on the release 1.0 netlist (L2 to L4)
================================================

L2 stood the field on a corridor of about 20 um, so that every channel opens
at both ends and read data can leave southward. The first global route fell
to 2,067 tracks of overflow. L3 added the result output region and lowered
the capacity reserve over the macros with region adjustments, which the
global router applies on top of the layer adjustment, so that the capacity
fell and the overflow rose to 6,768 tracks. That form was dropped. L4 split
each column with a second corridor of 10.8 um between the entry store and
its bucket table and placed at -40.0 ps with 2,754 ns of TNS, because the
bucket word's way to the entry address now crosses the split. It was
stopped at placement.

The second read beside the banks (L5, L6)
=========================================

With the RTL of c88944f (90,471 cells, 16,061 registers) on release 1.0's
floorplan and grid, L5 placed at -19.8 ps. The path from one store's read
through the compare to another store's address is gone from the worst
classes, which now start at the pipes' stage registers and end at the
entry-store address through the arbitration mux. L6 put that netlist on the
corridor floorplan (19.44 um, a whole number of 2.16 um steps, so that macro
pins stay on the M4 track grid) with the M8 mesh, and placed at +1.1 ps.
Its first global route overflowed by 1,051 tracks and read -9.4 ps, and
+12.0 ps after its repair.

SRAM stacks (L7 to L10)
=======================

Halving the M9 pitch to 4 um would have put every bucket table under two
straps of each supply and doubled its stacks. L7 to L10 built that grid on
both floorplans, and the overflow rose by 2,000 to 3,000 tracks on each,
because every added strap column brings a stack on every rail, whose pads
block M3 to M7 in the gcells it crosses. The form was dropped for stacks of
four cuts along the bar at the bucket tables only, which pdngen lays on V4
and V6 to V8 (V5 keeps the kit's single cut). That brings the bucket stack
from about 30 to 20 ohm. The pads grow to 0.37 to 0.40 um along the bar and
stay 0.03 to 0.05 um tall, so they take M5 and M7 tracks under the strap and
no M6 track.

Floorplans on the settled netlist and grid (L11 to L14)
=======================================================

The two floorplans were compared on the RTL of c88944f, the grid with the
wider bucket stacks and the M8 mesh, the result output region and the hold
margins of 15 ps, with two placements each named before the runs: the
flow's target density of 0.50 and a density of 0.55. The results are listed
below.

==== ========= ======= ========== ========== ========== ========== ==========
Run  Floorplan Density Placement  First GR   GR, first  After      GR after
                       (ps)       overflow   (ps)       repair     repair (ps)
==== ========= ======= ========== ========== ========== ========== ==========
L11  release   0.50    -28.8      3,082      -523.8     4,880      -327.7
     1.0
L12  release   0.55    -14.9      4,785      -115.6     5,233      -280.1
     1.0
L13  corridor  0.50    +14.1      972        -20.9      1,030      +13.6
L14  corridor  0.55    -21.6      2,092      -14.3      1,792      +11.9
==== ========= ======= ========== ========== ========== ========== ==========

The placements of one floorplan differ by up to 36 ps, but the corridor
leaves between a third and a fifth of the overflow of release 1.0's
floorplan on either placement, and its global route stays within 35 ps of
placement before the repair and within 1 ps after it (L13). The budget of
L13 at the boundaries of the field, from ``make routing_budget``, is given in
*Message tag matcher: specification*, section Routing budget. The remaining
overflow lies in the corridor under the PRQ columns and along the band's
lowest 15 um, where the channels' north mouths open, almost all of it on
M6.

L13 was routed. Detailed routing ended with the three markers between
entry stores that stand back to back 0.02 um apart, and the routed design
read +23.9 ps of setup and +11.5 ps of hold at FF before the ECO, so the
ECO repaired nothing.

Back-to-back entry stores (L15)
===============================

L15 parted the back-to-back pairs by two sites (0.108 um) to clear the three
markers, and changed nothing else. The macros moved by up to 0.3 um, and the
placement came out differently: -13.4 ps after placement, 2,051 tracks of
overflow and -59.3 ps at the first global route, and +5.1 ps after its
repair, against L13's +14.1 ps, 972 tracks, -20.9 ps and +13.6 ps. The
release keeps L13's floorplan and its three markers, which sign-off's
routing check does not count, and the gap is left for a later floorplan
change that is measured on two placements like the others.

Not run or not checked
======================

The placements at density
0.55 were not routed. L2 placed its macros off the M4 track grid, which is
why L6 onward use 19.44 um.
