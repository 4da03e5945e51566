======================================================================
Runs R1, R2, R4 and R5: second-entry rates over many buckets
======================================================================

Run R1 measured both pipes at matches on the second entries of many
buckets, on the RTL of release 1.3 (f686a16) with the bench of 0a1b66f.
The figures come from the workload run of ``make bench THREADS=3`` and are
the same in sign-off's bench check (``signoff run signoff/tag_matcher.toml
--only bench``), whose 15 items passed.

1. Windows
==========

Each window draws its buckets and first queues one older entry in every
bucket, a receive in the PRQ or an unexpected message in the UMQ. The block
then drains and idles for 20 cycles, so that every word stands in its entry
store. In the window one stream queues a new entry behind the older one in
each bucket, and the other stream takes the new entries at the second entry,
in the same order of buckets. An operation of the second stream is offered
once the operation 15 places further on in the first stream has been
accepted, so the lead is at least 16 operations (32 committed words), while
the entry write buffer holds 10. Apart from this, both pipes are offered an
operation in every cycle that they are ready. The older entries are taken at
the head after the window, and each window has a communicator of its own.

In the UMQ windows the post pipe would close up on the arrivals, so the lead
held it in 68 of the 666 cycles in which both streams of window 14 ran (63
of 1,006 in window 17, 80 of 776 in window 18). In the PRQ windows it held
the arrival pipe in 2 cycles at most. An earlier version of window 14,
without this hold and with another draw, read 2.817 and 2.660 while its lead
fell to 2 operations, so that its words merged in the buffer.

The windows of the workload run are listed below.

====== ===== ======== ==========================================
Window Queue Buckets  Banks
====== ===== ======== ==========================================
13     PRQ   192      all four, never one bank twice in a row
14     UMQ   192      all four, never one bank twice in a row
15     PRQ   112      bank 2 alone
16     PRQ   192      uniform draw
17     UMQ   112      bank 2 alone
18     UMQ   192      uniform draw
====== ===== ======== ==========================================

A one-bank window holds 112 buckets, because both entries of each bucket and
the 17 entries that earlier phases leave in bank 2 must fit in its 256. The
buckets of earlier phases are never drawn. The draw uses the bench's own
generator from seed 14 rather than ``$urandom``, so a simulator's seed does
not move it, and the run repeats bit for bit.

2. Figures
==========

Windows 13 and 14 print the four figure lines below, each with a goal of at
most 2.0 cycles an operation in the sign-off configuration. The bench holds
windows 15 to 18 to R1's figures, with no tolerance beyond their rounding to
three decimals. A stated figure lowered by 0.001 was seen to fail the run.

========================================== ========== ========
Window and figure line                     Arrivals   Posts
========================================== ========== ========
13 ``prq_second_*_cycles_per_op``          3.728      3.372
14 ``umq_second_*_cycles_per_op``          3.654      3.717
15 PRQ, one bank                           10.054     8.360
16 PRQ, uniform draw                       4.031      3.634
17 UMQ, one bank                           9.568      10.018
18 UMQ, uniform draw                       4.230      4.314
========================================== ========== ========

Windows 1 to 12 and the lines ``arrival_cycles_per_op`` and
``post_cycles_per_op`` read 2.000 as before. The workload run now takes
15,322 cycles (5,410 before) and runs in 0.64 s in sign-off's build of the
bench (0.25 s before) and in 2.0 s under ``make bench`` (1.9 s before).
On F11's final netlist, built as sign-off's gate simulation builds it, the
run gave the same figures from three random starts and from all ones, in
10.7 to 11.6 s (3.6 to 6.8 s before).

3. What limits the rate
=======================

The counts come from the workload run built with ``tb/buffer_trace.sv``
beside the bench files, in the way that ``make sram_duty`` adds its
counters, and from ``tb/window_counts.py`` on its log. Each window's count
runs from its first acceptance to its last, and a message is a removal in
that span. The table gives the counts per message of windows 13 and 14.

======================================== ======= =======
Per message                              PRQ 13  UMQ 14
======================================== ======= =======
Write-backs                              3.02    2.99
Fetch reads                              3.39    3.35
Fetch reads of the word fetched before   1.41    1.42
Cycles with a fetch refused its store    0.50    0.53
Head reads refused                       0.29    0.56
Second reads refused                     0.15    0.23
Cycles with write room low               0.70    1.04
======================================== ======= =======

