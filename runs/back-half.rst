===================================================
Runs B1 to B3: clock tree, routing and routed ECO
===================================================

The back half of the flow (clock tree, global and detailed routing, the
routed ECO and the GDS) was first run on copies of placed databases while the
RTL was still being closed, to learn its run time, the shape of the clock tree
and the number of hold buffers at full size.

B1: placement of run P4 (fca43fb)
=================================

The whole back half took 16.5 minutes at 4 threads (clock tree 7, routing 5,
ECO 2, finish and GDS 2.5). The tree met its targets at once (insertion
258.4 ps and skew 46.9 ps at SS, SRAM clock pins 4.3 ps before to 15.3 ps
after the mean, the ``arr_ready`` flop 18.1 ps early), and 4,206 hold buffers
took 2.21% of the cell area. Setup stayed at -313.6 ps, which is the RTL's
miss carried through. A partial sign-off run on this layout failed
``electrical`` on 39 slew misses of the scan enable tree::

   fail slew/func/SS: 39 pins over; worst scan_enable_buffer37211/A 0.4358 ns (at most 0.32)

The constant that case analysis puts on ``scan_en`` in ``func`` hid the tree
from repair. The flow now frees ``scan_en`` around the design repair and the
routed ECO, and repairs that tree on its own (commits febeccb and 295aefe).

B2 and B3: placements of the timing runs
========================================

Two later runs, on a placement of c413de1 (B2) and on one of d44dc2b with
uncommitted edits of the timing work (B3), showed how setup moves
through the back half. Figures are ``func`` at SS, extracted after routing.

====================== ============ ============
Stage                  B2           B3
====================== ============ ============
Placed WNS (ps)        not recorded -81
After the tree (est.)  -34.7        +11.5
Global route (est.)    -43.1        -143.9
Routed, before ECO     -19.9        -95.3
After the ECO          -14.8        -59.8
Hold WNS (ps)          +10.6        +10.6
Hold buffer share      3.02%        2.75%
====================== ============ ============

In B3 the global-route estimate put the SRAM clock pins up to 60 ps late,
which extraction does not confirm, and setup repair at global route spent
its effort on that. A trial without repair at global route read -318 ps after
routing, so the repair stays. The worst path of B3 ran from an entry store's
``rd_out`` through about 25 cells into the walker's parity flag, which the RTL
later took off that cycle (run T14).
