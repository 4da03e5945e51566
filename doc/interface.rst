====================================
Message tag matcher: interface
====================================

.. sectnum::

Overview
========

The tag matcher has one clock (``clk``), a synchronous active-low reset
(``rst_n``) and three valid/ready interfaces. A transfer happens on a rising
edge of ``clk`` where valid and ready are both high. Once ``res_valid`` is
high, it stays high and ``res_data`` stays unchanged until the result is
taken or the block is reset. Arrivals come from the
receive parser, posted receives and configuration packets come from the host
command engine, and every outcome leaves on the result interface to the DMA
engine. Everything below is seen at the ports, so a testbench can check the
block from this document and the hash of section `Hash`_ alone.

Ports
=====

The ports are listed below. Inputs are sampled and outputs change on the
rising edge of ``clk``. ``arr_ready``, ``post_ready`` and ``res_valid`` are
driven straight from flops.

============== ===== ===== ===== =============================================
Port           Dir   Width Edge  Function
============== ===== ===== ===== =============================================
clk            in    1     south Receive datapath clock, 1.0625 GHz
rst_n          in    1     south Synchronous reset, active low
arr_valid      in    1     west  Arrival header valid
arr_data       in    128   west  Arrival header (`Formats`_)
arr_ready      out   1     west  Arrival pipe can take a header
post_valid     in    1     north Post or configuration packet valid
post_data      in    128   north Post or configuration packet (`Formats`_)
post_ready     out   1     north Post pipe can take a packet
res_valid      out   1     east  Result valid
res_data       out   96    east  Result word (`Results`_)
res_ready      in    1     east  DMA engine takes the result
scan_en        in    1     south Scan shift enable; 0 in functional mode
scan_in        in    8     south Scan chain inputs
scan_out       out   8     south Scan chain outputs
============== ===== ===== ===== =============================================

``scan_en`` must be 0 whenever the block is used functionally. It may rise
only while no operation is in the block, and ``rst_n`` must be asserted after
shift mode before the block is used again. While ``scan_en`` is 1 the SRAMs
are disabled and every clock gate is open.

Operation
=========

Matching
--------

Each queue (the posted-receive queue, PRQ, and the unexpected-message queue,
UMQ) has four banks of 256 buckets and 256 entries. An entry is kept in the
bank and bucket that its key hashes to (section `Hash`_), and each bucket's
chain holds its entries oldest first.

An arrival is matched against the exact receives of its bucket in the PRQ and,
while its communicator has wildcard receives pending, against the shadow list
of wildcard receives. The exact candidate is the first receive of its chain
with an equal key, and the wildcard candidate the matching wildcard with the
lowest post sequence number (section `Sequence numbers`_). Of wildcards with
equal numbers the one inserted first is the candidate. When the numbers of
the matching wildcards have no lowest, which needs them to spread over half
of the 2\ :sup:`48` values, the candidate is one of them and which one is
free. Of the two candidates, the lower number wins, and the exact receive
when neither is older. The winner is removed and an ``ARR_MATCH`` or
``ARR_MATCH_WILD`` result is sent. With no match, the arrival is appended to
the tail of its UMQ bucket and ``ARR_QUEUED`` is sent.

An exact post (neither wildcard flag set) is matched against the UMQ entries of
its bucket. The oldest entry with an equal key wins, is removed and gives
``POST_MATCH``. With no match the post is appended to its PRQ bucket and
``POST_QUEUED`` is sent.

A wildcard post (``any_source`` or ``any_tag`` set) is never compared with the
UMQ. If its communicator holds no unexpected message and the shadow list has a
free slot, it is inserted into the shadow list, its communicator's pending
flag is set and ``POST_WILD_QUEUED`` is sent. Otherwise it ends as an
exception (section `Exceptions`_).

A receive matches a message when the communicators are equal, the source ranks
are equal or the receive has ``any_source``, and the tags are equal or the
receive has ``any_tag``.

Order
-----

