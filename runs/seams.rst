==================================================
Runs L16 to L21: back-to-back entry stores
==================================================

Release 1.1 left three router markers on M4 along the seams where the entry
stores of neighbouring pairs stand back to back, and 1,314 violations that
detailed routing does not count. Run G1 (*Run G1: check_drc on release 1.1's
final database*) put all of them at those seams, between the abstracts'
obstructions and supply bars, 0.02 um apart because each column is rounded
to the site grid. These runs chose the form of the seams. Every run used 6
threads, the flow's default, and the figures are the flow's own: setup in
``func`` at SS after detailed placement and at global route, and overflow in
tracks over the global router's adjusted capacity.

Abutted stores (L16, L17)
=========================

L16 and L17 placed the west store of each later pair exactly on its
neighbour's edge, off the site grid, on the netlist of release 1.1 (RTL
c88944f) at densities 0.50 and 0.55. The form was dropped before it was
routed, because G1 then showed that the supply bars end 0.048 um inside
the store's edge. Abutted, a bar end lies 0.048 um from the neighbour's
obstruction, under the 0.072 um that the kit keeps wide M4 from other M4,
so every bar end would still be marked. Their figures are kept below for
the spread that placement alone gives.

The deadlock case of the testbench (*Run M3: second-entry matches and the
write buffer*) then changed the RTL (commit 2d8cb82), and the floorplans were
compared again on its netlist, as the plan asks for any netlist change.

Parted stores on the new netlist (L18 to L21)
=============================================

The parted form moves the east pair of each seam to the first site that
leaves ``MACRO_PAIR_GAP`` (0.072 um), which gives 0.074 um at all three
seams (u_prq.g_bank[2], u_umq.g_bank[0] and u_umq.g_bank[2] move one site
east with their bucket tables). L18 and L19 kept release 1.1's seams, L20
and L21 took the parted form, each at the two densities named before the
runs, 0.50 (the flow's) and 0.55. The netlist of 2d8cb82 has 90,303 cells
and 16,061 registers. The results are listed below.

==== ============ ======= ========= ========== ========= ========== =========
Run  Seams        Density Placement First GR   GR, first After      GR after
                          (ps)      overflow   (ps)      repair     repair
                                                                    (ps)
==== ============ ======= ========= ========== ========= ========== =========
L16  abutted      0.50    -6.2      2,604      -52.8     2,535      +8.8
L17  abutted      0.55    +12.8     2,330      -3.8      1,981      +27.7
L18  0.02 um      0.50    -9.5      1,108      -8.7      1,103      +16.6
L19  0.02 um      0.55    -34.3     2,730      -49.4     2,456      +13.3
L20  0.074 um     0.50    -10.0     2,601      -11.2     2,028      +19.6
L21  0.074 um     0.55    -22.2     2,523      -19.3     2,330      +12.8
==== ============ ======= ========= ========== ========= ========== =========

L16 and L17 built RTL c88944f, the others 2d8cb82. After the global
router's repair the parted form reads +19.6 and +12.8 ps against +16.6 and
+13.3 ps, and its first-pass overflow of 2,601 and 2,523 tracks lies between
the old form's 1,108 and 2,730. Two placements of one form differ by up to
1,622 tracks and 25 ps, so the seams move neither figure beyond what
placement alone moves. As before, the overflow is almost all on M6 (2,186
of L20's 2,601 tracks), in the band's lowest rows above the first PRQ
columns and in the corridor::

   M6              901657        404502           44.86%             2 /  0 / 2186
   Total          6438601       2006000           31.16%             6 /  3 / 2601

The parted form was taken, because it is the only one that leaves no
marker, and L20, at the flow's density, was routed.

Routed (L20)
============

Detailed routing of L20 ended with no marker and without the line that
reports violations left out of the count. The router's check on the final
database (``make drc_classes``) found none::

   0 markers in 0 classes

The routed design read +35.2 ps of setup but +9.7 ps of hold at FF, under
the 10 ps that sign-off is to read. The worst three endpoints were the post
skid's capture registers behind ``post_data[65]``, ``[61]`` and ``[64]``,
input paths that detailed routing had shortened. The routed ECO ran only on
a negative slack, so it left them. It now also runs under
``ECO_HOLD_FLOOR`` (10 ps), and repeated on the same route it gave the
figures below.

=============================== =========== ===========
Figure (flow, after extraction) Before ECO  After ECO
=============================== =========== ===========
Setup, ``func`` at SS           +35.2 ps    +35.1 ps
Hold at FF                      +9.7 ps     +15.5 ps
Hold at SS                      +30.1 ps    +41.9 ps
Router markers                  0           0
=============================== =========== ===========

Not run or not checked
======================

The placements at density 0.55 were not routed, nor L18 at 0.50, so the
seams were not compared after detailed routing. The abutted form was not
routed. L16 and L17 were built from a working tree, in which only the seams
differed from commit b564867.
