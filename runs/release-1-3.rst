=============================
Run F11: release 1.3
=============================

Build
=====

F11 is the run of release 1.3. Commit 48f0461 was cloned into an empty
folder beside an empty build folder, and ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_CORES=11`` built every stage and the
hand-off views at the default of 6 threads in 14.7 minutes, ran the
project's checks and then the whole sign-off run, which wrote
``runs/signoff.csv``. The synthesized netlist, the placement DEF and the
final DEF equal those of run L25, which built the same stage inputs
(placement DEF md5 7102f9a0, final DEF md5 77dd5f58). The routed ECO found
nothing to repair::

   before repair: setup 36.0 ps, hold 12.4 ps, 0 slew faults, 0 clock pins over 75 ps, 0 router markers
   after repair: setup 36.0 ps, hold 12.4 ps, 0 slew faults, 0 clock pins over 75 ps, 0 router markers

The views in ``views/`` were rebuilt from L25's build in commit 48f0461,
and sign-off's ``rebuilt`` check found them equal to F11's.

Project checks
==============

The project's checks printed::

   PASS clock_arrival: 16 SRAM clock pins and 275 port flops at both corners
   PASS clock_tree: 16077 flop and SRAM clock pins within 350 ps insertion and 80 ps skew at both corners
   PASS hold_area: 7182 hold buffers, 597.9 um2 of 14837.2 um2 standard-cell area, 4.03% (limit under 8%)
   PASS vt_share: SLVT 23492, LVT 15183, RVT 64727 of 103402 cells, SLVT share 22.72% (limit 25%)
   PASS routing_layers: 104894 routed signal nets on M1 to M7, supply wires above M7 only on M8 and M9
   PASS scan_shift: 8 chains of 2007 2008 2007 2008 2008 2007 2008 2008 flops, 16061 in all, shift a random pattern whole
   PASS reset_state: outputs known for 16 cycles of reset and 2000 after; ready rose 261 cycles after release
   PASS port_timing: views and netlist agree within 2.0 ps on every port in both modes at SS and FF
   PASS pin_table              0 pins off their row of flow/pin_table.txt

The last line is the floorplan check's new item, and the check passes
every rule. The clock tree report gives an insertion delay of 284.4 ps and a
skew of 62.3 ps at SS (189.8 and 46.1 ps at FF). The skew lies between the
entry store of PRQ bank 0, 40 ps before the registers' mean, and a post
pipe register. The hold buffers fell from 8,022 (4.15%) in F10 to 7,182
(4.03%), none of them from the routed ECO.

Sign-off
========

The whole ``make signoff`` took 77 minutes, the sign-off command (at 11
cores) about 60 of them, most of it in the RTL check, and it ended::

   SIGNOFF PASS tag_matcher: 30 passed; not applicable: frozen, antenna, levels, record
   setup/func/SS pass 0.045919 ns, u_prq.g_bank[1].u_bank.u_bucket_ram.u_macro/rd_out[6] to u_prq.g_bank[3].u_bank.u_entry_ram.u_macro/addr_in[1]
   hold/func/FF  pass 0.010738 ns, u_arrival_pipe.u_stages.result_data[37]$_DFF_P_/QN to u_post_pipe.u_stages.result_data[22]$_DFF_P_/SI
   drop/VDD pass 1.257 % (at most 3), 8.8 mV at u_umq.g_bank[0].u_bank.u_bucket_ram.u_macro
   drop/VSS pass 1.2311 % (at most 3), 8.62 mV at clkbuf_6_9__f_clk
   all pass 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   control pass 90 % (at least 70), 18 of 20 caught

Every figure of the run equals that of the sign-off run on L25's build, and
the faults check planted the five cases that run outside a release, the
two RTL cases and the pin case among them. The worst hold at FF is a scan
link between the result registers of the two pipes.

The main figures against release 1.2 are listed below.

=============================== ================= =================
Figure                          F10 (release 1.2) F11 (release 1.3)
=============================== ================= =================
Power on the workload at TT     110.5 mW          66.4 mW
Clock and sequential groups     21.1 mW           13.0 mW
Macro group less fixed powers   48.0 mW           12.8 mW
Setup, ``func`` at SS           +45.1 ps          +45.9 ps
Hold at SS                      +41.5 ps          +31.3 ps
Hold at FF                      +15.2 ps          +10.7 ps
Static drop, VDD                2.37%             1.26%
Static drop, VSS                2.14%             1.23%
Clock slew at TT                31.0 ps           31.6 ps
Port register window at SS      19.9 ps           22.4 ps
Clock tree check, SS            249.3 ps, 39.1 ps 284.4 ps, 62.3 ps
Synthesized cells               90,287            81,787
Placed cells                    114,827           103,402
Standard-cell area              15,662 um2        14,837 um2
Clock gates                     49                271
Hold buffers                    4.15%             4.03%
Hold buffers added by the ECO   2,296             0
SLVT share                      19.40%            22.72%
Router markers                  0                 0
Global route overflow, first    2,601             2,476
pass
Global route overflow, after    2,028             2,131
repair
Coverage, branches              99.78%            99.78%
Mutants caught                  29 of 30, 19 of   28 of 30, 18 of
                                20                20
RTL check, points on random     11 of 50,138      2 of 50,154
cycles
=============================== ================= =================

The power is that of the same workload run of the locked testbench, so the
two figures come from the same traffic. The SRAM macros' share is an
estimate, because their models book their access energy on every clock
edge (*Message tag matcher: specification*, section Power). The DRC read
111 of the die's 551 windows, and the other windows were not checked.

Release run
===========

Release 1.3 is commit 7b5056b, which adds ``runs/signoff.csv`` and the
documents of this run to 48f0461 and changes no stage input. The clone took
it, and ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=11`` reran the
project's checks and the sign-off command on the same build in 54 minutes,
with no stage rebuilt. It ended::

   PASS  faults       12 of 12 items passed, 179 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tag_matcher: 31 passed; not applicable: frozen, antenna, levels

Every figure equals the record run's, and the notes repeat its DRC windows
(111 of 551) and its 2 compare points on random cycles. ``make
gate_enables`` on F11's clock tree database, which equals L25's, reads a
worst enable slack of +42.1 ps over the 271 gates.

Continuous integration
======================

``.ci/run`` ran in a clean clone of 7b5056b with an empty HOME, at the
lowest scheduling priority while the release run was going, so its times
are longer than on a quiet machine. It passed all seven jobs in 1,337 s
(22.3 minutes)::

   PASS  place after 324 s
   PASS  equivalence after 543 s
   PASS  place_report after 47 s
   PASS  place_check after 24 s
   PASS  floorplan_check after 9 s
   PASS  ci-signoff after 1280 s
   PASS  early after 980 s
   CI: 7 passed, 0 failed

CI's placement at 4 threads equals the release's at 6 (``place.def`` md5
7102f9a0 in both).
