=====================================================
Run P1: first placement of the full RTL (ac82edc)
=====================================================

The first synthesis of the complete RTL gave 83,402 cells and 15,658
registers at the slow corner, and the first placement on the planned floorplan
reached the end of detailed placement with a setup WNS of -1257.5 ps.

Cause
=====

Nearly every failing path started at the bypass flop of a bank's write
register or at an entry store's ``rd_out`` (218 ps, 240 ps with the 10% SRAM
derate). In one cycle the read word passed the bypass multiplexer, whose select
fanned out to 128 bits through eight inverter levels (about 360 ps), a 128-bit
parity tree, the key compare, the entry buffer's slot allocation and a global
stall. The report lines of the worst path were these::

   u_umq.g_bank[2].u_bank.u_entry_write.bypass$_SDFF_PP0_/QN   89.0   89.0
   rebuffer25913/Y (INVx1_ASAP7_75t_R)                          18.4  381.8
   _140112_/Y (AO331x1_ASAP7_75t_SL)                            92.3  580.3
   _177331_/Y (OR2x6_ASAP7_75t_SL)                              34.0 1151.5
   endpoint u_umq.u_entry_buffer.room$_SDFF_PP0_             slack -1257.5

Fix
===

The RTL was restructured so that a freshly read word feeds the key compare
only, parity is kept beside each word and checked from registers, the bank
compares the stored and the pending word side by side, stalls come from flops,
and ``res_ready`` reaches only the result queues' pointers. The figures before
and after are below.

========================= ============ ============
Figure                    ac82edc      c413de1
========================= ============ ============
Synthesized cells         83,402       85,497
Placed WNS (ps)           -1257.5      -121.2
Placed TNS (ns)           -6,206.7     -41.2
Failing endpoints         10,135       597
========================= ============ ============

The outline was drawn from this first synthesis and redrawn from later ones
until the RTL froze.
