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
pipeline model clocks both pipes stage by stage with their tables and the
entry reads of their searches. Both are run by ``make -C model`` (outside CI),
which generates the verifier with a fixed thread count and an initial state
set of fixed size, compiles it with
``cc -O2 -mcx16`` into ``build/model/`` and runs it with a limit of 300 s. A
run fails when it finds an error, reaches the limit or prints no verdict.

Both models check the properties below. The reference executes the accepted
operations one at a time in acceptance order, an arrival first on a shared
edge, as the interface specification (section "Order") requires. In the
message model an arrival that passed post-pipe packets under rule 16 is
executed ahead of them, which is the freedom that section names, and the
answer of an enable follows the block, because it depends on when results
are taken. The firmware of the model checks that answer (section 2.1).

* Every match pairs the oldest eligible receive and message, and every result
  (code, partner and exception cause) equals the reference once all operations
  have decided.
* A receive or message is matched at most once.
* When the block is idle, no UMQ entry matches a PRQ entry or a shadow entry of
  an enabled communicator.
* No state is stuck: every state can make progress until all operations have
  retired.

The sizes, state counts and run times are listed below, measured by
``make -C model`` with the thread counts and the 256 MB initial state set of
``model/Makefile`` on the project's machine.

============ =================================== ============ ======== ======
Model        Size                                States       Run time Result
============ =================================== ============ ======== ======
messages.m   2 communicators, 3 keys, 2 buckets, 2,801,920    62 s     pass
             banks of 2, shadow depth 1,
             5 operations, counts modulo 4,
             epochs of 2, lag limit 2, 2 threads
pipeline.m   1 communicator, 2 keys in 1 bucket, 2,669,866    133 s    pass
             banks of 3, shadow depth 1,
             5 operations, result queue of 2,
             1 removal, 3 threads
============ =================================== ============ ======== ======

Message model
=============

Coverage
--------

Operations are arrivals and exact posts of three keys, wildcard posts (any
source) of either communicator, and the firmware's ``SET_COMM`` with enable 1
or 0, ``REMOVE_ENTRY`` and ``REMOVE_SHADOW``. Keys 0
and 1 belong to communicator 0 and lie in different buckets, and keys 1 and 2
share a bucket but not their communicator, so that both kinds of collision
occur. Each pipe holds up to three undecided operations and decides them in its
own order. An operation decides once every older operation of the other pipe
that it interacts with has decided, and a wildcard post also waits for every
older arrival. It sees the queues, the shadow list and the communicator row as
every decided operation leaves them, which is what the forwarding of the
pipeline delivers.

An arrival whose key has a receive at the head or second entry of its PRQ
bucket, in an enabled communicator, has a sure match. Such an arrival also
decides ahead of the older post-pipe operations that it interacts with,
when each is an exact post of another bucket or a ``SET_COMM`` of another
communicator, whether or not a post walks. The model keeps no chain
lengths or input queue, so it lets the arrival pass in every state where
the block could.

Results leave in acceptance order within each pipe and in any interleaving
between the pipes, within rules 3, 15 and 17 of section 4. A configuration
packet waits for every older arrival and its result leaves after theirs.
Firmware is a state machine per communicator (hardware, disabling, firmware,
enabling). It takes a communicator over on the first exception for it, or
disables one that hardware holds and takes it over on the ``CFG_DONE``, and
it sends an enable at any later time. While it holds the communicator it may
remove any entry or wildcard of it whose append result it has seen and whose
end no later result has shown. A removal names the operation that appended
the entry, which stands for the bank and index of the packet, and
``REMOVE_SHADOW`` frees whatever its slot holds.

The block keeps a returned flag per communicator, which each of its
``COMM_DISABLED`` exceptions sets, and a count of the ``COMM_DISABLED``
results taken at the result port. Each communicator's row holds that count
just after its own last such result was taken, with a recent bit that is
cleared in epochs as in the block.
Firmware's count is the number of ``COMM_DISABLED`` results that it has
taken, and it goes with every enable. An enable is refused under rule 13.
Otherwise it enables the communicator and clears the flag, and no
``SET_COMM`` changes a count. Firmware sends an enable only from its
firmware state, in which no other ``SET_COMM`` of the communicator is
outstanding, and the checker confirms that the communicator is disabled
whenever firmware is in that state. A result that firmware's
state does not expect is an error, in particular:

