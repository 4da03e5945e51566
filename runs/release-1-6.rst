=============================
Run F14: release 1.6
=============================

Faults at the ports
===================

Release 1.5 was driven through its ports against the requirements and the
interface at shadow depths of 12 and 18, and two faults came out that its
own fixes had left. Each was mended at its cause in the RTL, each has cases
in the testbench that fail on release 1.5's RTL (d62609a) and pass
on this one, and both went into one new layout.

=================================== ================================ ==================================
Fault                               Release 1.5                      Release 1.6
=================================== ================================ ==================================
Enable of a communicator with no    refused at every attempt for     taken at the first attempt in
traffic of its own, beside n other  n = 1 (P = 8, 12), n = 4         every stream set
disabled communicators returning    (P = 40) and n = 16 (P = 100)
one arrival every P cycles
Head match behind a walk of 3, 8    12, 17 and 39 cycles             9 in every form
and 30 entries, with the walk's
PRQ bank full or a ``POST`` or
``READ_COMM`` held behind it
=================================== ================================ ==================================

The failing lines on release 1.5's RTL were these::

   SET_COMM ... expected CFG_DONE ..., got CFG_MISS                      (enable beside an unseen return, cycle 887)
   head match behind held walk 0 of 3: latency 12 edges, limit 9
   scenario: arrival comm 80 ... expected to give ARR_MATCH, model gives ARR_EXCEPTION  (cycle 9357)

The enable was refused because the block compared firmware's count with
its count of every ``COMM_DISABLED`` exception, so any return of any
communicator between firmware's count and the decision refused it. A head
match passed only the walking ``POST`` itself, and only while that
``POST``'s PRQ bank had room, so it still waited for the packets held
behind the walk and for a walk that could end as ``BANK_FULL``.

The fixes: the block counts the ``COMM_DISABLED`` results taken at the
result port, where firmware counts them, and keeps the communicators of the
last 32 in a shift register; the result stage compares the communicator
with every result that it still holds. An enable is refused only while the
communicator's flag is set and one of its own returns is held or was taken
after firmware's count, or while that count lags by more than 32 results.
A sure match passes exact ``POST`` packets of other buckets, ``READ_COMM``
and ``SET_COMM`` of other communicators and ``WRITE_SEQ`` wherever they
stand in the post pipe's stages, and the interface states the visible
effect: an exception of such a ``POST`` of the arrival's communicator
disables it after the arrival, which keeps its match, and the arrival's
result leaves first.

Run L27: a pass behind walks only
=================================

The first form of the head-match fix passed the packets held behind a walk
only while the walk ran. Run L27 built it (commit ac7fdc5) to the hand-off
views at 6 threads, with a flow setup slack of +16.2 ps after the routed
ECO, and sign-off's slack check alone read::

   PASS  slack        36 of 36 items passed
   figures: period_ns=0.941 setup_slack_ns=0.024 hold_slack_ns=0.010421

The testbench then showed that a walk of three entries ends before the
arrival reaches DECIDE, after which the arrival waited for the packet held
behind it (12 cycles, finding L2a of *Message tag matcher: design review*).
The pass was made independent of the walk in c6f656c. It is dropped for a
cycle in which the post pipe commits into the arrival's PRQ bank or disables
its communicator, because the sure-match flag is made a cycle ahead. L27 was
not signed off.

The read of the RTL before the layout run found L1a to L1c. The message
model, moved to the new rules, passes at 2,801,640 states in 59 s and fails
on each weaker rule. Its pass first required an exact post at the head of
the post pipe, the form of L27, and was moved to the built form after the
release run, with the checker then failing on a copy whose pass takes a
disable of the arrival's own communicator or a post of its own bucket. It also showed that the pass is sound only if the
passing arrival's result leaves ahead of the result of the packets that it
passed. The output register's arrival priority keeps that order, the
interface now states it, and the pass case holds ``res_ready`` low until
both results wait in the queues. A copy of the RTL that lets a
``BANK_FULL`` result out ahead of a match fails that round::

   CASE 14 pass_outcomes FAIL ... expected ARR_EXCEPTION ..., got ARR_MATCH

