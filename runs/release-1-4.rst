=============================
Run F12: release 1.4
=============================

Build
=====

F12 is the run of release 1.4. Commit 570477c, the last commit of a stage
input, was cloned into an empty folder beside an empty build folder, and
``make views`` built every stage and the hand-off views at the default of
6 threads in 14 minutes. The views came out equal to those of an earlier
build of the same stage inputs, and the LEF view equals release 1.3's byte
for byte, so every pin keeps its position. Commit 2cc55f8 adds the views,
the unit table, the rate records and the pending rows, and no stage input.
On that build ``make signoff SIGNOFF_FLAGS=--record`` streamed the GDS,
ran the project's checks and the whole sign-off run at 8 cores, which
wrote ``runs/signoff.csv``. Synthesis counted 86,075 cells (81,787 in
release 1.3). The routed ECO found nothing to repair::

   before repair: setup 22.9 ps, hold 11.7 ps, 0 slew faults, 0 clock pins over 75 ps, 0 router markers
   after repair: setup 22.9 ps, hold 11.7 ps, 0 slew faults, 0 clock pins over 75 ps, 0 router markers

The placement DEF has md5 8f34a6cb and the final DEF md5 76bb51fa. The
global route overflowed by 2,674 tracks at its first pass and by 2,511
after its repair (F11: 2,476 and 2,131), and detailed routing ended with no
marker.

Project checks
==============

The project's checks printed::

   PASS clock_tree: 16119 flop and SRAM clock pins within 350 ps insertion and 80 ps skew at both corners
   PASS hold_area: 9172 hold buffers, 759.2 um2 of 15785.5 um2 standard-cell area, 4.81% (limit under 8%)
   PASS vt_share: SLVT 25720, LVT 16831, RVT 69689 of 112240 cells, SLVT share 22.92% (limit 25%)
   PASS scan_shift: 8 chains of 2012 2013 2013 2013 2013 2013 2013 2013 flops, 16103 in all, shift a random pattern whole
   PASS reset_state: outputs known for 16 cycles of reset and 2000 after; ready rose 261 cycles after release
   PASS port_timing: views and netlist agree within 2.0 ps on every port in both modes at SS and FF

The clock tree report gives an insertion delay of 278.4 ps and a skew of
60.7 ps at SS (182.5 and 47.1 ps at FF). The skew again lies between the
entry store of PRQ bank 0 and a register, here a pending address of the
same bank's bucket write register. The clock arrival, routing layer and
floorplan checks passed as well. The hold buffers rose from 7,182 (4.03%)
to 9,172 (4.81%), none of them from the routed ECO.

Sign-off
========

The whole ``make signoff`` took 74 minutes, the sign-off command about 69
of them. Three further DRC runs of run D1 ran beside it at 3 cores. It
ended::

   SIGNOFF OPEN tag_matcher (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record
   setup/func/SS pass 0.029659 ns, u_post_pipe.u_stages.stage_moving[3][295]$_SDFF_PP0_/QN to u_umq.g_bank[0].u_bank.u_entry_ram.u_macro/addr_in[5]
   hold/func/FF  pass 0.011451 ns, u_umq.g_bank[0].u_bank.u_entry_write.pending_data[102]$_DFF_P_/QN to u_umq.g_bank[1].u_bank.u_entry_write.pending_data[102]$_DFF_P_/SI
   drop/VDD pass 1.0537 % (at most 3), 7.38 mV at u_umq.g_bank[3].u_bank.u_bucket_ram.u_macro (267.16, 127.008)
   drop/VSS pass 1.222 % (at most 3), 8.55 mV at clkbuf_leaf_21_clk (217.944, 73.98)
   all pass 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   control pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   total pass 64.81 mW on the run test=workload, mode func, corner TT

The goals check failed on the eight figure lines of windows 13, 14, 19 and
20, each listed in ``tb/pending`` with its figure and cause, so the
verdict is OPEN and the block is not signed off. Every other check passed.
Coverage reads 100% of lines and 99.78% of branches (460 of 461). The RTL
check proved 16,427 of 16,451 registers' next states and rests the other
24 compare points of its 50,280 on random cycles, among them bits of the
arrival pipe's stage registers (release 1.3: 2 of 50,154).

The mutant draw follows the RTL, so it differs from release 1.3's. Its one
survivor, 109, holds the post pipe's BUCKET fixed-part gate open
(``fixed_load[1]`` stuck at 1), which ``make proof_bucket_gate`` proves to
change no output that the other units read (run M7). ``make proofs`` on
2cc55f8 proved it again on this RTL in 359 s, and the proof of the entry
store enable in 12 s. Mutant 6 is proved equivalent by the check itself.

The figures against release 1.3 are given below.

==================================== ============ ============ ==============
Figure                               F11 (1.3)    F12 (1.4)    Bound
==================================== ============ ============ ==============
Setup at sign-off, SS                +45.9 ps     +29.7 ps     +15 ps
Routed setup before the ECO          +36.0 ps     +22.9 ps     0 ps
Hold at FF                           +10.7 ps     +11.5 ps     +10 ps
Static drop, VDD and VSS             1.26%, 1.23% 1.05%, 1.22% 2.4%
Insertion delay, SS                  284.4 ps     278.4 ps     350 ps
Skew, SS                             62.3 ps      60.7 ps      80 ps
Hold buffers from the routed ECO     0            0            300
Power on the workload, TT            66.4 mW      64.8 mW      72 mW
Synthesized cells                    81,787       86,075       n/a
Standard-cell area                   14,837 um2   15,786 um2   n/a
==================================== ============ ============ ==============

Power is taken on the new workload run, which has grown from 5,410 cycles
in release 1.3 to about 17,860 (16,821 ns at 0.942 ns) with the rate
windows, so the two figures describe different activity. Of the 64.8 mW, the macros
take 45.3 mW, which is an estimate, as in release 1.3. The setup margin
fell by 16.2 ps. Its worst path runs from a post pipe stage register to an
address pin of UMQ bank 0's entry store.

Release run
===========

At the release commit 12afc4c, on the same build, ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt nothing and ended::

   FAIL  goals        5 of 13 items passed, 0 s
   PASS  faults       15 of 15 items passed, 368 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF FAIL tag_matcher (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, levels

A release allows no open item, so the eight rate goals fail it, and every
other check passed. CI ran beside it at nice 19 on a clean clone of
12afc4c with an empty HOME and passed seven of seven jobs in 1,116 s, with
a placement equal to F12's (md5 8f34a6cb).
