====================================
Message tag matcher: model checking
====================================

.. sectnum::

Models
======

The ordering protocol of the matcher and the hazards of its two pipes are
checked in Murphi before the RTL of the pipes and the queue controllers is
written. Two models stand in ``model/``. The message model executes whole
operations and lets them decide in any order that the order rules allow. The
pipeline model clocks both pipes stage by stage with their tables. Both are run
by ``make -C model`` (outside CI), which generates the verifier, compiles it
with ``cc -O2 -mcx16`` into ``build/model/`` and runs it on two threads with a
limit of 300 s. A run fails when it finds an error, reaches the limit or prints
no verdict.

Both models check the properties below. The reference executes the accepted
operations one at a time in acceptance order, an arrival first on a shared
edge, as the interface specification (section "Order") requires.

* Every match pairs the oldest eligible receive and message, and every result
  (code, partner and exception cause) equals the reference once all operations
  have decided.
* A receive or message is matched at most once.
* When the block is idle, no UMQ entry matches a PRQ entry or a shadow entry of
  an enabled communicator.
* No state is stuck: every state can make progress until all operations have
  retired.

The sizes, state counts and run times are listed below, measured with two
threads on the project's machine.

============ =================================== ============ ======== ======
Model        Size                                States       Run time Result
============ =================================== ============ ======== ======
messages.m   2 communicators, 3 keys, 2 buckets, 1,092,603    22 s     pass
             banks of 2, shadow depth 1,
             5 operations
pipeline.m   1 communicator, 2 keys in 1 bucket, 1,767,730    152 s    pass
             banks of 3, shadow depth 1,
             5 operations, result queue of 2
============ =================================== ============ ======== ======

Message model
=============

Coverage
--------

Operations are arrivals and exact posts of three keys, wildcard posts (any
source) of either communicator and the firmware's ``SET_COMM`` enable. Keys 0
and 1 belong to communicator 0 and lie in different buckets, and keys 1 and 2
share a bucket but not their communicator, so that both kinds of collision
occur. Each pipe holds up to three undecided operations and decides them in its
own order. An operation decides once every older operation of the other pipe
that it interacts with has decided, and a wildcard post also waits for every
older arrival. It sees the queues, the shadow list and the communicator row as
every decided operation leaves them, which is what the forwarding of the
pipeline delivers.

Results leave in acceptance order within each pipe and in any interleaving
between the pipes, within rule 3 of section 4. Firmware is a state machine per
communicator (hardware, firmware, enabling). It takes a communicator over on
the first exception for it and sends ``SET_COMM`` at any later time. A result
that its state does not expect is an error, in particular a ``COMM_DISABLED``
result of an operation accepted before the enable once its ``CFG_DONE`` has
arrived.

Omissions
---------

The message model leaves out cycle timing, port conflicts, parity errors,
unknown opcodes, configuration reads, ``REMOVE_ENTRY``, ``REMOVE_SHADOW``,
``WRITE_SEQ`` and the sequence wrap, handles, and reset. Firmware never
matches or re-posts what it holds. A run with six operations took 12.8 million
states and 314 s, past the limit, so five are checked.

Pipeline model
==============

Stages
------

Each pipe has the stages IN, HASH, BUCKET, HEAD, SECOND, DECIDE, COMMIT, RESULT
and OUT of the architecture plan, one operation per stage, and accepts at most
one operation per two cycles. The ready flops are registered. The cycle is
evaluated from the output register backwards, so that a stage sees what the
stage ahead of it did in the same cycle. The reads and writes of each stage are
listed below.

======== ============================================================
Stage    Work in the model
======== ============================================================
IN       Header registered, order stamp (arrival first on one edge)
HASH     Communicator row and shadow hit vector read
BUCKET   Bucket word of the search queue read
HEAD     Head entry read
SECOND   Second entry read after a head miss
DECIDE   Order wait, drain barrier, walk, decision, free index taken
COMMIT   Entry, bitmap, shadow slot and row written, younger readers
         updated
RESULT   Arrival result to the output register, post result to its
         queue
OUT      Output register, ``res_valid`` high, ``res_ready`` free
======== ============================================================

The stalls are those of the architecture plan (section 5.2): the order wait,
the drain barrier, the walk of a chain with no match in its first two entries
(one extra cycle per entry), and result backpressure. A post result waits in a
queue of two, and an arrival result takes the output register first.
``res_ready`` changes freely every cycle.

Tables
------