The new assertion that a taken return has its communicator's flag set was
seen to fail on a copy of the RTL whose arrivals do not set the flag::

   ERROR: rtl/comm_state.sv:239: return taken from a communicator without its flag

Build
=====

F14 built commit c6f656c, the last commit of a stage input, with ``make
views`` at 6 threads in this checkout, whose build folder held L27's build.
The netlist changed, so every stage ran again. Synthesis counted 89,905
cells (sign-off counts 89,889; release 1.5 88,396) and 16,448 registers,
and the outline starts at 55.1%. The LEF view equals release 1.5's byte
for byte, so every pin keeps its position. The routed ECO found nothing to
repair::

   before repair: setup 19.6 ps, hold 11.9 ps, 0 slew faults, 0 clock pins over 75 ps, 0 router markers
   after repair: setup 19.6 ps, hold 11.9 ps, 0 slew faults, 0 clock pins over 75 ps, 0 router markers

The global route overflowed by 3,525 tracks at its first pass, 3,059 of them
on M6, and by 2,922 after its repair (F13: 2,820 and 2,257). Its tightest
area, at (119.7, 107.2) um, stands at 109% of what detailed routing can
fill, and 0.5% of the die is above 100%. Detailed routing ended with no
marker. The placement has md5 a913e71b and the final DEF 29e3b4e0.

Project checks
==============

The project's checks printed::

   PASS clock_tree: 16464 flop and SRAM clock pins within 350 ps insertion and 80 ps skew at both corners
   PASS hold_area: 7243 hold buffers, 589.8 um2 of 16149.5 um2 standard-cell area, 3.65% (limit under 8%)
   PASS vt_share: SLVT 25362, LVT 17491, RVT 72395 of 115248 cells, SLVT share 22.01% (limit 25%)
   PASS scan_shift: 8 chains of 2056 2056 2056 2056 2056 2056 2056 2056 flops, 16448 in all, shift a random pattern whole
   PASS reset_state: outputs known for 16 cycles of reset and 2000 after; ready rose 261 cycles after release
   PASS port_timing: views and netlist agree within 2.0 ps on every port in both modes at SS and FF
   PASS utilization            55.1% at the start (target 54%)

The clock tree report gives an insertion delay of 290.9 ps and a skew of
57.7 ps at SS (185.7 and 37.5 ps at FF). The skew is that between the entry
store clocks of UMQ banks 0 and 1. The clock arrival, routing layer and
floorplan checks passed as well.

Record run
==========