Operations take effect in the order in which they were accepted at the ports.
An arrival and a post accepted on the same edge take effect arrival first.
Every result is the one that executing the operations one at a time in that
order gives, with two exceptions: the free choices of section `Free order`_
and the pass of a sure match described below. In particular:

* An arrival and a post with equal keys that are in the block together match
  each other once: the later one finds the earlier one in its queue.
* Two arrivals that both match the same receive take it in acceptance order,
  and the second goes on to the next eligible receive or to the UMQ.
* A wildcard post counts every arrival accepted before it (or on the same
  edge) in its communicator's unexpected count, and every arrival accepted
  after it is compared with it.
* A configuration read returns the state that every earlier operation of both
  pipes leaves.

An arrival whose bucket holds a matching receive at its head or second entry
may take effect ahead of earlier post-pipe packets that can neither change
its match nor see it: exact ``POST`` and ``READ_BUCKET`` packets of other
buckets, ``READ_ENTRY`` packets of other banks, wildcard ``POST`` and
``REMOVE_ENTRY`` packets of other buckets and other communicators,
``READ_COMM`` and ``SET_COMM`` of other communicators, and ``WRITE_SEQ``.
Both orders give the same results unless one of those ``POST`` packets of
the arrival's communicator ends as an exception (``PARITY``, ``BANK_FULL``
or, behind another, ``COMM_DISABLED``). The communicator is then disabled
after the arrival, which keeps its match as if it had been accepted first,
and its result leaves ahead of the results of the packets that it passed.

Results of arrivals leave in arrival order, and results of post-pipe
operations leave in post order. A post-pipe result never leaves ahead of the
result of an earlier arrival of the same communicator, so firmware that has
seen the ``CFG_DONE`` of a ``SET_COMM`` sees no later exception of an arrival
accepted before it. In the same way an ``ARR_EXCEPTION`` never leaves ahead of
the result of an earlier post-pipe packet of the same communicator, so
firmware that takes over an arrival has seen every receive of that
communicator posted before it. For these rules a packet's communicator is its
bits 6:0 for ``POST``, ``REMOVE_ENTRY``, ``READ_COMM``, ``SET_COMM`` and an
unknown opcode. The other packets have none. Otherwise the interleaving of
the two streams is free. Arrival results that are not exceptions have
priority, so a post result never delays them.

Sequence numbers
----------------

Every accepted ``POST`` packet, exact or wildcard, takes the next value of the
48-bit post sequence number, including one that ends as an exception. Every
accepted arrival takes the next value of a 48-bit arrival sequence number. Both
counters are 0 after reset. Sequence numbers are compared modulo 2\ :sup:`48`:
a is older than b when (b - a) mod 2\ :sup:`48` lies in 1 to 2\ :sup:`47` - 1.
Without ``WRITE_SEQ``, which presets the post counter, two receives are
therefore ordered as they were posted while they were posted fewer than
2\ :sup:`47` posts apart (73 hours at 531 M posts/s).

Free order
----------

Which free entry of its bank an append takes, and which free slot a wildcard
takes, is free. The result reports the index or slot.

A bank's free entries and the shadow list's free slots are judged when the
appending operation decides. An entry freed by an earlier operation of the
other pipe with another bucket index may not yet be free then, and a free by
a configuration packet is always seen. Every slot freed by an earlier
operation is free then. An entry or slot freed by a later operation of the
other pipe may already be free. An append to a full bank can therefore end as ``BANK_FULL`` although acceptance order would have made
room, or be queued although acceptance order would have found the bank full.
A wildcard can be inserted although acceptance order would have found the
shadow list full, and never ends as ``SHADOW_FULL`` while acceptance order
leaves a slot. Only these choices are free. Tests of ``BANK_FULL`` and
``SHADOW_FULL`` let the block go idle before the append, or accept either
outcome.

Formats
=======

Arrival header
--------------

The arrival header on ``arr_data`` has these fields.

======== ========== ======================================================
Bits     Field      Meaning
======== ========== ======================================================
6:0      comm       Communicator, 0 to 127
26:7     source     Source rank
58:27    tag        Tag
70:59    handle     Message buffer handle, returned in results
127:71   reserved   Ignored
======== ========== ======================================================

