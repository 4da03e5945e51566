=======================================
Message tag matcher: integration notes
=======================================

.. sectnum::

Block
=====

The tag matcher (``tag_matcher``) is one hardened block of the NIC, placed
between the receive parser on its west side, the host command engine on its
north side and the DMA engine on its east side. It has one clock, a
synchronous reset, three valid/ready interfaces and eight scan chains. Its
ports and their behaviour are specified in *Message tag matcher: interface*,
and its outline in *Message tag matcher: specification*, section Floorplan.
The outline and the pin edges are fixed at RTL freeze and do not change after
it.

Pins and layers
===============

Each group of pins stands on one edge, on the layer given below. The
positions are the centres of the LEF view's pin shapes along their edge, in
um from the block's lower left corner (y on the west and east edges, x on the
north and south edges). For a bus the table gives the range of its centres
and the centre of bit 0. The table was generated from the LEF view of run
F10 by ``make handoff_tables``, and the LEF view of run F11 (release 1.3)
is byte for byte the same. The edges and layers are those of every earlier
release.

The positions hold from release 1.2 on. Up to release 1.2 the pin placer set
them along each edge from the netlist, and they moved in release 1.2 against
release 1.1. The floorplan now places every port from a committed pin table,
``flow/pin_table.txt``, which ``make pin_table`` generated from the LEF view
of release 1.2 (``flow/scripts/pin_table.py``). The table gives the layer,
centre and size of each pin, and the floorplan stops on a port without a row
or a row without a port. The floorplan check (``make floorplan_check``, item
``pin_table``) holds every pin to its row, so a new netlist cannot move a pin
unnoticed, and a pin can move only by a change of the table that these notes
record.

==================== ========= ==== ===== ===== ================== ==========
Port                 Direction Bits Edge  Layer Centres (um)       Bit 0 (um)
==================== ========= ==== ===== ===== ================== ==========
``arr_data[127:0]``  input     128  west  M4    168.300 to 180.492 180.492
``arr_ready``        output    1    west  M4    165.228
``arr_valid``        input     1    west  M4    165.132
``clk``              input     1    south M5    104.940
``post_data[127:0]`` input     128  north M5    172.140 to 184.332 184.332
``post_ready``       output    1    north M5    109.644
``post_valid``       input     1    north M5    109.740
``res_data[95:0]``   output    96   east  M4    156.588 to 165.708 165.708
``res_ready``        input     1    east  M4    165.804
``res_valid``        output    1    east  M4    165.900
``rst_n``            input     1    south M5    102.924
``scan_en``          input     1    south M5    102.828
``scan_in[7:0]``     input     8    south M5    0.780 to 1.452     1.452
``scan_out[7:0]``    output    8    south M5    98.700 to 99.372   99.372
==================== ========= ==== ===== ===== ================== ==========

The pins of each bus lie at a pitch of 0.096 um. The neighbour of each edge is
the receive parser on the west (across the DMA block), the host command engine
on the north, the DMA engine on the east, and clock, reset and test control on
the south.

Clock
=====

``clk`` enters on the south edge, where the west logic meets the bank field.
It runs at 941 ps (1.0625 GHz) in the functional mode and at 10 ns in the
shift mode. The specification holds the insertion delay from the pin to at
most 350 ps at every flop and SRAM clock pin, and the skew to at most 80 ps.
The block assumes a clock uncertainty of 30 ps for setup and 8 ps for hold.

Since release 1.3, clock gates inside the block open the clock only on the
cycles that need it, 400 in release 1.8: 384 gates on register groups and one
gate on each of the 16 SRAM clock pins. Every gate takes ``scan_en`` on its
test enable, so all of them are open in the shift mode. An SRAM's gate is
enabled a cycle ahead of every access of its macro and hangs from the clock
port ahead of the registers' mean by its own delay, so that its SRAM clock
pin arrives near that mean.

The arrivals measured on run F11 are listed below, from the clock arrival
report of ``make handoff``. Each arrival is taken midway between the early
and the late arrival with extracted parasitics, in the functional mode.