The buffer writes back three words for each message, as expected: the new
entry, the old tail once the post links it, and the head once the arrival
relinks it. At 0.76 write-backs a cycle in both windows, the write-back bus
is not yet the limit. The fetch is. Each message needs two fetches, one for
the old tail and one for the head, because neither word is in the buffer
after the lead. The fetch port reads 3.39 words a message, however, and 1.41
of them read again the word fetched in the cycle before. ``fetch_select``
picks the lowest dirty slot that is not yet complete, and a slot becomes
complete only at the end of its fetch's data cycle, so a fetch that wins its
store is issued again in that data cycle. With the cycles in which a fetch
gives way to a head or second read, the fetch port is busy in 98% of the
cycles of both windows. Linked words wait in the buffer for
their fetch, the buffer runs short of room (132 and 196 cycles), and both
pipes hold before DECIDE (section Stalls, item 7). Both streams of a window
share one communicator, so a pipe held for room also holds the other through
the order wait (150 and 111 cycles of the arrival and post pipes at DECIDE
in window 13, against 37 and 100 for room).

A scratch copy of the RTL, not committed, in which the fetch skips the slot
that it picked in the cycle before, ran windows 13 and 14 at 3.372 and 2.995,
and at 3.110 and 3.141. It read 2.01 fetches a message and kept the
write-back bus busy in 84% and 90% of the cycles. Without the repeated
fetch, the single write-back bus with three write-backs a message becomes
the limit, near the 3.0 cycles an operation that this traffic needs of it.

In the one-bank windows every access lands on the entry store of bank 2. Per
message it serves a head read, a second read, 3.84 (PRQ) or 3.98 (UMQ) fetch
reads, of which 1.87 or 1.99 are repeats, and 2.92 or 2.95 write-backs,
8.8 or 9.0 accesses in all. The store is busy in 81% of the cycles, write
room is low in 66% and 70% of them, and a head read is refused 2.14 and 3.10
times a message. The uniform draws run between the two cases, with the
counts per message of windows 13 and 14, and with more refused head reads
(0.49 and 0.90 a message) from runs of operations in one bank.

4. Three-entry buckets (run R2)
===============================

In windows 13 and 14 the matched entry is always its bucket's tail. Windows
19 (PRQ) and 20 (UMQ) match at the second entry of three-entry buckets
instead, so the removal relinks the head to the entry behind. Before the
window each bucket gets its older entry and then the entry that the window
matches, both written back. In the window the leading stream queues a third
entry behind the second, and the other stream takes the second. The draw,
the bank order, the lead of 16 operations and the offer on every ready
cycle are those of windows 13 and 14, on 192 further buckets, and the
communicators are 17 and 18. The older and the third entries are taken at
the head after the window.

Run R2 ran the bench of fe0112e on the RTL of release 1.3 (f686a16). The
first 18 windows printed what they printed in R1, and the new figure lines
are given below, each with a goal of at most 2.0.

=============================================== ========== ========
Window and figure line                          Arrivals   Posts
=============================================== ========== ========
19 ``prq_middle_*_cycles_per_op``               3.864      3.497
20 ``umq_middle_*_cycles_per_op``               3.791      3.832
=============================================== ========== ========

Each message again costs three write-backs and two fetches, but the two
fetches now read two words, the old tail that the post links and the head
that the arrival relinks (the mirror in the UMQ). The counts of ``make
rate_trace`` per message are given below.

======================================== ======= =======
Per message                              PRQ 19  UMQ 20
======================================== ======= =======
Write-backs                              3.02    3.02
Fetch reads                              3.54    3.49
Fetch reads of the word fetched before   1.53    1.52
Cycles with a fetch refused its store    0.47    0.46
Head reads refused                       0.40    0.65
Second reads refused                     0.19    0.22
Cycles with write room low               0.78    1.13
======================================== ======= =======

The fetch port limits these windows as it limits windows 13 and 14. A rule
that writes no link into the predecessor of a removed tail removes nothing
here, because the removed entry is not the tail. A scratch copy of the RTL,
not committed, that keeps every head word read from the store as a clean
slot of the buffer, and changes nothing else, ran windows 19 and 20 at
3.675 and 3.277, and at 3.466 and 3.508. With the repeated fetch and the
single write-back bus in place, the kept word alone does not reach 2.0.

The workload run now takes 20,132 cycles (15,322 in R1). Its times are
given with the bench runs in the record of the head-read cases (run R3).

5. The entry write path of release 1.4 (run R4)
===============================================

The RTL of f9c2b7a changes the entry write path at the two causes found
above (section 3). The fetch never picks a slot whose fetch or completing
read is in its data cycle, and it prefers a bank that no planned head,
second or walk read holds. Each channel of the buffer has its own
write-back bus, and a head word read from the store is kept in the buffer,
so that the relink of a second-entry match needs no fetch. The
specification describes the buffer in its section "Entry write buffer".
Run R4 ran the bench of 570477c on that RTL with ``make bench THREADS=8``
(12 runs passed in 36 s) and ``make rate_trace THREADS=4``.

The figure lines of the rate windows are given below against R1 and R2,
which ran on the RTL of release 1.3.

