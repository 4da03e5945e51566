=============================
Run F16: release 1.8
=============================

Fault at the ports
==================

Release 1.7 was driven through its ports against the requirements and the
interface at shadow depths of 12 and 18. A head match still waited for a
whole walk of the post pipe when three or more packets that it may pass
stood behind the walk, so that one of them was still in the post skid as
the arrival reached DECIDE. The fault was mended at its cause in the RTL,
its cases fail on release 1.7's RTL (5d5e9e5) and pass on this one, and the
fix went into one new layout.

The figures below are the arrival's result in cycles after its header,
behind a walk of 8 or 30 entries with three to five packets of one kind
waiting behind the walk.

=============================================== ================ ===========
Packets behind the walk                         Release 1.7      Release 1.8
=============================================== ================ ===========
Exact ``POST`` to other buckets of the          11 to 12,        9
arrival's PRQ bank, of its communicator or      33 to 34
another
``READ_BUCKET`` of another bank                 11 to 12,        9
                                                33 to 34
``READ_ENTRY`` of another bank                  11 to 17,        9
                                                33 to 39
=============================================== ================ ===========

The failing lines on release 1.7's RTL were these, 26 in all::

   head match behind a walk of 8 and 3 POSTs of its communicator to its bank: latency 11 edges, limit 9
   head match behind a walk of 30 and 5 READ_ENTRYs of bank 2: latency 39 edges, limit 9
   head match behind an arrival walking 24 entries: latency 34 edges beside POSTs of its communicator, 33 beside another's

A skid entry kept only the bank of its packet's key, so an exact ``POST``
of any bucket of the arrival's bank held the arrival, and the skid turned
every ``READ_BUCKET`` and ``READ_ENTRY`` into a packet that holds any
arrival. Each skid entry now keeps the bank and bucket that the stages give
its packet, from one package function that the post pipe's decode uses
too, and the arrival's order wait judges skid packets by the same kinds and
tests as packets in the stages. The post skid keeps 24 more flops. An
arrival in the arrival skid still holds post-pipe operations of its bank.

Run L29: the first form
=======================

The skid fix alone (commit bb6f9e0) was laid out with ``make views`` at 6
threads. With it, five exact ``POST`` packets of the arrival's communicator
behind a walk of 8 entries still held the arrival for 10 cycles::

   head match behind a walk of 8 and 5 POSTs of its communicator to its bank: latency 10 edges, limit 9

The first of those packets committed its append into the arrival's PRQ bank
on the cycle that the arrival reached DECIDE. The sure-match flag is made a
cycle ahead, so any such commit dropped the pass for that cycle, and the
other packets, of the arrival's communicator, then held it. A head match
can only change by a commit that writes its bucket word or creates, links
or removes an entry that it has read, so only such a commit now drops its
pass (commit 619c052). The same narrower drop for second-entry matches
slowed the one-bank PRQ window of the workload run from 7.081 and 5.784 to
7.135 and 5.964 cycles an operation, so a second-entry match still drops
its pass at every commit into its bank. Scratch copies without the drop for
head matches, or without any drop, tripped the stage logic's assertion on a
pass without a sure match in the latency and exceptions runs.

L29's route and ECO met timing, and sign-off's timing check alone read
+15.6 ps of setup at SS and +15.3 ps of hold at FF. Its global route
overflowed by 3,256 tracks at its first pass and by 2,753 after repair.

Build
=====

F16 built commit 619c052, the last commit of a stage input, with ``make
views`` at 6 threads in this checkout, in 13.2 minutes. Synthesis counted
95,458 cells (sign-off counts 95,442) and 18,522 registers, and the outline
starts at 57.3%. The LEF view equals release 1.7's byte for byte, so every
pin keeps its position. The routed ECO repaired hold alone::

   before repair: setup 35.0 ps, hold 8.5 ps, 0 slew faults, 0 clock pins over 75 ps, 0 router markers
   after repair: setup 34.9 ps, hold 15.4 ps, 0 slew faults, 0 clock pins over 75 ps, 0 router markers

The global route overflowed by 4,347 tracks at its first pass, 3,599 of
them on M6, and by 3,621 after its repair (F15: 2,476 and 2,093, L29: 3,256
and 2,753). Two placements of one floorplan have differed by up to 1,622
tracks before (runs L18 to L21), and detailed routing again ended with no
marker. The placement has md5 250b2209 and the final DEF 758732b3.

Project checks
==============

The project's checks printed::

   PASS clock_tree: 18538 flop and SRAM clock pins within 350 ps insertion and 80 ps skew at both corners, see build/flow/checks/clock_tree.rpt
   PASS hold_area: 11121 hold buffers, 903.1 um2 of 17768.9 um2 standard-cell area, 5.08% (limit under 8%)
   PASS vt_share: SLVT 27355, LVT 19152, RVT 79529 of 126036 cells, SLVT share 21.70% (limit 25%)
   PASS scan_shift: 8 chains of 2315 2315 2315 2316 2315 2315 2315 2316 flops, 18522 in all, shift a random pattern whole
   PASS reset_state: outputs known for 16 cycles of reset and 2000 after; ready rose 261 cycles after release
   PASS port_timing: views and netlist agree within 2.0 ps on every port in both modes at SS and FF
   MISS utilization            57.3% at the start (target 54%)

