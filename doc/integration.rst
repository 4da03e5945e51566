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

Each group of pins stands on one edge, as listed below. Exact pin positions
are given in the block's LEF view.

====================================== ====== ===== ===========================
Pins                                   Edge   Layer Neighbour
====================================== ====== ===== ===========================
``arr_valid``, ``arr_data``,           west   M4    Receive parser, across the
``arr_ready``                                       DMA block
``post_valid``, ``post_data``,         north  M5    Host command engine
``post_ready``
``res_valid``, ``res_data``,           east   M4    DMA engine
``res_ready``
``clk``, ``rst_n``, ``scan_en``,       south  M5    Clock, reset and test
``scan_in``, ``scan_out``                           control
====================================== ====== ===== ===========================

The block routes its signals on M1 to M7 and its power on M8 and M9, so the
whole stack up to M9 is taken over its outline. Chip signals must go around
the block, and the chip grid joins it only at its M9 straps.

Clock
=====

``clk`` enters on the south edge, where the west logic meets the bank field.
It runs at 941 ps (1.0625 GHz) in the functional mode and at 10 ns in the
shift mode. Inside the block the insertion delay from the pin is at most
350 ps at every flop and SRAM clock pin, with a skew of at most 80 ps. The
``arr_ready`` flop has its own short leaf at the west edge and is clocked up
to 40 ps before the mean arrival. The chip clock tree must reach the block's
pin earlier than its neighbours' registers by the block's insertion delay, as
the clock arrival report and the Liberty view give it, so that the port
registers on both sides are clocked together. The block assumes a clock uncertainty of
30 ps for setup and 8 ps for hold.

Reset
=====

``rst_n`` is active low and synchronous to ``clk``, so the chip must release
it on a clock edge within the port budget of section `Port timing`_. It
passes two flops at the pin. The flops that drive ``arr_ready``,
``post_ready`` and ``res_valid`` clear on the first edge that samples
``rst_n`` low, and a header or packet transferred on that edge is discarded.
After ``rst_n`` returns high, both ready outputs stay low while the block
clears its bucket tables, for about 260 cycles. The full behaviour at the ports is given in *Message tag matcher: interface*,
section Reset.

Port timing
===========

The port budgets are counted from the mean clock arrival at the block's port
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

``scan_en`` is 0 in the functional mode (``func``) and 1 in the shift mode
(``shift``, 10 ns on ``clk``). While it is 1 the SRAMs are disabled and all
clock gates are open. The chains are built from flops with an inverted output,
so a chain may invert the pattern between ``scan_in`` and ``scan_out``. The
order and length of each chain are those of the scan-inserted netlist.

Power
=====

The block's supply pins are its ``VDD`` and ``VSS`` straps on M9. The block's
own static IR drop is held within 3% of the supply per rail, with all SRAMs
active at 3.0 mW for each 256x128 and 1.2 mW for each 256x32. The drop in the
chip grid up to the M9 straps adds to the block's own, so the chip grid may
take only what remains of the chip's limit after the block's 3%.

Hand-off views
==============

``make handoff`` builds the views below into ``build/handoff/``, each named
after the block.

=============================== ================================================
View                            Use
=============================== ================================================
GDS                             Layout for the chip merge
LEF                             Outline, pins and obstructions for the chip
                                floorplan and router
Liberty timing view, slow and   Timing of the block at the slow and fast
fast                            corners
Scan-inserted netlist           Chip netlist, simulation and equivalence
SPEF                            Parasitics of the block for flat timing
SDC, ``func`` and ``shift``     Constraints of both modes
Clock arrival report            Clock arrival at every port flop and SRAM clock
                                pin
=============================== ================================================

The SRAM macros have only a typical timing view, so any figure of the
Liberty view that depends on a macro arc is an estimate.

Firmware
========

Host firmware handles every exception result and must follow the enable
protocol of *Message tag matcher: interface*, section Exceptions. A
``SET_COMM`` that enables a communicator is refused with ``CFG_MISS`` while
an operation of that communicator returned as ``COMM_DISABLED`` may still be
unseen by firmware. Firmware then handles the results that arrived before the
``CFG_MISS`` and sends the enable again. Under steady traffic on a disabled
communicator an enable can be refused several times in a row, so firmware
should not treat a refusal as an error.
