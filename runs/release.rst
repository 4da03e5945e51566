=====================================
Run F8: clean rebuild and release
=====================================

F8 is the run of release 1.0. Commit a71b117 was cloned into an empty
folder with an empty build folder, and ``make signoff`` built every stage at
8 threads, wrote the hand-off views, ran the project's checks and then the
sign-off command. The RTL is f1a0e48 and the flow's stages are those of F6.

The sign-off command refuses ``--record`` together with ``--release``, since
a release compares its figures with the record::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So the build of that first call was signed off twice, each time as a whole
run: once with ``--record``, which wrote ``runs/signoff.csv``, and once, at the
release commit, with ``--release``. The release commit differs from a71b117
in the documents, the run records, ``runs/signoff.csv`` and the CI entry's
tool check only, none of which is an input of a stage, so ``make signoff`` at that commit rebuilt
nothing and reran only the project's checks and the sign-off command.

Build
=====

The flow took 26.6 minutes from the clean clone to the project's checks, as
listed below.

================= ========= =================================================
Stage             Ends at   Result
================= ========= =================================================
Synthesis         0.5 min   88,074 cells, 16,043 registers
Placement         1.8 min   The placement DEF equals F6's
Clock tree        7.6 min   As F6 (setup +9.0 ps, hold +17.7 ps at CTS)
Routing           12.5 min  Global route -111.7 ps, as F6
Routed ECO        20.7 min  -63.6 ps before, 0.0 ps after, 3 router markers
Finish and GDS    24.5 min  ``final.def`` equal to F6's (md5 789d6f90)
Hand-off views    25.7 min  Every view of ``make handoff``
Project checks    26.6 min  Every check passed
================= ========= =================================================

The flow is deterministic at a fixed thread count, so F8 rebuilt F6's layout
bit for bit. The project's checks printed::

   PASS clock_arrival: 16 SRAM clock pins and 275 port flops at both corners
   PASS clock_tree: 16059 flop and SRAM clock pins within 350 ps insertion and 80 ps skew at both corners
   PASS hold_area: 5385 hold buffers, 447.5 um2 of 15322.0 um2 standard-cell area, 2.92% (limit under 8%)
   PASS vt_share: SLVT 19441, LVT 18578, RVT 71522 of 109541 cells, SLVT share 17.75% (limit 25%)
   PASS routing_layers: 111031 routed signal nets on M1 to M7, supply wires above M7 only on M8 and M9
   PASS scan_shift: 8 chains of 2005 2005 2006 2005 2005 2006 2005 2006 flops, 16043 in all
   PASS reset_state: outputs known for 16 cycles of reset and 2000 after; ready rose 261 cycles after release
   PASS port_timing: views and netlist agree within 2.0 ps on every port in both modes at SS and FF

Sign-off
========

The record run (``signoff run signoff/tag_matcher.toml -j 8 --record`` on
the build of a71b117) took 73 minutes and ended::

   SIGNOFF PASS tag_matcher: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.004642 hold_slack_ns=0.005263 timed_endpoints=67340 ...

Its figures equal F6's, and so does the ``runs/signoff.csv`` that it wrote,
byte for byte. The main items are listed below.

==================== =========================================================
Item                 F8
==================== =========================================================
Setup, func SS       +4.6 ps, ``second_due`` to UMQ 3 ``addr_in[7]``
Hold                 +22.0 ps at SS, +5.3 ps at FF
Clock slew at TT     37.2 ps
Port skew at SS      18.6 ps of 47.05 ps
IR drop              2.92% on VDD at UMQ 3's bucket table, 2.70% on VSS
Power at TT          111.7 mW, 81.8 mW of it in the macros
Coverage             100% of lines, 99.77% of branches
Mutants              29 of 30 and 18 of 20 caught
==================== =========================================================

Mutants 17, 104 and 109 survive, as argued in *Run M1: mutants and
coverage*, section Run M2. Sign-off's notes that apply to every run stand
here too: the SRAM timing views are typical only, so paths through the macros
are estimates, and the power leaves out glitches.

The release run, ``make signoff SIGNOFF_FLAGS=--release`` at the release
commit fc5becb on the same build, reran the project's checks, which passed
again, and the sign-off command, which took 75 minutes and ended::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tag_matcher: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures lie within 2% of the record on all 17 items, and the release
bars left nothing open. Commit fc5becb is release 1.0
(*Message tag matcher: releases*).