Bits 58:0 form the 59-bit key.

Post packet
-----------

The post packet on ``post_data`` carries an opcode in bits 127:124. The
opcodes are listed below.

====== ============== =========================================================
Code   Name           Operation
====== ============== =========================================================
0x0    POST           Post a receive
0x1    READ_BUCKET    Read a bucket word
0x2    READ_ENTRY     Read half of an entry
0x3    READ_COMM      Read a communicator row
0x4    READ_SHADOW    Read half of a shadow slot
0x5    REMOVE_ENTRY   Unlink and free a PRQ or UMQ entry
0x6    REMOVE_SHADOW  Free a shadow slot
0x7    SET_COMM       Write a communicator's enable
0x8    WRITE_SEQ      Preset the post sequence number
others                Exception ``BAD_OPCODE``
====== ============== =========================================================

The fields of each packet are given below. Bits not listed are ignored.

============== ========= ========== ==========================================
Opcode         Bits      Field      Meaning
============== ========= ========== ==========================================
POST           58:0      key        As in the arrival header
POST           70:59     handle     Receive handle, returned in results
POST           71        any_source Source rank is a wildcard
POST           72        any_tag    Tag is a wildcard
READ_BUCKET    73        queue      0 PRQ, 1 UMQ
READ_BUCKET    75:74     bank       Bank
READ_BUCKET    83:76     bucket     Bucket index
READ_ENTRY     73        queue      0 PRQ, 1 UMQ
READ_ENTRY     75:74     bank       Bank
READ_ENTRY     83:76     index      Entry index
READ_ENTRY     84        half       0 bits 63:0, 1 bits 127:64
READ_COMM      6:0       comm       Communicator
READ_SHADOW    80:76     slot       Shadow slot
READ_SHADOW    84        half       0 bits 63:0, 1 bits 127:64
REMOVE_ENTRY   58:0      key        Key of the entry (gives its bucket)
REMOVE_ENTRY   73        queue      0 PRQ, 1 UMQ
REMOVE_ENTRY   75:74     bank       Bank of the entry
REMOVE_ENTRY   83:76     index      Entry index
REMOVE_SHADOW  80:76     slot       Shadow slot
SET_COMM       6:0       comm       Communicator
SET_COMM       85        enable     New enable
SET_COMM       101:86    returns    ``COMM_DISABLED`` results taken, all
                                    communicators
WRITE_SEQ      47:0      sequence   Next post sequence number
============== ========= ========== ==========================================

Hash
----