=================================== ========= =========
Arrival                             SS (ps)   FF (ps)
=================================== ========= =========
Mean of all registers               244.4     160.6
Earliest register                   221.3     147.0
Latest register                     266.6     177.2
Spread of all registers             45.3      30.2
Spread of the port registers        32.9      22.3
Spread of the 16 SRAM clock pins    59.3      42.4
``arr_ready`` register from mean    -23.0     -13.6
=================================== ========= =========

The port registers are the 275 registers next to the ports, clock and scan
ports aside. The mean of all registers is the block's insertion delay, about
30 ps more at SS than in release 1.2 (214.7 ps), so the chip must start the
block's clock that much earlier. The SRAM clock pins arrive from 40.0 ps
before to 19.2 ps after the mean at SS, and the clock tree check reads an
insertion delay of up to 284.4 ps and a skew of 62.3 ps at SS over every flop
and SRAM clock pin. The ``arr_ready`` register
(``u_arrival_pipe.u_stages.u_skid.port_ready``) has a leaf of its own at the
west edge, the buffer ``clock_arr_ready27293`` (BUFx2, SLVT), which clocks no
other pin. It is clocked up to 40 ps before the mean, so that the parser's
path back from ``arr_ready`` starts early. The chip clock tree must reach the
block's pin earlier than the neighbours' registers by the block's insertion
delay, so that the port registers on both sides are clocked together. The
Liberty views carry the same delay as their clock tree path.

Reset
=====

``rst_n`` is active low and synchronous to ``clk``, so the chip must release
it on a clock edge within the port budget of section `Port timing`_. It
passes two flops at the pin. The flops that drive ``arr_ready``,
``post_ready`` and ``res_valid`` clear on the first edge that samples
``rst_n`` low, and a header or packet transferred on that edge is discarded.

After ``rst_n`` returns high, both ready outputs stay low while the block
clears its bucket tables. In the testbench run ``test=reset_idle`` on the
RTL, this took 262 cycles, counted from the first edge that sampled ``rst_n``
high to the first edge with ``post_ready`` high, both after power-on and
after a second reset.
The first header or packet is accepted on the first edge at which its ready
output is high, and ``res_valid`` stays low until the first result. The full
behaviour at the ports is given in *Message tag matcher: interface*, section
Reset.

Port timing
===========

The port budgets are counted from the mean clock arrival at the block's
registers. Each port is assumed to be driven by a ``BUFx4_ASAP7_75t_L`` and
to drive a load of 4 fF, and all minimum delays are 0 ps, so the block keeps
hold on its own. The budgets in the functional mode are listed below.

============================= ============ ============ =======================
Ports                         Outside      Inside       Note
============================= ============ ============ =======================
``arr_*``                     612 ps       299 ps       Parser output is not
                                                        registered
``post_*``, ``res_*``         424 ps       487 ps
``rst_n``, ``scan_*``         423 ps       488 ps       45% of the period
============================= ============ ============ =======================

The outside delay holds for inputs and outputs alike, and the inside budget
is the period less the outside delay and the 30 ps uncertainty. The chip must
keep the parser's path to ``arr_data`` and ``arr_valid``, and the path from
``arr_ready`` back to the parser, each within 612 ps. In the shift mode the
``arr_*`` ports have 65% of the 10 ns period outside and all other ports 45%.

In the hand-off SDC every port delay names its reference register, the one
nearest the mean arrival at SS, which on run F11 is
``u_result_stage.u_arrival_queue.g_entry[0].data[14]`` in both modes. The SDC
is then read without the sign-off command's own SDC procedures, on the netlist
with its SPEF. The register is chosen again on every netlist, so the SDC views
of release 1.3 (``views/func.sdc``, ``views/shift.sdc``) name another
register than those of release 1.2 (``u_comm_state.rows[96][8]``), with the
same budgets, and they replace them at the chip.

Scan
====

The scan ports are listed below. They stand on the south edge.

============== ===== ===== ====================================================
Port           Dir   Width Use
============== ===== ===== ====================================================
``scan_en``    in    1     Shift enable, also test enable of the clock gates
``scan_in``    in    8     Chain inputs
``scan_out``   out   8     Chain outputs
============== ===== ===== ====================================================