* a removal answered with ``CFG_MISS``, or a ``REMOVE_SHADOW`` that frees
  another receive than the one firmware holds;
* an enable taken while an older operation returned as ``COMM_DISABLED`` had
  not reached firmware when the enable was sent;
* an enable answer other than a refusal exactly when an older operation of
  the communicator returned as ``COMM_DISABLED`` after its last enable that
  succeeded, and either such a return had not reached firmware when the
  enable was sent or more ``COMM_DISABLED`` results than the lag limit were
  taken between the send and the decision;
* a ``COMM_DISABLED`` result of an operation accepted before the enable once
  its ``CFG_DONE`` has arrived.

With the rules of section 4, a removal that firmware sends for an entry or
wildcard of a communicator it holds always finds it. No operation of the
disabled communicator matches in hardware, and the results that took its
entries out reach firmware ahead of the exception that handed it over.

Omissions
---------

The message model leaves out cycle timing, port conflicts, parity errors,
unknown opcodes, configuration reads, ``WRITE_SEQ`` and the sequence wrap,
handles and reset. Entry indices are not modelled: a removal names its entry
directly, so a ``REMOVE_ENTRY`` whose index was freed and taken by a newer
entry, or whose key or bank is wrong, is left out. Firmware removes only entries of communicators that it holds, and never
matches or re-posts what it holds, and it disables only a communicator that
hardware holds.

Five operations are checked. A copy with six operations, one undecided
operation per pipe and counts modulo 5 passed in 514 s at 4 threads with
25,248,917 states, past the limit, so it is not run by ``make``. The
counterexamples of rules 15 and 17 need that size.

The block keeps its counts modulo 2\ :sup:`16`, clears the recent bits in
epochs of 4,096 results and refuses a lag of more than 61,440. The model
keeps modulo 4, epochs of 2 and a lag limit of 2, so that the limit is the
modulus less one epoch, as in the block. A recent row is then at most 3
results old, so its age is exact, and a cleared row is more than 2 old.
Five operations let at most three returns be taken between firmware's count
and the decision (a disable, three returned arrivals and the enable). Such
a lag passes the limit while the count cannot wrap, and each of the three
conditions of the refusal holds at some enable, as copies that stop on each
of them show. A limit of 3 would never be passed. The model reads the taken
count at the enable's decision, one of the edges that the interface
specification (section "Exceptions") allows. With modulus 3 (epochs of 1, limit 2) the checker finds an enable
taken on a wrapped count (counterexample 13).

The held result and the recent row each decide an enable alone
(counterexamples 11 and 12). The lag limit never does at this size, and the
model passes with ``REFUSE_LAG`` false. A lag of three that holds no return
of the enabled communicator needs three returns of the other one, and with
a return of the enabled communicator, a disable of each and the enable,
that makes seven operations. A row is cleared only after at
least three returns of other communicators are taken behind its own, which
needs six operations, so the clear of a recent bit is not reached either.
A copy that stops on that clear passes.

The pass of rule 16 is checked with or without a walk, and only with the
packets that the model has, so ``READ_COMM``, ``WRITE_SEQ`` and ``PARITY``
are left out. The two buckets share one bank of each queue. An arrival that
takes a receive therefore frees room for the post that it passes, and that
post ends as ``BANK_FULL`` only when the arrival takes a wildcard instead,
which the model reaches. A ``COMM_DISABLED`` of a passed post behind another
needs six operations with two undecided posts, a size that was not run.

Pipeline model
==============

Stages
------

Each pipe has the stages IN, HASH, BUCKET, HEAD, SECOND, DECIDE, COMMIT, RESULT
and OUT of the specification, one operation per stage, and accepts at most
one operation per two cycles. The ready flops are registered. The cycle is
evaluated from the output register backwards, so that a stage sees what the
stage ahead of it did in the same cycle. The reads and writes of each stage are
listed below.

======== ============================================================
Stage    Work in the model
======== ============================================================
IN       Header registered, order stamp (arrival first on one edge)
HASH     Communicator row and shadow hit vector read
BUCKET   Bucket word of the search queue read, head entry read
HEAD     Head word arrives, second entry read after a head miss,
         decided by the queue controller
SECOND   Second word arrives
DECIDE   Order wait, drain barrier, walk, decision, free index taken
COMMIT   Entry, bitmap, shadow slot and row written, younger readers
         updated
RESULT   Arrival result to the output register, post result to its
         queue