The key is folded to 10 bits by exclusive OR, and the same function serves
both pipes and both queues::

   h[9:0] = key[9:0] ^ key[19:10] ^ key[29:20] ^ key[39:30] ^ key[49:40]
            ^ {1'b0, key[58:50]}
   bank   = h[9:8]
   bucket = h[7:0]

Entry
-----

PRQ and UMQ entries share one 128-bit format. A PRQ entry's sequence is the
receive's post sequence number and a UMQ entry's is the message's arrival
sequence number.

========= ========== ==========================================================
Bits      Field      Meaning
========= ========== ==========================================================
58:0      key        Key
106:59    sequence   Post or arrival sequence number
118:107   handle     Receive or message handle
126:119   next       Index of the next entry of the chain
127       parity     Even parity over the whole word
========= ========== ==========================================================

The ``next`` field of a bucket's tail entry is undefined. A free entry reads
as an undefined word.

Bucket word
-----------

Each bucket is one 32-bit word. A bucket with count 0 is empty, and its head
and tail are then undefined.

========= ========== ==========================================================
Bits      Field      Meaning
========= ========== ==========================================================
7:0       head       Index of the oldest entry
15:8      tail       Index of the newest entry
24:16     count      Entries in the chain, 0 to 256
30:25     zero       Written as 0
31        parity     Even parity over the whole word
========= ========== ==========================================================

Shadow slot
-----------

The shadow list has as many slots as the shadow depth, which is 12 in this
block and can be set from 12 to 18 in the design. ``READ_SHADOW`` returns
half of a 128-bit image of one slot, in the format below.

========= ========== ==========================================================
Bits      Field      Meaning
========= ========== ==========================================================
58:0      key        Key as posted (wildcard fields as given)
106:59    sequence   Post sequence number
118:107   handle     Receive handle
119       any_source Source rank is a wildcard
120       any_tag    Tag is a wildcard
121       valid      Slot holds a receive
127:122   zero       Read as 0
========= ========== ==========================================================

A free slot, and a slot at or above the shadow depth, reads with ``valid``
and bits 127:122 at 0, and its other fields are undefined.

Communicator row
----------------

``READ_COMM`` returns one row of the communicator state.

========= ========== ==========================================================
Bits      Field      Meaning
========= ========== ==========================================================
10:0      unexpected UMQ entries of this communicator
11        pending    Some shadow slot holds a wildcard of this communicator
12        enable     Communicator is matched in hardware
13        returned   An operation of this communicator was returned as
                     ``COMM_DISABLED`` since the enable that last
                     enabled it
29:14     returns    ``COMM_DISABLED`` exceptions of all communicators,
                     modulo 2\ :sup:`16` (the same in every row)
63:30     zero       Read as 0
========= ========== ==========================================================

Results
=======

Every result is one 96-bit word with a code in bits 3:0. The codes are listed
below.

====== ================= ======================================================
Code   Name              Meaning
====== ================= ======================================================
0x1    ARR_MATCH         Arrival matched an exact receive of the PRQ
0x2    ARR_MATCH_WILD    Arrival matched a wildcard receive of the shadow list
0x3    ARR_QUEUED        Arrival appended to the UMQ
0x4    POST_MATCH        Exact post matched a UMQ entry
0x5    POST_QUEUED       Exact post appended to the PRQ
0x6    POST_WILD_QUEUED  Wildcard post inserted into the shadow list
0x7    ARR_EXCEPTION     Arrival handed to firmware
0x8    POST_EXCEPTION    Post-pipe packet handed to firmware
0x9    CFG_DATA          Read data of a configuration read
0xA    CFG_DONE          Removal, ``SET_COMM`` or ``WRITE_SEQ`` done
0xB    CFG_MISS          Removal found no such entry or slot, or ``SET_COMM``
                         refused an enable
====== ================= ======================================================

The fields of each result are given below. Fields not listed are 0.

================= ======= ========== ==========================================
Code              Bits    Field      Value
================= ======= ========== ==========================================
ARR_MATCH         62:4    key        Arrival's key
ARR_MATCH         74:63   handle     Arrival's handle
ARR_MATCH         86:75   partner    Receive's handle
ARR_MATCH         94:87   index      Index of the removed PRQ entry
ARR_MATCH_WILD    62:4    key        Arrival's key
ARR_MATCH_WILD    74:63   handle     Arrival's handle
ARR_MATCH_WILD    86:75   partner    Receive's handle
ARR_MATCH_WILD    91:87   slot       Shadow slot freed
ARR_QUEUED        62:4    key        Arrival's key
ARR_QUEUED        74:63   handle     Arrival's handle
ARR_QUEUED        94:87   index      Index of the new UMQ entry
POST_MATCH        62:4    key        Post's key
POST_MATCH        74:63   handle     Post's handle
POST_MATCH        86:75   partner    Message's handle
POST_MATCH        94:87   index      Index of the removed UMQ entry
POST_QUEUED       62:4    key        Post's key
POST_QUEUED       74:63   handle     Post's handle
POST_QUEUED       94:87   index      Index of the new PRQ entry
POST_WILD_QUEUED  62:4    key        Post's key as given
POST_WILD_QUEUED  74:63   handle     Post's handle
POST_WILD_QUEUED  91:87   slot       Shadow slot taken
ARR_EXCEPTION     62:4    key        Arrival's key
ARR_EXCEPTION     74:63   handle     Arrival's handle
ARR_EXCEPTION     89:87   cause      `Exceptions`_
POST_EXCEPTION    62:4    key        Packet bits 58:0
POST_EXCEPTION    74:63   handle     Packet bits 70:59
POST_EXCEPTION    89:87   cause      `Exceptions`_
POST_EXCEPTION    90      any_source Packet bit 71
POST_EXCEPTION    91      any_tag    Packet bit 72
POST_EXCEPTION    95:92   opcode     Packet bits 127:124
CFG_DATA          67:4    data       Word read (`Formats`_)
CFG_DONE          62:4    key        Removed entry's or slot's key
CFG_DONE          74:63   handle     Removed entry's or slot's handle
CFG_DONE          94:87   index      Removed entry's index or slot
CFG_MISS          62:4    key        Packet bits 58:0
CFG_MISS          94:87   index      Packet's index or slot
================= ======= ========== ==========================================

The bank of a removed or new entry is the bank of its key's hash. In
``CFG_DATA`` a bucket word fills data bits 31:0, and bits 63:32 are 0. For
``SET_COMM`` and ``WRITE_SEQ`` every field of ``CFG_DONE`` is 0. A refused
``SET_COMM`` gives ``CFG_MISS`` with the communicator in bits 10:4 and every
other field 0.

Exceptions
==========

An exception hands the operation to host firmware with its key, handle and
cause, and the operation changes no queue. Every cause but ``COMM_DISABLED``
also clears the enable of the operation's communicator (key bits 6:0, for
``BAD_OPCODE`` packet bits 6:0), so that firmware receives that
communicator's later arrivals and posts in order. The causes are listed below.

