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
had finished when the run was stopped, gatesim and equiv among them, which F1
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

The whole sign-off run on F3 (HEAD e4cfc69, 12 jobs, 46 minutes) then
ended. Its verdict was FAIL, on ``clocks`` and ``record`` alone, with
``slack`` open under its pending row::

   OPEN  slack        setup/func/SS: -0.06811 ns, u_prq.g_bank[0]...u_macro/rd_out[33]
              to u_prq.g_bank[2]...u_macro/addr_in[7]; 515 of 33299 endpoints miss,
              by 12.77 ns in all
   FAIL  clocks       10 of 11 items passed
         fail pending/slew/*/TT: nothing fails under the pending row
              tag_matcher:clocks:slew/*/TT: remove the row
   PASS  ir           drop/VDD: 2.917 % (at most 3), 20.4 mV at
              u_umq.g_bank[3].u_bank.u_bucket_ram.u_macro; drop/VSS: 2.7044 %, 18.9 mV
   PASS  drc          ran 258 rules, 0 violations
   PASS  mutants      all: 28 of 30 caught; control: 16 of 20 caught
   ERROR record       runs/signoff.csv has no row for tag_matcher

The clock slew of F2 is therefore gone (45.3 ps at TT, 0 of 15,907 pins over),
and the static IR drop, first measured here, is 2.92% on VDD and 2.70% on VSS
against 3%. Power on the workload run at TT was 112.3 mW, of which the macros
take 81.7 mW. The other 26 checks passed.

F4 and F5: the RTL after the firmware cases
===========================================

The returned flag and the exception-order stall (f1a0e48) changed the RTL
after the first freeze. The new netlist (88,074 cells, 16,043 registers)
placed at -2.8 ps and left the tree at +9.0 ps, against -32.1 ps for the
netlist of F2, with the flow unchanged, so the gain is placement noise
between close netlists rather than a cause that can be named. Global route
read -111.7 ps as before.

Run F4 (8 threads) routed to +0.1 ps in the flow's own extraction, but
sign-off read -3.5 ps on three endpoints, all from the arrival pipe's
``second_stay`` flop into the addresses of PRQ entry stores 1 and 2::

   OPEN  slack   setup/func/SS: -0.003466 ns, u_arrival_pipe.u_stages.second_stay
                 to u_prq.g_bank[1]...u_macro/addr_in[4]; 3 of 33571 endpoints miss,
                 by 0.005049 ns in all
   PASS  clocks  slew/func/TT: 37.238 ps (at most 60); 0 of 16043 pins over

F3 had shown the same kind of gap (flow -63.7 ps, sign-off -68.1 ps). Two
routed ECOs on F4's routing then tried a 10 ps setup margin in place of a
cause. The repair stopped after two rounds at -15.0 ps, and with its rounds
kept going while they gained, it ended at -7.2 ps after six. Both were worse
than no margin, because the wider repair moved more cells and rerouted more
nets around the entry stores.

Run F5 (b45bfd2) then gave the extractor the via resistances of the kit's RC
settings, which its technology LEF leaves out, with no margin. The flow read
the same -63.6 ps before the repair, the repair ended at +0.1 ps again, and
sign-off read the same three paths at -3.5, -1.4 and -0.1 ps, so the via
values made no difference to the flow's extraction and were taken out again.
The rest of the gap lies between the two extractors and delay calculators,
and at the worst endpoint sign-off has the data 9.5 ps later (from another
launching register) and the SRAM clock 5.6 ps later.

A sizing-only repair at a 5 ps margin on F5's routing was taken back by the
repair itself, because the worst paths are bound by wire across the bank
field, not by gates. What the repair leaves alone on them is the launching
register: ``second_stay`` and ``first_due`` are SDFHx1 scan flops, and giving
just those two SDFHx4 moved the flow's worst path from +0.07 to +0.7 ps. Run
F6 (22a4d4f) therefore gives every register that launches a path within
10 ps of failing the strongest scan flop of its threshold, inside the ECO's
incremental route.

F5 was then built by ``make signoff`` from a clean clone of c48481b in one
go, with ``--record`` (8 threads, 12 sign-off jobs), and the pending list of
036a560, which drops the clock slew row, was pulled into the clone before the
sign-off step began. The rebuilt ``final.def`` was identical to that of the
incremental build, and the run ended OPEN, with setup as its only miss::

   OPEN  slack        setup/func/SS: -0.003466 ns ... 3 of 33571 endpoints miss
   PASS  clocks       10 of 10 items passed
   PASS  ir           drop/VDD 2.9171 %, 20.4 mV; drop/VSS 2.6976 %, 18.9 mV
   PASS  drc          ran 258 rules, 0 violations
   PASS  mutants      all 28 of 30, control 18 of 20
   SIGNOFF OPEN tag_matcher (not signed off): 27 passed; open: slack

Power on the workload run was 111.6 mW at TT, clock insertion 234.3 ps with
35.8 ps of skew, and hold +29.2 ps at SS and +9.9 ps at FF.

F6: signed off
==============

Run F6 (22a4d4f) ran the ECO again on F5's routing. The repair rounds were
those of F5, and 30 registers then took SDFHx4 in place of SDFHx1 to SDFHx3.
The flow read 0.0 ps of setup and +5.7 ps of hold at FF after it. Sign-off
read the worst entry store address path 8.1 ps better than on F5, from the
post pipe's ``second_due`` flop into UMQ entry store 3. The whole run
(``make signoff`` with ``--record`` at 827dce5, which also wrote
``runs/signoff.csv``) passed::

   PASS  slack        36 of 36 items passed
         setup/func/SS: 0.004642 ns, u_post_pipe.u_stages.second_due to
              u_umq.g_bank[3].u_bank.u_entry_ram.u_macro/addr_in[7]
         hold/func/SS: 0.021959 ns; hold at FF 0.005263 ns
   PASS  clocks       10 of 10 items passed (slew 37.2 ps at TT, port skew 18.6 ps)
   PASS  ir           drop/VDD 2.9171 %, 20.4 mV; drop/VSS 2.6976 %, 18.9 mV
   PASS  drc          ran 258 rules, 0 violations
   PASS  mutants      all 28 of 30 caught, control 18 of 20 caught
   SIGNOFF PASS tag_matcher: 28 passed; not applicable: frozen, antenna,
              rebuilt, levels, faults, record

The figures by stage are below (``func`` at SS, hold the worst of SS and FF).

==================== ======== ======== ==========================================
Stage                Setup    Hold     Notes
==================== ======== ======== ==========================================
Placement            -24.2    n/a      102,013 cells, overflow 4,349 tracks
After the tree       +9.0     +10.0    flow estimate
Global route (est.)  -111.7   +11.0    flow estimate
Routed, before ECO   -63.6    +9.5     flow extraction
After the ECO        0.0      +5.7     flow extraction, 3 router markers
Sign-off             +4.6     +5.3     sign-off extraction
==================== ======== ======== ==========================================

Hold at FF has 5.3 ps left, which is thin. The three router markers between
abutting entry stores stay in the routed database, and sign-off's DRC deck
finds no violation there.
