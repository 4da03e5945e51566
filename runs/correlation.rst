=================================================
Run X1: flow and sign-off timing of F6 compared
=================================================

The flow times its routed design on the router's own extraction, and sign-off
times the same layout on OpenROAD's extraction with the kit's via
resistances. Both read the platform's rules file, and both apply the same
constraints. On F4 and F5 the flow had read the entry store address paths
3 to 4 ps better than sign-off, which decided both runs. Run X1 compared the
two sides on F6's routed layout, whose ``final.def`` is the one sign-off read
byte for byte, and found the cause in how the two extractors place coupling
capacitance along a wire.

Method
======

Each SPEF file was timed by each timer. The router opened the flow's
``final.odb`` as the flow opens its stages, and ``openroad`` opened
sign-off's database with sign-off's library list, ``func.sdc``, propagated
clocks and on-chip variation. The flow's own figure came out as the flow
computes it (worst setup 0.02 ps, printed as 0.0 by ``make finish``, and
0.36 ps at UMQ entry store 3, reported as 0.4). ``openroad`` with sign-off's
file repeated sign-off's slack on all 1,162 endpoints within 60 ps to
0.001 ns. Sign-off's extraction was repeated in ``openroad`` and gave its
SPEF byte for byte, apart from the date. The ECO's last extraction
(``eco_after.spef``) holds the same figures as the flow's final one on every
net of the paths.

Three variants then separated the causes, all timed in ``openroad``:

- sign-off's extraction without the cut resistances,
- each SPEF with every coupling capacitance made ground capacitance and split
  in half between its node and the node ahead of it towards the driver, as
  sign-off's extraction already splits a segment's ground capacitance,
- the flow's file with the clock nets taken from the split sign-off file.

``checks/spef_nets.py`` gives, for a list of nets with a driver and a load
pin, each net's total resistance, ground and coupling capacitance, the
resistance from driver to load and the Elmore delay with couplings grounded,
in any number of SPEF files. It exits 1 on a missing net or a broken wire,
and did so on a list with a net that does not exist.

The three paths
===============

