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
       registered at the macros (4.1, 6.4 Timing budgets).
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
