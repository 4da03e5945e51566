=========================================================
Run R3: head reads against changes of the same entry
=========================================================

An entry write buffer that keeps each head word from its read, so that a
relink of that head needs no fetch, places a fourth kind of word next to the
creates, links and completions of release 1.3. Such a word is a clean copy
of the store. It must give way to a create, link or removal of the same
entry committed in the read's address or data cycle, it must take only a
slot that no commit of the cycle needs, and it must keep the parity error of
its read. Run R3 judged the bench's cases for these rules on the RTL of
release 1.3 (f686a16), which keeps no head word, and on scratch copies of
that RTL, none of them committed.

1. Cases
========

The cases below run in both queues. Every case starts on an empty bucket
and reads back its bucket word and both halves of each live entry. All but
the last empty the bucket again. The chains run holds the first four, the
exceptions run the last.

============================= ======================================================================
Case                          What it builds
============================= ======================================================================
Behind a relink               H, X1, X2 and R, with X1 and X2 taken at the second entry 2, 4 and 6
                              cycles apart
Against an append             H alone or an empty bucket, an append, a search 0 to 8 cycles behind
                              it that takes or misses the new entry, and a second append
Against a removal             H, X, R and S in a full bank, REMOVE_ENTRY of H, or of X so that H is
                              relinked, and a search 0 to 8 cycles behind it. The append behind
                              takes the freed entry, and the head is read back before the block goes
                              idle
Under pressure                ten buckets of three entries whose second entries are taken while ten
                              appends to old tails of the same bank run on the other pipe
Parity error, linked          a head whose reads carry a parity error, read by two searches back to
                              back, linked by an append and read again while the linked word is
                              still in the buffer
============================= ======================================================================

Both pipes accept on one phase, so a commit normally meets a head read in
the read's address cycle, and in its data cycle only where a removal's walk
or a wait has moved one of them by a cycle. The pressure case holds the
PRQ buffer at one spare slot and the UMQ buffer at none in the worst cycle,
and below three spare slots for 69 cycles in each queue.

2. Reach
========

A scratch bind beside the bench counted, on the RTL of release 1.3, each
head read served by the store whose entry a commit named in the read's
address cycle, data cycle or the cycle after. The coincidences that the
cases reach are listed below.

======================================== ============================= =============================
Case                                     PRQ                           UMQ
======================================== ============================= =============================
Behind a relink, 2 cycles                link in the cycle after       link in the cycle after
Behind a relink, 4 cycles                link in the address cycle     link in the address cycle
Against an append with a head            link in the data cycle (4)    link in the data cycle (2)
Against the removal of H                 drop in the data cycle (6),   drop in the data cycle and
                                         drop in the address cycle     create in the cycle after (4)
                                         and create in the cycle after
                                         (8)
Against the removal of X                 link in the data cycle (6, 8) link in the data cycle (4)
======================================== ============================= =============================

No case reaches a create of the read entry in its address or data cycle. A
create names a free entry, and a head read names a live one, so the two can
only meet where a removal freed the entry in between, which is the removal
case.

3. Scratch copies of the RTL
============================

Each copy of the RTL below changes one rule. The first six change the
buffer of release 1.3. The rest add a kept head word to it: a head word
read from the store, with no slot of its entry, is placed as a clean
complete slot in a free slot or in a clean one that is not recent, with the
error flag of its read, and not when a commit of the data cycle or a removal
of the address cycle names its entry. That copy passed all twelve runs of
both benches. The table gives the runs that failed with the bench before
these cases (2f26528) and with them.

================================================== ======================== ========================== ======================================
Copy of the RTL                                    Bench of 2f26528 fails   Bench with the cases fails Cases that fail
================================================== ======================== ========================== ======================================
Completed slot drops its read's error flag         none                     exceptions                 parity error, both queues
Lookup ignores the address cycle's placements      random, reset_traffic    also chains, workload      behind a relink (4, 6), both queues
Lookup ignores the address cycle's links           random, reset_traffic    also chains, workload      against a removal, UMQ
Completing read writes the store's next field      5 runs                   the same 5                 behind a relink, both queues
Room margin of one slot in place of three          exceptions, workload     also chains                under pressure, both queues
Room counts no link                                workload                 also chains                under pressure, both queues
Kept word                                          none                     none                       none
Kept word placed beside a data-cycle commit        none                     chains                     against the removal of X, both queues
Kept word placed after a removal in its address    none                     none                       none
cycle
Kept word without its read's error flag            none                     exceptions                 parity error, both queues
Kept word may replace a dirty slot                 6 runs                   the same 6                 under pressure, UMQ
Kept word may take a slot that a commit takes      5 runs                   the same 5                 under pressure, both queues
================================================== ======================== ========================== ======================================

The kept word placed beside a commit of its data cycle stands as a second
slot of the entry, and a lookup returns both words merged. Only the read
back of the relinked head right behind the removal sees that, because the
next link of the entry writes both slots alike and an idle block drops the
clean one. The kept word placed after a removal in its address cycle is a
copy of a free entry, and the create that takes the entry next takes its
slot, so this copy gave no wrong result. A kept word that the next create
or link replaces before its relink only costs a fetch, and no case can see
that in its results.

4. Run times
============

With the cases, the chains run takes 15,922 cycles (5,272 before) and the
exceptions run 18,603 (18,339). In sign-off's bench check (``--only
bench``), whose 15 items passed, the twelve runs took 0.03 to 0.97 s each,
the longest being workload (0.97 s), chains (0.60 s) and exceptions
(0.57 s). Under ``make bench THREADS=3`` each run took 0.3 to 2.3 s with
its build, and all twelve 21.7 s.
