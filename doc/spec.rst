===================================
Message tag matcher: specification
===================================

.. sectnum::

Design
======

The tag matcher pairs the MPI message headers that arrive from the receive
parser with the receives that the host has posted, in MPI order, and reports
each outcome to the DMA engine. It serves the single port of an 800G HPC NIC,
which holds one matcher. The block is ``tag_matcher``, one flat level of about
103,000 placed standard cells (82,000 synthesized) and 16 SRAM macros in
ASAP7, clocked at 1.0625 GHz (941 ps) from one pin.

An arrival searches the posted-receive queue (PRQ). When it finds a matching
receive, the receive is removed and a match result is sent. Otherwise the
header is appended to the unexpected-message queue (UMQ). A post does the
reverse. It searches the UMQ and is appended to the PRQ when nothing matches.
Both queues are hashed on communicator, source rank and tag into four banks of
256 buckets each. A bucket's chain lies within its bank and is kept oldest
first, so the common match lies at the head and costs one SRAM read. Receives
with a wildcard source or tag are kept apart in a shadow list of flops, which
is compared in parallel with the bucket search while their communicator has
any pending.

Each pipe accepts one operation every two cycles, which is 531 M operations/s
in each direction. That carries 800 Gb/s of messages of 190 bytes or more
(800 Gb/s over 1,520 bits is 526 M/s) while matches lie within two entries of
the bucket head.

A case that the hardware does not resolve is handed to host firmware as an
exception result. The commonest is a wildcard receive posted while its
communicator holds unexpected messages. An exception disables its
communicator until a configuration packet enables it again, so that firmware
sees the later operations of that communicator in order.

Everything seen at the ports (formats, opcodes, result codes, order and reset)
is specified in *Message tag matcher: interface* and is not repeated here. The
hashed queues extend the list manager and the hashing scheme of *Hardware MPI
queue offload with hashing*, sections Basic MPI processor and Hash-based MPI
processor.

Units
=====

The block contains the units below. Each is a module or a small group of
modules, one module per file.

===================== =========================================================
Unit                  Contents
===================== =========================================================
Arrival pipe          Input skid at the west edge, hash, PRQ search, UMQ
                      append, shadow compare
Post pipe             Input skid at the north edge, opcode decode, UMQ search,
                      PRQ append, wildcard insert, configuration access
Queue controller (2)  Four banks, free bitmaps, bucket cache, entry write
                      buffer, port arbitration, second-read decision
Bank (8)              Bucket table and entry store behind wrappers, key
                      compare, next-pointer path
Shadow list           Wildcard receives in flops, masked compare, order matrix
Communicator state    128 rows of enable, returned flag, pending flag,
                      unexpected count and last taken return, one returns
                      count, taken returns count, drain barrier
Result stage          Output register at the east edge, arrival results first,
                      queue for post-pipe results
Reset and init        Two pin flops, pipelined fanout tree, bucket-word walk
Clock gates           ICG wrappers on register groups (384) and on the SRAM
                      clocks (16), 400 in all
===================== =========================================================

Each bank holds one ``fakeram7_256x32`` bucket table and one
``fakeram_256x128`` entry store. SRAMs and clock gates are instantiated only
through their wrappers (``bucket_ram``, ``entry_ram`` and ``clock_gate``).
Free entries are tracked in a 256-bit flop bitmap per bank (2,048 flops in
all), and the next free index is computed one cycle ahead.

The shadow depth is the design's size parameter (``SHADOW_DEPTH``), and any
depth from 12 to 18 is accepted. It is set to 12 entries, the low end of the
range, because the synthesized design is far above the planned cell count
(section `Size`_). A shadow entry keeps its slot from insertion
to removal. A wildcard post that finds the list full ends as an exception.

The shadow list picks the matching slot with the oldest post sequence number
through an order matrix, which is written when a slot is inserted. The new
slot's number is compared modulo 2\ :sup:`48` with that of every held slot,
and the new slot goes ahead of a held slot only when its number is older, so
a held slot stays ahead of an equal number. A number never changes while its
slot is held, so the matrix stays valid until the slot is freed. An arrival
that decides in the cycle of an insert and also matches the new wildcard
orders it by number in the same way. When the matching numbers have no
oldest, the selection still gives exactly one slot with its own sequence
number and handle.

A communicator's pending flag is set while any wildcard of that communicator
is in the shadow list, and its unexpected count (11 bits) holds the number of
its UMQ entries. Its returned flag is set by each of its ``COMM_DISABLED``
exceptions as they commit and cleared by an enable that succeeds. One 16-bit
returns count, shared by all communicators, counts every ``COMM_DISABLED``
exception and steps by up to two a cycle, one for each pipe. ``READ_COMM``
returns it.

The enable decision needs the results that firmware has taken, so a second
16-bit count, t, steps on each ``COMM_DISABLED`` result taken at the result
port. Each row keeps the value of t just after its communicator's last such
result was taken, k, in 16 flops behind a clock gate of their own, with a
recent bit. The recent bits are cleared in epochs of 4,096 taken results:
when t enters an epoch, every row whose k lies in that epoch is cleared, so
a recent row is never more than 65,535 results old and a cleared one is more
than 61,440 results old. A ``SET_COMM`` enable is refused while the flag is
set and one of the communicator's returns is still in the block, or its row
is recent and t - n is more than t - k, where n is the count that the packet
carries, or while t - n is more than 61,440. The result stage compares the
communicator with every result that it holds (the commit stage of each pipe,
both queues and the output register). The row is read for the operation at
SECOND and kept, following later writes and clears, for the one at DECIDE,
so that the compare starts from flops. The 2,048 flops of the rows start the
frozen outline above its target (section `Size`_). The decision is made
when the ``SET_COMM`` decides, which is after every older arrival has
decided (order wait), and the flag then includes an exception that commits
in that cycle, whose result is still at the commit stage.

Data formats
============

The key is the communicator (7 bits), the source rank (20 bits) and the tag
(32 bits), 59 bits in all. A post with "any source" or "any tag" set is a
wildcard. Every post, exact or wildcard, takes the next value of one 48-bit
post sequence number.

Both queues use one 128-bit entry made of the key (59 bits), a sequence number
(48), a buffer handle (12), a next pointer (8) and parity (1). At most 1,042
receives are outstanding (1,024 PRQ entries and up to 18 shadow slots) and at
most 1,024 messages are queued, so a 12-bit handle (4,096 values) suffices.
The 32-bit bucket word holds head (8 bits), tail (8), count (9, for 0 to 256),
parity (1) and 6 unused bits.

The key is folded to 10 bits by exclusive OR, 2 bits for the bank and 8 for
the bucket. Both pipes and both queues use this one function, so an arrival
and a post with equal keys meet in the same bank and bucket of each queue. An
entry is always allocated in the bank of its bucket. When that bank has no free
entry, the operation ends as a bank-full exception.

Bit positions, opcodes, result codes and the hash equation are given in
*Message tag matcher: interface*, sections Formats, Results and Exceptions.

Pipeline
========

Stages and latency
------------------

Each pipe accepts one operation every two cycles and holds at most one
operation per stage. The stages of both pipes are listed below. The table is a
budget, and the RTL may split the work differently within the latency bound.

===== ======= ==================================================================
Cycle Stage   Work
===== ======= ==================================================================
0     IN      Header or packet registered at the port
1     HASH    Hash, communicator state read, order stamp, shadow hit vector
              (arrivals)
2     BUCKET  Bucket word from the bucket cache or the bucket table
3     HEAD    Entry read at the head
4     SECOND  Head key compare beside the bank, read of the next entry only
              after a head miss
5     DECIDE  Second compare, shadow winner by sequence number, effects of
              older operations, free entry
6     COMMIT  Bucket, entry, bitmap and communicator updates into the queue
              controller
7     RESULT  Result word, arrival results first
8     OUT     Result register at the east edge, ``res_valid`` high
===== ======= ==================================================================

An arrival accepted on edge 0 whose match lies at the bucket head, with no
port conflict and no bank conflict, raises ``res_valid`` in cycle 8, and its
result is accepted on edge 9 at the latest when ``res_ready`` is high. This meets the latency bound of section
`Testbench`_ with no cycle to spare, so a read address must never pass an
extra register. The head read's address and chip enable therefore reach the
macros from the stage logic through the arbitration mux. Only write data and
deferred write addresses are registered beside the macros. Arrival results
take the output register first, so a post result never delays an arrival
result, and post-pipe results wait in their own queue. The one exception is
an arrival that ends as an exception, which waits for the post-pipe results
decided before it (stall 8 of section `Stalls`_).

The read of the second entry is decided in the queue controller beside the
bank. The stage logic arms it from its registers alone: an operation in HEAD
that searches, whose head was read, whose registers show no head match and no
second read, and whose bucket holds at least two entries, one more for each
pointer forwarded to it. While the head word is in its data cycle, each bank
adds its own key compare of that word and takes the word's next pointer as the
address, unless the stage logic sends a forwarded or relinked pointer. The
entry write buffer is looked up per bank with that address. A compare result
therefore reaches only the address and chip enable of the entry store that it
read, and the head word's next pointer no longer crosses the bank field. The
grant of the second read and its index return to the pipe through registers
of the queue controller, and the pipe takes the word in the stage where the
operation is when it arrives. The chain walk still takes each next pointer
through the walker in the stage logic to the next address, but no compare
steers that read.

Order and forwarding
--------------------

Every operation gets an order stamp at HASH. When both pipes enter HASH in the
same cycle, the arrival is the older. At DECIDE an operation must see both
queues, the shadow list and the communicator state as all older
operations of either pipe leave them. It therefore waits at DECIDE while an
older operation of the other pipe that it can interact with has not yet
decided. Two operations interact when they share a bucket index or a
communicator, or when one of them is a configuration packet.

