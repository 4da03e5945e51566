=============================
Run F15: release 1.7
=============================

Faults at the ports
===================

Release 1.6 was driven through its ports against the requirements and the
interface at shadow depths of 12 and 18, and three faults came out. Each
was mended at its cause in the RTL, each has cases in the testbench that
fail on release 1.6's RTL (7074e1e) and pass on this one, and all three
went into one new layout.

=================================== ================================ ==================================
Fault                               Release 1.6                      Release 1.7
=================================== ================================ ==================================
Enable of a quiet communicator      refused at every attempt for     taken at the first attempt in
beside n streams of other returns   (1, 8) at D = 300 and (1, 8),    all ten sets
every P cycles, firmware's count    (1, 24), (4, 100), (16, 400) at
D cycles old                        D = 1,063
Head match behind a walk of 8 or    11 to 12 and 33 to 34 cycles     9 in every form
30 entries with 3 to 5 ``POST``
packets queued in the post skid
Head match behind a                 14, 19 and 41 cycles             9 in every form
``REMOVE_ENTRY`` of another bucket
walking 3, 8 or 30 entries
Posts of the PRQ rate windows of    2.293 and 2.440 cycles an        2.188 and 2.304
buckets of two and of the uniform   operation (release 1.5: 2.188
bank draw                           and 2.408)
=================================== ================================ ==================================

The failing lines on release 1.6's RTL were these::

   SET_COMM ... expected CFG_DONE ..., got CFG_MISS                                  (case 17, enable_beside_late_counts)
   head match behind a walk of 8 and 3 POSTs of its communicator: latency 11 edges, limit 9
   post pipe took 2.293 cycles per operation with PRQ second entries, buckets of two, stated 2.188

The enable was refused because the block kept the communicators of only the
last 32 taken returns and refused every enable whose count lagged by more
than 32. Each communicator row now keeps k, the taken count just after its
communicator's last return was taken (16 flops behind a clock gate of the
row), and a recent bit that an epoch of 4,096 taken results clears when the
count comes round to the row's epoch again. An enable is refused only while
a return of its own communicator is held in the block, its row is recent and
firmware's count lags by more than t - k, or that count lags by more than
61,440. The row is read for the operation at SECOND and kept for the one at
DECIDE, since the first form, which read it at DECIDE, missed the clock by
163 ps in synthesis's estimate. An assertion holds that a ``SET_COMM`` never
decides on another row.

A head match waited for any older packet still in the post skid and for
every configuration packet of another bucket. Each skid entry now keeps the
bank of its key, made as the packet is captured, and a sure match passes
skid packets by the rules of the stages with the bank in place of the
bucket. It also passes bucket reads of other buckets, entry reads of other
banks, and wildcard posts and removals of other buckets and communicators.
Without those waits a stall of one cycle left the arrival pipe a cycle
behind a full-rate stream, and release 1.6's head-match case took 10
cycles (finding N2a of *Message tag matcher: design review*). The arrival
skid now skips one ready phase after such a stall. That skip also brought
the posts of the rate windows back to release 1.5's figures, but slowed the
UMQ window of buckets of three from 2.398 to 2.461 (N3a), so it is made only
while the arrival pipe took a PRQ entry in the last four cycles. The cause
by which the arrivals' phase slowed the posts' write room was not traced
further.

Run L28: the rows of taken returns
==================================

The first form of the enable fix (commit f6ccfd4) was placed and globally
routed at 6 threads on its own. Its outline started at 57.1%, and the
floorplan check failed::

   FAIL utilization            57.1% at the start (target 54%)