The model holds the entry owners of one PRQ and one UMQ bank, the free index
registered for each for the next cycle, one shadow slot, and the row of the
only communicator (enable, pending flag, unexpected count). Chains are kept in
age order. The bucket word, link pointers and entry contents are not modelled
apart from the owners, so the snoop of section 4 rule 6 is checked as a
window: a commit that changes a table after a younger operation read it and
before that operation decides must reach it.

Further checks
--------------

An entry or a shadow slot must never be taken twice, and a removal must free
the entry that the removed operation owns. The entry owners must agree with
the decisions at every cycle. Results of one pipe must leave in acceptance
order. A wildcard post at DECIDE must never hold an arrival that has a hit in
its PRQ chain, which is the latency rule of the architecture plan for head
matches behind a wildcard.

Omissions
---------

The pipeline model leaves out port conflicts between the pipes, banks and
buckets other than the one shared pair, the bucket word and link fields, parity
errors, configuration packets, the second communicator, reset and the init
walk, and the sequence wrap. It checks the order and the windows within one
bucket index, where every operation interacts with every other, so the
skipping of non-interacting operations is covered only by the message model.
It is checked with five operations. It makes no claim about throughput.

Rules of the design
===================

The rules below were decided while the models were written, or were found
necessary by a counterexample. Each is a constant in a model, true in the
design, and the counterexample in section 5 returns when it is set false.

1. Two operations interact, and the younger waits at DECIDE for the older,
   when they share a bucket index or a communicator, whatever their kinds.
   Configuration packets that name a communicator count as operations of it.
2. A wildcard post waits at DECIDE until every older arrival has decided. An
   arrival accepted on the same edge is older.
3. A post-pipe result never leaves the block ahead of the result of an older
   arrival of the same communicator. Rule 1, the equal distance from DECIDE to
   RESULT in both pipes and the priority of arrival results give this, and all
   three must be kept.
4. A full bank or shadow list is judged at DECIDE. A removal by an older
   operation that is not yet visible can cause ``BANK_FULL`` or
   ``SHADOW_FULL``, and a removal by a younger operation of the other pipe that
   decided first can already count.
5. ``WILD_UNEXPECTED`` is judged before ``SHADOW_FULL``.
6. From the cycle after its read until it decides, every operation takes each
   commit on what it read: the communicator row and the shadow hit vector
   (read at HASH), and its search bucket word and entries (read from BUCKET on).
   This window is four cycles long. Forwarding only from operations that have
   decided and not yet written is not enough.
7. A read in the cycle of a commit returns the committed value.
8. When both pipes commit in one cycle, the older commit is applied first. An
   entry that an arrival appends and a post removes in the same cycle ends
   free.
9. A commit applies the decision that its operation took, even when a younger
   operation has since matched the entry that it appends.
10. The free index registered for the next cycle skips entries taken by
    decisions that have not yet been written.
11. An operation decides in the cycle in which it moves to COMMIT. One held at
    DECIDE by a full COMMIT stage has not decided and keeps taking commits.
12. When both pipes have an operation at DECIDE, only the older decides in
    that cycle, and the younger decides in the next cycle at the earliest. This
    keeps two decisions out of one cycle's timing path. The pipeline model also
    passes when the younger decides in the same cycle on the older's result.

Counterexamples
===============

The earlier versions of the rules gave the counterexamples below, and each
becomes a case of the testbench.

=== ============ =========================================================
No. Rule         Failing case
=== ============ =========================================================
1   1            An arrival walking its PRQ chain ends as ``BANK_FULL``.
                 A younger exact post of its communicator in another
                 bucket decides first and is queued instead of
                 ``COMM_DISABLED``.
2   3            An arrival gets ``COMM_DISABLED``, firmware enables the
                 communicator, and the ``CFG_DONE`` leaves ahead of the
                 arrival's exception.
3   4            A younger exact post removes a UMQ entry before an older
                 arrival of another bucket decides, and the arrival is
                 queued where acceptance order gives ``BANK_FULL``.
4   6            An arrival and a wildcard post share an edge, the wildcard
                 ends as ``WILD_UNEXPECTED``, and an arrival two edges later
                 decides on the enable that it read at HASH.
5   8            An arrival and an exact post with equal keys share an edge.
                 The arrival is queued and the post matches it in the same
                 cycle, and the removal was applied before the append.
6   10           Result backpressure bunches the arrival pipe, and two
                 arrivals that decide in consecutive cycles take the same
                 UMQ entry.
=== ============ =========================================================

Case 3 is allowed by rule 4 rather than prevented, so a test of ``BANK_FULL``
lets the block go idle before the append, as the interface specification
(section "Free order") says.