An arrival that is sure to match at its head or second entry does not wait
for the older post-pipe operations that can neither change its match nor
see it. The table below gives, for each kind of post-pipe operation, what
still holds such an arrival. Each post-pipe stage reports its kind in three
bits.

======================== ====================================================
Post-pipe operation      Holds a sure match when it is of
======================== ====================================================
Exact ``POST``           The arrival's bucket
``READ_BUCKET``          The arrival's bucket
``READ_ENTRY``           The arrival's bank
Wildcard ``POST``        The arrival's bucket or communicator
``REMOVE_ENTRY``         The arrival's bucket or communicator
``READ_COMM``,           The arrival's communicator
``SET_COMM``
``WRITE_SEQ``            Never
Any other                Always
======================== ====================================================

A removal of another bucket is still held for when it is of the arrival's
communicator, because one that meets a parity error disables it. A PRQ
removal at DECIDE is passed only while it walks, so that the two pipes never
free entries of one queue in the same cycle. Packets still in the post skid
are judged by the same table. Each skid entry keeps the bank and bucket that
the stages give its packet, made as the packet is captured: those of the
key, or the bank and bucket fields of a ``READ_BUCKET`` and the bank field
of a ``READ_ENTRY``. A post-pipe operation takes an arrival still in the
arrival skid to be of its bucket when it is of its bank.

The sure-match flag is made a cycle ahead from the stage's next contents, so
the pass is dropped for a cycle in which the post pipe disables the
arrival's communicator or commits into its PRQ bank. A head match keeps the
pass beside a commit that neither writes its bucket word nor creates, links
or removes an entry that it has read, because such a commit leaves the match
as it is. A second-entry match drops it at every commit into its bank, which
keeps the one-bank window of the workload run at its figures. A matching
arrival neither changes a communicator row nor leaves an exception, and it
commits to another bucket than the operations it passes, so the results
differ from acceptance order only when one of those operations of the
arrival's communicator ends as an exception, which then disables the
communicator after the arrival, as the interface allows (*Message tag
matcher: interface*, section Order). A head match therefore keeps its
latency behind a long walk of another bucket and the operations queued
behind it, as it does behind a wildcard post.

The arrival skid has no lag, so a stall of an odd number of cycles leaves
the arrival pipe taking each header a cycle after its capture, and every
later head match of a stream at the full rate would keep that cycle. When a
header is captured behind such a take, the pipe has held for none of the
last four cycles and it has taken a PRQ entry in them, ``arr_ready`` skips
one phase so that the pipe falls back in step. The skip costs an acceptance
slot, which only pays while the arrivals take entries, whose reads meet the
posts' appends in the same banks.

An operation
that waits for an older one decides in the next cycle at the earliest, so
that the two pipes never release entries of one queue in the same cycle,
which the free bitmaps could not take.

Decided operations that have not yet written the macros or the flops supply
their effects by forwarding:

1. Bucket forwarding. The bucket cache of the queue controller holds the words
   of the buckets that in-flight or recent operations touched, and a bucket
   read returns the newest word.
2. Link forwarding. When an older operation removes the head, its next pointer
   becomes the head address of a younger operation on the same bucket in the
   same cycle, so the younger one reads only one new entry.
3. Entry forwarding. Entries that are written but not yet in the entry store,
   including a head rewritten to unlink the second entry, are read from the
   entry write buffer. The buffer merges a new tail with its link and writes
   each entry back once (section `Entry write buffer`_).
4. Late match. An operation compares its key with the entries that older
   operations of the other pipe appended to its search queue after its own
   read. An arrival and a post with equal keys in flight together match each
   other once.
5. Shadow forwarding. The hit vector is kept by slot. At DECIDE the slots taken
   by older arrivals are cleared, and a wildcard inserted by an older post is
   added.
6. State forwarding. Communicator enable, pending flag and unexpected count
   are taken as older operations leave them.

Entry write buffer
------------------

Each queue controller holds an entry write buffer of ten slots. A slot holds
one entry word with its bank and index, and the flags in the table below.

========= =====================================================================
Flag      Set while the slot
========= =====================================================================
Valid     Holds a word
Dirty     Holds a word that the entry store does not hold yet
Full      Holds a complete word
Tail      Holds a new entry that waits for its link
Recent    Was placed in the last two cycles
Kept      Holds a kept head word that no commit has taken since
========= =====================================================================

The buffer keeps these rules.

1. Placement. A create or a link that an operation commits is placed at the
   end of its COMMIT cycle in the slot that holds its entry, or else in the
   lowest free slot, or else in the lowest clean slot. A link placed in a
   slot that did not hold its entry leaves the word incomplete.
2. Kept head word. A head word that the searching pipe reads from the entry
   store, and that no slot holds, is placed at the end of its data cycle as
   a clean complete word with the parity error flag of the word read. It
   takes the highest free slot, or else the highest clean slot that is
   neither kept nor recent, and the commits of that cycle skip that slot. It
   is not placed when a commit of the cycle names its entry or the entry of
   that slot, when its entry was removed in the read's address cycle, or
   unless a spare slot is left for every commit of the cycle besides it. The
   relink that follows a second-entry match then finds its head complete and
   needs no fetch, in buckets of any length.
3. Completion. A fetch reads the entry store for an incomplete dirty slot,
   and the word read is merged with the buffered next field at the end of
   the data cycle. A head or second read that reads such an entry completes
   it too. A slot is not fetched while its own fetch or a head or second read
   of it is in its data cycle. The fetch prefers a slot of a bank that
   no planned head, second or walk read holds and whose write register is
   empty, and it drops that preference while the pipes wait for write room.
4. Write-back. A complete dirty slot is written back on the bus of its
   channel, one bus for banks 0 and 1 and one for banks 2 and 3, at most one
   slot on each bus in a cycle. New tails and recent words wait while
   another slot of their channel is ready, unless fewer than four slots are
   spare or the block is idle. A written word stays in its slot, clean.
5. Freeing. A slot is freed when its entry is removed and when the block
   goes idle with the slot clean. A placement may replace a clean word.
6. Room. Write room is registered at the end of every cycle. It is high
   while, counting the cycle's placements and write-backs, at least three
   slots will be spare (free or clean) after the cycle. The operations that
   decided before room fell place at most three words in the next two cycles
   (an append's new entry and old tail, and a removal's relink), so every
   commit finds a slot.

Each entry store serves a walk first, then the searching pipe's head or
second read, then a fetch whose bank's write register is empty. The write
register writes its word in a cycle without a read and takes a new word when
it is empty. Each bank has one write register, fed from one bus, so the writes of a bank
reach its store in the order in which they left the buffer, and a read of
the word that the register holds takes it from the register. The bucket
cache writes back one line on each channel's bus in a cycle in the same way.

The buffer asserts in simulation that every commit finds a slot, that no two
slots hold one entry, that no fetch names a slot whose read is in its data
cycle and that each bus carries only words of its own channel.

Stalls
------

Only the stalls below exist.

1. Port conflict. Each macro serves one access per cycle. When both pipes need
   one macro in the same cycle, the older operation wins and the other stalls
   for one cycle. A second read that does not get its macro is armed again
   while its operation stays in HEAD, and an operation that moves on without
   it walks from the second entry at DECIDE (item 3). The queue controller
   ignores the arm in the cycle after it granted a second read, so that an
   operation held in HEAD reads its second entry once.
2. Order wait. An operation waits at DECIDE as described in section
   `Order and forwarding`_. After a stall, a post can stand two cycles
   behind its slot in the post skid without ``post_ready`` falling, and
   every younger arrival of its communicator then waits for it, so the
   arrival pipe loses acceptances until a post slot is lost.
3. Long chain. With no match in the first two entries, the operation walks the
   rest of the chain at one entry a cycle and holds its pipe meanwhile.
4. Drain barrier. A wildcard post holds the post pipe until every older
   arrival has decided, counting an arrival that entered HASH in the same
   cycle as older. The wildcard then reads the unexpected count of its
   communicator as those arrivals leave it. Its free slots count a slot
   taken or removed in its decision cycle as free, so it sees every take of
   an older arrival, committed or committing. If the count is not zero or
   the shadow list is full, the post ends as an exception. Otherwise it
   enters the shadow list and sets the pending flag. Younger arrivals are
   held only by the order wait and not by the barrier, because every PRQ
   entry is older than the wildcard while posts are held. An arrival with a
   head match in the PRQ therefore keeps its latency.
5. Result backpressure. When the post result queue is full, the post pipe
   holds at RESULT. When ``res_ready`` blocks the output register, the arrival
   pipe holds. The post pipe also stops taking results while the arrival
   result queue is full and an arrival result may wait at COMMIT, so that a
   post result never leaves ahead of an older arrival's result of the same
   communicator.
6. Reset and init. Both ready outputs are low from the first edge of reset
   until the bucket-word walk ends (section `Reset`_).
7. Write room. Both pipes hold before DECIDE while the entry write buffer or
   the bucket cache of either queue controller lacks room for the updates of
   the operations in flight. Meanwhile the pipes' prefetch reads, second
   reads and bucket reads give way, and each entry store serves the fetch
   that completes a buffered word, so that the deferred writes drain. A held
   read that kept its store would block that fetch, and the buffer would
   never regain room. A fetch whose bank's write register holds a word waits
   for one cycle, in which the store takes that word. A chain walk keeps its
   port, so appends to the bank of a long walk wait for the walk to end.
8. Exception order. An arrival result that is an exception waits at COMMIT
   until every post-pipe result decided before it has entered the output
   register. The arrival pipe holds meanwhile. Post-pipe packets of the
   arrival's communicator that were accepted before it have decided by then
   (order wait), so firmware sees the receives of the communicator posted
   before the arrival ahead of the arrival itself.

Port budget
-----------

