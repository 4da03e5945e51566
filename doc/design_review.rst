===================================
Message tag matcher: design review
===================================

.. sectnum::

Findings
========

The plan of the tag matcher was reviewed before any design work by working
concrete cases through it and recomputing its budgets, by reading and
arithmetic only. Each finding below was shown with a failing case and has been
fixed in *Message tag matcher: specification*, whose sections are cited by
number and title. The runs named ``test=...`` are those of the testbench
(specification, section 8.1 Testbench), and the models are those of the
specification's section Model checking.

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One flow streaming into receives posted ahead needed three entry-store
       accesses per two cycles on one macro. A match at the second entry
       behind a waiting head left the next arrival on a stale link.
     - Serious
     - Port budget counted per macro over both pipes (4.4 Port budget). Link
       forwarding (4.2 Order and forwarding, item 2). Second entry read only
       after a head miss and rewritten heads kept in the write buffer
       (4.1 Stages and latency, 4.2 item 3).
     - ``test=workload``, phases of a single flow posted ahead and of a
       second-entry stream behind a waiting head, both throughput figures
   * - R2
     - A younger arrival decided before an older post of the same key that
       was still walking the UMQ, which left equal keys in both queues.
     - Serious
     - Order wait at DECIDE for interacting operations (4.2, 4.3 Stalls,
       item 2).
     - ``test=order``, the models' property that at quiescence no UMQ entry
       matches a PRQ or shadow entry
   * - R3
     - Two arrivals in flight took the same wildcard, and compaction renamed
       shadow positions.
     - Serious
     - Hit vector kept by slot, slots never move, slots taken by older
       arrivals cleared at DECIDE (2 Units, 4.2 item 5).
     - ``test=wildcard``, the models' property that a receive is matched at
       most once
   * - R4
     - An arrival that left HASH after the barrier but before the wildcard's
       commit saw the pending flag clear and was queued as unexpected.
     - Serious
     - The wildcard and the arrivals of its communicator decide in stamp
       order, with the shadow insertion and pending flag forwarded (4.2 items
       5 and 6).
     - ``test=wildcard``, the message model
   * - R5
     - Only exact posts took sequence numbers, so a wildcard tied with a
       neighbour, and a 32-bit number compared wrongly after wrap.
     - Moderate
     - Every post takes a number from one 48-bit counter, and the wrap bound
       is stated (3 Data formats, 4.5 Sequence wrap).
     - ``test=sequence_wrap``
   * - R6
     - Two arrivals matched the only wildcard, both read at HASH, and a count
       read right after the post that took the last unexpected message
       returned 1.
     - Serious
     - Shadow and state forwarding (4.2 items 5 and 6).
     - ``test=config``
   * - R7
     - An arrival and a wildcard of one communicator entering HASH together
       either stopped both pipes or let the arrival match the wildcard that
       should have been an exception.
     - Serious
     - The wildcard waits for every older arrival and counts a same-cycle
       arrival as older. Younger arrivals are held only by the order wait
       (4.3 item 4).
     - ``test=wildcard``, both models
   * - R8
     - After a wildcard became an exception, a later exact post matched an
       arrival that the wildcard should have taken, and firmware could not
       remove the message. A bank-full arrival was overtaken by a later one
       of its flow.
     - Serious
     - An exception disables its communicator, and configuration packets read
       and remove entries and enable it again (1 Design,
       *Message tag matcher: interface*, section Exceptions).
     - ``test=exceptions``, including a wildcard beyond the shadow depth
   * - R9
     - In a reset during traffic, ready was still high on the edge that
       cleared the skid, so a header was accepted and lost.
     - Moderate
     - The ready flops clear on the first edge that samples reset low, and
       the transfer on that edge is discarded by definition (5.2 Reset,
       4.3 item 6).
     - ``test=reset_traffic``
   * - R10
     - Result arbitration by age gave a head match 10 cycles, and a result
       queue shared by both pipes never drained after one cycle of
       ``res_ready`` low.
     - Moderate
     - Arrival results take the output register first and post-pipe results
       have their own queue (4.1, 4.3 item 5).
     - ``test=latency``, ``test=backpressure``
   * - R11
     - Registered read addresses at the macros put the head entry in cycle 5
       and the result acceptance on edge 11.
     - Serious
     - Read addresses and chip enables go from the stage logic through the
       arbitration mux, and only write data and deferred write addresses are
       registered at the macros (4.1, 6.4 Timing budgets). Since release 1.1
       the second entry read takes its address from the head word beside the
       bank, with no register either (finding D3).
     - Placement timing at SS to every ``addr_in`` and ``ce_in``, from bucket
       ``rd_out`` and from the hash, and the ``head_match_latency`` figure
   * - R12
     - The regions gave the bank field 60% of the core width, but eight
       columns and four channels take 174 of 235 um (74%).
     - Moderate
     - Regions drawn from the macro sizes, with the queue controllers, free
       bitmaps and result stage in the 31 um band above the columns
       (6.2 Bank field and regions).
     - The first floorplan with the floorplan check, and the region densities
       after global placement
   * - R13
     - An arrival matching at its PRQ head, behind a wildcard of its
       communicator, waited at HASH for the barrier and was accepted on edge
       15.
     - Serious
     - Younger arrivals are not held by the barrier, because every PRQ entry
       is older than the wildcard while posts are held (4.3 item 4).
     - ``test=latency``, ``test=wildcard``, the pipeline model's property that
       a pending wildcard never holds an arrival with a PRQ hit

