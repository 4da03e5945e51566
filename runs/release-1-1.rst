=============================
Run F9: release 1.1
=============================

F9 is the run of release 1.1. Commit 18ceaf6 was cloned into an empty folder
beside an empty build folder, and ``make finish handoff THREADS=6`` built
every stage and the hand-off views in 19.6 minutes. The flow is
deterministic at a fixed thread count: the placement DEF, the final DEF and
the netlist equal those of run L13, which built the same inputs at 6 threads
(final DEF md5 477e3a0c).

``make views`` then copied the LEF, Liberty and SDC views of that build into
``views/``, which commit 7e16c2e added. The first ``make signoff
SIGNOFF_FLAGS=--record`` on the build stopped at the project's floorplan
check, whose supply rule still expected straps on M9 alone::

   FAIL supply_layers          rails and straps on M1 M2 M8 M9

The rule was mended in cd6b3a8 to expect the M8 and M9 straps of the
specification's layer line. The clone took that commit, which changes no
stage input, and ``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` reran the
project's checks and then the whole sign-off run, which wrote
``runs/signoff.csv``. The release commit differs from cd6b3a8 in
documents, run records and ``runs/signoff.csv`` only, and ``make signoff
THREADS=6 SIGNOFF_FLAGS=--release`` there ran the checks and the sign-off
command again on the same build.

Project checks
==============

The project's checks printed::

   PASS clock_arrival: 16 SRAM clock pins and 275 port flops at both corners
   PASS clock_tree: 16077 flop and SRAM clock pins within 350 ps insertion and 80 ps skew at both corners
   PASS hold_area: 5471 hold buffers, 460.9 um2 of 15530.5 um2 standard-cell area, 2.97% (limit under 8%)
   PASS vt_share: SLVT 23157, LVT 18053, RVT 71082 of 112292 cells, SLVT share 20.62% (limit 25%)
   PASS routing_layers: 113786 routed signal nets on M1 to M7, supply wires above M7 only on M8 and M9
   PASS scan_shift: 8 chains of 2007 2008 2007 2008 2008 2007 2008 2008 flops, 16061 in all
   PASS reset_state: outputs known for 16 cycles of reset and 2000 after; ready rose 261 cycles after release
   PASS port_timing: views and netlist agree within 2.0 ps on every port in both modes at SS and FF

The clock tree report gives an insertion delay of 253.7 ps and a skew of
37.3 ps at SS (164.8 and 27.7 ps at FF), and the floorplan check passes every
rule, with a starting utilization of 54.4%.

Sign-off
========

The record run (``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` at cd6b3a8,
sign-off at 8 cores) took 82 minutes, most of it in the RTL check (73
minutes) and the DRC (55 minutes), and ended::

   SIGNOFF PASS tag_matcher: 30 passed; not applicable: frozen, antenna, levels, record
   setup/func/SS pass 0.036028 ns, u_post_pipe.u_stages.stage[3][398]$_SDFF_PP0_/QN to u_post_pipe.u_stages.stage[1][289]$_DFF_P_/D
   hold/func/FF  pass 0.011423 ns
   drop/VDD pass 2.3677 % (at most 3), 16.6 mV at u_umq.g_bank[3].u_bank.u_bucket_ram.u_macro
   drop/VSS pass 2.1451 % (at most 3), 15 mV at u_prq.g_bank[0].u_bank.u_bucket_ram.u_macro
   all pass 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
   control pass 90 % (at least 70), 18 of 20 caught

The main figures against release 1.0 are listed below.

=============================== ================= =================
Figure                          F8 (release 1.0)  F9 (release 1.1)
=============================== ================= =================
Setup, ``func`` at SS           +4.6 ps           +36.0 ps
Hold at SS                      +22.0 ps          +34.9 ps
Hold at FF                      +5.3 ps           +11.4 ps
Static drop, VDD                2.92%             2.37%
Static drop, VSS                2.70%             2.15%
Clock slew at TT                37.2 ps           26.8 ps
Port register window at SS      18.6 ps           13.8 ps
Power on the workload at TT     111.7 mW          111.4 mW
Synthesized cells               88,058            90,455
Placed cells                    109,541           112,292
Standard-cell area              15,322 um2        15,531 um2
Coverage, branches              99.77%            99.78%
Mutants caught                  29 of 30, 18 of   27 of 30, 18 of
                                20                20
=============================== ================= =================

The worst setup path is no longer an entry-store address path. It runs
within the post pipe's stage logic, and the entry-store address paths have
more margin. The mutants that survive are 17 and 106 of release 1.0 and three
in the second-read logic (0, 1 and 92), which change no result at the ports:
the UMQ reads a second entry that it does not need after a head match, a
wrong second address that DECIDE rejects before it walks, and a post pipe
that never sees its second word and walks instead. The locked testbench
cannot be given a better case for them, so they stay listed here and in the
README.

Aims of the release
===================

The aims that the release set itself are listed below against F9's figures.

============================================= =============== ================
Aim                                           Bound           F9
============================================= =============== ================
Power on M8 and M9                            straps on both  met
Overflow after the global router's repair     0 tracks        1,030 (missed)
Global route against placement, worst class   within 30 ps    0.5 ps after the
                                                              repair
Setup, ``func`` at SS with OCV, at sign-off   at least +15 ps +36.0 ps
Flow's routed setup before the routed ECO     at least 0 ps   +23.9 ps
Static drop per rail                          at most 2.4%    2.37% and 2.15%
Hold at FF, both modes                        at least +10 ps +11.4 ps
Router markers in the final database          0               3 (missed)
============================================= =============== ================

The two misses stand in ``tb/pending`` under the project's own keys. The
routed design needed no timing repair: the routed ECO found setup and hold
met and only retried the three markers, which stay.

DRC windows
===========

The record run's DRC read 111 of the die's 551 windows. Four more seeds of
the ``drc`` check, each with its own ``--out`` (``signoff run
signoff/tag_matcher.toml --only drc --seed N -j 3 --out
build/signoff/drc_seedN``), ran on the same build beside the record and
release runs. All four passed with no marker (55, 57, 56 and 56 minutes).
The windows of each run were told apart by the extent of each layer in its
clip. The release run and the four seeds covered 311 of the 551 windows
together, and the other windows were not checked.

Release run
===========

At the release commit 9f3faa5, ``make signoff THREADS=6 SIGNOFF_FLAGS=--release``
reran the project's checks, which printed the lines above again, and the
sign-off command, which took 74 minutes on the same build and ended::

   SIGNOFF PASS tag_matcher: 31 passed; not applicable: frozen, antenna, levels

The release run planted all nine faults of the project's checks, seven of
them only at a release, and each check failed on its case as expected
(``faults 9 of 9 items passed``), and the record check found every figure
within 2% of the record (``record 17 of 17 items passed``). Its RTL check
proved 16,381 of 16,393 registers' next states and rested 12 compare points
of 50,138 on 64 random runs of 20,000 cycles, with no difference::

   not a full proof: 12 of 50138 compare points rest on 20000 random cycles
   (u_post_pipe.u_stages.commit_change[153], u_post_pipe.u_stages.stage[1][158], ...)

Not run or not checked
======================

CI was not run on the release commit here, and its length on release 1.1 was
not timed. The flat timing of the hand-off netlist (``make handoff_timing``)
was not repeated on F9.
