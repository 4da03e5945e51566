=========================================
Runs F1 and F2: full passes and sign-off
=========================================

Two full passes ran the whole flow from a clean build to GDS, then the project's
own checks and a whole sign-off run. F1 built RTL d44dc2b with the flow of
2b0227d and its first outline (285.12 x 190.08 um). F2 built the frozen RTL
7d59258 with the flow of 48c4f54, the outline of 0f7e645 (281.88 x 187.92 um)
and the routed ECO script of f5887fb. The flow of f5887fb differs from that
only by a comment and an unused setting. F2 ran synthesis to routing at 6
threads and the ECO and finish at 8, so a rebuild at another thread count can
differ by a few picoseconds.

F1: a clock gate above five SRAMs
=================================

The flow reported -26.2 ps of setup at SS and +11.4 ps of hold after the
routed ECO, and every project check passed. Sign-off then failed ``equiv`` on
five SRAM clock pins and ``gatesim`` on every run of the final netlist::

   fail macros: 5 of 1456 macro inputs differ from the synthesised netlist:
        u_umq.g_bank[3].u_bank.u_entry_ram.u_macro/clk, ...
   fail final/test=workload: fails from seed1, seed2, seed3, ones

The clock tree script hangs each SRAM clock pin on a leaf near the registers'
mean arrival. Its list of leaves held every buffer that drives register clock
pins, including those below a write register's clock gate, so five SRAMs were
clocked only while that gate was open. The script now takes only leaves that
reach the clock port through buffers, and the ``arr_ready`` leaf only from
its own clock source (commit 48c4f54). The same run showed ``slack`` at
-39.2 ps (func, SS) on an entry store read into another entry store's address,
and ``power`` and ``ir`` could not run, because the workload failed on the
final netlist. Structure passed once the reserved port bits were listed.

F2: the frozen RTL
==================

The figures of F2 by stage are below (``func`` at SS, hold the worst of SS
and FF).

==================== ======== ======== ==========================================
Stage                Setup    Hold     Notes
==================== ======== ======== ==========================================
Placement            -32.1    n/a      103,011 cells, overflow 6,787 tracks
Global route (est.)  -148.5   +10.5    SRAM clock pins read late by the estimate
Routed, before ECO   -89.4    +8.5     42 slew faults on the scan enable tree
After the ECO        -71.9    +8.5     0 slew faults, 3 router markers
==================== ======== ======== ==========================================

The first routed ECO of this pass stopped with ``RCX-0577`` (83 shorts left by
an undone round), and the ECO script of f5887fb, which repairs timing first
and the scan enable tree inside an incremental global route, closed it. The
worst routed path runs from the arrival pipe's ``second_due`` flop through
about 30 cells into the address of PRQ entry store 2 (arrival 1130.5 ps,
with one wire of 168 ps slew across the bank field). Placement put it 40 ps
better, so the loss is routing detours where the M6 overflow over the PRQ
entry stores lies.

Project checks on F2 all passed: clock arrival, insertion 276.5 ps and skew
62.8 ps at SS (187.4 ps and 47.0 ps at FF), 4,505 hold buffers at 2.44% of
standard-cell area, SLVT at 17.55% of cells, routing layers, eight scan chains
of 1,988 or 1,989 flops flushed whole, and the four-state reset check.

The whole sign-off run on F2 failed ``slack`` (setup at SS in ``func``,
-73.6 ps, 539 endpoints) and ``clocks``, and passed every other check that
had finished when the session ended, gatesim and equiv among them, which F1
had failed::

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.073569 ns (at least 0), u_prq.g_bank[0]...u_macro/rd_out[46]
              to u_prq.g_bank[2]...u_macro/addr_in[7]; 539 of 33299 endpoints miss
   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 92.629 ps (at most 60), u_prq.g_bank[1].u_bank.u_entry_write.
              pending_data[8]$_DFF_P_/CLK; 4 of 15907 pins over
   PASS  gatesim      24 of 24 items passed
   PASS  power        3 of 3 items passed

``ir``, ``drc``, ``rtl``, ``mutants``, ``goals`` and ``record`` had not
finished, so they were not judged on F2.

F3: the flow after F2
=====================

Two flow changes came after F2 and were run on the same placement (flow
3736db3, 8 threads), but not through sign-off. Setup repair at global route
now leaves the clock tree alone (3bf3226), which took the routed design from
-71.9 to -51.2 ps. The routed ECO then gives register clock pins whose slew at
SS passes 75 ps a leaf of their own (3736db3). That cleared the four pins that
sign-off read at 92.6 ps at TT and cut skew at SS from 65.7 to 48.7 ps, but
setup fell to -63.7 ps (hold +8.1 ps, hold buffers 2.44%, insertion 260.7 ps).
Every project check passed. A rebuild from the current checkout gives F3, not
F2, and the README's figures remain those of F2 until a whole sign-off run on
F3 has ended.