Second review
=============

A second reading of the plan against the requirements worked five firmware
and ordering cases through it. Each was then played as a directed case of the
testbench on the RTL of the time. Three held for the design as it stood and
were fixed, and two were already handled by the design but missing from the
plan or the specification. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - A wildcard of a communicator that an exception had disabled could not
       be removed, so firmware that completed it with a returned message left
       it in the shadow list to match a later message again.
     - Serious
     - Already handled. ``REMOVE_SHADOW`` and ``READ_SHADOW`` exist, and
       ``POST_WILD_QUEUED`` reports the slot (*Message tag matcher:
       interface*, sections Formats and Results).
     - ``test=exceptions``, firmware case 1
   * - R15
     - An arrival returned as ``COMM_DISABLED`` while an enable was on its
       way was overtaken by a later arrival of the same key, which took the
       receive in hardware after the enable.
     - Serious
     - Fixed. A returned flag per communicator, set by every
       ``COMM_DISABLED`` exception and cleared by ``SET_COMM``, makes the
       block refuse an enable with ``CFG_MISS`` while it is set (2 Units,
       and the interface, section Exceptions).
     - ``test=exceptions``, firmware case 2
   * - R16
     - A removal by firmware that walked a bucket while an older arrival was
       about to remove the predecessor it found could leave the bucket head
       on a freed entry.
     - Serious
     - Already handled. A configuration packet interacts with every
       operation of the other pipe, so the removal waits at DECIDE for older
       arrivals and starts its walk from the bucket word as they leave it,
       and younger arrivals wait for the removal (4.2 Order and forwarding).
       The models do not contain removals.
     - ``test=exceptions``, firmware case 3, with the removal of a head, a tail and a
       UMQ entry in flight with other operations of the bucket
   * - R17
     - A walk along a long chain kept its entry store busy while appends to
       other buckets of that bank filled the entry write buffer, and no
       stall covered a full buffer.
     - Serious
     - Already handled in the RTL and missing from the specification. Both
       pipes hold before DECIDE while a write buffer or bucket cache lacks
       room (4.3 Stalls, item 7).
     - ``test=exceptions``, firmware case 4, a 150-entry chain in each queue
   * - R18
     - An arrival exception left ahead of an older post result of its
       communicator, because arrival results have priority, so firmware
       paired the arrival with a younger receive.
     - Serious
     - Fixed. An arrival exception waits at COMMIT for the post-pipe results
       decided before it, and younger post results are held back meanwhile
       (4.3 Stalls, item 8, and the interface, section Order).
     - ``test=exceptions``, firmware case 5, and the testbench's order check in every
       run

Budgets
=======

Four budgets of the plan were recomputed and held. They are listed below with
their arithmetic, which the specification keeps in the sections named.

.. list-table::
   :header-rows: 1
   :widths: 28 48 24

   * - Budget
     - Arithmetic
     - Section
   * - Port paths of 612 ps and 424 ps
     - 941 - 612 - 30 = 299 ps inside at the west edge, with the skid and
       ``arr_ready`` flop within 10 um of the pins. 941 - 424 - 30 = 487 ps
       at the north and east edges.
     - 6.4 Timing budgets
   * - SRAM read path within a column at SS
     - 941 - 30 - 240 - 50 = 621 ps for the cache merge, the mux and the
       wires, less the 5% derate.
     - 6.4 Timing budgets
   * - Hold buffering at the SRAM pins
     - 1,440 macro inputs with five hold buffers of 0.0583 um\ :sup:`2` each
       take 420 um\ :sup:`2`, 6.5% of 6,500 um\ :sup:`2`, under 8%.
     - 6.5 Cell mix
   * - Port register window for the early ``arr_ready`` leaf
     - Clocked up to 40 ps early, within the 47 ps window (5% of 941 ps) and
       the skew limit.
     - 5.1 Clock

Review of release 1.0
=====================