===== =============== =========================================================
Cause Name            Condition
===== =============== =========================================================
1     WILD_UNEXPECTED Wildcard post while its communicator's unexpected count
                      is not 0
2     SHADOW_FULL     Wildcard post while every shadow slot is taken
3     BANK_FULL       Append to a bank with no free entry
4     PARITY          Parity error in a bucket word or entry that the
                      operation read
5     BAD_OPCODE      Post packet with an opcode not listed in
                      section `Post packet`_
6     COMM_DISABLED   Arrival or ``POST`` of a disabled communicator
===== =============== =========================================================

When several causes apply, the one listed first below wins:
``COMM_DISABLED`` (the operation is judged no further), ``BAD_OPCODE``,
``PARITY``, ``WILD_UNEXPECTED``, ``SHADOW_FULL`` and ``BANK_FULL``.

Configuration packets are executed whatever the communicator's enable. A
communicator's later operations go to firmware until ``SET_COMM`` enables it
again.

Arrivals keep coming while an enable travels from firmware to the block, and
one that is returned as ``COMM_DISABLED`` in that time would be overtaken by
a later arrival that hardware matches. Each communicator row therefore has a
``returned`` flag, which every ``COMM_DISABLED`` exception of the
communicator sets, and the block counts every ``COMM_DISABLED`` exception
(arrival or ``POST``, of any communicator) in one ``returns`` count, modulo
2\ :sup:`16`. Firmware counts the ``COMM_DISABLED`` results that it has
taken from the result port and sends that count, n, in the ``returns`` field
of ``SET_COMM``. The block keeps its own count, t, of the ``COMM_DISABLED``
results taken from the port since reset, modulo 2\ :sup:`16`, and each
communicator row keeps k, the value of t just after the communicator's last
such result was taken. t counts the results taken up to an edge between the
acceptance of the ``SET_COMM`` and its result, and which edge is free. A
``SET_COMM`` with enable 1 is refused when the communicator's flag is set and
one of the following holds:

* a ``COMM_DISABLED`` result of the communicator is still in the block, in
  the output register included;
* the communicator's last ``COMM_DISABLED`` result was taken after the
  results that n counts, that is (t - n) mod 2\ :sup:`16` is more than
  (t - k) mod 2\ :sup:`16`;
* (t - n) mod 2\ :sup:`16` is more than 61,440.

A row forgets k once t has moved on from it by more than 61,440 (by 65,536
at the latest), and the third rule then decides.