The port budget is counted per macro over both pipes, and it is two accesses
every two cycles. The commonest traffic is one flow whose receives are posted
ahead. The post pipe then appends to a PRQ bucket while the arrival pipe
removes its head. The post costs one entry write, because the link of the old
tail is merged in the write buffer, and the arrival costs one entry read,
because its head address is forwarded from the older arrival. That is two
accesses. Bucket words stay in the bucket cache and are written back once. A
match at the second entry costs one read of that entry. The head word read
for it is kept in the write buffer, so the rewritten head needs no fetch, and
one write-back ends it, once for all the matches of that bucket that follow.
A stream of matches at the second entries of different buckets of one bank
costs three accesses an operation (head read, second read and the head's
write-back) and slows the pipe, which the interface counts as a bank
conflict. Matches at the second entries of many buckets, each behind an older
entry that stays and with the new entries queued far ahead, cost six
accesses a message: the head and second reads, the fetch of the old tail that
the append links, and the write-backs of the new entry, the old tail and the
head. Over four banks in turn that takes three quarters of each store's
cycles at one operation every two cycles on each pipe. A bank into which the
buckets of both pipes fall for a few operations in a row is asked for more
than one access a cycle, its words wait in the write buffer, and write room
falls (stall 7). The entry write buffer therefore writes back on one bus
for each channel (section `Entry write buffer`_). Even so, such matches run
slower than one operation every two cycles, and the pipes lose the other
acceptances to write room and to order waits behind the post skid (stall
2). The interface gives the rates (*Message tag matcher: interface*,
section Throughput and latency). The second entry is read only after a
head miss, because reading it with every head would cost the single flow three accesses
every two cycles on one macro. The miss is known only from the head word's
compare, which is why that decision stands beside the bank (section
`Stages and latency`_). Writes are deferred into free cycles. The workload
run measures whether the remaining port conflicts keep both pipes at one
operation every two cycles.

Sequence wrap
-------------

Sequence numbers are compared modulo 2\ :sup:`48`. Without ``WRITE_SEQ``,
the order between two receives, exact or wildcard, follows their posting
while they were posted fewer than 2\ :sup:`47` posts apart. At the full post
rate that is 1.41 x 10\ :sup:`14` posts over 531.25 M posts/s, or 73 hours.

Clocking, reset and test
========================

Clock
-----

One clock, ``clk``, reaches every flop and the 16 SRAM clock pins through one
tree. The insertion delay is at most 350 ps at every flop and SRAM clock pin,
and the skew is within 80 ps. Each SRAM clock pin is driven by its own clock
gate (section `SRAM clock gates`_). The tree script takes these gates off the
clock before the tree builder runs, because it would give them a tree of
their own that is not balanced against the registers. After the tree, each
gate is moved beside its SRAM clock pin and hung, through a buffer of its
own, on a leaf net, a leaf's parent or the nearest leaf's grandparent, all
fed from the clock port. The tap is chosen so that the SRAM pin behind the
gate arrives nearest the mean arrival of the registers, which puts the gate's
own clock pin ahead of that mean by the gate's delay. The script stops when
an SRAM clock pin is not on the output of a gate of its own or when a gate is
not fed from the clock port. The clock uncertainty is 30 ps for setup and
8 ps for hold. Over its 16,077 flop and SRAM clock pins, run F11 reads an
insertion delay of up to 284.4 ps and a skew of 62.3 ps at SS, and 189.8 ps
and 46.1 ps at FF, against 249.3 ps and 39.1 ps at SS in run F10. The skew
is set by the clock pin of PRQ 0's entry store, which arrives 40.0 ps before
the registers' mean of 244.4 ps at SS, and the latest register lies 22.2 ps
after it. Sign-off's own clock check reads a latency of 245.5 ps and a skew
of 44.0 ps at SS, and a slew of 31.6 ps at TT.

The ``arr_ready`` flop gets its own short leaf at the west edge and is clocked
up to 40 ps before the mean arrival. That stays within the port register
window of sign-off (5% of the period, or 47 ps) and within the skew limit.
Clocking the flop early also shortens the input paths that end at it, so its
D input depends on registered state alone. The skid computes ready as if each
cycle with ready high brought a header, and keeps room for it.

Clock gating
------------

A group of eight or more registers whose next state is a hold whenever one
enable is low takes its clock through a clock gate. Every gate is an ICG cell
behind the ``clock_gate`` wrapper, with ``scan_en`` on its test enable, so
that every flop shifts in the ``shift`` mode. The groups of the register
units are listed below, with the flops behind each gate and the enable that
opens it. The banks keep their write-register gates, the result stage its
output and queue gates, and the shadow list its slot and order gates.

=================== ========================================= ===== ===== ==============================================
Unit                Group                                     Flops Gates Enable
=================== ========================================= ===== ===== ==============================================
Communicator state  Row (enable and unexpected count)            12   128 Reset, or a commit to the row's communicator
Communicator state  Returned flags and the returns count        144     1 Reset, a ``COMM_DISABLED`` or an enable
                                                                          that succeeds
Communicator state  Taken returns count and history             240     1 Reset, or a ``COMM_DISABLED`` result taken
Reset and init      Init walk address and done flag               9     1 Reset, or the walk still running
Queue controller    Bucket cache line (tag and word)             42     8 An update or a fill placed in the line
Queue controller    Entry buffer slot body (key, sequence,      120    10 A create or a completion placed in the slot
                    handle and the slot's parity flag)
Queue controller    Entry buffer slot tag and next field         18    10 A create or a link placed in the slot
Queue controller    Free index of a bank                          8     0 Shares the bitmap's gate (reset, allocation
                                                                          or free)
Arrival pipe        Stage fixed part (key, handle, bank,         84     5 HASH: an operation enters. BUCKET, HEAD and
                    bucket, search, barrier and words flags)              SECOND: the stage behind is not held. DECIDE:
                                                                          SECOND hands on an operation
Post pipe           Stage fixed part, also with the opcode      103     5 As in the arrival pipe
                    and packet fields
Either pipe         Walk key copy                                59     0 Shares the DECIDE gate
Arrival pipe        Commit, extra and result registers          315     1 The commit is not held
Post pipe           Commit, extra and result registers          379     1 The commit is not held
Either pipe         Walker start fields (mode, queue, target)    11     1 A walk starts
Either pipe         Walker position (index, previous, count)     26     1 A walk starts or a word arrives
Arrival pipe        Walker result (index, previous, word)        85     1 A word arrives
Post pipe           Walker result (index, previous, word)       145     1 A word arrives
Arrival pipe        Sequence number                              48     1 Reset, or a decision
Post pipe           Sequence number                              48     1 Reset, or a decided post or ``WRITE_SEQ``
=================== ========================================= ===== ===== ==============================================

The gates of the queue controller and of either pipe are counted for each
copy. The flops are those of the synthesized netlist, which drops the bits
that are constant in one pipe (one arrival stage keeps 83 flops of its
fixed part and one post stage 102). The commit gate and the gates of
BUCKET, HEAD and SECOND open in every cycle without a stall, empty stages
included, so they remove the hold multiplexers but save little clock power.

The stage registers are not one group, because a held stage still takes
the commits of both pipes into the words and entries it has read, compares
the other pipe's appends for a late match and counts its order wait down.
An arrival held at SECOND behind an older post to its bucket would lose the
late match with a gated clock, and a frozen order count would never
release. Only the fixed part, which nothing forwards into, is gated. It is
cut out of the operation's packed type by position, so an assertion in the
stage logic holds its bounds to those of the fields from key to words, and a
field moved into that range or widened there fails the testbench (case
``stage_fixed_reordered``).

Synthesis of RTL 9f83bec finds a load enable on 1,299 registers against
8,040 for release 1.2, and the flat netlist holds 255 clock gates against
49. The registers that stay on the free clock, or keep an enable of their
own behind a gate, are listed below with the reason.

=================== ================================================== ================================================
Unit                Registers                                          Reason
=================== ================================================== ================================================
Either pipe         Stage valid, order count, search and append        Change while the stage is held (forwarded
                    words, first, second and late entries, shift       commits, late match, order count)
                    flag
Either pipe         Shadow hit vectors and insert flags by stage       Cleared by older arrivals' takes every cycle
Either pipe         Skid order counts (4 bits per entry)               Fewer than eight flops under one enable
Either pipe         Walker position, behind its gate                   Held on the stop inside the gate, so that the
                                                                       key compare does not reach the gate's enable
Either pipe         Walker and commit control flags                    Single flops
Queue controller    Free index, behind the bitmap gate                 Held in the cycle that fills the bank
Queue controller    Entry word parity bit (one per slot)               Single flop, changes on create, completion
                                                                       and link
Queue controller    Slot and line flags, lookup hits, room flags       Load on every cycle
Shadow list         Order matrix bits, behind the order gate           Each bit has an enable of its own
Communicator state  Returned flags, behind their gate                  Each flag has an enable of its own
Shadow list         Slot valid flags                                   Set and cleared by slot, one flop each
Result stage        Queue pointers and ``res_valid``                   Fewer than eight flops under one enable
Reset and init      Pin flops, fanout tree and ready phase             Load on every cycle
=================== ================================================== ================================================

SRAM clock gates
----------------

Each SRAM wrapper (``bucket_ram``, ``entry_ram``) clocks its macro through a
``clock_gate`` whose test enable is ``scan_en``, so that the gate is open in
shift mode while the chip enable is held low. The gate's enable is decoded in
the bank and the queue controller from flops alone, with a few gates, one
cycle ahead of the access. It never passes the arbitration mux, the bucket
cache compare or a word read from an SRAM. The chip enable itself comes
through the arbitration mux in the cycle of the access, and for a second read
from the same store's read data, so an enable taken from it would meet the
gate at the gate's early clock arrival on the paths that set the block's
margins. The flow sizes the 16 SRAM gates up to ``ICGx8DC``, because the
SRAM clock pin (25 fF) gives the wrapper's ``ICGx2`` a slew of 119 ps and a
delay of 82 ps at SS.

