===========================================================
Run G1: check_drc on release 1.1's final database
===========================================================

Every detailed route of release 1.1 reports 1,314 violations that its count
leaves out, because they lie between fixed shapes, and the router's check
lists them. G1 ran that check on the final database of run F9 (commit 18ceaf6,
built at 6 threads), grouped the markers by rule, layer and place, and looked
for each marker in F9's GDS. Copies of F9's ``final.odb`` and
``tag_matcher.gds`` were put in ``build/release`` and the run was::

   make drc_classes THREADS=3 DRC_DB=build/release/final.odb DRC_GDS=build/release/tag_matcher.gds

``check_drc`` took 8 s at 3 threads, and the whole target 35 s, most of it
reading the GDS. The reports are in ``build/flow/reports``:
``drc_markers.rpt`` from the check, ``drc_classes.csv`` with the place of
each marker and ``drc_classes.rpt`` with the classes and the GDS counts.

Classes
=======

The check found 1,317 markers, the 1,314 left out of the route's count and
the three that the route counts. They fall into the two classes below. Both
lie at the three seams where the entry stores of neighbouring pairs stand
back to back: ``u_prq.g_bank[1]`` and ``[2]`` at x = 149.40 um,
``u_prq.g_bank[3]`` and ``u_umq.g_bank[0]`` at 192.82 um, and
``u_umq.g_bank[1]`` and ``[2]`` at 236.29 um, each from y = 21.6 to
105.6 um.

===== ============= ===== ================= ============================ ===== =============
Class Rule          Layer Place             Shapes                       Count In the GDS
===== ============= ===== ================= ============================ ===== =============
1     Metal Spacing M4    back-to-back seam supply bar of one store,     1,314 abstract-only
                                            obstruction of the other
2     Metal Spacing M4    back-to-back seam obstructions of both stores  3     abstract-only
===== ============= ===== ================= ============================ ===== =============

Class 1 holds 438 markers at each seam, one for each end of the 219 supply
bars on either side. No marker lies at an SRAM supply stack, at the end of
an M8 strap, among SRAM signal pins, in a standard cell or at a tap cell.
The same 1,317 markers are found on F9's grid-stage database
(``4_pdn.odb``), so the floorplan alone makes them. The report lines of the
first marker of each class are::

   violation type: Metal Spacing
   	srcs: net:VSS inst:u_prq.g_bank\[2\].u_bank.u_entry_ram.u_macro
   	bbox = (149.3500, 21.6000) - (149.4180, 21.6960) on Layer M4
   violation type: Metal Spacing
   	srcs: inst:u_prq.g_bank\[1\].u_bank.u_entry_ram.u_macro inst:u_prq.g_bank\[2\].u_bank.u_entry_ram.u_macro
   	bbox = (149.3980, 21.6000) - (149.4180, 105.6000) on Layer M4

The floorplan sets the four pairs side by side with no channel between
them, and each column is rounded to the 0.054 um site, which leaves 0.02 um
at each seam (*Message tag matcher: specification*, section Floorplan). The
entry store's abstract has supply bars on M4, 0.096 um wide, that end
0.048 um inside its edge, and an obstruction on M1 to M4 over the whole
macro. The kit's spacing table keeps M4 wider than 0.025 um at 0.072 um from
other M4. A bar end therefore lies 0.068 um from the neighbour's
obstruction (class 1), and the two obstructions lie 0.02 um apart (class 2).

Shapes in the GDS
=================

``flow/scripts/drc_drawn.py`` reads the GDS with KLayout and counts, for
every marker, the drawn shapes on the marker's layer that touch its box
(grown by 2 nm). A spacing marker spans the gap between its two shapes, so a
pair that is drawn shows two. No marker of either class has one::

   fakeram_256x128    0 shapes, 0 subcells
   Metal Spacing / M4 / seam of abutting macros (macro / supply): 1314 markers, 0 with two drawn shapes
   Metal Spacing / M4 / seam of abutting macros (macro / macro): 3 markers, 0 with two drawn shapes