A refused enable leaves the communicator disabled and its flag set, and
answers ``CFG_MISS``. Otherwise the enable sets the communicator's enable,
clears its flag and answers ``CFG_DONE``. The flag is read after every
earlier arrival of every communicator has been decided. A refusal leaves
after the results of every operation of the communicator accepted before it,
so firmware handles those and sends ``SET_COMM`` again with its updated
count. A ``SET_COMM`` with enable 0 always disables the communicator and
answers ``CFG_DONE``, and its count is ignored. No ``SET_COMM`` changes
either count, and only an enable that succeeds clears a flag. ``READ_COMM``
returns the ``returns`` count, which counts each exception when it is
decided.

An enable with enable 1 may be sent only to a disabled communicator, with no
other ``SET_COMM`` of it outstanding, because only ``COMM_DISABLED`` sets the
flag. Returns of other communicators never refuse an enable while
firmware's count lags by 61,440 results or fewer (57.8 us at one result a
cycle). An arrival of the communicator accepted up to 8 edges before the
``SET_COMM`` is returned before the ``SET_COMM`` decides, and its result
cannot have reached firmware, so the enable of a communicator whose arrivals
come every 8 cycles or more often is refused every time. A wrong enable needs 65,536 ``COMM_DISABLED``
results taken between firmware's count and the decision, at least 61.7 us at
one result a cycle.

Firmware can take a UMQ message out with ``REMOVE_ENTRY`` (which also
lowers the unexpected count) and a receive out with ``REMOVE_ENTRY`` or
``REMOVE_SHADOW`` (which clears the pending flag when it removes the last
wildcard of the communicator). ``REMOVE_ENTRY`` walks the bucket of the given
key and unlinks the entry whose index and bank are given, and answers
``CFG_MISS`` when the chain does not hold it. A removal of an entry or
wildcard of a communicator that an exception has handed to firmware finds
it, once firmware has seen its append result and no result that took it out.
No operation of a disabled communicator is matched in hardware, and every
result that took an entry of the communicator out leaves ahead of that
exception (section `Order`_).

Throughput and latency
======================

Each pipe accepts at most one operation every two cycles and sustains that
rate while matches lie within two entries of the bucket head and no bank
conflict, order wait or backpressure intervenes. On which edges each ready
output is high is free. A bank conflict arises when the operations of both
pipes need one entry store more than once a cycle on average. A head match
needs one read of its store. A match at the second entry needs two reads,
the head and the second entry. The head word read is kept in the entry write
buffer, so the head that the match rewrites needs one write-back and no
further read. Matches at the second entries of different buckets of one
bank, back to back, are a bank conflict and slow the pipe. With
``res_ready`` high, an arrival that matches at its bucket's head with no port
conflict and no bank conflict in the block is accepted on edge 0 and its
result is accepted on edge 9 at the latest.

The rate is not yet sustained for matches at the second entries of many
buckets when the entries were queued long before (receives posted ahead
behind older receives that stay, or the mirror in the UMQ). Each message
then costs its queue three write-backs (the new entry, the old tail that
the append links and the head that the match relinks) and one or two
fetches, and the pipes lose acceptances to write room and order waits.

The rates of this traffic are given for the rate windows of the testbench's
workload run, which run after its other phases and are built as follows.

1. Buckets. The windows draw their buckets from one generator, a 32-bit
   xorshift (shifts 13, 17 and 5) seeded with 14 at the start of the run,
   each draw taken modulo the number of values. They run in this order:
   buckets of two in the PRQ and the UMQ, the PRQ in one bank and in the
   uniform draw, the UMQ in the same two, and buckets of three in the PRQ
   and the UMQ. For each bucket the bank is drawn first and then the bucket
   index, which is drawn again while it is 10, 20, 30, 31 or 40 to 55 (the
   buckets of the other phases) or already drawn in that bank. In the
   windows over all four banks the bank is drawn again while it equals the
   previous bucket's, and in the uniform draw it is taken as drawn. The
   one-bank windows draw no bank and use bank 2.
2. Older entries. The queueing pipe (posts for the PRQ, arrivals for the UMQ)
   queues one older entry in every bucket in the order drawn, for buckets of
   three a second one in every bucket after that, and the block then drains
   and stays idle for 20 cycles, so that every word stands in its entry
   store.
