=====================================================
Runs K1 to K4 and F7: the compare key and the M8 mesh
=====================================================

These runs followed the sign-off of F6. They tried to fix the entry-store
address paths at their cause and added M8 straps to the power grid. K1 to K3
ran the flow at 4 threads, K4 and F7 at 8. None of them was adopted, and the
release run F8 rebuilt F6's RTL and flow (*Run F8: clean rebuild and
release*).

The entry-store address paths
=============================

In F6 the worst paths start at the three flags that choose the compare key in
the data cycle (``first_due``, ``second_due`` and ``second_stay`` of each
pipe), cross the bank field with the chosen key, compare it with the word
read, and return through the read request to the address mux of another
bank. Sign-off's worst path in F6 is one of them::

   Startpoint: u_post_pipe.u_stages.second_due$_SDFF_PP0_
   Endpoint: u_umq.g_bank[3].u_bank.u_entry_ram.u_macro
     0.4475 ^ rebuffer27629/Y (INVx8_ASAP7_75t_SL)       key select, fanout 16
     0.6153 ^ _131871_/Y (INVx8_ASAP7_75t_SL)            key wire across the field
     0.7163 ^ remap22727/Y (AND4x1_ASAP7_75t_SL)         key compare
     1.0757 v u_umq.g_bank[3].u_bank.u_entry_ram.u_macro/addr_in[7]
                                        0.0046   slack (MET)

The key leaves the west logic about 170 ps after the clock edge and reaches
the compare about 170 ps after the word read. Two RTL changes removed the
select from these paths. The key of the operation whose read leaves is the
key of the stage that holds the port turn, so it can be registered with the
address and reach the compare from a flop. Over all twelve bench runs a
scratch assertion found the registered key equal to the old one on every
compare that was used.

=== ========================================= ======== ======== ======== ========
Run Change                                    Overflow GR (ps)  Routed   ECO (ps)
=== ========================================= ======== ======== ======== ========
F6  none (f1a0e48)                            3,533    -111.7   -63.6    0.0
K1  key register per bank pair and entry      6,422    -462.2   n/a      n/a
    buffer, M8 at 2.7 um, SRAM stacks on
    every other bar pair of the bucket tables
K2  as K1, bucket stacks of four cuts         5,905    -211.4   -144.2   -25.6
K3  one key register per queue, grid of K2    1,942    -300.0   -224.2   n/a
K4  f1a0e48, grid of K2                       3,624    -181.7   n/a      n/a
=== ========================================= ======== ======== ======== ========

Overflow is counted after the global router's repair, GR and Routed are the
flow's worst setup slack at SS after global and detailed routing, and ECO
after the routed ECO. K2 placed its six key registers beside their banks,
and its worst paths moved to the macro read, compare and address loop and to
nets detoured around the overflow over the PRQ entry stores::

   Startpoint: u_prq.g_bank[0].u_bank.u_entry_ram.u_macro
   Endpoint: u_prq.g_bank[2].u_bank.u_entry_ram.u_macro
     507.3 v u_prq.g_bank[0].u_bank.u_entry_ram.u_macro/rd_out[0]  48.2 fF
     668.8 v _106731_/Y (XNOR2x1_ASAP7_75t_SL)           161.4 ps of wire
    1229.0 ^ u_prq.g_bank[2].u_bank.u_entry_ram.u_macro/addr_in[1]
                                          -132.8   slack (VIOLATED)

K3 kept the congestion low, but its one register per queue drives the key
across the whole field (285 ps on one net after global routing). K4 built the
F6 netlist on the grid of K2 and placed differently from F6, because the
wider bucket stacks change the M5 to M7 blockages that the placer's
congestion estimate reads. Its global route was 70 ps worse than F6's on the
same netlist, which puts the spread between placements of one netlist in the
same range as the differences between K2, K3 and F6. One placement of each
change could therefore not show a gain, and the RTL stayed at f1a0e48.

The class is also bounded by the read loop that K2 exposed. A word leaves an
entry store about 500 ps after the edge, and its compare must reach another
store's address 50 ps before the next edge, through the request and the
address mux in the west logic. Registering the key shortens only the other
input of the compare. Neither change, nor the ECO of F6 that gives the
launching flops of these paths the strongest scan flop, reaches the target of
15 ps at sign-off on the address pins.

The M8 mesh
===========

The power-grid script now adds horizontal M8 straps, centred on rails of
their own supply and joined to the M9 straps through the rail stacks they
cover. The grid builder could not lay them: with a strap layer along the
rails it reported every row as an unconnected channel (``PDN-0179``). K1 and
K2 had straps at a pitch of 2.7 um that crossed the macros, and the router
found 100 minimum-step and 21 spacing markers on M8 where the straps met the
thinned SRAM stacks, which are off the row grid. The straps now stop 0.08 um
short of the macros.

On the routed database of K2, the worst setup path read -144.2 ps with the
straps and -139.9 ps with them removed and the design extracted again, so
straps covering 21% of the core cost 4.3 ps through coupling to the M7 wires
below. F7 set the pitch to 8.1 um (7% of the core). M8 carries no signal
and the grid below it was F6's, so F7 placed and routed exactly as F6: the
placement DEF matches F6's in every one of its 110,524 components, and the
clock tree and global route reports are equal to F6's.

The SRAM stacks of K1 (every other bar pair of the bucket tables) took
1,036 M6 tracks over the bucket tables, and K1's M6 overflow was 5,664
tracks against F6's 3,274, with the key registers in as well. The stacks of
four cuts in K2 cost vertical tracks only, but they change the placement as
described above, so F7 keeps F6's stacks and the drop at the bucket tables.

F7: the mesh on F6's layout
===========================

F7 built f1a0e48 with the mesh at 8.1 um (commit d008316). Before the ECO the
routed design read 0.8 ps worse than F6, and the routed repair then took
other choices: its third round stood at -8.6 ps where F6's stood at -1.1 ps,
and the ECO ended at -11.4 ps. A second ECO stage, which runs the routed
repair again on the ECO's database, was tried with three setup margins, the
last of them the 7 ps that run X1 derived from the coupling that sign-off's
extraction puts at the far end of each segment (*Run X1: flow and sign-off timing of F6 compared*).

====== ================= ================== ====================================
Margin Flow after (ps)   Sign-off setup     Worst endpoint at sign-off
====== ================= ================== ====================================
0 ps   +0.2              -0.56 ps, 1 miss   ``second_stay`` to PRQ 1 ``addr_in[4]``
4 ps   +1.5              -0.81 ps, 2 misses ``second_stay`` to PRQ 0 ``addr_in[3]``
7 ps   -0.8              not run            n/a
====== ================= ================== ====================================

The sign-off figures come from ``signoff run --only slack`` on each layout.
The repair's outcome moves by a few picoseconds with any change of its input,
and the margin did not steer it. The mesh and the second stage were taken out
again (commit 291a4b3), and the block is released on F6's grid. The drop at
the bucket tables, the thin setup margin of the address paths and the mesh
stay open.