OUT      Output register, ``res_valid`` high, ``res_ready`` free
======== ============================================================

The stalls are those of *Message tag matcher: specification*, section
Stalls: the order wait,
the drain barrier, the walk of a chain with no match in its first two entries
(one extra cycle per entry), and result backpressure. A post result waits in a
queue of two, and an arrival result takes the output register first.
``res_ready`` changes freely every cycle.

The post pipe also takes ``REMOVE_ENTRY``. It walks its bucket for one cycle
at DECIDE and then takes the entry of its index as the older operations leave
the queue, decided or not yet written, or answers ``CFG_MISS``. It waits at
DECIDE for every older arrival, and every younger arrival waits for it.

Tables
------

The model holds the entry owners of one PRQ and one UMQ bank, the free index
registered for each for the next cycle, one shadow slot, and the row of the
only communicator (enable, pending flag, unexpected count). An append also
takes an entry that the other pipe releases in the same cycle, as the RTL
does. A removal names a PRQ index that an entry holds when the removal is
accepted, as firmware names one from an append result. Chains are kept in
age order. The bucket word, link pointers and entry contents are not modelled
apart from the owners, so the snoop of section 4 rule 6 is checked as a
window: a commit that changes a table after a younger operation read it and
before that operation decides must reach it.

Entry reads
-----------

The searches of both pipes read their queue's entries in the form of the
RTL. An operation in BUCKET reads the head, and the port goes to it whenever
BUCKET holds an operation. An operation in HEAD arms the second read from
what the pipe's registers show: a head read, no head match, no second read
and two entries or more. The queue controller makes the read after adding the
head word's compare and its own registered grant, which makes it ignore the
arm in the cycle after a grant. The second word reaches the operation in the
next cycle, in HEAD or SECOND, and the pipe's registers show it from the cycle
after that. A read holds the entry index, which is the position in the written
chain, and the compare of its owner's key with the operation's key. A new
entry cancels every read of its index by an undecided search, as rule 6
requires. At DECIDE the entries read stand while they are still the head and
its successor. Whenever they settle the search, by a match in one of them or
by no match with no entry left, they must give the entry that the queue gives.

Further checks
--------------

An entry or a shadow slot must never be taken twice, and a removal must free
the entry that the removed operation owns. A queue releases at most one entry
a cycle, because the two pipes share one release path to the free bitmaps.
The entry owners must agree with the decisions at every cycle. Results of one pipe must leave in acceptance
order. A wildcard post at DECIDE must never hold an arrival that has a hit in
its PRQ chain, which is the latency rule of the specification for head
matches behind a wildcard. The entries read must settle a search as the queue
does, the second entry must not be read again while its word is on its way,
that word must reach an operation in HEAD or SECOND, and no operation may
decide while it waits for that word. Without the cancelling of reads by a new
entry, the model stops on the first of these checks, because an index freed
and taken again by a new entry then shows the old entry's compare.

Omissions
---------

The pipeline model leaves out port conflicts between the pipes, banks and
buckets other than the one shared pair, the bucket word and link fields, parity
errors, configuration packets other than ``REMOVE_ENTRY`` of the PRQ, more
than one removal a run, the length of a removal's walk, the second
communicator, reset and the init walk, and the sequence wrap. It checks the
order and the windows within one bucket index, where every operation interacts
with every other, so the skipping of non-interacting operations is covered
only by the message model. UMQ removals and ``REMOVE_SHADOW`` are left to the
message model, because with them the run passed 300 s. It is checked with
five operations. It makes no claim about throughput.

The pass of a sure match (rule 16) is left to the message model. It needs a
post of another bucket and, behind it, configuration packets of another
communicator, and the pipeline model has one bucket index, one
communicator and no configuration packet but ``REMOVE_ENTRY``. Its tables,
its chain reads and its walk would have to be rebuilt for a second bucket,
and that was not started. The refusal of an enable is left to the message
model too, because it depends on the order of results at the port and not
on the pipes.