``scan_en`` must be held low in the functional mode (``func``), where the
constraints fix it at 0. The shift mode (``shift``) holds it at 1 and clocks
``clk`` at 10 ns (100 MHz). While ``scan_en`` is high all clock gates are
open and the SRAM wrappers hold every chip enable low, so a shift neither
reads nor writes an array. Each chain runs from ``scan_in[i]`` to
``scan_out[i]``. The chains are built from flops with an inverted output
(SDFH), so a chain with an odd number of flops inverts the pattern. The
chains of run F16 are listed below. The flop counts are those of the scan
shift check, which shifts a random pattern through every chain whole, and
the inversions follow from the counts, because the inverters that timing
repair put into the chains come in pairs (traced from each ``scan_out`` pin
through the hand-off netlist of run F11).

============== =============== ===== =======
Input          Output          Flops Inverts
============== =============== ===== =======
``scan_in[0]`` ``scan_out[0]`` 2315  yes
``scan_in[1]`` ``scan_out[1]`` 2315  yes
``scan_in[2]`` ``scan_out[2]`` 2315  yes
``scan_in[3]`` ``scan_out[3]`` 2316  no
``scan_in[4]`` ``scan_out[4]`` 2315  yes
``scan_in[5]`` ``scan_out[5]`` 2315  yes
``scan_in[6]`` ``scan_out[6]`` 2315  yes
``scan_in[7]`` ``scan_out[7]`` 2316  no
============== =============== ===== =======


The order of the flops in each chain is that of the scan-inserted netlist.

Power
=====

On the testbench's workload run, at TT and the signed-off period, the block
takes 66.4 mW on run F11, against 110.5 mW on release 1.2. The 16 SRAM
macros take 46.4 mW of it, of which 33.6 mW is the fixed power that the
specification assumes for the static drop (3.0 mW for each 256x128 and
1.2 mW for each 256x32). The rest of the macros' figure comes from abstract
models, which book their access energy on every edge of their clock pin, so
it is an estimate. Most of the 44.1 mW saved since release 1.2 is that
charge on the idle edges that the SRAM clock gates now remove. A real macro
spends most of its access energy only when it is enabled, so on silicon the
gates save less than these figures show, and the chip's power budget should
not rest on the difference.

The block has one supply, ``VDD``, and one ground, ``VSS``. Their pins are the
M9 straps, which run the full height of the core, as the final database and
the LEF view give them. Horizontal M8 straps join the M9 straps of their
supply between the macros. The specification's section Power grid gives the
grid. The rails and straps of run F10 are listed below, as generated from the
final database by ``make handoff_tables``, and those of run F11 are the same.
The last column tells whether the shapes are pins.

=== ===== ===== ========== ===== ========== ========== ===
Net Layer Kind  Direction  Count Width (um) Pitch (um) Pin
=== ===== ===== ========== ===== ========== ========== ===
VDD M1    rail  horizontal 340   0.018      0.540      no
VSS M1    rail  horizontal 341   0.018      0.540      no
VDD M2    rail  horizontal 340   0.018      0.540      no
VSS M2    rail  horizontal 341   0.018      0.540      no
VDD M8    strap horizontal 23    0.288      8.100      no
VSS M8    strap horizontal 23    0.288      8.100      no
VDD M9    strap vertical   34    1.600      8.000      yes
VSS M9    strap vertical   35    1.600      8.000      yes
=== ===== ===== ========== ===== ========== ========== ===

The chip grid joins the block on its M9 straps only, through V9 cuts from the
pad layer or from the chip's own straps that cross them. The M8 straps are
not pins and stop short of the macros, so each M9 strap must still be fed
along its length, as sign-off assumes, or at points close enough that the
chip's own drop along the strap stays within its share.