The global route then overflowed by 3,132 tracks at its first pass (F14:
3,525) with a setup slack of +12.4 ps (F14: +9.7 ps), so the larger netlist
places and routes as well as release 1.6's. The 2,048 flops and 128 clock
gates of the rows find no room in a macro, so the miss stands in
``tb/pending`` as ``floorplan_utilization``, and the floorplan check now
reports a target listed there as MISS and fails on any other failure or on
a listed target that passes (seen on release 1.6's placement).

Build
=====

F15 built commit 5d5e9e5, the last commit of a stage input, with ``make
views`` at 6 threads in this checkout, in 5.5 minutes. Synthesis counted
94,908 cells (sign-off counts 94,892) and 18,497 registers, and the outline
starts at 57.1%. The LEF view equals release 1.6's byte for byte, so every
pin keeps its position. The routed ECO found nothing to repair::

   before repair: setup 29.5 ps, hold 12.4 ps, 0 slew faults, 0 clock pins over 75 ps, 0 router markers
   after repair: setup 29.5 ps, hold 12.4 ps, 0 slew faults, 0 clock pins over 75 ps, 0 router markers

The global route overflowed by 2,476 tracks at its first pass, 2,036 of
them on M6, and by 2,093 after its repair (F14: 3,525 and 2,922). Detailed
routing ended with no marker. The placement has md5 ccee2008 and the final
DEF f87928fa.

Project checks
==============

The project's checks printed::

   PASS clock_tree: 18513 flop and SRAM clock pins within 350 ps insertion and 80 ps skew at both corners
   PASS hold_area: 8260 hold buffers, 667.7 um2 of 17303.8 um2 standard-cell area, 3.86% (limit under 8%)
   PASS vt_share: SLVT 25896, LVT 18967, RVT 75698 of 120561 cells, SLVT share 21.48% (limit 25%)
   PASS scan_shift: 8 chains of 2312 2312 2312 2312 2312 2312 2312 2313 flops, 18497 in all, shift a random pattern whole
   PASS reset_state: outputs known for 16 cycles of reset and 2000 after; ready rose 261 cycles after release
   PASS port_timing: views and netlist agree within 2.0 ps on every port in both modes at SS and FF
   MISS utilization            57.1% at the start (target 54%)

The clock tree report gives an insertion delay of 277.0 ps and a skew of
34.4 ps at SS (178.5 and 27.3 ps at FF). The clock arrival, routing layer
and floorplan checks passed as well, the utilization as a listed miss.

Record run
==========

``make signoff SIGNOFF_FLAGS=--record`` at 1d2cb3a rebuilt the GDS and wrote
``runs/signoff.csv``. No commit landed in the checkout while it ran. It
ended::

   setup/func/SS 0.0361 ns, u_arrival_pipe.u_stages.commit_fresh$_SDFF_PP0_/QN to u_arrival_pipe.u_stages.result_data[81]$_DFF_P_/D
   hold/func/FF 0.011862 ns, u_comm_state.g_taken_row[102].row[8]$_DFF_P_/QN to u_arrival_pipe.u_stages.u_skid.capture_data[65]$_DFF_P_/SI
   drop/VDD 1.0557 % (at most 3)    drop/VSS 1.0763 % (at most 3)
   lines 99.813 %, 1600 of 1603 covered; not rtl/comm_state.sv:254, 255, 256    branches 99.81 %, 524 of 525 covered
   all 93.333 % (at least 85), 28 of 30 caught    control 90 % (at least 70), 18 of 20 caught
   total 65.13 mW on the run test=workload, mode func, corner TT
   SIGNOFF OPEN tag_matcher (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record

The uncovered lines are the epoch clear of the copy of a row that is read
for an operation at SECOND or DECIDE, which needs a post-pipe packet of the
communicator to stand there on the very cycle that the taken count enters
the row's epoch again; no case does that. The mutant check's four survivors
are answered by cases in run M10 (*Mutants*). The RTL check rests 25 of
its 57,462 compare points on random cycles (F14: 25 of 51,315). DRC read 111
of the die's 551 windows with no marker outside the stock rules. Power on
the workload is 65.1 mW, of which the macros take 45.3 mW (an estimate).

Release run
===========

At de43f0a, which adds the mutant cases of run M10 and documents but no
stage input, ``make signoff SIGNOFF_FLAGS=--release`` on the same build
rebuilt nothing and ended::

   setup/func/SS 0.0361 ns, u_arrival_pipe.u_stages.commit_fresh$_SDFF_PP0_/QN to u_arrival_pipe.u_stages.result_data[81]$_DFF_P_/D
   hold/func/FF 0.011862 ns, u_comm_state.g_taken_row[102].row[8]$_DFF_P_/QN to u_arrival_pipe.u_stages.u_skid.capture_data[65]$_DFF_P_/SI
   all 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
   control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   PASS  faults       15 of 15 items passed, 363 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF FAIL tag_matcher (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, levels

A release allows no open item, so the eight rate goals fail it, and every
other check passed. Coverage reads 99.8% of lines and of branches, with the
copied row's epoch clear left. Power on the workload is 65.1 mW, of which the
macros take 45.3 mW.

CI ran beside the release run at nice 19 on a clean clone of de43f0a with an
empty HOME and passed seven of seven jobs in 28.7 minutes, with the
placement equal to F15's (md5 ccee2008) and the mutant check catching 30 of
30 and 20 of 20.

The figures against release 1.6 are given below.

==================================== ============ ============ ==============
Figure                               F14 (1.6)    F15 (1.7)    Bound
==================================== ============ ============ ==============
Setup at sign-off, SS                +22.4 ps     +36.1 ps     +15 ps
Routed setup before the ECO          +19.6 ps     +29.5 ps     0 ps
Hold at FF                           +11.8 ps     +11.9 ps     +10 ps
Static drop, VDD and VSS             1.23%, 1.08% 1.06%, 1.08% 2.4%
Insertion delay, SS                  290.9 ps     277.0 ps     350 ps
Skew, SS                             57.7 ps      34.4 ps      80 ps
Hold buffers                         3.65%        3.86%        8%
SLVT share                           22.01%       21.48%       25%
Power on the workload, TT            64.5 mW      65.1 mW      72 mW
Synthesized cells                    89,889       94,892       n/a
Standard-cell area                   16,150 um2   17,304 um2   n/a
Starting utilization                 55.1%        57.1%        54 +/- 1.5%
Overflow, first pass / repaired      3,525/2,922  2,476/2,093  0
==================================== ============ ============ ==============