The gate is placed beside its SRAM clock pin, and the tree script hangs it as
section `Clock`_ describes. At the clock tree stage of commit 599bc15, timed
with placement parasitics, the gates' own delay is 34.3 to 36.1 ps and the 16
SRAM clock pins arrive from 10.2 ps before to 11.9 ps after the registers'
mean of 228.7 ps at SS (6.8 ps before to 9.7 ps after 145.3 ps at FF). The
clock tree and clock arrival checks, run on that database with placement
parasitics in place of extracted ones, pass. Over its 16,077 flop and SRAM
clock pins the clock tree check reads an insertion delay of up to 265.8 ps and
a skew of 37.8 ps at SS, and 174.4 ps and 26.9 ps at FF. The enable paths of
the SRAM gates meet setup at SS by at least +106.8 ps there, and those of all
65 gates of the block by at least +47.7 ps (``make gate_enables``). These are
estimates ahead of routing.

At the clock tree stage of run L25, which built the stage inputs of run F11
at the same thread count, the enables of all 271 gates meet setup at SS by
at least +42.1 ps, at the gate of line 5 of the UMQ bucket cache from the
fill flop, and those of the 16 SRAM gates by at least +152.2 ps (``make
gate_enables``). In the routed layout of run F11, with extracted parasitics,
the 16 SRAM clock pins arrive from 40.0 ps before to 19.2 ps after the
registers' mean of 244.4 ps at SS, and from 29.6 ps before to 12.8 ps after
160.6 ps at FF (hand-off clock arrival report). Their spread of 59.3 ps at
SS is wider than the 19.2 ps of run F10, where the SRAM pins hung on
ungated leaves.

Each enable is the OR of the terms below. Each term covers one source of an
access and is a superset of it.

============= ===================== ============================================= ==============================
SRAM          Term                  Decoded from                                  Access it covers
============= ===================== ============================================= ==============================
Bucket table  ``init_write``        Init walk counter and reset leaf              Bucket clear walk
Bucket table  Pending write         Write register's pending flag                 Deferred bucket word write
Bucket table  Bucket request        HASH valid, words flag and bank of either     Bucket read of a cache miss
                                    pipe
Entry store   Pending write         Write register's pending flag                 Deferred entry write
Entry store   Head read planned     BUCKET valid and search flags, head not yet   Head read
                                    read, prefetch bank
Entry store   Second read planned   HEAD valid and search flags, head read, no    Second read
                                    head match and no second read in the flops,
                                    at least two entries, no grant in the
                                    previous cycle, prefetch bank
Entry store   Walk                  Walker's read flag and DECIDE bank of the     Chain walk read
                                    walking pipe
Entry store   Fetch                 Any incomplete dirty slot of the bank in the  Fetch that completes a
                                    entry buffer                                  buffered entry
============= ===================== ============================================= ==============================

Beyond the accesses, an enable also opens the gate in these cycles: a bucket
request that hits the bucket cache, shares a read or loses a bank conflict, a
head read of an empty bucket or of a word held complete in the entry buffer, a
second read after a head match (which is known only from the word being read),
a pending write or a fetch while reads hold the port, an incomplete word that
waits while the fetch serves another slot, and a read that gives way while
the pipes wait for write room. None is missed, because each chip
enable term is the matching gate term ANDed with further conditions: the
arbitration grant, the cache miss, the count of the word read, the head
compare, the forwarded pointers and the commits of the cycle only narrow it.
The bank asserts in simulation, on every cycle out of reset and outside shift
mode, that no chip enable is set while its gate is closed. With any one term
left out (for the bucket request, either pipe's), a testbench run fails that
assertion: the walk term in the chains and config runs, every other term in
the workload run. Without the fetch term the workload run's own checks still
pass, so the case ``sram_enable_fetch`` of sign-off's faults check leaves it
out and must see the assertion fail.

The macro models drive their read data unknown after every edge without a
read, which catches logic that takes a word later than the cycle after its
read. A gated SRAM gets no such edge and keeps its last word, so the queue
controller asserts the same rule at the points where words are taken: the
bucket word for the bucket cache and the pipe, the head word, the second
word, the walked word and the word that completes a buffered entry must each
come from a read of that store in the cycle before. A prefetch served from
the entry buffer is exempt when its entry was removed in the address cycle,
because the pipe then drops the word. The case ``read_sample_late`` of
sign-off's faults check takes the bucket word one cycle late and must fail
this assertion.

On the workload run of the testbench (``make sram_duty`` at commit
c162ce8), the gates are open on the cycles below, against the cycles on
which the chip enable is set. The run has 5,396 cycles out of reset, the
bucket clear walk included.

======= ============== ============== ============== ==============
Bank    Bucket table   Bucket table   Entry store    Entry store
        enabled        clocked        enabled        clocked
======= ============== ============== ============== ==============
PRQ 0   22.9%          36.0%          17.8%          23.3%
PRQ 1   20.6%          33.9%          17.0%          22.2%
PRQ 2   16.9%          24.5%          6.5%           11.9%
PRQ 3   16.1%          23.8%          6.0%           11.5%
UMQ 0   20.5%          35.5%          11.2%          19.5%
UMQ 1   18.8%          33.9%          10.9%          18.7%
UMQ 2   20.1%          24.0%          11.1%          13.7%
UMQ 3   20.4%          24.2%          11.4%          13.8%
======= ============== ============== ============== ==============

Over all 16 SRAMs, the chip enables are set on 15.5% of the cycles and the
gates are open on 23.1%. The power analysis of run F11 counts the same
shares from its own activity (``make power_groups``): 13,419 enabled and
20,012 clocked macro-cycles in 5,410 cycles, with 601 clock edges at PRQ 3's
entry store and 1,969 at UMQ 0's bucket table, the fewest and the most.

The largest excess, 13 to 15 points, is in the bucket tables of banks 0 and 1,
where many bucket requests hit the bucket cache and need no read. The macro
models book their access energy on every clock edge, with or without a chip
enable, so sign-off's power analysis charges the gated macros for 23.1% of the
cycles instead of all of them. Scaled from the 45.7 mW that the models book on
their clock pins in run F10, that is an estimate of 10.6 mW, and 12.7 mW for
the macro group less its fixed IR powers. Run F11 reads 10.6 mW on the models'
clock pins and 12.8 mW for the macro group less its fixed IR powers, 35.2 mW
less than run F10. Nearly all of it is the models' charge on cycles without a
chip enable, because a gate is never closed while its chip enable is set. A
real macro spends most of its access energy only when it is enabled, so on
silicon the gate saves the clock pin and its branch, which is less than the
analysis shows.

Reset
-----

``rst_n`` is synchronous and active low, because no ASAP7 scan flop has an
asynchronous reset. It passes two flops at the pin and then a pipelined fanout
tree. The flops that drive ``arr_ready``, ``post_ready`` and ``res_valid``
take ``rst_n`` straight from the pin, so they clear on the first edge that
samples it low, before the logic behind them. After ``rst_n`` returns high the
init walk clears all 256 bucket words of every bank, the banks in parallel, in
about 260 cycles, and both ready outputs then rise. What the ports show during
reset is given in *Message tag matcher: interface*, section Reset.

Scan
----

All flops are mux-D scan flops (SDFH). The flops are stitched into eight
chains (``scan_in[7:0]`` to ``scan_out[7:0]``) by placement after global
placement. SDFH has only the QN output, so chains invert. ``scan_en`` is the
shift enable and also the test enable (SE) of the ICG clock gates. The SRAM
wrappers force the chip enables low while ``scan_en`` is high, so shifting
neither reads nor writes an array. The block has two modes: ``func`` (941 ps,
``scan_en`` at 0 by case analysis) and ``shift`` (10 ns at 100 MHz on the same
pin, ``scan_en`` at 1).

Floorplan
=========

Size
----

The planning estimate was 52,000 placed cells at about 0.125 um\ :sup:`2`
each, or 6,500 um\ :sup:`2`, of which 5,800 um\ :sup:`2` stand at the
floorplan before the clock tree, hold buffers and repair. The macros take
14,045 um\ :sup:`2` (8 x 16.72 x 84 um plus 8 x 8.36 x 42 um). At the starting
utilization of 54% of standard cells and macros over the core, the core would
be (5,800 + 14,045) / 0.54 = 36,750 um\ :sup:`2`. A 3:2 outline, longer east
to west, then gives a height of the square root of 36,750 / 1.5, or 157 um,
and a width of 235 um.

The first synthesis corrected this estimate, and the outline was derived from
the synthesized netlist instead. At the first RTL freeze (7d59258) the design
synthesized at the slow corner to 87,540 cells and 15,907 registers, whose
standard cells take 13,381 um\ :sup:`2` after the scan swap. The core at 54%
is then (13,381 + 14,045) / 0.54 = 50,790 um\ :sup:`2`. The outline script
takes the smallest 3:2 die on the row grid (steps of two rows, 0.54 um) at or
under that utilization. That is a core of 277.56 x 183.60 um
(50,960 um\ :sup:`2`) and, with a margin of 2.16 um, a die of
281.88 x 187.92 um at 53.8%. The outline is fixed there.

The frozen RTL (f1a0e48, runs F4 to F6) adds the returned flag and the
exception-order stall, and synthesizes to 88,074 cells (88,058 standard cells
and the 16 macros) with 16,043 registers at a shadow depth of 12. The same
outline then starts at 54.0%. Run F6 places 102,013 standard cells besides
8,495 tap and end cells, and sign-off counts 109,541 cells in its final
layout. The size of the block is therefore about 88,000 synthesized and
110,000 placed standard cells, and this replaces the estimate of 52,000.

Release 1.1 decides the second entry read beside the banks (commit c88944f),
which adds 18 registers to the queue controllers and synthesizes to 90,471
cells (90,455 standard cells and the 16 macros) with 16,061 registers. The
outline then starts at 54.4%, and sign-off counts 112,292 cells in the
final layout of run F9.

Release 1.2 lets the fetch that completes a buffered word take its entry
store while the pipes wait for write room (commit 2d8cb82, stall 7 of
section `Stalls`_). It synthesizes to 90,303 cells (90,287 standard cells
and the 16 macros) with the same 16,061 registers, and the outline still
starts at 54.4%. The final layout of run F10 holds 114,827 standard cells
besides the taps and the fill.

Release 1.3 gates the clocks of the register groups and the SRAMs (section
`Clock gating`_). Registers that hold through a clock gate need no hold
multiplexer, so the design synthesizes to 81,803 cells (81,787 standard
cells and the 16 macros) with the same 16,061 registers, and the outline
starts at 52.9%. The final layout of run F11 holds 103,402 standard cells
besides the taps and the fill, with 14,837 um\ :sup:`2` of standard-cell
area, and sign-off reads a utilisation of 57.2%.

Release 1.5 adds the order compares of the shadow list and one returns
count, and synthesizes to 88,396 cells with 16,208 registers. The outline
starts at 54.6%. The final layout of run F13 holds 115,074 standard cells
besides the taps and the fill, with 16,014 um\ :sup:`2` of standard-cell
area, and sign-off reads a utilisation of 59.5%. A returns count in each
communicator row had started the outline at 57.4% (run L26).

Release 1.6 adds the count of taken returns, the history of their last 32
communicators and the probe of held returns, and synthesizes to 89,889
cells with 16,448 registers. The outline starts at 55.1%. The final layout
of run F14 holds 115,248 standard cells besides the taps and the fill, with
16,150 um\ :sup:`2` of standard-cell area, and sign-off reads a utilisation
of 59.7%.

Release 1.7 keeps the count of each communicator's last taken return in its
row (2,048 flops and 128 clock gates) in place of the history of 32, and
synthesizes to 94,892 cells with 18,497 registers. The outline starts at
57.1%, above the 54 +/- 1.5% aimed at, and the miss is listed, because no
macro has room for those counts and a count in each row is the one form of
the enable refusal that meets the interface. The final layout of run F15
holds 120,561 standard cells besides the taps and the fill, with
17,304 um\ :sup:`2` of standard-cell area, and sign-off reads a utilisation
of 62.0%.

Release 1.8 keeps the bank and bucket of each packet in the post skid (24
flops) and a flag that tells a head match from a second-entry match, and
synthesizes to 95,442 cells with 18,522 registers. The outline starts at
57.3%. The final layout of run F16 holds 126,036 standard cells besides the
taps and the fill, with 17,769 um\ :sup:`2` of standard-cell area, and
sign-off reads a utilisation of 62.9%.

The estimate allowed far fewer registers than the design holds. The 16,043
registers take 4,679 um\ :sup:`2`, or 38% of the synthesized standard-cell
area, before the scan swap enlarges them and the clock tree and hold repair
are built for them. The queue controllers alone, with the free bitmaps
(2,048 flops), the entry write buffers and the bucket caches, hold half of
all cells. No logic was added to reach a size and no function was cut to
come nearer the estimate. The shadow depth, the one size parameter, stands
at 12, the low end of its range.

.. include:: unit_sizes.rst

Bank field and regions
----------------------

A bank column is an entry store (84 um tall) with its bucket table stacked
on the next 2.16 um step above it, 126.24 um in all. The column stands on a
corridor of 19.44 um at the south edge of the core, from 21.60 to 147.84 um,
which leaves a band of 183.60 - 19.44 - 126.24 = 37.92 um above the columns.
The eight columns are 8 x 16.72 = 133.76 um wide and stand in mirrored pairs
(MY west of a channel, R0 east of it), so that the pins of two columns face
one channel. Four channels of 10 um bring the bank field to 173.76 um,
placed against the east edge of the core, which leaves
277.56 - 173.76 = 103.80 um for the west logic. The PRQ banks take the four
western columns, nearest the west logic.

The corridor opens every channel at its south end as well as at its north
end. The entry stores' read data leave their macros in the lowest 37 um of
each column, and the corridor gives them horizontal tracks on M2, M4 and M6
to the west logic, where over a macro only M6 runs east to west. The
corridor and the bucket table's step are whole multiples of 2.16 um (eight
rows, 45 M4 tracks), which keeps every macro pin on the M4 track grid.