In the sign-off run of F11, with each M9 strap fed along its length, all
SRAMs active at 3.0 mW for each 256x128 and 1.2 mW for each 256x32 on top of
their models' power, and the standard cells at the workload's activity, the
static drop from the pins to the cells was 1.26% of the supply on ``VDD`` (at
UMQ 0's bucket table) and 1.23% on ``VSS`` (at a clock buffer in channel 2).
On release 1.2 (run F10) it was 2.37% on ``VDD`` and 2.14% on ``VSS``, both
at bucket tables, whose supply bars reach the straps through one stack in
four, each of four cuts. The drop at the bucket tables fell by about half
because the gated SRAM models book less power, which is an estimate, and it
is now about that of the standard cells.

The specification's limit of 3% per supply covers the chip grid's drop up to
the block's pins and the block's own drop together. On F11 the block leaves
the chip 1.74% on ``VDD`` and 1.77% on ``VSS``. The chip grid's drop to the
M9 straps must stay within those shares. A chip that does not rely on the
SRAM models' power can keep to the shares of release 1.2, 0.63% on ``VDD``
and 0.86% on ``VSS``.

Routing keep-out
================

The block's signals are routed on M1 to M7, and its grid uses the layers of
section `Power`_. The LEF view obstructs every layer that the block uses over
its whole outline, which on runs F10 and F11 are the threshold-voltage layers
and M1 to M9. Chip signals must therefore be routed around the block, and no
chip wire, via or fill may be placed over it. The chip grid joins the block
only at its supply pins, from above or on their own layer, and the chip's
signal wires reach the block only at its pins on the block's edge.

Hand-off views
==============

``make handoff`` builds the views below into ``build/handoff/`` from the
signed-off database (``build/flow/final.odb``), each named after the block.
On run F10 it took 1.2 minutes at 6 threads.

================================== =============================================
File                               View
================================== =============================================
``tag_matcher.gds``                Layout, merged with the cells' layouts as
                                   sign-off's DRC reads it
``tag_matcher.lef``                Outline, pins, supply pins and obstructions
``tag_matcher.v``                  Scan-inserted netlist, without supply pins
                                   and without taps, fill and decaps
``tag_matcher_pg.v``               The same with supply pins, and every
                                   instance of the layout
``tag_matcher_max.spef``,          Parasitics for the slow and the fast corner
``tag_matcher_min.spef``
``func.sdc``, ``shift.sdc``        Constraints of both modes, port budgets
                                   against the reference register
``tag_matcher_func_ss.lib``,       Timing views of both modes at SS and FF
``tag_matcher_func_ff.lib``,
``tag_matcher_shift_ss.lib``,
``tag_matcher_shift_ff.lib``
``clock_arrival.rpt``              Clock arrival at every port register and
                                   SRAM clock pin at SS and FF
================================== =============================================

The LEF, the four Liberty views and both SDC files of a release are also
committed in ``views/``, where an integrator can take them from the release
commit without building. ``make views`` copies them from ``build/handoff/``
after the release build, and they are committed with the release. Each file
begins with a line saying that it is generated and how. The sign-off command
holds each committed view equal to the one that it finds built, the Liberty
views within 1% or 0.5 ps and the LEF and SDC files byte for byte, so a
sign-off run fails while ``views/`` is empty or holds the views of another
layout. Two runs of ``make handoff`` on the database of release 1.0 gave equal
views, byte for byte, and the views of releases 1.1 and 1.2 were copied from
the builds of runs F9 and F10. The views of release 1.3 were copied from the
build of run L25, which built the stage inputs of run F11 at the same thread
count, and sign-off's check holds them to F11's build. Its LEF view is that of
release 1.2, byte for byte, while the Liberty and SDC views follow the gated
netlist. The GDS, the netlists and the SPEF files are not committed.

The SRAM macros have no layout in the kit, so the GDS holds each one as an
empty cell under its macro name (``fakeram_256x128``, ``fakeram7_256x32``),
which the chip merge must fill. The kit's extraction rules hold a single
model, so the two SPEF files hold the same extraction.

Each timing view is written in a session of its own, from the mode's
constraints without the driving cells, with the clock propagated and the
parasitics of its corner. It models, against the rising edge of ``clk``:

- setup and hold at every input that reaches a register,
- early and late clock-to-output delay at every output,
- the clock's insertion delay as its shortest and longest clock tree path,
  and the minimum period and pulse width,
- pin capacitances and the limits of transition and load.

It leaves out power, crosstalk and the input ``scan_en``, which each mode
holds constant. The reserved bits ``arr_data[127:71]`` and
``post_data[123:102]`` have no arc. The setup and hold checks at the inputs
already hold the block's 5% derates, whereas the clock-to-output arcs are
written without them. The chip must therefore time the views with its own
cell derates of 5%, which apply to the block's arcs as to any cell's.
Without them the output arcs are up to 29 ps optimistic. The views of the two
modes differ by less than 0.1 ps, because the scan flops' library keeps an
unconditioned setup and hold arc on the data pin beside the arcs that depend
on the scan enable, so case analysis on ``scan_en`` removes no arc at a port
register. The SRAM macros have only a typical timing view, so any figure of
the Liberty views that depends on a macro arc is an estimate.

``make check_port_timing`` times every port of both modes through each
timing view and through the netlist with its SPEF, with the same constraints
and port delays counted from the clock pin on both sides, and passes when
every setup and hold slack agrees within 2 ps. On run F11 the largest
difference was 0.69 ps at SS (``res_data[18]``, setup, in both modes) and
0.48 ps at FF (``scan_out[0]``, setup, ``func``), over 560 checks in each
mode and corner.

Flat timing of the hand-off netlist
===================================

``make handoff_timing`` times the hand-off netlist flat with the hand-off
``func.sdc`` and SPEF. On release 1.3 it was run at one thread on the
hand-off views of run L25, which built the stage inputs of run F11 at the
same thread count, and on release 1.2 on those of run F10. Its figures are
listed below against sign-off's on the same builds, in ps.

========== =============== =============== =============== ===============
Check      L25, flat       L25, sign-off   F10, flat       F10, sign-off
========== =============== =============== =============== ===============
Setup, SS  +39.0           +45.9           +40.5           +45.1
Hold, SS   +27.9           +31.3           +41.9           +41.5
Setup, FF  +177.9          +174.5          +184.5          +187.9
Hold, FF   +12.4           +10.7           +15.5           +15.2
========== =============== =============== =============== ===============

On release 1.3 the worst setup at SS ends, flat and at sign-off, at the
address of PRQ 3's entry store (``addr_in[1]``). The worst hold at FF lies
on two different scan links between pipe registers, and the flat timing
reads it 1.7 ps above sign-off's +10.7 ps, so a chip that times the block
on the hand-off SPEF should keep that much in hand for hold at FF.

On the layout of release 1.0, the hand-off netlist read about 4 ps less
setup slack at SS than sign-off, as it does on release 1.2, and on release
1.3 it reads 6.9 ps less. The trace below was made
on that layout and was not repeated on later releases. The constraints are not the
cause. The hand-off SPEF is the router's extraction of the final database,
whereas sign-off extracts the layout again in OpenROAD, and the two
extractions differ on the entry store address paths as described in *Run X1:
flow and sign-off timing of F6 compared*.

The worst slack in ``func`` mode is listed below for each extraction and each
timer, in ps. Every row times the hand-off netlist with the hand-off
``func.sdc`` on the release 1.0 build, whose ``final.def`` equals that of run
F8 (md5 789d6f90). Sign-off's extraction is the one written by ``signoff run
signoff/tag_matcher.toml --only slack -j 4 --out build/signoff/slack`` on the
same build. That run read +4.64 ps of setup and +21.96 ps of hold at SS, and
+184.2 ps of setup and +5.26 ps of hold at FF.

============================ ======== ========== ========= ========== =========
Parasitics                   Timer    Setup, SS  Hold, SS  Setup, FF  Hold, FF
============================ ======== ========== ========= ========== =========
Hand-off SPEF                router   +0.02      +22.89    +187.86    +5.74
Hand-off SPEF                OpenROAD +0.89      +22.86    +187.89    +5.73
Sign-off's extraction        router   +4.06      +21.98    +188.40    +5.27
Sign-off's extraction        OpenROAD +4.64      +21.96    +188.40    +5.26
============================ ======== ========== ========= ========== =========

The OpenROAD rows come from ``make handoff_timing`` (9 minutes at
4 threads, most of it in reading the SPEF), once as it stands and once with ``HANDOFF_TIMING_SPEF=build/signoff/slack/parasitics/SS.spef``,
and the router rows from the same two calls with ``HANDOFF_TIMER='$(PNR_RUN)'``.
On sign-off's extraction the hand-off ``func.sdc`` repeats sign-off's worst
setup at SS and its worst hold at both corners to 0.01 ps. The router's timer
on the hand-off SPEF gives +0.02 ps, which is the flow's own final figure and
the 0.0 ps noted for release 1.0. Its worst path runs from PRQ entry store 0
(``rd_out``) to the entry buffer's ``probe_hits[1][3]``. On the same files
OpenROAD reads its worst path into UMQ entry store 3 (``addr_in[7]``) from
the post pipe's ``second_due`` through ``remap30772``, which ends at the pin
of sign-off's worst path. The extraction therefore accounts for about 4 ps of
setup and the timer for the rest.

Everything else that the two sessions apply is equal: the clock (941 ps,
propagated), the uncertainty (30 ps for setup, 8 ps for hold), the derates
(0.95 and 1.05 on cells and nets, 0.90 and 1.10 on the SRAMs), the case
analysis on ``scan_en``, the drivers and loads, and the SS libraries, which
sign-off lists with RVT first. The port delays differ in their reference
register only. The hand-off SDC counts every port delay from
``u_shadow_list.g_slot[7].handle[2]``, the register nearest the mean arrival
in the hand-off session at SS on the router's extraction. Sign-off chooses
the register nearest its own mean in each session. In sign-off's extraction
the hand-off reference is clocked 0.60 ps before the mean at SS and 3.45 ps
before it at FF, so with the hand-off SDC every input gains setup slack and
loses hold slack by about that much, and every output the reverse. The worst
setup at FF, from ``arr_data[38]``, therefore reads +188.40 ps against
sign-off's +184.2 ps. The worst setup at SS and the worst hold at both
corners are not port paths. A hand-off session with both corners loaded
chose ``u_result_stage.u_arrival_queue.g_entry[0].data[30]`` instead, which in
sign-off's extraction is still 3.36 ps early at FF, so the generator keeps
its choice.

The hand-off SPEF stays the router's extraction. Neither extraction is known
to be the closer one, and on these paths the router's reads lower, so a chip
that times the block on it errs to the safe side. Its flat timing of the
block then reads the entry store address paths about 4 ps below sign-off's
+4.6 ps, and hold at FF about 0.5 ps above sign-off's +5.3 ps.

Firmware
========

Host firmware handles every exception result and must follow the enable
protocol of *Message tag matcher: interface*, section Exceptions. Firmware
keeps one count of the ``COMM_DISABLED`` results of all communicators that
it has taken from the result port, modulo 65,536, and sends it in the
``returns`` field of every ``SET_COMM``. Firmware starts its count at 0 when
the block is reset. To enable a communicator, firmware first handles the
results that it has counted and then sends ``SET_COMM`` with enable 1. The
block refuses the enable with ``CFG_MISS`` while the communicator's returned
flag is set and one of its own ``COMM_DISABLED`` results is still in the
block or was taken after firmware took its count, and also when more than
61,440 such results of any communicator were taken in that time. Firmware then
handles the results taken up to the ``CFG_MISS`` and sends ``SET_COMM`` again
with its updated count.

Firmware sends an enable only to a disabled communicator, and only while no
other ``SET_COMM`` of it is outstanding. Only ``COMM_DISABLED`` sets the flag,
so an enable sent to an enabled communicator could enable it again after
another exception had just disabled it, before firmware has seen that
exception.

The window in which a return refuses the enable is firmware's own time from
taking its count to sending ``SET_COMM``, plus about 8 cycles from the
acceptance of the packet to its decision, and longer while the post pipe
waits for a walk. Returns of other communicators refuse the enable only
when more than 61,440 are taken in that window, which needs at least 57.8 us
at the port's one result a cycle. An arrival of the communicator itself that
is accepted in the window and returned is unseen, so the enable of a
communicator whose arrivals come every 8 cycles or more often never
succeeds, and one whose arrivals are rarer than the window succeeds once the
window holds none. An enable can be refused several times in a row, and
firmware should not treat a refusal as an error. A wrong enable would need
65,536 ``COMM_DISABLED`` results taken in the window, which take at least
61.7 us at one result a cycle.
