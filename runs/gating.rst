===================================
Runs L24 and L25: the gated netlist
===================================

These runs took the clock-gated RTL through the flow. Run L24 built the
register gating alone (RTL 9f83bec, flow of af377a3) at 3 threads to global
route. Run L25 built the register and SRAM gating with the pin table, the
post capture strip and the constraints read again at each stage (commit
e61ecb0) at 6 threads through the final stage, and sign-off then ran on its
build.

Run L24
=======

L24 placed at -77.7 ps, and the clock tree stage began its repair at
-150.4 ps and ended it at -52.2 ps, against -48.9 ps and +31.3 ps in F10.
Global route read -59.9 ps at its first pass and -22.8 ps after its repair.
Its worst path runs from the bucket table of PRQ bank 2 to the address of
the entry store of PRQ bank 0, and it lost most of its time in the clocks
(global route, SS, times in ps):

============================== ========
Point                          Arrival
============================== ========
Launching bucket table clock   306.4
Capturing entry store clock    184.2
Mean of the registers          252.7
============================== ========

The tree script of release 1.2 hung each SRAM clock pin on a leaf that the
clock port feeds through buffers alone. With 255 register gates, most leaves
near the bank columns lie behind a gate, so the pins were hung from far
leaves or from nets two levels up, and 122 ps of skew stood against this
path. The SRAM gating's tree script hangs each gate on a nearby leaf, a
leaf's parent or the nearest leaf's grandparent, chosen by the arrival at
the SRAM pin behind it.

Run L25
=======

L25 met timing at every stage, and the routed ECO found nothing to repair.
Figures are listed below, against F10 of release 1.2 (setup at SS, hold at
FF, in ps).

================================ ============ ============
Figure                           F10          L25
================================ ============ ============
Tree stage, setup after repair   +10.5        +7.4
Global route, first pass         -11.2        -5.6
Global route, after repair       +19.6        +20.2
Routed, before the ECO           +35.2 / +9.7 +36.0 / +12.4
Hold buffers added by the ECO    2,296        0
Hold buffers in all              8,022        7,182
Overflow, first pass / repaired  2,601/2,028  2,476/2,131
Router markers                   0            0
================================ ============ ============

At the tree stage the 16 SRAM gates have a delay of 33.7 to 35.3 ps, and
the SRAM clock pins arrive between 216.7 and 282.3 ps against a register
mean of 260.8 ps at SS. ``make gate_enables`` on L25's tree database reads a
worst enable slack of +42.1 ps over the 271 gates, at the line gates of the
UMQ bucket cache, fed from the fill flop.

``make routing_budget`` on L25's placement puts 795 nets through channel
0's south mouth, against 632 in F10 and 469 usable tracks. Every other
boundary keeps within its usable tracks, as in F10. No floorplan change was
tried, so the global route's overflow stays in the pending list.

Sign-off on L25's build passed 28 checks and failed two. The ``rebuilt``
check failed on the Liberty and SDC views, which commit 48f0461 then
rebuilt from this build, and ``record`` failed on release 1.2's record.
Its main figures are listed below.

============================== ==============
Figure                         L25
============================== ==============
Setup, SS                      +45.9 ps
Hold, FF / SS                  +10.7 / +31.3 ps
Power on the workload          66.4 mW
Clock and sequential groups    5.9 + 7.1 mW
Macro group less fixed powers  12.8 mW
Static drop, VDD / VSS         1.26% / 1.23%
Clock tree check, SS           284.4 ps insertion, 62.3 ps skew
Mutants                        28 of 30, 18 of 20
============================== ==============

The clock tree check's skew of 62.3 ps lies between the entry store of PRQ
bank 0, the earliest SRAM pin, and a post pipe register. It stays within
the 80 ps bound, but it is wider than F10's 39.1 ps.
