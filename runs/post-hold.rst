=====================================================
Runs L22 and L23: post input hold and fixed pins
=====================================================

In run F10 the routed ECO read +9.7 ps of hold at FF on the post skid's
capture registers behind ``post_data[65]``, ``[61]`` and ``[64]``, under its
10 ps floor. Once it runs, it repairs every endpoint under its 15 ps margin,
and it added 2,296 hold buffers (5,726 before it, 8,022 after). The margin
stays at 15 ps, because a repair leaves its endpoints just above its own
margin at the router's extraction (*Message tag matcher: design review*,
H3a). These runs found why the post inputs lost their hold between global
route and detailed routing, and built F10's synthesized netlist (RTL
2d8cb82, copied from F10's build) to the routed ECO at 6 threads with the
pins taken from the pin table.

Cause
=====

F10's placement put the capture registers of the post data far from their
pins. The pins of ``post_data`` stand on the north edge between x = 172.1
and 184.3 um, and the placer pulled their registers toward the post pipe
and into the channel of the second PRQ pair, up to 130 um away (the
register of ``post_data[65]`` stands at x = 106.6 um, 71 um west of its pin).
Each port net then ran from the pin to an input buffer beside the register.
The estimates before detailed routing gave such a net about three times the
delay that extraction gave, so the hold repair at the clock tree and at
global route counted on wire delay that detailed routing took away. The
path of ``post_data[65]`` in F10's databases, at FF, is given below (times
in ps, the data path counted from the reference register's clock arrival).

================================== ========== ============ ==========
Part of the path                   Clock tree Global route Routed
================================== ========== ============ ==========
Port net, pin to input buffer      11.1       13.9         4.7
Input buffer (slew at its input)   27.3 (41)  29.1 (50)    22.3 (24)
Data path from the reference       56.7       59.9         44.4
Late capture less early reference  20.6       22.2         18.8
Hold slack                         +20.1      +21.7        +9.7
================================== ========== ============ ==========

The data path lost 15.5 ps between global route and routing, the clock
3.4 ps, and the slack 12.0 ps. The arrival skid, held to a strip beside its
pins, kept +18 to +19 ps at every stage.

A second, smaller fault lay in the input delays. Port budgets count from
the register nearest the mean clock arrival, and the constraints pick that
register when they are read (*Message tag matcher: specification*, section
Timing budgets). The global route and the routed ECO read the constraints
before any wire was estimated or extracted, so their port paths were timed
against a register some picoseconds off the mean, while sign-off reads them
on its own extraction. Read again on F10's global routes, ``post_data[85]`` falls
from +15.1 to +12.0 ps, and on F10's routed extraction ``post_data[65]``
falls from +9.7 to +8.2 ps.

Fix
===

The registers that take ``post_data`` straight from the pins, found from
the ports (90, the reserved bits 86 to 123 having none), are held to a
region 24 rows (6.48 um) deep under the post data pins and 4 um wider than
them on each side (``POST_CAPTURE_PORTS``, ``POST_STRIP_DEPTH`` and
``POST_STRIP_MARGIN`` in ``flow/settings.tcl``), as the arrival skid is
held beside its pins. No margin changed. Run L22 placed them so, with the
earlier global route and ECO scripts. Its post inputs kept their hold, but
its ECO read +11.5 ps of hold at FF against a reference register about
9 ps off the mean, and sign-off's timing check on L22 read +4.4 ps::

   hold/func/FF 0.004401 ns (at least 0), scan_in[2] to u_shadow_list.g_slot[8].key[46]$_DFF_P_/SI

The ECO with its constraints read again on the same extraction read +4.0 ps
on that path. The global route and the routed ECO now read the constraints
again after estimating or extracting, and the ECO reads its parasitics once
more for the output loads. Run L23 rebuilt L22 from the global route with
these scripts, and at commit bb3f313 the flow was run again from F10's
netlist in an empty flow folder, which gave the same placement and final
DEF (md5 1b64e3e9 and dc59adb0). Global route repaired the scan input path,
which is no longer among the 15 worst hold endpoints at FF once routed, and
the routed ECO found no endpoint under its floor::

   before repair: setup 28.7 ps, hold 12.4 ps, 0 slew faults, 0 clock pins over 75 ps, 0 router markers
   after repair: setup 28.7 ps, hold 12.4 ps, 0 slew faults, 0 clock pins over 75 ps, 0 router markers

Results
=======

The figures of F10 and of both runs are listed below. Hold at FF of the
flow is read with the constraints read on the extraction, as in L23's
scripts, and sign-off's figures come from its timing check alone
(``signoff run --only slack``).