``make signoff SIGNOFF_FLAGS=--record``, started at 9b67e81, rebuilt
nothing and wrote ``runs/signoff.csv``. Testbench and document commits up
to 779a672 landed in the checkout while it ran, so its bench, coverage,
mutant and gate simulation checks may have read either testbench, and the
release run below is the one that counts. It ended::

   setup/func/SS: 0.02237 ns, u_post_pipe.u_stages.commit_extra[58]$_DFF_P_/QN to u_arrival_pipe.u_stages.result_data[89]$_DFF_P_/D
   hold/func/FF: 0.011762 ns, u_arrival_pipe.u_stages.u_skid.capture_data[27]$_DFF_P_/QN to u_arrival_pipe.u_stages.g_fixed[0].fixed[71]$_DFF_P_/SI
   drop/VDD: 1.2256 % (at most 3)    drop/VSS: 1.0774 % (at most 3)
   lines: 100 % (at least 90)    branches: 99.797 %, 491 of 492 covered; not rtl/bank.sv:92 (cond_then)
   all 96.667 % (at least 85), 29 of 30 caught    control 95 % (at least 70), 19 of 20 caught
   total: 64.54 mW on the run test=workload, mode func, corner TT
   SIGNOFF OPEN tag_matcher (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record

The worst setup path runs from the post pipe's commit register, through the
forwarded enable of the communicator row, into the arrival's result. The
mutant check's two survivors, 13 (a queue's count stuck odd in the entry
validity that the probe of held returns reads) and 107 (the pass's wait for
another kind of packet at the post pipe's BUCKET stage inverted), are
answered by cases in run M9 (*Mutants*). The RTL check rests 25 of its
51,315 compare points on random cycles (F13: 16 of 50,595). DRC read 111 of
the die's 551 windows with no marker outside the stock rules.

Release run
===========

The first release run, at be1b378 on the same build, rebuilt nothing and
failed on the goals and on one fault case::

   ERROR faults       14 of 15 items passed, 43 s
         error stage_enter_on_hold: the command fails without the fault: FAIL proof_bucket_gate: task bmc ended ERROR after 1 s

The proof of release 1.4's bucket-gate survivor runs the post pipe in a
harness of its own, which still connected release 1.5's ports and did not
elaborate. Commit 62b731f gives it the new ports and compares a stage's
kind only with its valid bit, as the arrival pipe reads it. Both proofs pass
again (bucket gate in 130 s, store enable in 4 s). No stage input changed.

At 62b731f, on the same build, ``make signoff SIGNOFF_FLAGS=--release``
rebuilt nothing and ended::

   setup/func/SS 0.02237 ns, u_post_pipe.u_stages.commit_extra[58]$_DFF_P_/QN to u_arrival_pipe.u_stages.result_data[89]$_DFF_P_/D
   hold/func/FF 0.011762 ns, u_arrival_pipe.u_stages.u_skid.capture_data[27]$_DFF_P_/QN to u_arrival_pipe.u_stages.g_fixed[0].fixed[71]$_DFF_P_/SI
   all 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
   control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   PASS  faults       15 of 15 items passed, 147 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF FAIL tag_matcher (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, levels

A release allows no open item, so the eight rate goals fail it, and every
other check passed. Coverage reads 100% of lines and 99.8% of branches, and
the one branch left is the bucket word's read bypass in ``rtl/bank.sv``
(line 92), which the runs of release 1.5 reached. Power on the workload is
64.5 mW, of which the macros take 45.3 mW (11.7 mW from sign-off's table
and 33.6 mW stated for them).

CI ran beside the first release run at nice 19 on a clean clone of be1b378
with an empty HOME and passed seven of seven jobs in 17.7 minutes, with the
placement equal to F14's and the mutant check catching 30 of 30 and 20 of
20.

The figures against release 1.5 are given below.

==================================== ============ ============ ==============
Figure                               F13 (1.5)    F14 (1.6)    Bound
==================================== ============ ============ ==============
Setup at sign-off, SS                +21.1 ps     +22.4 ps     +15 ps
Routed setup before the ECO          +11.4 ps     +19.6 ps     0 ps
Hold at FF                           +10.8 ps     +11.8 ps     +10 ps
Static drop, VDD and VSS             1.05%, 1.07% 1.23%, 1.08% 2.4%
Insertion delay, SS                  278.3 ps     290.9 ps     350 ps
Skew, SS                             34.2 ps      57.7 ps      80 ps
Hold buffers                         4.50%        3.65%        8%
Power on the workload, TT            64.8 mW      64.5 mW      72 mW
Synthesized cells                    88,396       89,889       n/a
Standard-cell area                   16,014 um2   16,150 um2   n/a
Overflow, first pass / repaired      2,820/2,257  3,525/2,922  0
==================================== ============ ============ ==============

The rate windows moved with the wider pass. Arrivals of the PRQ windows got
faster (second entries 2.576 to 2.524, buckets of three 2.618 to 2.576, one
bank 7.171 to 7.081, uniform draw 2.754 to 2.639), and the PRQ posts of the
uniform-draw window and of the goal window of buckets of two slower (2.408
to 2.440, 2.188 to 2.293). The interface's tables and the testbench's stated
figures carry the new values.