The columns are rounded to the 0.054 um site grid, so the field begins at
105.95 um. Neighbouring pairs stand back to back at three seams, at x =
149.40, 192.81 and 236.28 um. The entry store's abstract covers M1 to M4 of
the whole macro with an obstruction and has supply bars on M4 that end
0.048 um inside its edge, and the kit keeps M4 wider than 0.025 um at
0.072 um from other M4. Abutted stores would leave a bar end 0.048 um from
the neighbour's obstruction, so the pairs are parted instead. The east pair
of each seam moves to the first site that leaves 0.072 um, which gives
0.074 um. The rounding alone left 0.02 um, where the router marked both
obstructions and every bar end (run G1). The parting takes one site from
each of channels 1 to 3, so channel 0 is 10.01 um wide, channel 2 9.96 um
and channels 1 and 3 9.90 um.

The bucket table keeps its pins on the channel side, so the part of the
column above the entry store and beside the bucket table, 8.36 x 42.24 um,
is a strip on the back of the column. The strips of two columns that stand
back to back join across the seam into one of 16.79 um, which gives three
joined strips, one of 8.36 um facing the west logic and one of 8.36 um at
the east edge.

The keep-outs are a halo of 1 um around every macro, in which the rows are
cut and placement is blocked, so a channel has 8 um of rows. The macros
block routing on M1 to M4 only, so signals cross the bank field on M5 to M7.
Apart from the macros, two regions constrain placement. The registers of the
arrival skid are held to a strip 7 um wide along the west edge of the core,
beside the arrival pins, and the result output register (``res_data``,
``res_valid``) with its clock gate to a strip 8 um wide along the east edge
of the band, beside the result pins. The channels and the strips at the ends
of the field are narrower than 14 um, where a regular tap pattern can leave a
row segment without a tap. The taps step uses the tap cell as the end cap
too, so every row segment between macros has a tap at each end.

The regions follow the data flow from west to east. The west logic holds the
arrival skid, both pipes, the shadow list and the communicator state. The
band holds the post skid near the north pins, queue controller logic and
the result output register at the east end. The corridor takes queue
controller logic and the read data on their way west.
The channels hold the bank slices (key compare, second-read decision,
next-pointer path, write registers) and hold buffers, and the strips take
what overflows from the channels and the band. The timing-driven placer, at
a target density of 0.50, places every unit outside the two regions by its
connections.

The placed density of each region in run F11 is listed below, as
``make region_report`` prints it for the placed database, with the channels
and strips, which it lists one by one, summed. The density is the area of
standard cells, taps aside, over the rows that the region leaves outside the
keep-outs, and the regions are taken from where the macros stand.

========== =================================== =================== ======= ======= ======================
Region     Size (um)                           Rows (um\ :sup:`2`) Cells   Density Registers placed there
========== =================================== =================== ======= ======= ======================
West logic 103.79 x 183.60                     18,967              48,986  38.7%   9,226 of 16,061
Band       173.77 x 37.92                      6,489               19,787  43.0%   2,642
Corridor   173.77 x 19.44                      3,225               9,142   42.7%   1,380
Channels   (10.01 + 9.96 + 2 x 9.90) x 126.24  3,974               10,063  38.1%   1,825
Strips     (2 x 8.36 + 3 x 16.79) x 42.24      2,426               5,506   34.4%   988
Core       277.56 x 183.60                     35,082              93,484  39.5%   16,061
========== =================================== =================== ======= ======= ======================

The channels range from 27.7% to 47.2%, and the strips from 0.4% (the one
at the east edge) to 47.6%. The arrival skid strip holds its 228 registers
at 6.6%. The west logic holds the communicator state, the shadow list and
252 of the result stage's 691 registers, and channel 1 holds another 239 of
them. The band and corridor hold 1,235 of the UMQ
controller's 2,938 registers.

Routing budget
--------------

Every net between the west logic and a channel crosses the field's west
boundary and the columns on its way. Over a macro, M5 and M7 run north to
south and M6 is the only layer that runs east to west, so a net whose pins all
lie within the height of the columns must cross them on M6 unless it can leave
through the end of a channel. The budget below counts, for each boundary, the
nets whose pins lie on both sides of it (from ``make routing_budget`` on the
placed database) against the free tracks of each layer that crosses it, that
is the tracks less those that supply wires or macro obstructions cover. The
global router keeps a quarter of each layer's tracks in reserve (adjustment
0.25), so the usable share is 75% of the free tracks. The demand is that of
run L11 for release 1.0's floorplan and of run F9 for the corridor, both on
the netlist and grid of release 1.1, that of run F10 on the netlist and parted
seams of release 1.2, and that of run F11 on the gated netlist of release 1.3.
The free tracks are those of releases 1.2 and 1.3, which share the grid and
the floorplan. Channel 2 is one site narrower than in release 1.1, where its
north mouth had 638 free and 479 usable tracks.

============================== ====== ====== ====== ========== ========= ========= =========
Boundary                       Layers Free   Usable Nets, 1.0  Nets, 1.1 Nets, 1.2 Nets, 1.3
                                      tracks tracks floorplan  (F9)      (F10)     (F11)
============================== ====== ====== ====== ========== ========= ========= =========
First PRQ column, within the   M6     1,767  1,325  1,786      795       812       712
field's height
Second and third PRQ columns   M6     1,767  1,325  1,458      712       704       625
Channel 0 north mouth          M3 M5  633    475    311        221       423       324
                               M7
Channel 0 south mouth          M3 M5  625    469    closed     547       632       795
                               M7
Channel 2 north mouth          M3 M5  635    476    376        431       372       544
                               M7
Band at the field's west edge  M2 M4  2,226  1,670  856        782       554       602
                               M6