=========================================== ============ ============ ============
Figure                                      F10          L22          L23
=========================================== ============ ============ ============
Placement setup, ``func`` at SS             -10.0 ps     -9.9 ps      -9.9 ps
Global route overflow, first pass           2,601        2,870        2,870
Global route overflow after repair          2,028        1,815        1,891
Global route setup after repair             +19.6 ps     +10.2 ps     +13.6 ps
Routed setup at SS, before the ECO          +35.2 ps     +19.3 ps     +28.7 ps
Routed hold at FF, before the ECO           +8.2 ps      +4.0 ps      +12.4 ps
Worst ``post_data`` hold at FF, routed      +8.2 ps      +16.6 ps     +20.2 ps
``post_valid`` hold at FF, routed           n/a          +11.5 ps     +22.6 ps
Hold buffers before the ECO                 5,726        not counted  5,162
Hold buffers the ECO adds                   2,296        0            0
Hold buffers, share of cell area            4.15%        n/a          2.84%
Routed setup at SS, after the ECO           +35.1 ps     +19.3 ps     +28.7 ps
Routed hold at FF, after the ECO            +15.5 ps     +11.5 ps     +12.4 ps
Sign-off setup                              +45.1 ps     +24.3 ps     +33.6 ps
Sign-off hold at FF                         +15.2 ps     +4.4 ps      +12.3 ps
Router markers                              0            0            0
=========================================== ============ ============ ============

F10's routed hold before the ECO is read again on its extraction with the
constraints read there (its ECO printed +9.7 ps), and L22's hold after the
ECO is the ECO's own figure with the constraints read before extraction.
The worst post data input of L23 is ``post_data[22]`` (+18.6 ps at global
route, +20.2 ps routed). The pin of ``post_valid`` stands alone at
x = 109.7 um, and its register lies outside the strip. The arrival inputs
read +22.7 ps. The worst hold at FF at sign-off is now a
scan link between two bucket write registers of UMQ banks 2 and 3::

   hold/func/FF 0.012297 ns (at least 0), u_umq.g_bank[2].u_bank.u_bucket_write.pending_data[6]$_DFF_P_/QN to u_umq.g_bank[3].u_bank.u_bucket_write.pending_data[3]$_DFF_P_/SI

The project's checks on L23's final database printed::

   PASS hold_area: 5162 hold buffers, 438.5 um2 of 15446.9 um2 standard-cell area, 2.84% (limit under 8%)
   PASS clock_tree: 16077 flop and SRAM clock pins within 350 ps insertion and 80 ps skew at both corners
   PASS clock_arrival: 16 SRAM clock pins and 275 port flops at both corners
   PASS vt_share: SLVT 22201, LVT 18479, RVT 70536 of 111216 cells, SLVT share 19.96% (limit 25%)

The clock tree report gives an insertion delay of 244.9 ps and a skew of
35.7 ps at SS. Setup fell against F10 by 11 ps at sign-off, on the bucket
table to entry store address paths and the post pipe's stage registers,
which the strip does not touch. Two placements of one floorplan differ by
up to 25 ps (*Runs L16 to L21: back-to-back entry stores*).

Pins
====

Both runs placed every port from ``flow/pin_table.txt``, which
``flow/scripts/pin_table.py`` generated from the LEF view of release 1.2.
The floorplan's 377 signal pins equal those of F10's floorplan shape for
shape, and ``make floorplan_check`` passed its new item::

   PASS pin_table              0 pins off their row of flow/pin_table.txt

The LEF view that ``make handoff`` wrote from L22's and from L23's final
database equals ``views/tag_matcher.lef`` of release 1.2 byte for byte. The
test case ``floorplan_pin_moved`` moves ``post_data[0]`` 0.096 um east on
a copy of the placement, and the check then failed::

   post_data[0] stands at {{M5 184416 187836 184440 187920}}, the table at {M5 184320 187836 184344 187920}
   FAIL pin_table              1 pins off their row of flow/pin_table.txt

Sign-off's faults check, run alone on L23's build, planted it with the
other two cases that run outside a release::

   floorplan_pin_moved pass the command exited with 2 and printed 'FAIL pin_table'

Not run or not checked
======================

Neither run went through the whole sign-off. Sign-off's electrical check
passed on L23's build (13 of 13 items), and its early run passed on L23's
placement. Its clock check, run with the electrical one, had not ended
after 28 minutes and was stopped, so the clock slew and the port register
window were not judged by it. Power, drop, DRC, LVS and the equivalence
proofs were not run, nor the cases that sign-off plants only at a
release. L22's hold buffers before its ECO were not counted,
because L23 rebuilt its later stages in the same folder. The clock tree
script, which another change of this release rewrites, reads the
constraints again after the tree on the placement estimate, and the final
report of ``flow/scripts/finish.tcl`` still reads them before extraction,
so its port figures can differ from sign-off's by a few picoseconds. The
netlist of release 1.3 was not built with these scripts.