The entry reads are checked for what they settle, but the walk still follows
the queue itself. An operation walks exactly when its match lies beyond the
first two entries of a chain longer than two, as if its reads, the forwarded
head and second pointers and the late match always covered the first two
entries. Those forwardings, the late match, reads refused for a walk or a
full entry buffer, the buffer's lookups and the deferred writes are left out.
The deadlock that the testbench found in release 1.1, where a held second
read kept its entry store from the fetch that frees a full write buffer
(*Run M3: second-entry matches and the write buffer*), lies in this
omission, so neither model could have shown it.
When the walk was taken from the reads instead, the model stopped on the
property that a wildcard post at DECIDE never holds an arrival with a PRQ
hit. An exact post had read an empty UMQ, an arrival of the other key
appended to it, and the post walked where the RTL decides by the late match. The model's stages may close up
where the RTL's holds keep the operations of one pipe two stages apart, and
the head read then takes the port. The model also passes when the queue
controller takes the arm in the cycle after a grant, so at this size it does
not show that the grant must mask the arm.

Rules of the design
===================

The rules below were decided while the models were written, or were found
necessary by a counterexample. Each is a constant in a model, true in the
design, and the counterexample in section 5 returns when it is set false,
except where a rule says otherwise.

1. Two operations interact, and the younger waits at DECIDE for the older,
   when they share a bucket index or a communicator, whatever their kinds, or
   when one of them is a configuration packet, except where rule 16 lets an
   arrival pass. The message model also passes when configuration packets
   wait only for operations of their communicator, so that constant
   (``CONFIG_WAITS_ALL``) gives no counterexample there. The pipeline model
   needs the removal's wait (rule 14).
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
   free. Rule 12 already keeps the commits of two interacting operations in
   different cycles, so counterexample 5 returns only when rule 12 is set
   false as well, and the check of the entries read set aside (rule 12).
9. A commit applies the decision that its operation took, even when a younger
   operation has since matched the entry that it appends.
10. The free index registered for the next cycle skips entries taken by
    decisions that have not yet been written.
11. An operation decides in the cycle in which it moves to COMMIT. One held at
    DECIDE by a full COMMIT stage has not decided and keeps taking commits.
12. When both pipes have an operation at DECIDE, only the older decides in
    that cycle, and the younger decides in the next cycle at the earliest. This
    keeps two decisions out of one cycle's timing path, and two releases of one
    queue out of one cycle. The younger's entry reads cannot show a decision
    of the same cycle, so with this rule set false the pipeline model first
    stops on the check of the entries read. An arrival and an exact post of
    one key share an edge, and the post finds the UMQ empty where the
    arrival's append of that cycle counts. With that check set aside,
    counterexample 9 returns.
13. An enable is refused when the communicator's returned flag is set and,
    at its decision, a ``COMM_DISABLED`` result of the communicator is still
    in the block (``REFUSE_HELD``), or its row is recent and its last such
    result was taken after firmware's count (``REFUSE_RECENT``), or more
    results were taken since that count than the lag limit
    (``REFUSE_LAG``). The block counts the results taken at the result port,
    where firmware counts them. Only an enable that succeeds clears the flag,
    no ``SET_COMM`` changes a count, and firmware sends an enable only to a
    disabled communicator with no other ``SET_COMM`` of it outstanding.
    ``RETURNS_CHECK`` false gives no refusal (counterexample 7), and
    ``RETURNS_TAKEN`` false gives the earlier rule, which compared the count
    of decided returns of all communicators with firmware's (counterexample
    10). ``RETURNS_OWN`` false refuses on a result of any communicator taken
    since firmware's count (counterexample 16). Without the held result or
    the recent row the checker finds counterexamples 11 and 12, and
    ``REFUSE_LAG`` false passes at five operations (section 2.2).
14. A ``REMOVE_ENTRY`` waits at DECIDE for every older arrival, and every
    younger arrival waits for it.
15. An arrival's exception never leaves the block ahead of the result of an
    older post-pipe packet of its communicator, ``REMOVE_SHADOW`` excepted,
    as the interface specification (section "Order") states
    (``EXCEPTION_AFTER_POST``). The message model had left this out, and its
    counterexample (14) needs six operations.
16. An arrival with a sure match decides ahead of older post-pipe packets
    when each that it would otherwise wait for is an exact post of another
    bucket or a ``SET_COMM`` of another communicator. An exception of one of those posts
    of its communicator disables the communicator after the arrival, which
    keeps its match. The message model passes with ``SURE_MATCH_PASSES``
    false too, with 2,742,062 states. The reference grants the freedom only
    to an arrival that passed such packets. It was seen to fail on two
    copies of the model, one that replays the passing arrival in acceptance
    order and one whose pass also takes a ``SET_COMM`` with enable 0 of the
    arrival's own communicator, and also fails on one whose pass takes an
    exact post of the arrival's own bucket.