Corridor at the field's west   M2 M4  1,144  858    none       452       393       357
edge                           M6
============================== ====== ====== ====== ========== ========= ========= =========

On release 1.0's floorplan the first PRQ column must carry 1,786 nets on
1,325 usable M6 tracks, 35% over, and the global route overflowed there.
The corridor takes more than half of that traffic, and in releases 1.1 and
1.2 every boundary but channel 0's south mouth stays within its usable
tracks. On the gated netlist of release 1.3, channel 0's south mouth
carries 795 nets, 70% over its usable tracks, and channel 2's north mouth
544, 14% over. The first global route overflowed by 972 tracks in F9, 2,601
in F10 and 2,476 in F11, against 3,082 and 4,785 on release 1.0's floorplan
(runs L11 and L12), and the global router's repair left 1,030, 2,028 and
2,131 tracks. Two placements of one floorplan differ by up to 1,622 tracks
(runs L18 to L21), about as much as F10 differs from F9. The overflow is
almost all on M6 (2,186 of F10's 2,601 tracks and 2,018 of F11's 2,476),
and in F10 it lay in the corridor under the PRQ columns and in the band's
lowest 15 um, where the channels' north mouths open. A channel's
two banks have about 669 signal pins on their facing edges, more than one
mouth's usable tracks, which the second mouth answers. The SRAM stacks take
205 of the 1,972 M6 tracks over a column at their bars, and their wider
pads at the bucket tables take M5 and M7 tracks only, so they change no
figure of the table.

Release 1.4 gives each queue controller one entry write-back bus and one
bucket write-back bus per channel, where release 1.3 had one of each for all
four banks of the queue. A bus carries an index and a word (136 nets for the
entry stores, 40 for the bucket tables), so each queue adds 176 nets between
its controller and its banks. Each channel's mouth still takes one bus of
each kind, but the two channels of a queue now take different nets. The
counts at the boundaries above come from the first placement of that
netlist, which has not been run.

Pins and layers
---------------

The pin edges and layers are listed below.

=================== ===== ===== ================================================
Pins                Edge  Layer Position
=================== ===== ===== ================================================
``arr_*``           west  M4    Beside the arrival skid
``post_*``          north M5    Above the band
``res_*``           east  M4    Beside the band
``clk``, ``rst_n``, south M5    Where the west logic meets the bank field
``scan_*``
=================== ===== ===== ================================================

Every port is placed from the pin table ``flow/pin_table.txt``, which holds
the layer, centre and size of each pin at its position in release 1.2's LEF
view, so a new netlist leaves the pins where they stand. The floorplan stops
on a port without a row or a row without a port, and the floorplan check
holds every pin to its row. The positions are listed in *Message tag
matcher: integration notes*, section Pins and layers.

The macros keep the orientations R0, MY, MX and R180, because their pins lie
on one edge on M4. Macros block M1 to M4 only, so signals cross the bank field
on M5 to M7. Signals use M1 to M7, and power uses the straps on M8 and M9,
with the pads of its via stacks on M3 to M8.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the port registers. The
arrival interface has an input and output delay of 612 ps, because the parser
drives it unregistered from its last stage across the neighbouring DMA block.
That leaves 941 - 612 - 30 = 299 ps inside the block, so the arrival skid and
the ``arr_ready`` flop stand within 10 um of the west pins. The registers that
take ``post_data`` from its pins stand in a strip 6.48 um deep under those
pins, because a long port net is estimated slower before detailed routing
than it is extracted, and hold repaired on the estimate is then lost. The post and
result interfaces have 424 ps outside and leave 941 - 424 - 30 = 487 ps
inside. ``rst_n`` has 45% of the period outside (423 ps) and must reach the
three flops named in section `Reset`_ within the 488 ps left. ``res_ready`` is
the one input whose load lies across the block, because it holds the arrival
pipe in the west logic, and it must reach that load within those 487 ps.

The bucket table's read data reaches an entry store address in one cycle,
through the bucket cache merge and the arbitration mux. An entry store's read
data reaches the address and chip enable of the same store in one cycle for
the second read, through the bank's key compare, the second-read decision and
the arbitration mux of the queue controller, without passing through the west
logic. The SRAM read path budget of both is 941 - 30 - 240 - 50 = 621 ps for
that logic and its wires, less the 5% derate, where 240 ps is the
clock-to-output of the macro (218 ps in its typical-only view plus the 10%
derate that sign-off adds to it) and 50 ps its setup. These figures rest on a
typical-only SRAM view and are estimates. From the HASH register to a bucket
table address across the block, the budget is 941 - 30 - 50 = 861 ps less the
register's clock-to-output.

Cell mix
--------

Hold buffers must stay under 8% of the standard-cell area, which is
1,187 um\ :sup:`2` of the 14,837 um\ :sup:`2` in the final layout of run
F11, where 7,182 hold buffers take 598 um\ :sup:`2` (4.03%). Run F10 had
8,022 (4.15%), of which the routed ECO added 2,296, and in F11 the routed
ECO adds none. The macros
have 1,440 inputs that need hold margin (8 x 138 on the entry stores and
8 x 42 on the bucket tables). Allowing five hold buffers (HB1xp67,
0.0583 um\ :sup:`2`) on each, they take 420 um\ :sup:`2`, or 2.7%.
The planning estimate gave the same buffers 6.5% of its 6,500 um\ :sup:`2`.
SLVT cells are at most 25% of all cells (25,850 of the 103,402 that the
threshold-voltage check counts in F11, which has 23,492, or 22.72%), and LVT
cells are unrestricted. The share rose from 19.40% in run F10 (22,280 of
114,827), as the cells fell by 11,425 and the SLVT cells rose by 1,212.

Power
=====

