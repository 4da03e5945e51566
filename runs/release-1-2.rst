=============================
Run F10: release 1.2
=============================

Thread count (C1)
=================

The flow repeats its result only at a fixed thread count, and release 1.1
was built at 6 threads while the Makefile's default was 8 and CI places at
4. C1 built commit 474a282 through placement at 4 threads, in an empty build
folder with F9's synthesis copied in (its content stamp matched, so it was
not rerun), in 179 s. The placed DEF and netlist equal F9's, which were
built at 6 threads::

   af44958e3b54f6ab55e273317ea5db37  place.def (C1, 4 threads)
   af44958e3b54f6ab55e273317ea5db37  place.def (F9, 6 threads)
   0e0093985b94dc94049e8473f68c2d8d  place.v (C1, 4 threads)
   0e0093985b94dc94049e8473f68c2d8d  place.v (F9, 6 threads)

CI's placement therefore stands for the release's. The stages after
placement were not compared across thread counts. The Makefile's default
is now 6 (``tools/tools.mk``), fixed so that the environment does not
change it, and every layout run of release 1.2 used it.

Build
=====

F10 is the run of release 1.2. Commit 3696a45 was cloned into an empty
folder beside an empty build folder, and ``make finish handoff`` built every
stage and the hand-off views at the default of 6 threads in 15.9 minutes.
The synthesized netlist, the placement DEF and the final DEF equal those of
run L20, which built the same stage inputs (final DEF md5 55ff91f5). The
routed ECO raised hold at FF from +9.7 to +15.5 ps and left no router
marker::

   before repair: setup 35.2 ps, hold 9.7 ps, 0 slew faults, 0 clock pins over 75 ps, 0 router markers
   after repair: setup 35.1 ps, hold 15.5 ps, 0 slew faults, 0 clock pins over 75 ps, 0 router markers

``make views`` copied the LEF, Liberty and SDC views of the build into
``views/`` (commit 922b43c). The clone then took the commits up to 80e3db2,
which add the testbench cases of run M3, the views, documents and the
pending list, none of them an input of a stage, and ``make signoff
SIGNOFF_FLAGS=--record`` reran the project's checks and the whole sign-off
run, which wrote ``runs/signoff.csv``.

Project checks
==============

The project's checks printed::

   PASS clock_arrival: 16 SRAM clock pins and 275 port flops at both corners
   PASS clock_tree: 16077 flop and SRAM clock pins within 350 ps insertion and 80 ps skew at both corners
   PASS hold_area: 8022 hold buffers, 650.0 um2 of 15661.6 um2 standard-cell area, 4.15% (limit under 8%)
   PASS vt_share: SLVT 22280, LVT 19556, RVT 72991 of 114827 cells, SLVT share 19.40% (limit 25%)
   PASS routing_layers: 116323 routed signal nets on M1 to M7, supply wires above M7 only on M8 and M9
   PASS scan_shift: 8 chains of 2007 2008 2007 2008 2008 2007 2008 2008 flops, 16061 in all, shift a random pattern whole
   PASS reset_state: outputs known for 16 cycles of reset and 2000 after; ready rose 261 cycles after release
   PASS port_timing: views and netlist agree within 2.0 ps on every port in both modes at SS and FF

The clock tree report gives an insertion delay of 249.3 ps and a skew of
39.1 ps at SS (165.5 and 30.0 ps at FF), and the floorplan check passes
every rule, with a starting utilization of 54.4%. The hold buffers rose
from 5,471 (2.97%) in F9 to 8,022 (4.15%). The routed ECO added 2,296 of
them, because once it runs under the 10 ps floor it repairs every endpoint
under its margin of 15 ps, not only the three post inputs that set the
floor.

Sign-off
========

The record run (``make signoff SIGNOFF_FLAGS=--record`` at 80e3db2,
sign-off at 8 cores) took 64 minutes, most of it in the RTL check (62
minutes) and the DRC (52 minutes), and ended::

   SIGNOFF PASS tag_matcher: 30 passed; not applicable: frozen, antenna, levels, record
   setup/func/SS pass 0.045109 ns, u_post_pipe.u_stages.stage[3][398]$_SDFF_PP0_/QN to u_post_pipe.u_stages.stage[2][233]$_DFFE_PP_/D
   hold/func/FF  pass 0.015164 ns, u_arrival_pipe.u_stages.u_skid.g_entry[1].data[20]$_DFF_P_/QN to u_arrival_pipe.u_stages.u_skid.g_entry[0].data[23]$_DFF_P_/SI
   drop/VDD pass 2.3651 % (at most 3), 16.6 mV at u_umq.g_bank[3].u_bank.u_bucket_ram.u_macro
   drop/VSS pass 2.1417 % (at most 3), 15 mV at u_prq.g_bank[0].u_bank.u_bucket_ram.u_macro
   all pass 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   control pass 95 % (at least 70), 19 of 20 caught