17. An arrival that passed packets under rule 16 leaves its result ahead of
    the results of the passed packets of its communicator
    (``PASSED_RESULT_FIRST``). The interface specification (section "Order")
    does not state this order, although its section "Exceptions" relies on
    it where every result that took an entry of a communicator out leaves
    ahead of the exception that hands the communicator to firmware. The
    counterexample (15) needs six operations, and no model of the result
    stage's arbitration checks that the RTL keeps this order.

Counterexamples
===============

The earlier or weaker versions of the rules gave the counterexamples below.
Cases 1 to 9 are cases of the testbench, in the model findings of
``test=order`` under their numbers, and cases 10 to 16 are not yet.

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
7   13           A wildcard post finds the shadow list full and disables its
                 communicator. An arrival of the communicator is returned as
                 ``COMM_DISABLED``, and firmware sends the enable before that
                 result reaches it. The enable is taken, and a later
                 arrival would be matched in hardware ahead of the returned
                 one.
8   14           Held results back up the arrival pipe, and an arrival that
                 matches a receive waits at DECIDE. A ``REMOVE_ENTRY`` of that
                 receive accepted after it decides first, so the arrival is
                 queued where acceptance order matches it, and the removal
                 answers ``CFG_DONE`` instead of ``CFG_MISS``.
9   12           A ``REMOVE_ENTRY`` of the older of two receives of one key
                 and an arrival of that key right behind it decide in one
                 cycle on the removal's result, and both release a PRQ entry
                 in the same cycle.
10  13           Firmware disables both communicators and an arrival of
                 each is returned. Firmware takes the return of
                 communicator 0 and enables it while the return of
                 communicator 1 is still in the block. The count of
                 decided returns differs from firmware's, so the enable is
                 refused although firmware had seen every return of its
                 communicator.
11  13           Firmware disables communicator 0 and an arrival of it is
                 returned. The enable is sent and decides before that
                 result is taken, the counts agree, and the enable is
                 taken ahead of the return.
12  13           Firmware disables communicator 0 and an arrival of it is
                 returned. The enable is sent before that result is taken,
                 the result is taken before the enable decides, and a lag
                 of 1 is within the limit. The enable is taken.
13  13           With counts modulo 3, firmware disables communicator 0
                 and three arrivals of it are returned. All three are taken
                 between firmware's count and the enable's decision, the
                 lag and the row's age both read 0, and the enable is
                 taken.
14  15           An exact post matches a queued arrival of its key, and a
                 later arrival of the communicator ends as ``BANK_FULL``.
                 Its exception reaches firmware ahead of the post's result,
                 and firmware's ``REMOVE_ENTRY`` of the queued arrival finds
                 nothing.
15  17           A wildcard of communicator 0 waits in the shadow list, two
                 exact receives fill the PRQ bank, and an exact post of the
                 communicator in the other bucket has not decided. An
                 arrival with a sure match passes it and takes the
                 wildcard, and the post ends as ``BANK_FULL``. Its
                 exception reaches firmware ahead of the arrival's result,
                 and firmware's ``REMOVE_SHADOW`` finds nothing.
16  13           Firmware disables both communicators and an arrival of
                 each is returned. Firmware takes the return of
                 communicator 0 and enables it, and the return of
                 communicator 1 is taken before the enable decides. The
                 enable is refused although firmware had seen every return
                 of its communicator.
=== ============ =========================================================

Case 3 is allowed by rule 4 rather than prevented, so a test of ``BANK_FULL``
lets the block go idle before the append, as the interface specification
(section "Free order") says.

Cases 7 to 9 were each run once on a copy of the RTL with its rule undone,
and pass on the RTL. Without the refusal, case 7 gets ``CFG_DONE`` where
``CFG_MISS`` is due. That copy was made while the refusal came from the
returned flag alone, and no copy without the present refusal has been run.
With a ``REMOVE_ENTRY`` that skips the order wait, case 8 gets the arrival
queued and the removal done. With the younger operation allowed to decide
in the cycle of the older one, case 9 stops on the RTL's check of two
commits to one bucket in a cycle, and with that check compiled out it
matches the wrong receive and ends appends of the fill as ``BANK_FULL``.

Cases 10 to 16 were found on the message model alone, and no copy of the RTL
has been run on them.