Release 1.0 was reviewed against the specification after its sign-off, from
its documents, scripts, run records and one clean rebuild. The release 1.1
plan was then reviewed in turn (findings D2a to D4a). Each finding below
gives the failing case and the run or test that shows its fix. The runs are
recorded in *Runs L1 to L15: routing room, grid and floorplan* and in the
release record of run F9.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The specification puts power on M8 and M9, and the signed-off grid
       had straps on M9 only, with M8 holding stack pads.
     - Serious
     - Horizontal M8 straps over the logic, band, corridor and channels,
       each on a rail of its own supply (specification, section Power grid).
     - Run F9, the routing layers check, sign-off's ``grid`` and ``drc``
   * - D2
     - After placement 4,349 tracks overflowed, and global route read the
       address paths 87 ps below placement, because every net between the
       west logic and a channel crossed the PRQ entry stores on M6, the one
       horizontal layer over a macro, and the channels opened only to the
       north.
     - Serious
     - A routing budget by boundary and layer (specification, section Routing budget),
       and a corridor of 19.44 um under the field that opens every channel
       at both ends.
     - Runs L1, L2, L11 to L14 (two placements of each floorplan), F9
   * - D3
     - A word read from one entry store was compared and sent back across
       the field through the pipe's second-read decision to another store's
       address in the same cycle (F8's worst path, K2's read loop).
     - Serious
     - The pipe arms the second read from its flops, and the queue
       controller adds each bank's compare beside the bank, so a compare
       reaches only its own store (specification, section Pipeline).
     - All twelve testbench runs (2.000 cycles per operation on both pipes,
       latency 9), ``make model``, runs L5 and F9
   * - D4
     - The drop was 2.92% of the 3% limit, at the bucket tables, whose thinned
       stacks carry 0.46 mA each through about 30 ohm.
     - Serious
     - Stacks of four cuts along the bar at the bucket tables, which take no
       M6 track (specification, section Power grid).
     - Runs L1 (drop split by stack and bar), L7 to L10 (the denser grid
       that was dropped), F9 (sign-off's ``ir``)
   * - D5
     - Hold at FF was +5.3 ps, set by scan links from a flop's QN to a
       neighbour's SI on another leaf, thin against what flat timing at a
       top may lose.
     - Moderate
     - Hold margins of 15 ps in every repair.
     - Run F9, sign-off's ``slack``
   * - D6
     - The output register stood in the west logic, 173 to 226 um from the
       result pins, where the specification puts it at the east edge.
     - Moderate
     - The output register and its clock gate are held to a strip of 8 um
       beside the result pins.
     - Run F9, the placed database
   * - D7
     - The README named release 1.0 by a tag that does not reach the
       delivered repository.
     - Minor
     - Releases are named by commit and run (*Message tag matcher:
       releases*).
     - None needed
   * - D8
     - The hand-off netlist timed flat with its ``func.sdc`` read 0.0 ps of
       setup against sign-off's +4.6 ps, and no view was committed.
     - Moderate
     - The difference was traced to the extraction and the timer (*Message
       tag matcher: integration notes*). The LEF, Liberty and SDC views are
       committed under ``views/`` and held equal to the built ones.
     - Sign-off's ``rebuilt`` in run F9
   * - D9
     - The project's own checks had been seen to fail once each, but none of
       the bad inputs was kept.
     - Moderate
     - Each check keeps its bad input in ``tests/cases/``, and sign-off plants
       it in a copy (specification, section Test cases of the own checks).
     - Sign-off's ``faults`` in every whole run, all nine at a release
   * - D10
     - Sign-off's DRC read 111 of the die's 551 windows, and its RTL check
       rests one compare point on 20,000 random cycles. Neither was stated.
     - Minor
     - The release runs the DRC with four more seeds, and the specification
       says what equivalence proves (specification, section Equivalence).
     - Run F9 and its DRC seeds
   * - D2a
     - Routing every channel's nets through its north mouth would overflow,
       since two banks have about 669 port nets and a 10 um mouth holds about
       481 adjusted tracks.
     - Serious
     - The budget counts every boundary by layer, and the corridor adds a
       south mouth to every channel.
     - ``make routing_budget`` on runs L11 and L13
   * - D2b
     - Floorplans compared before the netlist and grid were settled would
       have had to be compared again.
     - Serious
     - The RTL and the stack form were settled first, and the floorplans
       compared on them with two placements each.
     - Runs L11 to L14
   * - D3a
     - Moving the address muxes alone would leave the loop in place.
     - Serious
     - The second-read decision itself moved beside the banks.
     - Run L5, whose worst classes no longer contain the loop
   * - D3b
     - A new counterexample would have no place in a locked testbench.
     - Moderate
     - The interface's order rules are unchanged, and the extended pipeline
       model finds no counterexample in the adopted form.
     - ``make model``
   * - D4a
     - The M8 mesh cannot lower the block's drop, because sign-off feeds
       every M9 strap along its length.
     - Serious
     - The drop is lowered at the bucket tables' stacks, and the mesh answers
       the layer line only.
     - Run F9

Review of release 1.1
=====================

Release 1.1 was reviewed from its documents, records and one clean rebuild,
and the plan for release 1.2 was reviewed in turn (findings E1a to E3a).
Each finding below gives the failing case and the run or test that shows
its fix. The runs are recorded in *Run G1: check_drc on release 1.1's final
database*, *Runs L16 to L21: back-to-back entry stores*, *Run M3:
second-entry matches and the write buffer* and the release record of run
F10.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The routed database kept three M4 spacing markers, one along each
       seam where entry stores stand back to back 0.02 um apart.
     - Moderate
     - The stores of each seam are parted by 0.074 um, at least the 0.072 um
       that wide M4 keeps (specification, section Bank field and regions).
       Abutting them would leave the supply bars 0.048 um from the
       neighbour's obstruction.
     - Runs L18 to L21 (two placements of each form), L20 routed, F10
   * - E2
     - Every detailed route put 1,314 violations aside as not its own, and
       no record said what they were.
     - Moderate
     - ``make drc_classes`` lists and classes them. All lay at the same
       seams, between the abstracts' supply bars and obstructions, and none
       in the GDS. The parted seams leave none.
     - Run G1 (1,317 markers on release 1.1), L20 and F10 (none)
   * - E3
     - No run measured the post pipe with matches at the second UMQ entry,
       and three mutants of the second-read logic survived. A new case with
       second-entry matches in ten buckets of one bank stopped the block,
       because a held read kept the entry store from the fetch that frees
       the write buffer.
     - Serious
     - The fetch takes the store while the pipes wait for write room (commit
       2d8cb82, specification, section Stalls, item 7). New phases hold the
       post pipe to the bound at the second UMQ entry and load the UMQ
       stores with deferred writes.
     - ``test=chains`` (the deadlock case), ``test=workload`` (the UMQ
       phases), ``test=latency`` (the relink case), sign-off's ``mutants``
   * - E4
     - Release 1.1 repeated neither the flat timing of the hand-off netlist
       nor CI on the release, and its placement at CI's 4 threads was not
       compared with the release's 6.
     - Minor
     - The placements were compared first and are equal. The flow's
       default is 6 threads, so a plain ``make signoff`` rebuilds the
       release. The flat timing and CI were repeated on release 1.2.
     - Runs C1 and F10
   * - E1a
     - The release would be built at a thread count that no comparison used.
     - Serious
     - One count, 6, for every layout run and the release, made the
       Makefile's default.
     - Run C1, runs L16 to L21, F10
   * - E2a
     - Classing the uncounted violations after the floorplan comparison
       would redo it.
     - Serious
     - The classes were taken on release 1.1's final database first. None
       called for a grid mend.
     - Run G1
   * - E2b
     - A stack mend could undo the drop margin.
     - Serious
     - No stack was changed, and the bucket tables keep their four cuts.
     - Run F10 (sign-off's ``ir``)
   * - E2c
     - Sign-off's DRC windows cannot be aimed at a class.
     - Serious
     - Each class was judged by the router's own list of places.
     - Run G1
   * - E3a
     - One operation after a head match cannot catch the needless second
       read.
     - Serious
     - A sustained window in which posts take UMQ heads of buckets kept at
       two or more entries while arrivals append to the same bank.
     - ``test=workload``, phases 9 to 12 (*Run M3*)

Review of release 1.2
=====================

Release 1.2 was reviewed from its documents, records and one clean rebuild,
and the plan for release 1.3, which recovers power by clock gating, was
reviewed in turn (findings H1a to H2c). Each finding below gives the failing
case and the run or test that shows its fix. The runs are recorded in *Runs
L22 and L23: post input hold and fixed pins*, *Run M4: mutants of the gated
registers*, *Run M5: mutants of the release 1.3 RTL*, *Runs L24 and L25:
the gated netlist* and the release record of run F11.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - 8,040 registers with a load enable took a clock edge on every cycle
       and held through a multiplexer, 10.3 of the sequential group's
       13.9 mW. The communicator state had no clock gate at all.
     - Serious
     - Every group of eight or more registers whose next state is a hold
       under one enable takes its clock through a ``clock_gate``: 13,366 of
       16,061 registers behind 255 gates (specification, section Clock
       gating). The registers left on the free clock are listed by unit
       with the reason.
     - The 12 testbench runs, ``make equivalence``, sign-off's ``rtl``,
       ``equiv`` and ``power`` (run F11), run M4
   * - H2
     - The 16 SRAM clocks ran on every cycle, and the macro models booked
       their access energy on every edge, while ``ce_in`` was high on 6% to
       23% of the cycles.
     - Serious
     - Each macro is clocked through its own gate, enabled one cycle ahead
       from flops alone on a superset of its accesses (specification,
       section SRAM clock gates). The bank asserts that no chip enable comes
       without its clock enable.
     - ``make sram_duty``, sign-off's ``power`` (run F11), the fault case
       ``sram_enable_fetch``
   * - H3
     - The routed ECO found three post input endpoints at +9.7 ps of hold at
       FF, under its 10 ps floor, and added 2,296 hold buffers.
     - Moderate
     - The post data capture registers stand in a strip under their pins,
       and the global route, the ECO and the final stage read the
       constraints again on their own parasitics, as sign-off does.
     - Runs L22, L23 and F11 (the routed ECO adds no buffer)
   * - H4
     - The pin placer moved every port along its edge with each netlist.
     - Moderate
     - Every port is placed from a committed table of release 1.2's
       positions, and the floorplan check holds each pin to its row.
     - ``make floorplan_check`` (item ``pin_table``), the fault case
       ``floorplan_pin_moved``, sign-off's ``rebuilt`` on the LEF view
   * - H5
     - The global route overflowed by 2,028 tracks after its repair, and
       channel 0's south mouth carried 632 nets on 469 usable tracks.
     - Moderate
     - Both figures are reported on the gated netlist's placement beside
       F10's: 2,476 tracks at the first pass and 2,131 after the repair,
       and 795 nets at channel 0's south mouth. No new floorplan attempt
       was made, so the pending row stays.
     - Runs L25 and F11, ``make routing_budget``
   * - H1a
     - Gating a whole stage on its hold would freeze the forwarded commits
       and the order count of a held operation.
     - Serious
     - Only the fields that a held stage keeps whole (key, communicator,
       data) are gated. The forwarded fields and the order count stay on
       the free clock.
     - ``test=order``, ``test=chains``, ``test=random``, sign-off's ``rtl``
   * - H1b
     - The power aims had no derivation.
     - Moderate
     - The aims come from the per-instance power table, grouped by class,
       unit and macro (specification, section Power).
     - ``make power_groups`` on runs F10 and F11
   * - H2a
     - The clock tree script hung every SRAM clock pin on a leaf straight
       from the port and stopped on any other source.
     - Serious
     - The script hangs each SRAM's gate from the port, ahead of the
       registers' mean by the gate's delay, keeps the pin on the gate's
       output and stops on any other connection.
     - The ``clock_tree`` and ``clock_arrival`` checks, the fault case
       ``clock_arrival_sram``
   * - H2b
     - An enable taken from ``ce_in`` would meet the gate at its early clock
       on the paths that set the block's margins.
     - Serious
     - The enables come from stage, write-register, walker and fetch flops
       through a few gates, never through read data or the arbitration.
     - ``make gate_enables`` (run L25, worst +42.1 ps over 271 gates),
       sign-off's ``slack``
   * - H2c
     - A gated SRAM sees no idle edge, so its model no longer drives its
       read data unknown after an idle cycle, and a late sample would pass.
     - Moderate
     - The queue controller asserts that every bucket, head, second, walked
       and fetched word is used in the cycle after its read.
     - The fault case ``read_sample_late``
   * - H3a
     - Repairing only the endpoints under the floor would leave them just
       over 10 ps at the router's extraction.
     - Serious
     - Every repair keeps its 15 ps margin. The cause of the post inputs'
       loss was mended instead, so that the ECO has nothing to repair.
     - Runs L23 and F11

Review of release 1.3
=====================

Release 1.3 was reviewed from its documents, records and one clean rebuild,
and the plan for release 1.4, which opens the testbench for the rates of
second-entry matches and the surviving mutants, was reviewed in turn
(findings J1a to J7a). The plan for the entry write path was reviewed before
its RTL (findings J1c to J1f). The runs are recorded in *Runs R1, R2, R4 and
R5: second-entry rates over many buckets*, *Run R3: head reads against changes
of the same entry*, *Run M6: cases for mutants 9 and 16 and the post relink*, *Run M7:
proofs of the mutants that change no output*, *Run D1: DRC windows of
release 1.4* and the release record of run F12.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - No window measured matches at the second entries of many buckets
       with both pipes at full rate. With receives posted ahead behind old
       tails, each message costs three write-backs and two fetches, and the
       entry write buffer issued one of each a cycle for its queue.
     - Serious
     - Windows 13 and 14 of the workload run measure that traffic in each
       queue, each pipe's rate a figure line held to the goal of 2.0. The
       write path now writes back one word per channel, never repeats a
       fetch and keeps a head word from its read. The windows read 2.576 /
       2.188 and 2.471 / 2.471 against 3.728 / 3.372 and 3.654 / 3.717, and
       the goal stays open (``tb/pending``) after one of its three
       attempts. Run R5 charges the slots left to write room and to order
       waits behind the post skid.
     - ``test=workload`` (runs R1, R4, R5 and F12), sign-off's ``goals``
   * - J2
     - The rates of bank conflicts were not stated, and no run measured a
       one-bank stream or a uniform bank draw.
     - Moderate
     - Windows 15 to 18 measure both in each queue. The interface states the
       figures with the accesses that set them, and the workload run fails
       when a window is slower than its stated figure.
     - ``test=workload`` (run R4)
   * - J3
     - Mutant 9, a returned flag written on another communicator's flag
       write, survived the testbench.
     - Serious
     - The config run writes the returned flags of other communicators and
       reads the rows around them before their own flags change.
     - ``test=config``, sign-off's ``mutants`` (run M6)
   * - J4
     - Mutant 16, a post result queue full one result early, changed the
       ports, and no check saw it.
     - Moderate
     - The interface states how many post packets the block takes with
       ``res_ready`` low, by spacing, and the backpressure run holds the
       block to each number.
     - ``test=backpressure``, sign-off's ``mutants`` (run M6)
   * - J5
     - Mutants 108 and 109 were argued to change no output, not shown.
     - Moderate
     - Each is proved at the level where its argument holds, 109 on the bank
       with its write register and the macro model and 108 on the post
       pipe, with the reads of its outputs stated. Each proof fails on its
       own test case.
     - ``make proofs`` (run M7), the fault cases
       ``write_register_idle_load`` and ``stage_enter_on_hold``
   * - J6
     - No run had the post pipe's copy of ``head_link`` relink a younger
       post's second read.
     - Moderate
     - The latency run mirrors the arrival pipe's relink case in the post
       pipe, in the same bucket and in the next, and reports the post's
       latency.
     - ``test=latency`` (run M6)
   * - J7
     - The stage's fixed part was picked by bit position, so a reordered
       field would move the gate onto forwarded fields silently.
     - Moderate
     - The stage logic asserts that the fixed part's bounds are those of the
       fields from key to words of ``op_t``. The assertion adds no cell.
     - The fault case ``stage_fixed_reordered``
   * - J8
     - Sign-off's DRC read 111 of the die's 551 windows, and the other 440
       had never been read.
     - Moderate
     - Further seeds of the ``drc`` check ran on release 1.4's build, each
       with its own output folder, and ``flow/scripts/drc_windows.py``
       counts the windows that each drew from its clips. Not every window
       has been read yet.
     - Run D1
   * - J1a
     - A window with a short lead merges its words in the buffer and reads
       2.000 without the traffic that it is meant to measure.
     - Serious
     - The windows lead by 16 operations, past the buffer's ten slots, and
       the rate is counted against the buffer's ports by ``make
       rate_trace``.
     - Runs R1 and R4
   * - J1b
     - A uniform bank draw cannot hold exactly 2.0, because runs of
       operations in one bank are a bank conflict.
     - Serious
     - The windows judged against 2.0 take no bank twice in a row on one
       pipe. The uniform draw and the one-bank stream are stated figures.
     - ``test=workload``
   * - J3a
     - A failing window would leave the mutant cases unjudged, because the
       mutants check counts a catch only while every run passes.
     - Moderate
     - A rate that misses is a failing goal on its figure line, never an
       error in its run, and the cases for mutants 9 and 16 were judged
       first.
     - Run M6
   * - J5a
     - A proof of mutant 108 or 109 on its own module could only be
       refuted.
     - Moderate
     - Each proof takes the level where its argument's facts hold.
     - Run M7
   * - J7a
     - An elaboration-time error would break sign-off's design check.
     - Moderate
     - The bounds are checked by an assertion, seen to fail in the
       testbench build of a reordered copy.
     - The fault case ``stage_fixed_reordered``, sign-off's ``design``
   * - J1c
     - A rule that a removed tail writes no link into its predecessor
       helps only buckets of two entries, and a match at a second entry
       that is not the tail still relinks a head that only the store holds.
     - Serious
     - The tail rule was not taken. The head word is kept from its read
       instead, and windows 19 and 20 measure matches that relink a head in
       buckets of three, held to the goal of 2.0.
     - ``test=workload`` (runs R2 and R4)
   * - J1d
     - A wrong tail rule, one that read a stale count, passed every run.
     - Serious
     - The tail rule was not taken, so no link field is left stale.
     - None needed
   * - J1e
     - A kept head word needs rules of its own: it must not be placed beside
       a change of its entry in the same cycle, must not take a slot that a
       commit needs, and must carry its read's parity error.
     - Moderate
     - The buffer follows those rules, and the chains and exceptions runs
       hold head reads against appends, relinks and removals of their entry
       and a relinked head with a parity error.
     - ``test=chains``, ``test=exceptions`` (run R3)
   * - J1f
     - A fetch that prefers a bank with no planned read could wait behind
       reads forever while the pipes hold for room.
     - Moderate
     - The preference is dropped on the global hold flag.
     - ``test=workload``, ``test=backpressure``

Release 1.4
===========

Release 1.4 was driven through its ports against the interface at both ends
of the shadow depth, which found four faults (K1 to K4) and fourteen places
where the documents were false or left a behaviour at the ports open. The
fixes of the four faults change the enable protocol and two order rules, so
their plan was reviewed with its RTL before the layout run (findings K1a to
K1c). The first layout run of the fixes read the area of K1's first form
(finding K1d). The runs are recorded in *Run F13: release 1.5* and *Run M8:
mutants of release 1.5*.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - A communicator disabled once, with one arrival every 100 cycles,
       is refused at every ``SET_COMM``, because the returned flag covers
       firmware's whole round trip.
     - Serious
     - The block counts every ``COMM_DISABLED`` exception in one count,
       ``SET_COMM`` carries firmware's count, and the enable is refused only
       while the communicator's returned flag is set and the two counts
       differ.
     - ``enable_under_steady_traffic`` in ``test=exceptions``
   * - K2
     - A wildcard misses the shadow slot that an older arrival of its
       communicator takes in the wildcard's decision cycle, and ends as
       ``SHADOW_FULL``.
     - Moderate
     - A slot taken or removed in the cycle counts as free.
     - ``slot_freed_by_older_arrival`` in ``test=wildcard``
   * - K3
     - After ``WRITE_SEQ`` moved the counter back, the wildcard inserted
       first wins over one with a lower sequence number.
     - Moderate
     - The age matrix becomes an order matrix written at insertion from
       the sequence numbers, and an arrival in the insert cycle compares
       the new slot too.
     - ``wildcards_by_sequence`` and ``wildcards_without_oldest`` in
       ``test=wildcard``
   * - K4
     - A head match behind a ``POST`` of its communicator that walks 60
       entries of another bucket takes 69 cycles.
     - Serious
     - A sure match passes a walking exact ``POST`` of another bucket whose
       PRQ bank has room. The interface states the one visible effect, a
       walk that ends as ``PARITY``.
     - ``head_match_behind_walk`` in ``test=latency``,
       ``head_match_past_faulty_walk`` in ``test=exceptions``
   * - K1a
     - Arrivals of a disabled communicator every 8 cycles or more often
       make every enable fail, because the one accepted just before the
       ``SET_COMM`` is returned before it decides and is unseen.
     - Moderate
     - Inherent in refusing an enable while a returned arrival is unseen.
       The interface and the integration notes state the window and the
       rate at which the enable cannot succeed.
     - The model's count rule in every run
   * - K1b
     - A second enable sent to an enabled communicator can enable it again
       after an arrival's ``BANK_FULL`` has disabled it, since only
       ``COMM_DISABLED`` is counted.
     - Minor
     - The interface allows an enable only to a disabled communicator with
       no other ``SET_COMM`` of it outstanding.
     - None (a rule for firmware)
   * - K1c
     - The integration notes gave 123 us for 65,536 returns, counting the
       arrival pipe alone.
     - Minor
     - 61.7 us, with both pipes.
     - None needed
   * - K1d
     - A 16-bit returns count in each of the 128 rows adds 2,048 flops, 128
       clock gates and 128 incrementers, and the frozen outline then starts
       at 57.4% against 54% (run L26).
     - Serious
     - One count for the block and the returned flag of release 1.4 in each
       row. An enable is then also refused while another communicator's
       return is unseen, which the interface states.
     - Run F13, the floorplan check

Release 1.5
===========

Release 1.5 was driven through its ports against the requirements and the
interface at shadow depths of 12 and 18, which found two faults that its
fixes had left (L1 and L2). The RTL of the fixes was read once against the
interface before the layout run, which found L1a to L1c, and the testbench
found L2a. The runs are recorded in *Run F14: release 1.6*.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A communicator with its returned flag set and no traffic of its own
       is refused at every ``SET_COMM`` while other disabled communicators
       return an arrival every 8 to 100 cycles, because any return between
       firmware's count and the decision refused it.
     - Serious
     - The block counts the ``COMM_DISABLED`` results taken at the result
       port and keeps the communicators of the last 32. An enable is refused
       only while a return of its own communicator is still in the block or
       was taken after firmware's count, or when that count lags by more
       than 32 results.
     - ``enable_beside_other_returns``, ``enable_return_bound`` and
       ``enable_against_own_unseen_return`` in ``test=exceptions``
   * - L2
     - A head match waits for the whole walk of a ``POST`` whose PRQ bank is
       full, and for a ``POST`` or ``READ_COMM`` held behind a walk: 12, 17
       and 39 cycles for walks of 3, 8 and 30 entries.
     - Serious
     - A sure match passes exact ``POST`` packets of other buckets,
       ``READ_COMM`` and ``SET_COMM`` of other communicators and
       ``WRITE_SEQ`` in the post pipe's stages. The interface states the
       visible effect, an exception of such a ``POST`` of the arrival's
       communicator after the arrival keeps its match.
     - ``head_match_behind_held_walk`` in ``test=latency``,
       ``pass_outcomes`` in ``test=exceptions``
   * - L1a
     - ``res_ready`` reaches the clock-gate enable of the taken count and the
       history, a new path from the east edge to the communicator state.
     - Minor
     - Left as it is. The port path is timed in both modes, and sign-off
       reads its slack (*Run F14: release 1.6*).
     - Sign-off's slack check
   * - L1b
     - The result queue took an entry as valid by a pointer difference that
       holds only for depths that are powers of two.
     - Minor
     - The distance from the read pointer is taken modulo the depth.
     - The bench runs at depths 2 and 4
   * - L1c
     - The stage kinds of the arrival pipe are constant and the post pipe's
       pass logic is unused, because both pipes share one stage module.
     - Minor
     - Left as it is. Synthesis removes both.
     - None needed
   * - L2a
     - After the first fix of L2, which passed only while a walk ran, a walk
       of 3 entries ended before the arrival reached DECIDE, and the arrival
       then waited for the packet held behind it: 12 cycles.
     - Serious
     - The pass holds wherever the packets stand in the post pipe's stages.
       It is dropped for a cycle in which the post pipe commits into the
       arrival's PRQ bank or disables its communicator.
     - ``head_match_behind_held_walk`` in ``test=latency``


Release 1.6
===========

Release 1.6 was driven through its ports against the requirements and the
interface at shadow depths of 12 and 18, which found three faults that its
fixes had left or made (N1 to N3). The fixes found three more points on the
way (N1a, N2a and N3a). The runs are recorded in *Run F15: release 1.7*.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - A communicator with its returned flag set and no traffic of its own
       is refused at every ``SET_COMM`` once more than 32 returns of other
       disabled communicators are taken between firmware's count and the
       decision, for example one other stream every 8 cycles with a count
       300 cycles old, or one every 24 to 400 cycles with a count
       1,063 cycles old.
     - Serious
     - Each communicator row keeps the taken count just after its last
       return was taken. An enable is refused only while a return of its
       own communicator is held in the block or was taken after firmware's
       count, or while that count lags by more than 61,440 results.
     - ``enable_beside_late_counts`` and ``enable_return_bound`` in
       ``test=exceptions``, the message model
   * - N1a
     - The 2,048 flops and 128 clock gates of those counts start the frozen
       outline at 57.1% against the 54 +/- 1.5% aimed at, and no macro has
       room for them.
     - Minor
     - Left as it is and listed in ``tb/pending``. The floorplan check
       reports it as a listed miss.
     - Run F15, the floorplan check
   * - N2
     - A head match waits for any older post-pipe packet still in the post
       skid, so behind a walk of 8 or 30 entries with three to five exact
       ``POST`` packets queued it answers in 11 to 34 cycles, and for any
       ``REMOVE_ENTRY`` of another bucket, which holds it for the removal's
       whole walk (14, 19 and 41 cycles for walks of 3, 8 and 30).
     - Serious
     - A sure match passes skid packets by the rules of the stages, with
       the place that P1 keeps in each skid entry. It also passes bucket
       reads of other buckets, entry reads of other banks, and wildcard
       posts and removals of other buckets and communicators.
     - ``head_match_behind_queued_posts`` and ``head_match_behind_removal``
       in ``test=latency``
   * - N2a
     - Once an arrival no longer waited there, a stall of one cycle left the
       arrival pipe taking every later header of a full-rate stream a cycle
       after its capture, and release 1.6's head-match case answered in 10
       cycles.
     - Serious
     - After an odd stall, ``arr_ready`` skips one phase so that the pipe
       falls back in step.
     - ``head_match_behind_held_walk`` in ``test=latency``
   * - N3
     - The pass of a sure match slowed the posts of two rate windows past
       release 1.5's figures: 2.293 against 2.188 and 2.440 against 2.408
       cycles an operation.
     - Minor
     - The fall back in step of N2a, which also re-phases the arrivals after
       a pass, brings the posts to 2.188 and 2.304. With the pass the post
       pipe had waited for write room 26 cycles against 12 in the PRQ window
       of buckets of two. How the phase causes that was not traced further,
       and other hold windows for the fall back (2 to 32 cycles) each broke
       a figure or the latency run.
     - ``test=workload``, which holds all eight windows to their figures
   * - N3a
     - The fall back in step after every odd stall slowed the UMQ window of
       buckets of three from 2.398 to 2.461, where the arrivals only append.
     - Minor
     - The fall back is made only while the arrival pipe took a PRQ entry
       in the last four cycles.
     - ``test=workload``


Release 1.7
===========

Release 1.7 was driven through its ports against the requirements and the
interface at shadow depths of 12 and 18, which found one fault that the
fix of N2 had left (P1). Its fix found one more point (P1a). The runs are
recorded in *Run F16: release 1.8*.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A head match waits for a skid packet of its bank that the stages
       would pass. Behind a walk of 8 or 30 entries with three to five
       exact ``POST`` packets to other buckets of the arrival's PRQ bank, or
       ``READ_BUCKET`` or ``READ_ENTRY`` packets of another bank, it answers
       in 11 to 17 and 33 to 39 cycles.
     - Serious
     - Each skid entry keeps the bank and bucket that the stages give its
       packet, and the skid's reads keep their kinds.
     - ``head_match_behind_queued_packets`` in ``test=latency``
   * - P1a
     - With P1 fixed, five ``POST`` packets of the arrival's communicator
       behind a walk of 8 entries still held it for 10 cycles. The first of
       them committed into the arrival's PRQ bank as the arrival reached
       DECIDE, which dropped the pass for that cycle.
     - Serious
     - A head match drops its pass only for a commit that writes its
       bucket word or creates, links or removes an entry that it has read.
       A second-entry match still drops it at every commit into its bank,
       since the narrower drop slowed the one-bank PRQ window of
       ``test=workload``.
     - ``head_match_behind_queued_packets`` in ``test=latency``, the stage
       logic's assertion on a pass without a sure match