3. Window. The queueing pipe appends one new entry to every bucket, and the
   other pipe matches in the same bucket order, taking the new entry in
   buckets of two and the second older entry in buckets of three. Each match
   is offered only once the append 15 buckets further on has been accepted
   (the last 15 once every append has), so the appends start the window
   alone and lead the matches by at least 16 buckets until they end. The
   appends are never held back. Apart from this, both pipes are offered an
   operation on every cycle that they are ready.
4. Communicator. Every operation of a window has the window's own
   communicator, and no other operation is in the block while it runs.
5. Figure. A pipe's figure is the number of cycles from its first to its
   last acceptance in the window, divided by its operations less one.

The rates of release 1.8 (run F16) over 192 buckets in all four banks are
given below, in cycles an operation.

=================================== ========= ======== ========
Traffic                             Queue     Arrivals Posts
=================================== ========= ======== ========
Second entry, buckets of two        PRQ       2.503    2.188
Second entry, buckets of two        UMQ       2.471    2.471
Second entry, buckets of three      PRQ       2.513    2.262
Second entry, buckets of three      UMQ       2.398    2.398
=================================== ========= ======== ========

The bank-conflict rates of run F16 are given below for
buckets of two, in 112 buckets of bank 2 and in 192 buckets of the uniform
draw. In one bank every access lands on one store, which serves per message
a head read, a second read, about 1.5 fetch reads and 2.9 to 3.0
write-backs, and the store then limits the rate. The testbench fails when
one of the eight windows runs slower than its figure.

=================================== ========= ======== ========
Window                              Queue     Arrivals Posts
=================================== ========= ======== ========
One bank, 112 buckets               PRQ       7.081    5.784
One bank, 112 buckets               UMQ       6.595    6.919
Uniform bank draw, 192 buckets      PRQ       2.628    2.304
Uniform bank draw, 192 buckets      UMQ       2.754    2.754
=================================== ========= ======== ========

The figures of both tables are those of these windows. They bound no other
stream of the same traffic, whose rate depends on its bucket order and lead.

A search that finds no match in the first two entries walks the rest of the
chain at one entry a cycle and holds its pipe meanwhile.

With ``res_ready`` low, the block holds at most six post-pipe results: one in
the output register, four in the post result queue and one at the end of the
post pipe. Packets accepted behind them wait in the post pipe and in its input
queue, and ``post_ready`` then stays low until ``res_ready`` rises. The number
of packets that the post pipe accepts before ``post_ready`` stays low is given
below for an idle block whose ``res_ready`` is already low, with no arrival in
the block, packets that need no walk and each packet accepted the given number
of cycles after the one before.

================ ========= ===================================================
Spacing (cycles) Accepted  Waiting behind the six results
================ ========= ===================================================
2                11        Two in the pipe, three in its input queue
4                9         One in the pipe, two in its input queue
6 or more        8         Two in its input queue
================ ========= ===================================================

The pipe stops as a whole when its last stage holds, so its operations keep
the spacing at which they were accepted. A packet accepted after the stop
stays in the input queue, and ``post_ready`` falls once two packets wait
there. Because ``post_ready`` comes from a flop, at the full rate a third
packet is taken before it falls.

Reset
=====

``rst_n`` is sampled on the rising edge. On the first edge that samples it
low, ``arr_ready``, ``post_ready`` and ``res_valid`` are cleared. A header or
packet transferred on that edge is discarded and gives no result. A result
transferred on that edge counts as delivered. All results still inside the
block are dropped. One cycle of ``rst_n`` low is a complete reset.

After ``rst_n`` returns high, the block clears every bucket word of all eight
banks (about 260 cycles) and then raises both ready outputs. The first
transfer after reset may happen on the first edge at which ready is high.

After reset every queue and the shadow list are empty, every communicator is
enabled with its pending and returned flags clear and its unexpected count
at 0, and both sequence counters, the returns count and the count of taken
returns are 0.