The main figures against release 1.1 are listed below.

=============================== ================= =================
Figure                          F9 (release 1.1)  F10 (release 1.2)
=============================== ================= =================
Setup, ``func`` at SS           +36.0 ps          +45.1 ps
Hold at SS                      +34.9 ps          +41.5 ps
Hold at FF                      +11.4 ps          +15.2 ps
Static drop, VDD                2.37%             2.37%
Static drop, VSS                2.15%             2.14%
Clock slew at TT                26.8 ps           31.0 ps
Port register window at SS      13.8 ps           19.9 ps
Power on the workload at TT     111.4 mW          110.5 mW
Synthesized cells               90,455            90,287
Placed cells                    112,292           114,827
Standard-cell area              15,531 um2        15,662 um2
Hold buffers                    2.97%             4.15%
SLVT share                      20.62%            19.40%
Router markers                  3                 0
Global route overflow, first    972               2,601
pass
Global route overflow, after    1,030             2,028
repair
Coverage, branches              99.78%            99.78%
Mutants caught                  27 of 30, 18 of   29 of 30, 19 of
                                20                20
RTL check, registers on         12 of 16,393      11 of 16,393
random cycles
=============================== ================= =================

The power is that of the workload run, which now also holds the UMQ phases
of run M3, so the two figures come from different traffic. The DRC read 111
of the die's 551 windows, and the other windows were not checked.

Flat timing of the hand-off netlist
===================================

``make handoff_timing`` timed the hand-off netlist with its SDC and SPEF in
``func`` mode on the F10 build (5.1 minutes at 4 threads, while the record
run was going)::

   func ss setup +40.53 ps u_post_pipe.u_stages.stage[3][398]$_SDFF_PP0_/QN to u_post_pipe.u_stages.stage[2][233]$_DFFE_PP_/D
   func ss hold +41.89 ps u_umq.walk_read_q[2]$_SDFF_PP0_/QN to u_umq.g_bank[2].u_bank.u_entry_write.pending_data[35]$_DFF_P_/SI
   func ff setup +184.53 ps arr_data[41] to u_arrival_pipe.u_stages.u_skid.capture_data[41]$_DFF_P_/D
   func ff hold +15.47 ps u_arrival_pipe.u_stages.u_skid.g_entry[0].data[56]$_DFF_P_/QN to u_arrival_pipe.u_stages.u_skid.g_entry[1].data[56]$_DFF_P_/SI

The worst setup path is the one that sign-off reports, 4.6 ps lower,
because the hand-off SPEF is the router's extraction (*Message tag
matcher: integration notes*, section Flat timing of the hand-off netlist).
Hold at FF reads 0.3 ps more than sign-off's, on another pair of
neighbouring skid registers.

Release run
===========

Release 1.2 is commit b9884d8, which adds ``runs/signoff.csv`` and the
documents of this run to 80e3db2 and changes no stage input. The clone took
it, and ``make signoff SIGNOFF_FLAGS=--release`` reran the project's checks
and the sign-off command on the same build in 67 minutes. It ended::

   PASS  faults       9 of 9 items passed, 93 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tag_matcher: 31 passed; not applicable: frozen, antenna, levels

Every figure equals the record run's, and the notes repeat its DRC windows
(111 of 551) and its 11 compare points on random cycles.

Continuous integration
======================

``.ci/run`` ran in a clean clone of b9884d8 with an empty HOME, after the
release run, with no other job on the machine. It passed all seven jobs in
571 s::

   PASS  place after 110 s
   PASS  equivalence after 75 s
   PASS  place_report after 17 s
   PASS  place_check after 10 s
   PASS  floorplan_check after 3 s
   PASS  ci-signoff after 458 s
   PASS  early after 444 s
   CI: 7 passed, 0 failed

CI's placement at 4 threads equals the release's at 6 (``place.def`` md5
2f8bba9d in both), as run C1 found on release 1.1.
