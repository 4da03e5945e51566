=============================
Run F13: release 1.5
=============================

Faults at the ports
===================

Release 1.4 was driven through its ports against the interface at shadow
depths of 12 and 18, and four faults came out. Each was mended at its cause
in the RTL, each has a case in the testbench that fails on release 1.4's RTL
(7f90360) and passes on this one, and all four went into one new layout.

=================================== ================================ ==================================
Fault                               Release 1.4                      Release 1.5
=================================== ================================ ==================================
Enable under one arrival of the     19 of 19 enables refused         taken on the first attempt, 422
communicator every 100 cycles       (``CFG_MISS``)                   cycles after the exception
Wildcard of the communicator whose  ``SHADOW_FULL``, communicator    ``POST_WILD_QUEUED`` in slot 3
older arrival frees slot 3          disabled
Wildcards posted with sequence      slot 0 (5000) wins               slot 1 (4000) wins
numbers 5000, then 4000
Head match behind a ``POST`` of     9, 9, 9, 12, 13, 17, 25 and 69   9 in every case
its communicator walking 0 to 60    cycles
entries of another bucket
=================================== ================================ ==================================

The failing lines on release 1.4's RTL were these::

   CASE 6 enable_under_steady_traffic FAIL ... SET_COMM ... expected CFG_DONE ..., got CFG_MISS
   expected POST_WILD_QUEUED ... index 3, got POST_EXCEPTION
   arrival comm 52 ... expected ARR_MATCH_WILD ... partner 2c2, got ... partner 2c1
   head match behind a walk of 3: latency 12 edges, limit 9

The enable was refused because the returned flag was set by every
``COMM_DISABLED`` in firmware's whole round trip. The wildcard judged its
free slot from the slots' valid flags alone, which an older arrival's take
clears one cycle after the wildcard can decide. The shadow list chose by an
age matrix of insertion order. A head match waited at DECIDE for every
older post-pipe operation of its communicator, and a ``POST`` that walks
decides only at the end of its walk.

The fixes: firmware's count of ``COMM_DISABLED`` results travels in
``SET_COMM`` and the enable is refused only while the communicator's
returned flag is set and the count differs from the block's; a slot taken
or removed in the cycle counts as free; the matrix is written at insertion
from the sequence numbers; and an arrival that is sure to match at its first
or second entry passes a walking exact ``POST`` of another bucket whose PRQ
bank has room. The interface states the enable protocol and the one visible
effect of the pass, a walk that ends as ``PARITY`` while the arrival keeps
its match (case ``head_match_past_faulty_walk``).

Run L26: a returns count in every row
=====================================

The first form of the enable fix kept a 16-bit count of ``COMM_DISABLED``
exceptions in each of the 128 communicator rows. Run L26 built it to the
hand-off views at 6 threads. Synthesis counted 98,105 cells (86,075 in
release 1.4), the communicator state grew from 1,075 to 2,319 um2 (2,048
flops, 128 clock gates and 128 incrementers), and the floorplan check
failed::

   FAIL utilization            57.4% at the start (target 54%)

The outline is frozen, so the fix was reworked instead: one count for the
whole block and the returned flag of release 1.4 in each row. The
communicator state came back to 1,102 um2 and synthesis to 88,412 cells.
The cost is that an enable is also refused while the communicator's flag
is set and another communicator's return has not reached firmware, which
the interface and the integration notes state. L26 routed with no marker
and a flow setup slack of +25.5 ps, and was not signed off.

The review of the fixes found three more points on the enable protocol
(findings K1a to K1c of *Message tag matcher: design review*), which the
interface and the integration notes now state.

Build
=====

F13 built commit 2eae1f9, the last commit of a stage input, with ``make
views`` in this checkout on an empty build folder at the default of 6
threads, in 14 minutes. CI placed the same stage inputs at 4 threads from a
clean clone and got the same placement (md5 d61994d7). The LEF view equals
release 1.4's byte for byte, so every pin keeps its position. Synthesis
counted 88,412 cells (86,075 in release 1.4), and the outline starts at
54.6%. The routed ECO found nothing to repair::

   before repair: setup 11.4 ps, hold 12.3 ps, 0 slew faults, 0 clock pins over 75 ps, 0 router markers
   after repair: setup 11.4 ps, hold 12.3 ps, 0 slew faults, 0 clock pins over 75 ps, 0 router markers

The global route overflowed by 2,820 tracks at its first pass and by 2,257
after its repair (F12: 2,674 and 2,511), and detailed routing ended with no
marker. The final DEF has md5 6d351a22.

Project checks
==============

The project's checks printed::

   PASS clock_tree: 16224 flop and SRAM clock pins within 350 ps insertion and 80 ps skew at both corners
   PASS hold_area: 8781 hold buffers, 721.3 um2 of 16014.4 um2 standard-cell area, 4.50% (limit under 8%)
   PASS vt_share: SLVT 25861, LVT 19329, RVT 69884 of 115074 cells, SLVT share 22.47% (limit 25%)
   PASS scan_shift: 8 chains of 2026 2026 2026 2026 2026 2026 2026 2026 flops, 16208 in all, shift a random pattern whole
   PASS reset_state: outputs known for 16 cycles of reset and 2000 after; ready rose 261 cycles after release
   PASS port_timing: views and netlist agree within 2.0 ps on every port in both modes at SS and FF