The paths are sign-off's three worst entry store address endpoints in
``func`` at SS. Path A runs from the post pipe's ``second_due`` into UMQ
entry store 3 (``addr_in[7]``), path B from the arrival pipe's
``second_stay`` into PRQ entry store 1 (``addr_in[4]``), and path C from PRQ
entry store 0 (``rd_out[5]``) into PRQ entry store 2 (``addr_in[6]``). Each
path was timed through the same pins on both sides. The table below gives,
in ps, the flow's figure (router, flow's SPEF) against sign-off's
(``openroad``, sign-off's SPEF).

============================== ======= ======= ====== ======= ======= ====== ======= ======= ======
Item                           A flow  A s-o   Diff.  B flow  B s-o   Diff.  C flow  C s-o   Diff.
============================== ======= ======= ====== ======= ======= ====== ======= ======= ======
Clock arrival at launch        255.05  257.24  +2.19  247.55  254.55  +7.00  258.15  263.14  +4.99
Clock to output                53.72   53.29   -0.43  48.10   47.77   -0.33  239.80  239.80  0.00
Cell delays after launch       638.39  632.99  -5.40  646.97  642.36  -4.61  435.66  428.74  -6.92
Net delays                     125.17  132.13  +6.96  125.81  133.64  +7.83  148.13  153.01  +4.88
Data arrival                   1072.35 1075.69 +3.34  1068.43 1078.32 +9.89  1081.73 1084.72 +2.99
Clock arrival at capture       204.77  210.03  +5.26  209.18  214.80  +5.62  221.12  224.25  +3.13
Clock reconvergence pessimism  8.95    9.30    +0.35  8.95    9.30    +0.35  8.95    9.30    +0.35
Slew at ``addr_in``            22.19   22.05   -0.14  26.06   27.08   +1.02  35.88   36.08   +0.20
Slack                          2.38    4.64    +2.26  10.70   6.79    -3.91  9.34    9.84    +0.50
============================== ======= ======= ====== ======= ======= ====== ======= ======= ======

The rest is the same on both sides: 30 ps of setup uncertainty, a setup time
of 50.0 ps at the SRAM pin, and derates of 1.05 on late cell and net delays
and 1.10 on the SRAM cells. With the derates taken out, both timers gained
55 ps and kept the same gap between them. Sign-off lists the RVT views
first and reads a copy of the sequential views without the clock gates'
``when`` conditions, and the flow lists LVT first. Timed with the flow's
list, sign-off's figures stayed the same to 0.01 ps.

On path A the flow's own worst path into ``addr_in[7]`` is another one
(through ``remap30772``), at 0.36 ps in the flow and 6.52 ps in sign-off.

The slack difference of each path splits into the four parts below, in ps.
A negative part is one that sign-off reads worse than the flow.

========================================= ====== ====== ======
Part                                      A      B      C
========================================= ====== ====== ======
Timer (``openroad`` against the router)   +0.55  +0.37  +0.01
Coupling put at one end of each segment   -4.40  -3.97  -5.00
Capacitance and resistance of clock nets  +3.34  -0.55  -1.59
Capacitance and resistance of data nets   +2.77  +0.24  +7.08
Total                                     +2.26  -3.91  +0.50
========================================= ====== ====== ======

The nets below moved most on the three paths. Each cell gives the flow's
figure, then sign-off's. Resistance is from driver to load, the Elmore delay
grounds the couplings, and the last two columns are the net's delay and that
of the gate that drives it.

======== ==== =========== ============= ============= =============== =============== ===============
Net      Path R (ohm)     Cg (fF)       Cc (fF)       Elmore (ps)     Net (ps)        Gate (ps)
======== ==== =========== ============= ============= =============== =============== ===============
net20649 A    740 / 746   3.19 / 2.48   5.07 / 6.20   3.20 / 4.99     6.25 / 7.73     10.91 / 10.31
net5010  A    3235 / 3272 18.84 / 12.18 20.73 / 27.03 64.13 / 65.44   66.15 / 67.24   15.76 / 15.43
_041829_ B    1813 / 1827 10.34 / 6.77  16.03 / 19.90 24.17 / 27.54   26.53 / 29.86   39.16 / 37.27
net20678 B    789 / 796   5.54 / 7.53   0.33 / 0.57   2.39 / 3.40     3.90 / 4.84     8.66 / 9.86
_016561_ C    4302 / 4334 20.23 / 14.18 23.51 / 28.48 105.30 / 108.25 120.85 / 124.03 239.80 / 239.80
======== ==== =========== ============= ============= =============== =============== ===============

Cause
=====

Sign-off's extraction keeps a straight wire segment as one resistor, splits
its ground capacitance between the two ends and puts all of its coupling
capacitance on one end, here the far one from the driver. On ``net20649`` of
path A it holds one 568 ohm segment with 6.15 fF of coupling on its far node,
where the flow's file has the same wire in twelve pieces of about 47 ohm with
the coupling spread along them. Without crosstalk analysis the timer grounds
every coupling, so sign-off sees the load later along the wire. Over the 75
net stages of the three paths the total capacitance and the resistance differ
by 1.2% each, yet sign-off's Elmore delays add up to 326.4 ps against 306.4 ps
in the flow. With the couplings split in half they add up to 305.2 ps. The
nets therefore read 4.9 to 7.8 ps slower per path in sign-off, and the gates
driving them 4.6 to 6.9 ps faster, because they see less of the load. The net
effect is 4.0 to 5.0 ps against the flow on the three paths, and 0.9 to 5.0 ps
at each of the 64 entry store address pins. It is largest on these paths
because they are bound by long wires across the bank field.

The amounts of capacitance differ as well, in both directions. The flow's file
has 39% more ground and 27% less coupling capacitance on the path nets, nearly
the same sum, and 11% more capacitance on the clock nets as a whole. Where the
capture branch of the clock tree gains more in sign-off than the launch
branch, as on path A and at every UMQ entry store, sign-off reads the path
better, and where the launch branch gains more, as at PRQ entry stores 0 to 3,
it reads it worse. On F6 this leaves the PRQ entry stores 0 to 2, which
``second_stay`` launches into, 1.6 to 3.8 ps worse in sign-off than in the
flow, and the UMQ entry stores 5 to 6 ps better. F4 and F5 failed on PRQ entry
stores 1 and 2, which matches the first group.

The table below gives the mean slack difference, sign-off's less the flow's,
over the eight address pins of each entry store, with its parts, in ps.

=========== ====== ====== ======== ============ ===========
Entry store Total  Timer  Coupling Clock nets   Data nets
=========== ====== ====== ======== ============ ===========
PRQ 0       -1.57  +0.25  -4.06    -0.34        +2.57
PRQ 1       -3.79  +0.24  -3.77    -0.43        +0.18
PRQ 2       -1.88  -0.06  -3.69    -1.99        +3.85
PRQ 3       +6.29  +0.68  -0.96    -3.03        +9.60
UMQ 0       +6.11  +0.16  -3.58    +3.13        +6.40
UMQ 1       +5.92  +0.32  -3.65    +3.22        +6.03
UMQ 2       +5.66  +0.27  -2.64    +2.67        +5.36
UMQ 3       +5.11  +0.83  -4.38    +2.94        +5.72
=========== ====== ====== ======== ============ ===========

The via resistances are not the cause. Both files hold them: the path nets'
driver-to-load resistance is 38.8 kohm in the flow's file and 39.3 kohm in
sign-off's, against 28.4 kohm when sign-off's extraction leaves the cuts
out, which reads the three paths 26 to 28 ps better.

Proposed routed repair margin
=============================

The routed repair works to a setup margin of 0 today and should work to 7 ps.
The coupling placement alone costs sign-off up to 5.0 ps at an entry store
address pin, and it never goes the flow's way. The amounts add or take away a
few ps depending on the clock branches. Over the 596 endpoints within 30 ps of
failing in the flow, sign-off falls short of the flow by at most 6.55 ps
(``u_prq.port_valid_q[2]``, launched by ``second_stay``), and by 5.97 ps at an
entry store address pin (PRQ entry store 2, ``addr_in[4]``). The coupling
placement's 5.0 ps and the 2.0 ps that the clock nets take from PRQ entry
store 2 give the same figure. 7 ps covers these and stays below the 10 ps that
made F4's repair worse. The margin applies to every endpoint, and sign-off
reads most register endpoints about 9 ps better than the flow, so the repair
will also work on paths that do not need it.

Not checked
===========

- The 7 ps margin has not been run through the routed ECO, so its effect on
  the repair's rounds, hold and router markers is unknown.
- Only setup in ``func`` at SS on F6 was compared. Hold at FF, the shift
  mode and the layouts of F4 and F5 were not, although sign-off uses one
  extraction for every corner.
- The split files are a model of a distributed coupling, not an extraction.
- Why the two extractors differ in ground and coupling capacitance and on
  the clock nets was not traced, and the router's extraction options
  (coupling threshold, neighbour reach, context depth, resistor limit) were
  not tried.
- Crosstalk was not analysed, and neither side times coupling as crosstalk.