The clock tree report gives an insertion delay of 286.1 ps and a skew of
53.5 ps at SS (188.0 and 37.4 ps at FF). The hold buffers grew from 8,260
to 11,121 against F15, and the skew from 34.4 to 53.5 ps. The clock
arrival, routing layer and floorplan checks passed as well, the
utilization as a listed miss.

Record run
==========

``make signoff SIGNOFF_FLAGS=--record`` at f0ff15c wrote
``runs/signoff.csv`` in 86.5 minutes. No commit landed in the checkout
while it ran. Its setup slack at SS is +44.2 ps and its hold slack at FF
+13.2 ps, and it ended::

   PASS  mutants      2 of 2 items passed, 4838 s
           note: survivor 102 (control): rtl/op_stages.sv:970: 'op.valid & op.search' inverted in 'op.valid & op.search & clean', in the logic of u_arrival_pipe.u_stages.head_match
   PASS  faults       7 of 7 items passed, 72 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN tag_matcher (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record

The mutant check caught 30 of 30 and 19 of 20. Case
``head_match_behind_walking_arrival`` answers the survivor (*Mutants*, run
M12). The RTL check rests 25 of its 57,537 compare points on random cycles
(F15: 25 of 57,462). DRC read 111 of the die's 551 windows with no marker
outside the stock rules.

Release run
===========

At 90041a9, which adds case ``head_match_behind_walking_arrival`` but no
stage input, ``make signoff SIGNOFF_FLAGS=--release`` on the same build
rebuilt nothing and ended in 94.4 minutes, beside CI at the lowest
priority::

   setup/func/SS 0.044199 ns, u_prq.g_bank[0].u_bank.u_bucket_ram.u_macro/rd_out[1] to u_prq.g_bank[3].u_bank.u_entry_ram.u_macro/addr_in[4]
   hold/func/FF 0.013217 ns, arr_data[64] to u_arrival_pipe.u_stages.u_skid.capture_data[64]$_DFF_P_/D
   drop/VDD 1.2607 % (at most 3)    drop/VSS 1.0771 % (at most 3)
   all 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
   control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   ERROR faults       14 of 15 items passed, 100 s
           error stage_enter_on_hold: the command fails without the fault: FAIL proof_bucket_gate: task bmc ended ERROR after 3 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF FAIL tag_matcher (not signed off): 29 passed; failed: goals, faults; not applicable: frozen, antenna, levels

A release allows no open item, so the eight rate goals fail it. The fault
check failed as well. Its fault ``stage_enter_on_hold`` is judged by the
bucket-gate proof, whose harness holds two copies of the post pipe and
still declared the ports ``queue_bank`` and ``other_queue_bank`` that
bb6f9e0 had widened and renamed, so the bounded check stopped with an error
before the fault was planted. The project's ``make proofs`` had not been
run on the new RTL, and the fault is planted only at a release, so the
record run did not meet it. Commit 01c5ccc declares the new ports and
compares the kept places of both copies, and ``make proofs`` then passed
both proofs (the bucket-gate proof in 377 s). On a scratch copy with the
fault's patch applied, ``make proof_bucket_gate PROOF_JOBS=2`` printed
``FAIL proof_bucket_gate: task bmc ended FAIL after 61 s``, the line that
the fault expects. These two runs were made by hand, not by sign-off. No
release run has been made after the mend, so the fault check stays failed
on record.

Every other check passed. Coverage reads 99.8% of lines and of branches,
with the copied row's epoch clear left. The clock slew at TT is 36.1 ps,
the port register window 15.1 ps at FF, and hold at SS +34.1 ps. Power on
the workload is 65.4 mW, of which the macros take 45.3 mW (an estimate).

CI ran beside the release run at nice 19 on a clean clone of 90041a9 with
an empty HOME and passed seven of seven jobs in 35.8 minutes, with the
placement equal to F16's (md5 250b2209) and the mutant check catching 30 of
30 and 20 of 20.

The figures against release 1.7 are given below.

==================================== ============ ============ ==============
Figure                               F15 (1.7)    F16 (1.8)    Bound
==================================== ============ ============ ==============
Setup at sign-off, SS                +36.1 ps     +44.2 ps     +15 ps
Routed setup before the ECO          +29.5 ps     +35.0 ps     0 ps
Hold at FF                           +11.9 ps     +13.2 ps     +10 ps
Static drop, VDD and VSS             1.06%, 1.08% 1.26%, 1.08% 2.4%
Insertion delay, SS                  277.0 ps     286.1 ps     350 ps
Skew, SS                             34.4 ps      53.5 ps      80 ps
Hold buffers                         3.86%        5.08%        8%
SLVT share                           21.48%       21.70%       25%
Power on the workload, TT            65.1 mW      65.4 mW      72 mW
Synthesized cells                    94,892       95,442       n/a
Standard-cell area                   17,304 um2   17,769 um2   n/a
Starting utilization                 57.1%        57.3%        54 +/- 1.5%
Overflow, first pass / repaired      2,476/2,093  4,347/3,621  0
==================================== ============ ============ ==============