Both classes are abstract-only. The GDS merge takes the standard cells from
the kit's four cell libraries (L, R, SL and SRAM threshold), and the
platform holds no layout of either SRAM model, so both memories stay empty
cells in the GDS. The supply bars and obstructions at the seams exist in the
LEF abstract alone. A window of 2 um around each seam, over the full height
of the stores, holds no drawn shape on M3, V3, M4 or V4 at all, and the
supply stacks of the entry stores stand 2.7 um or more from a seam. The
script was seen to find a drawn pair once, at a marker placed by hand
between two signal wires on M4 that are 0.024 um apart at (41.7, 40.2).

Mend
====

No class is in the GDS, so neither the grid nor the floorplan needs a mend
for the layout, and the bucket tables' stacks keep their four cuts on V4
and V6 to V8. The markers can be cleared from the router's check by parting
the back-to-back stores by at least 0.072 um. The change below moves the
west column of pairs 2 to 4 (``u_prq.g_bank[2]``, ``u_umq.g_bank[0]`` and
``u_umq.g_bank[2]``, with their bucket tables) one site east, which leaves
0.074 um at each seam and narrows those pairs' channels by one site.

.. code-block:: diff

   --- a/flow/settings.tcl
   +++ b/flow/settings.tcl
   @@ -66,6 +66,9 @@ set MACRO_CHANNEL             10.0
    set MACRO_HALO                1.0
   +# Entry stores of neighbouring pairs stand back to back. Their M4 obstructions
   +# are wide metal, which keeps 0.072 um from any other M4.
   +set MACRO_PAIR_GAP            0.072
    set MACRO_ENTRY               fakeram_256x128
   --- a/flow/scripts/floorplan.tcl
   +++ b/flow/scripts/floorplan.tcl
   @@ -77,6 +77,11 @@ foreach entry $columns index {0 1 2 3 4 5 6 7} {
        set column_x [expr {round($column_x / $site_width) * $site_width}]
   +    if {$index % 2 == 0 && $index > 0} {
   +        set least    [expr {ceil(($pair_east + $MACRO_PAIR_GAP) / $site_width - 1e-6) * $site_width}]
   +        set column_x [expr {max($column_x, $least)}]
   +    }
   +    set pair_east [expr {$column_x + $entry_width}]
        if {$index % 2} {

The floorplan and grid stages were rebuilt with it from F9's netlist
(``make floorplan THREADS=3``), and the check on that grid found no marker, as the table
below shows. The unchanged scripts rebuilt F9's ``4_pdn.odb`` bit for bit
first. Every SRAM kept its number of cuts on V4 to V8.

=========================== ========= ==================
Grid-stage database         Markers   Seam gap
=========================== ========= ==================
F9 (release 1.1)            1,317     0.020 um
With the pair gap           0         0.074 um
=========================== ========= ==================

The change is not committed. It touches M1 to M7: the rails on M1 and M2 in
the three channels, their stacks up to M9, the M8 strap ends beside the
moved columns, the rows, the tap cells and the keep-outs move by one site.
The placer reads all of these, so the placement changes. Run L15 parted the
pairs by two sites and placed worse, so this part of one site should be
judged on two placements, like the other floorplans, before it is taken.

Not checked
===========

The memories have no layout in the kit, so the seams were not checked
against a real SRAM's edge. The check also counts 7,912 line ends and 2,674
cuts where the router reads a rule more strictly than the kit's LEF. These
are not markers and were not classed. The places that the classifier knows
besides the seams (supply stacks, strap ends, SRAM pins, tap cells and
standard cells) were tried on six markers written by hand, not on a layout.
The grid's report of failed vias lists 109 or 110 obstructed stack places
on the M9 strap nearest each seam, in five of the six stores there. Each of
those stores still has stacks on two straps of each supply. This is not a
rule marker, and it was not followed further.