The power of the block is sign-off's power analysis of the final layout at
the typical corner, with extracted parasitics, on the activity of the
testbench's workload run (section `Testbench`_) at the signed-off period.
The activity comes from a simulation without cell delays, so glitches are
not counted. Sign-off books every instance in one of four groups: macros,
the clock network (the clock gates and the clock tree's buffers), registers
(sequential) and all other cells (combinational). To each SRAM macro it adds
the fixed power that the specification assumes for the static drop, 3.0 mW
for an entry store and 1.2 mW for a bucket table, or 33.6 mW for the 16
macros. That power counts in the macro group and the total, but in none of
the internal, switching and leakage figures.

The SRAM models are abstract, so their power is an estimate. Each model books
1.345 pJ on every edge of its clock pin, rising and falling, whether
``ce_in`` is high or not, and 0.129 mW of leakage. On silicon a macro spends
most of its access energy only on the cycles on which it is enabled.

.. include:: power_groups.rst

In run F10 the macro models spend 45.7 mW on their clock pins on every
cycle, while ``ce_in`` is high on 5.7% to 22.6% of the cycles. Of the
8,040 registers that synthesis finds with a load enable (``$_DFFE_`` and
``$_SDFFE_``), 7,974 take a clock edge on every cycle and hold their value
through a mux, at about 1.29 uW each (10.3 mW). The 6,058 registers behind
the 49 clock gates take 0.14 uW each on average. The communicator state has
no clock gate, and its 1,664 registers take 2.1 mW.

Release 1.3 gates those clocks (sections `Clock gating`_ and
`SRAM clock gates`_), against the aims below, which are the project's own.
A gated register takes 0.23 to 0.26 uW in run F10, so gating the 8,040
registers with a load enable saves about 8 mW of the 21.1 mW that the clock
and sequential groups take, which leaves 13 mW and 1 mW for the added gates.
A gate opened on the accesses alone would leave the models 15.5% of their
45.7 mW and their 2.1 mW of leakage, about 9 mW. The macro aim of 15 mW
allows an enable that opens on nearly twice the accesses. Taken together
the two aims remove 40.1 mW from the 110.5 mW of run F10, and the total of
72 mW leaves 1.6 mW for growth of the combinational group. Every margin of
release 1.2 must be kept, and the figures of each release are listed below.

============================== ======================== ==================== ====================
Aim                            Bound                    Run F10              Run F11
============================== ======================== ==================== ====================
Power on the workload          At most 72 mW            110.5 mW             66.4 mW
Clock and sequential groups    At most 14 mW            21.1 mW              12.98 mW
Macro group less the 33.6 mW   At most 15 mW            47.97 mW             12.80 mW
of fixed IR powers
Setup into clock-gate enables  At least +15 ps          No new gate          +42.1 ps
at SS, after the clock tree
Hold buffers that the routed   At most 300, their share 2,296, 4.15% of cell 0, 4.03% of cell
ECO adds                       under F10's              area                 area
Pin positions                  Those of release 1.2     Moved                Unchanged
Setup at sign-off              At least +15 ps          +45.1 ps             +45.9 ps
Routed setup before the ECO    At least 0 ps            +35.2 ps             +36.0 ps
Hold at FF                     At least +10 ps          +15.2 ps             +10.7 ps
Static drop per rail           At most 2.4%             2.37%, 2.14%         1.26%, 1.23%
(VDD, VSS)
Clock insertion delay and      At most 350 ps, within   249.3 ps, 39.1 ps    284.4 ps, 62.3 ps
skew at SS                     80 ps
Bench figures                  2.000, 2.000 and 9       Met                  Met
============================== ======================== ==================== ====================

The enable slack of run F11 is read by ``make gate_enables`` on the clock
tree stage of run L25, which built the same stage inputs at the same thread
count. In run F11 the groups take 5.90 mW (clock), 7.08 mW (sequential),
7.07 mW (combinational) and 46.40 mW (macro, of which 12.80 mW is the
models' own), and the internal, switching and leakage power is 22.12, 8.32
and 2.40 mW. The registers that keep a load enable of their own fall to
1,299, which take 1.36 mW, and the 10,786 registers of class ``$_DFF_P_``,
most of them behind the gates, take 4.88 mW. The 271 clock gates take
0.41 mW and the 1,357 clock buffers 5.49 mW. The communicator state takes
0.15 mW in place of 2.1 mW. The macro models spend 10.6 mW on their clock
pins, which now take an edge on 601 to 1,969 of the 5,410 cycles. On
silicon the SRAM gates save less than this analysis shows, as section
`SRAM clock gates`_ explains, so the macro figures and the total are
estimates. Run F11's power is split by class, unit and macro in the tables
below, in the same way as run F10's.

.. include:: power_release.rst

Power grid
==========

The grid has three levels. The standard-cell rails run on M1 and M2, 18 nm
wide, along every row edge, with ``VSS`` on the core's lower edge and the
supplies alternating every 0.27 um. Vertical M9 straps carry the current over
the core and are the block's supply pins. Horizontal M8 straps join the M9
straps of their supply across the logic, the band, the corridor and the
channels. The rails reach the M9 straps through via stacks of two cuts, and
the SRAMs' M4 supply bars reach them through stacks of two cuts at the entry
stores and four at the bucket tables. The straps are given in the table
below.

===== ======= ========== ========== ================ =========================
Layer Supply  Width (um) Pitch (um) Centre (um)      Joined to
===== ======= ========== ========== ================ =========================
M9    VSS     1.600      8.000      x = 4.16 + 8k    Rails, SRAM bars, M8
M9    VDD     1.600      8.000      x = 8.16 + 8k    Rails, SRAM bars, M8
M8    VDD     0.288      8.100      y = 2.43 + 8.1k  Rail stacks of its rail
M8    VSS     0.288      8.100      y = 6.48 + 8.1k  Rail stacks of its rail
===== ======= ========== ========== ================ =========================

Every bucket table, 8.36 um wide, lies under at least one M9 strap of each
supply, since the straps of one supply are 8 um apart and 1.6 um wide. Only
one pair of SRAM supply bars in four keeps its stack, because a stack on every
bar blocks about two M6 tracks in six across the bank field, where M6 carries
the horizontal signals over the macros. That still leaves a stack every
3.07 um along each strap over a macro.

An M8 strap lies along the rails, so it must never cover a rail of the other
supply, or that rail loses every stack. Each strap is therefore centred on a
rail of its own supply. The nearest rail of the other supply is 0.27 um away
and carries stack pads up to 0.096 um tall, and M8 needs 0.040 um of spacing
for a strap under 0.5 um wide. The strap may thus be at most
2 x (0.270 - 0.048 - 0.040) = 0.364 um wide, and 0.288 um leaves 0.038 um on
each side. A pitch of a whole number of rail pairs (15 x 0.54 = 8.1 um) keeps
every strap of one supply on its own rails, and the other supply's straps lie
half a pitch (4.05 um) away. The straps stop 0.08 um short of the macros,
whose thinned stacks leave pads off the row grid. The grid builder cannot lay
them, because it takes a strap layer along the rails for one that must cross
them, so the power-grid script draws them after the rest of the grid. The
mesh costs the M7 wires below it some coupling (0.8 ps on the worst path of
run F7) and leaves the block's own drop unchanged, because the M9 straps are
fed along their length.

Static drop
-----------

The static IR drop is at most 3% per supply, which is 21 mV at the typical
corner (0.7 V). Sign-off feeds each M9 strap along its whole length, as the
chip grid will through the pad layer above it, takes the power of the
workload run, and injects each macro's current at its centre on every M4 bar
that has a stack. The drop at a macro is then the stack's resistance and the
M4 bar's between the strap and the macro's centre, times the current of one
stack.

A bucket table hangs from one strap of each supply through 13 stacks, so
each carries 0.46 mA. Release 1.0 read 20.4 mV there (2.92%), which runs L1
split into about 14 mV in a stack of two cuts (about 30 ohm, of which V5's
single cut is 11.8 ohm) and 2.1 mV per um of M4 bar (3.0 um at UMQ 3). Four
cuts along the bar on V4 and V6 to V8 bring the stack to about 20 ohm,
which gives 0.46 x (20 + 13.8) = 15.5 mV, or 2.2%, at UMQ 3. The wider pads
take M5 and M7 tracks under the strap and no M6 track. A grid of M9 straps
every 4 um, which would have doubled the stacks, was dropped, because its
rail stacks raised the overflow by 2,000 to 3,000 tracks (runs L7 to L10).
Run F10 reads 2.37% on ``VDD`` and 2.14% on ``VSS`` (2.37% and 2.15% in
run F9). Run F11 reads 1.26% (8.8 mV) on ``VDD``, at UMQ 0's bucket table,
and 1.23% (8.6 mV) on ``VSS``, at a clock buffer. The fixed powers of the
specification stay, but the gated macro models book a quarter to two fifths
of their former power on top of them, so the current through each bucket
table's stacks falls by about half. That fall rests on the models' power
estimate.

Verification
============

Testbench
---------

This specification and a cycle-level reference model come before the RTL. The
self-checking testbench is written from this specification and the interface
document, not by the author of the RTL. The reference model executes the
accepted operations one at a time in acceptance order and predicts each
result. Where the interface leaves a choice free (an entry index, a shadow
slot, the wildcard taken when the matching numbers have no oldest, or the
interleaving of the two result streams), the testbench takes the block's
choice and checks that it was allowed.

The testbench has the twelve runs below, which take under 40 s together in
Verilator.

========================== =====================================================
Run                        Traffic and checks
========================== =====================================================
``test=workload``          Both pipes at full rate with ``res_ready`` high. A
                           single flow posted ahead, a stream that matches the
                           second entry behind a waiting head, then a few hundred
                           flows of random keys, expected and unexpected in equal
                           share, all matches at the head or the second entry.
                           Then second-entry matches behind misses of one
                           bucket, and in each UMQ bank in turn posts that
                           match the second entry behind a head that no post
                           takes, and posts that take the heads of a bucket
                           kept sixteen messages deep while arrivals append
                           to it, each phase held to the bound in both pipes
``test=latency``           Arrivals that match at the bucket head while posts
                           run on other banks, with post stalls and a
                           ``res_ready`` pulse outside the measured window.
                           After the figure, head matches behind two
                           second-entry matches of one bank that follow a
                           one-cycle port conflict, behind walks of 0 to 60
                           entries of another bucket, and behind walks of 3, 8
                           and 30 entries with a full PRQ bank or a ``POST`` or
                           ``READ_COMM`` held behind them, behind walks of 8
                           and 30 entries with one to five exact ``POST``
                           packets of the arrival's communicator or another, to
                           another bank or to other buckets of the arrival's
                           bank, or one to five ``READ_BUCKET`` or
                           ``READ_ENTRY`` packets of another bank, still in the
                           post skid, and behind a ``REMOVE_ENTRY`` of another
                           bucket that walks 3, 8 or 30 entries, each held to 9
                           edges, with counterparts whose queued packet meets
                           the arrival and keeps acceptance order, head matches
                           that stand at DECIDE behind an arrival walking 19 to
                           27 entries while exact ``POST`` packets to other
                           buckets of their PRQ bank commit, which must answer
                           on the same edge whether those packets are of their
                           communicator or of another, and arrivals without a
                           sure match beside an unrelated walk of 30 entries
``test=backpressure``      ``res_ready`` low for random spans while both pipes
                           run, post result queue filled
``test=order``             Interacting operations of both pipes in flight
                           together, including a post walking a UMQ chain while
                           a younger arrival of the same key enters, and the
                           counterexamples of the model checking
``test=wildcard``          Two wildcards taken by arrivals in flight, an arrival
                           next to a wildcard of its communicator in the same
                           cycle and on the next, head-matching arrivals behind
                           a pending wildcard
``test=config``            Every configuration packet, including a register read
                           right after a post that takes the last unexpected
                           message, and links to old UMQ tails completed in
                           every slot of the entry write buffer, then the
                           arrival header and every post packet with the bits
                           that their formats do not list all set and then
                           drawn at random, removals that find their entry or
                           slot and removals that miss among them
``test=exceptions``        Every exception cause that the ports can reach,
                           the operations after it going to firmware, removal
                           and enable again, then nineteen firmware cases:
                           shadow removal after a disable, enable against
                           returned arrivals, removal in a chain in use, long
                           walk against appends, exception order, enable
                           under steady traffic, enable with the flag clear,
                           enable beside another communicator's unseen
                           return, returns count wrap, the returned flag of
                           every communicator, enable beside other
                           communicators' returns, the bound of 61,440 taken
                           results with counts that wrap past an own return,
                           enable against an own unseen return, the
                           outcomes of the pass of a sure match, an enable
                           after its return left every queue slot, the pass
                           at the post pipe's BUCKET stage, and an enable
                           beside one to sixteen streams of other returns
                           with firmware's count taken 300 or 1,063 cycles
                           before the packet, and the count of taken
                           returns and its epoch clear in every
                           communicator row
``test=sequence_wrap``     Post counter preset near wrap, exact and wildcard
                           receives on both sides of it
``test=reset_idle``        Reset alone, the outputs during reset and the init
                           walk, an access on the first edge at which ready is
                           high
``test=reset_traffic``     Reset with both valids high in mid-traffic, then an
                           access on the first edge at which ready is high
``test=chains``            Chains longer than two entries, walks, bank
                           conflicts and many keys in one bucket, head and
                           second-entry compares with another key right
                           behind, bucket cache lines replaced while a
                           bank's writes wait, and searches back to back that
                           match the second entries of ten buckets of one
                           bank, in each queue, which must all end
``test=random``            Mixed random traffic of both pipes on two buckets
                           and twelve keys with many wildcards, random valid
                           gaps and ``res_ready`` (``+seed=16``)
========================== =====================================================

Two runs print figure lines, which the sign-off limits bound as below.

================================== ======== ============================== ===========
Line                               Run      Meaning                        Bound
================================== ======== ============================== ===========
``FIGURE arrival_cycles_per_op X`` workload Cycles per accepted arrival    At most 2.0
                                            over the sustained window
``FIGURE post_cycles_per_op X``    workload Cycles per accepted post over  At most 2.0
                                            the sustained window
``FIGURE prq_second_arrival_``     workload Cycles per accepted operation  At most 2.0
``cycles_per_op X``, the same for           of each pipe in windows 13      (project
``post`` and for ``umq_second``,            (PRQ) and 14 (UMQ), second      goal)
``prq_middle`` and ``umq_middle``           entries of buckets of two, and
                                            in 19 and 20, buckets of three
``FIGURE head_match_latency X``    latency  Largest count of edges from a  At most 9
                                            header's acceptance to its
                                            result's acceptance
================================== ======== ============================== ===========

The sustained window of a workload phase runs from its first to its last
acceptance, and the two throughput figures are taken over the first three
phases together. The later phases of the run are held to the same bound by
their own checks and do not enter the figures. The workload run also gives
the activity for the power analysis.

All runs together must reach 90% of the RTL's lines and of its branches. The
testbench must catch the share of drawn mutants that sign-off requires. The
parity cause cannot
be reached from the ports, because no port can corrupt a stored word, so its
branches stay listed as uncovered until a way to reach them is specified.

Own checks
----------

The project's own scripts in ``checks/`` measure what the sign-off command
does not. They are listed below, each with the section that holds its bound.

============================== =================================================
Check                          Measures
============================== =================================================
Scan shift                     A pattern shifted through every chain in the
                               ``shift`` mode on the scan-inserted netlist,
                               inversions included (section `Scan`_)
Reset state                    A short four-state simulation from unknown flops
                               and SRAMs, in which ``arr_ready``, ``post_ready``
                               and ``res_valid`` are 0 from the first edge that
                               samples ``rst_n`` low and never unknown after it
                               (section `Reset`_)
Clock arrival                  Insertion delay and skew at every flop and SRAM
                               clock pin, and the ``arr_ready`` leaf (section
                               `Clock`_)
Utilization                    Starting utilization (section `Size`_)
Hold-buffer share              Hold buffers over standard-cell area (section
                               `Cell mix`_)
SLVT share                     SLVT cells over all cells (section `Cell mix`_)
Pins and macros                Pin edges and layers, every pin at its row of
                               the pin table, macro orientation, macro
                               keep-out on M1 to M4 only (section
                               `Pins and layers`_)
Routing layers                 No signal wire above M7, power only on the M1
                               and M2 rails, the M9 straps and the via stacks
                               between them (section `Power grid`_)
Mutant proofs                  Two drawn mutants that change no output the
                               other units read, each proved by induction
                               against the RTL: the entry store enable held at
                               1 on the bank with its write register and macro
                               model, and the post BUCKET gate held open on
                               the post pipe (``make proofs``, section
                               `Testbench`_)
============================== =================================================

A check that cannot run fails. CI runs the sign-off groups ``lock``,
``design`` and ``bench`` (mutants from the first landing whose testbench
passes, coverage from RTL freeze on), the flow through global placement, the
equivalence check of that netlist against the RTL, the early sign-off run on
the placed database, and the floorplan and scan checks above.

Test cases of the own checks
----------------------------

Every own check has a test case in ``tests/cases/`` on which it must fail. A
case is a patch of the RTL, or a script that damages one built file in
place. A script runs through ``make case_NAME SCRATCH=yes`` and must only
run in a scratch copy of the project and its build. Each case is a fault in
``signoff/tag_matcher.toml``. The sign-off command's ``faults`` check plants
it in a copy of the project and its build, where the check must pass before
the damage and fail after it, printing the line given there. The check is
called with the damaged file taken as built (``make -o``), so that no stage
of the flow reruns in the copy.

The cases are listed below with the start of the line that each check prints.

============================== ================= ==================================== ==============================================
Case                           Check             Fault                                Line printed
============================== ================= ==================================== ==============================================
``reset_state_valid.patch``    Reset state       The ``res_valid`` flop loses its     ``FAIL reset_state: arr_ready 0, post_ready 0,
                                                 reset                                res_valid x``
``floorplan_macro_turned.tcl`` Pins and macros   The entry store of PRQ bank 2        ``FAIL column_pairs``
                                                 stands R0 in place of MY
``floorplan_pin_moved.tcl``    Pins and macros   The pin of ``post_data[0]`` moved    ``FAIL pin_table``
                                                 two tracks east on its edge
``clock_arrival_sram.tcl``     Clock arrival     The clock pin of the UMQ bank 3      ``FAIL clock_arrival: 2 pins without a clock
                                                 bucket table is off its leaf         arrival``
``clock_tree_late_leaf.tcl``   Clock arrival     One register is clocked through an   ``FAIL clock_tree: skew``
                                                 extra delay cell (HB4xp67)
``hold_area_margin.tcl``       Hold-buffer share Hold buffers ahead of register       ``FAIL hold_area``
                                                 inputs, 9% of the cell area
``vt_share_swap.tcl``          SLVT share        LVT cells swapped to SLVT, 26% of    ``FAIL vt_share: SLVT``
                                                 the cells
``routing_layers_m8.tcl``      Routing layers    A via and a 2 um run on M8 on one    ``FAIL routing_layers: 1 faults, first: signal
                                                 signal net                           net``
``scan_shift_skip.py``         Scan shift        One flop stitched out of its chain   ``FAIL scan_shift: chains hold 16042 flops,
                                                 in the final netlist                 the netlist has 16043 scan flops``
``port_timing_arc.py``         Port timing       Clock-to-output of ``res_valid``     ``FAIL port_timing: 2 port checks differ by
                                                 20 ps slower in the ``func`` view    more than 2.0 ps``
                                                 at SS
============================== ================= ==================================== ==============================================

The floorplan cases damage the placed database, the scan case the final
netlist, the port timing case a hand-off view, and the others the routed
database. The reset and floorplan cases run in every whole sign-off run, as
do the cases ``sram_enable_fetch`` and ``read_sample_late``, which patch the
RTL and must fail the testbench's assertions (section `SRAM clock gates`_),
and ``stage_fixed_reordered``, which moves the order count of the operation
type into the stage's fixed part and must fail the assertion on its bounds
(section `Clock gating`_). The other seven take a minute or two each and run
only with ``--release``.

The cases ``write_register_idle_load`` and ``stage_enter_on_hold`` patch the
RTL so that the mutant of a proof changes what the proof compares, and the
proof must fail. In the first the write register loads on every cycle, and in
the second an operation enters HASH while BUCKET holds one. The first runs in
every whole sign-off run, and the second, whose proof takes about six minutes,
only with ``--release``.

Equivalence
-----------

The placed netlist is proved equal to the RTL in two steps, with ``scan_en``
held at 0 and the scan outputs left out. The first step compares the RTL with
the synthesized netlist at the 99 output bits and the 1,456 inputs of the 16
SRAM macros. Its registers are not paired, and the proof holds for every input
sequence from every start state of the netlist, each matched by some start
state of the RTL. Where the RTL holds an unknown value (a read past the end of
an array, for example), the netlist may hold any value. The second step
compares the synthesized and the placed netlist register by register, since
layout keeps every register and its name. Neither step rests on random cycles.

The sign-off command's check of the RTL against the synthesized netlist
pairs registers instead. On the release 1.0 layout (``signoff run --only
rtl``) it proves the next state of 16,374 of the 16,375 registers and rests
the last one, ``u_arrival_pipe.u_stages.commit_change[153]``, on 64 random
runs of 20,000 cycles. That register holds the parity bit (bit 127 of
``create_data``) of an entry that the arrival pipe creates, which goes
through the entry write buffer to the entry stores. The first step above
proves the register only where it acts on the entry stores' write data and
on the outputs, and the second step proves its next state equal in both
netlists. No step proves that next state against the RTL for all inputs.

On the release 1.1 layout (run F9) the same check proves 16,381 of 16,393
registers and rests 12 on the random runs: ``commit_change[153]``,
``stage[1][158]``, ``stage[2][158]``, ``stage[3][158]``, ``stage[2][79]``,
``stage[3][79]`` and ``stage[4][79]`` of the post pipe's stage logic, the
walker's ``errors``, ``found`` and ``found_error``, and ``slot_parity[0]``
and ``slot_parity[1]`` of the UMQ entry buffer. They hold parity bits and
the walker's results. The two steps above cover them as they cover the
register of release 1.0, only where they act on the outputs and the SRAM
inputs, so none of the twelve is proved register by register against the
RTL.

On the release 1.2 layout (run F10) the check proves 16,382 of 16,393
registers and rests 11 on the random runs, the twelve of release 1.1 less
``commit_change[153]``, which it now proves. The eleven are covered in the
same way, and none of them is proved register by register against the RTL.

On the release 1.3 layout (run F11) the check proves 16,407 of 16,409
registers and rests 2 of its 50,154 compare points on the random runs,
``commit_change[153]`` of the arrival pipe's and of the post pipe's stage
logic, the parity bit of the entry that each pipe creates. The eleven of
release 1.2 are all proved. The arrival pipe's register rested in release
1.1 too, and the post pipe's is new to the list. The two are covered in the
same way, and neither is proved register by register against the RTL.

.. include:: model_checking.rst

Sign-off
========

Sign-off is the installed ``signoff`` command on ``signoff/tag_matcher.toml``,
which includes the locked limits. It runs in the modes ``func`` and ``shift``
at the slow corner (SS, 0.63 V, 100 C) for setup and hold and at the fast
corner (FF) for hold, with extracted parasitics and 5% OCV. ``make signoff``
rebuilds the design from a clean checkout to GDS and runs the command and the
own checks. The design is signed off when that run gives SIGNOFF PASS in both
modes at both corners and the own checks pass, with the outline and pin edges
unchanged. Until then each miss stands in ``tb/pending`` with its figure.