The clock tree report gives an insertion delay of 278.3 ps and a skew of
34.2 ps at SS (188.1 and 33.0 ps at FF). The clock arrival, routing layer
and floorplan checks passed as well.

Record run
==========

At 9b351c7, which adds the hand-off views, ``make signoff
SIGNOFF_FLAGS=--record`` wrote ``runs/signoff.csv`` and ended::

   FAIL  structure    6 of 7 items passed, 63 s
         fail listed: 16 [[allow]] names that match no finding: unread_input post_data[86], ...
   ERROR mutants      0 of 1 items passed, 1066 s
         error run: with no mutant on, run test=exceptions,... does not pass on the RTL as Yosys reads it:
         ERROR run exceptions seed 1 cycle 5271: during reset arr_ready 1 post_ready 1 res_valid 0
   FAIL  gatesim      23 of 24 items passed, 1270 s
         fail final/test=exceptions,...: fails from seed1, seed2, seed3, ones: ... cycle 5271: during reset arr_ready 1 ...
   SIGNOFF FAIL tag_matcher (not signed off): 26 passed; failed: mutants, gatesim, structure; open: goals

The reserved-bit list still named ``post_data`` 101:86, which ``SET_COMM``
now reads. The other two failures are one reset, the one after the
faulty-walk case of the exceptions run, which the RTL build passes. A
display added to a copy of the netlist that the mutant check reads showed
the ready flop's input at 1 on that reset's second edge with the reset pin
at 0, although the input is 0 whenever the pin is 0::

   DBG 4963869 rst_n=0 running=1 d=1 q=0

Driving the reset at the falling edge, or by a nonblocking assignment, left
the failure in place. Three idle cycles before that reset removed it, in
both builds. The case now has them, with a comment that says why, and the
list of reserved bits ends at 102 (commit c44170e). The cause inside the
simulator was not found.

Release run
===========

At c44170e, on the same build, ``make signoff SIGNOFF_FLAGS=--release``
rebuilt nothing and ended::

   setup/func/SS pass 0.021085 ns, u_post_pipe.u_stages.stage_moving[3][295]$_SDFF_PP0_/QN to u_umq.g_bank[1].u_bank.u_entry_ram.u_macro/addr_in[2]
   hold/func/FF  pass 0.010848 ns, u_post_pipe.u_stages.walk_key_copy[9]$_DFF_P_/QN to u_post_pipe.u_stages.g_fixed[3].fixed[73]$_DFF_P_/SI
   drop/VDD pass 1.0539 % (at most 3), 7.38 mV at u_umq.g_bank[3].u_bank.u_bucket_ram.u_macro (267.16, 127.008)
   drop/VSS pass 1.0721 % (at most 3), 7.51 mV at u_prq.g_bank[2].u_bank.u_bucket_ram.u_macro (162.012, 126.624)
   all pass 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   total 64.82 mW on the run test=workload, mode func, corner TT
   PASS  faults       15 of 15 items passed, 205 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF FAIL tag_matcher (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, levels

A release allows no open item, so the eight rate goals fail it, and every
other check passed, the final netlist's simulation among them. Coverage
reads 100% of lines and of branches. The RTL check rests 16 of its 50,595
compare points on random cycles (F12: 24 of 50,280). DRC read 111 of the
die's 551 windows with no marker outside the stock rules. The mutant
check's survivor, 9, holds the returned flag of communicator 33 at 0 when a
``COMM_DISABLED`` sets it. Run M8 answers it with a case.

The figures against release 1.4 are given below.

==================================== ============ ============ ==============
Figure                               F12 (1.4)    F13 (1.5)    Bound
==================================== ============ ============ ==============
Setup at sign-off, SS                +29.7 ps     +21.1 ps     +15 ps
Routed setup before the ECO          +22.9 ps     +11.4 ps     0 ps
Hold at FF                           +11.5 ps     +10.8 ps     +10 ps
Static drop, VDD and VSS             1.05%, 1.22% 1.05%, 1.07% 2.4%
Insertion delay, SS                  278.4 ps     278.3 ps     350 ps
Hold buffers from the routed ECO     0            0            300
Power on the workload, TT            64.8 mW      64.8 mW      72 mW
Synthesized cells                    86,075       88,412       n/a
Standard-cell area                   15,786 um2   16,014 um2   n/a
Overflow, first pass / repaired      2,674/2,511  2,820/2,257  0
==================================== ============ ============ ==============

The setup margin fell by 8.6 ps on the same worst path, from a post pipe
stage register to an address pin of a UMQ entry store, now of bank 1.
Power is taken on the same workload run as F12's.

CI ran beside the release run at nice 19 on a clean clone of c44170e with
an empty HOME and passed seven of seven jobs in 9.6 minutes, with the
placement equal to F13's.