========================================== =============== ===============
Window and figure line                     R4 arr. / post  1.3 arr. / post
========================================== =============== ===============
13 ``prq_second_*_cycles_per_op``          2.576 / 2.188   3.728 / 3.372
14 ``umq_second_*_cycles_per_op``          2.471 / 2.471   3.654 / 3.717
15 PRQ, one bank                           7.171 / 5.946   10.054 / 8.360
16 PRQ, uniform draw                       2.754 / 2.408   4.031 / 3.634
17 UMQ, one bank                           6.595 / 6.919   9.568 / 10.018
18 UMQ, uniform draw                       2.754 / 2.754   4.230 / 4.314
19 ``prq_middle_*_cycles_per_op``          2.618 / 2.377   3.864 / 3.497
20 ``umq_middle_*_cycles_per_op``          2.398 / 2.398   3.791 / 3.832
========================================== =============== ===============

Windows 1 to 12, ``arrival_cycles_per_op`` and ``post_cycles_per_op`` read
2.000 as before, and the latency run reads 9 cycles. The bench now holds
windows 15 to 18 at R4's figures (570477c), so a slower write path fails
the workload run.

The counts of ``make rate_trace`` per message are given below.

======================================== ======= ======= ======= =======
Per message                              PRQ 13  UMQ 14  PRQ 19  UMQ 20
======================================== ======= ======= ======= =======
Write-backs                              3.04    3.04    3.04    3.04
Fetch reads                              1.16    1.33    1.29    1.31
Fetch reads of the word fetched before   0.00    0.00    0.00    0.00
Cycles with a fetch refused its store    0.68    0.76    0.78    0.80
Head reads refused                       0.05    0.17    0.14    0.18
Cycles with write room low               0.10    0.26    0.23    0.25
Arrival cycles at DECIDE, order wait     0.25    0.09    0.19    0.03
Arrival cycles at DECIDE, write room     0.04    0.16    0.03    0.17
Post cycles at DECIDE, order wait        0.07    0.09    0.10    0.06
Post cycles at DECIDE, write room        0.06    0.06    0.18    0.06
======================================== ======= ======= ======= =======

The fetch now reads 1.2 to 1.3 words a message, near the one that the kept
head word leaves, and no fetch repeats. The two write-back buses carry
1.09 to 1.16 write-backs a cycle between them, and write room is low 0.10
to 0.26 times a message, against 0.70 to 1.13 in R1 and R2. The write
path is therefore no longer the limit. What is left shows as cycles
held at DECIDE. Both streams of a window share one communicator, so every
arrival interacts with every older post and waits for it to decide (order
wait). After a stall for write room or a port, the post skid stays one
packet header beyond its lag, so that arrivals wait for older posts at
DECIDE and lose about two acceptances in every 14 cycles. In window 13 the
arrivals waited 47 cycles for order, against 8 for write room.

Run R5 traced the same workload run on 570477c with a scratch copy of
``tb/buffer_trace.sv``, not committed, that also records each stage's hold
and valid bits, the skid counts and the cause of each order wait. A
scratch script matched the operations in order and charged each acceptance
slot lost while a header was offered to the nearest hold in the five cycles
before it. The goal of 2.0 allows no lost slot, so every count below is a
miss.

====== ======== ============ =========== ====================== ============
Window Pipe     Lost slots   Write room  Order wait, same comm. Bucket cache
====== ======== ============ =========== ====================== ============
13     Arrival  55 (0.29)    12          39                     4
13     Post     18 (0.09)    13          5                      0
14     Arrival  45 (0.23)    32          13                     0
14     Post     4            4           0                      0
19     Arrival  59 (0.31)    32          21                     6
19     Post     36 (0.19)    24          10                     2
20     Arrival  38 (0.20)    34          2                      2
20     Post     8            8           0                      0
====== ======== ============ =========== ====================== ============

Port conflicts at HEAD and BUCKET cost no slot. The order waits come from
the post skid. Its lag of one header and depth of three let a post enter
HASH two cycles late without ``post_ready`` falling, and in window 13, 108
of 192 posts did so after a write-room stall. An arrival must decide after
the post accepted just before it, so each younger arrival of the same
communicator then waits at DECIDE for that post, although their buckets
differ, until a post slot is lost. A change that leaves the post skid no
header beyond its lag would trade those waits for one post slot. A rule
that lets operations of one communicator in different buckets pass each
other is not safe, because an older operation can still end as an
exception that disables the communicator. Write-room holds stay the larger
share in windows 14, 19 and 20, so by these counts the skid change alone
would leave about 2.15 to 2.37 cycles an operation. Neither change was made.

6. Open items
=============

All eight figures of windows 13, 14, 19 and 20 still miss the goal of 2.0
and stand as failing goals in tb/pending, while every bench run passes.
The change of the write path is one attempt at the goal, of the three
that the goal is owed. The next one is at the post skid's recovery after a
stall and at write room, which run R5 points to. The figures of windows 15 to 18 hold only for this
RTL and are to be tightened with any RTL change that speeds them up. The
trace is not part of the bench, and ``make rate_trace`` runs it with the
workload and prints the counts of every window.
