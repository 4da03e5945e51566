=================================
Run M1: mutants and coverage
=================================

The first mutation run on eee7c56 (``signoff run --only mutants,coverage``)
passed coverage and failed the mutation bar over all modules::

   FAIL  mutants      1 of 2 items passed, 1105 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)

The seven survivors over all modules were the shadow-hit clear of an arrival in
flight, the group pick of a free bitmap, the slot age compare of the shadow
list, the clear by ``REMOVE_SHADOW``, a same-cycle bucket snoop, the stage
communicator seen by the other pipe and the second-entry forward. In control
logic 14 of 20 were caught, which just met its bar.

Fix
===

The testbench gained directed sequences, not looser checks: a churn of the
shadow list that leaves slot ages unlike slot numbers, with matching arrivals
one to four cycles behind each removal; a fill of PRQ bank 2 freed two groups
at a time and read back; every communicator row disabled, read and enabled;
parity faults found by the walks of a post and of ``REMOVE_ENTRY``; and the
random run on two buckets with many wildcards at seed 16. The figures before
and after are below.

======================= ========== ==========
Figure                  eee7c56    ebc12f0
======================= ========== ==========
Mutants, all modules    23 of 30   30 of 30
Mutants, control logic  14 of 20   16 of 20
Line coverage           passed     100%
Branch coverage         passed     99.76%
Twelve runs, Verilator  1.5 s      0.81 s
======================= ========== ==========

Four control survivors remain. The stuck-at-1 enable of an entry store only
changes the macro's pins while it is idle. The walker's ``pending`` and
``clear`` survivors and a stuck free bit of UMQ bank 0 were not caught by a
backpressure phase with long chains or by a full-bank refill, so those tests
were not kept.

=====================================
Run M2: survivors of the F6 sign-off
=====================================

The mutation check of the F6 sign-off run drew thirty mutants over all
modules and twenty in control logic and caught 28 and 18 of them. Mutant 1
(the parity fold of a completed word in the UMQ entry write buffer) and
mutant 17 survived over all modules, mutants 104 and 109 in control logic,
and mutant 6 (a line pick of the PRQ bucket cache) failed only the throughput
figure of the workload run. A prefetch key taken from the BUCKET stage
register, a hand-made mutation of ``op_stages.sv``, was reported to pass every
run.

Each mutant was run from the mutant netlist of the F6 sign-off
(``+signoff_mutant=N`` on a Verilator build of that netlist with this
testbench) and, for the new cases, also as a hand edit of a copy of the RTL
in the build folder. The builds and logs stay in the build folder.

New cases
=========

The cases added for the survivors are listed below with their run and the
failure that they gave on the bad input. Every case passes on the RTL, and
the twelve runs pass on the RTL in Verilator.

.. list-table::
   :header-rows: 1
   :widths: 22 16 22 40

   * - Case
     - Run and phase
     - Bad input
     - Failure seen
   * - Links to an old UMQ tail completed in each slot of the entry write
       buffer, 12 rounds with 0 to 11 arrivals to another bank ahead
     - ``test=config``, after the appends behind written-back tails
     - Mutant 1, and the same fold forced in slot 9 of a copy
     - ``READ_ENTRY`` of the linked word returns the wrong parity bit, then
       the posts that match it from the store end as ``PARITY``
   * - PRQ bucket cache filled in a set order, arrivals changing three of the
       busy bank's words and a post the fourth while reads of that bank's table
       hold its deferred writes, then an arrival taking a receive of a bucket
       outside the cache (banks 1 and 3)
     - ``test=chains``, last phase
     - Mutant 6, and a copy whose arrival-side line pick adds line 7 to
       line 3
     - ``READ_BUCKET`` of the eighth bucket returns its word from before the
       post, and the arrivals that empty it then miss
   * - Leader and follower of one pipe two cycles apart, the follower's key
       reversing the leader's head or second-entry compare, both pipes,
       from the store and from the write buffer (16 variants)
     - ``test=chains``, after the second-entry streams
     - Prefetch key always ``stage[BUCKET].key``, in both pipes, in the
       arrival pipe alone and in the post pipe alone
     - The second-entry variants of the mutated pipe match the wrong
       receive or message or queue the leader (12, 6 and 6 errors)

The first case catches mutant 1 only where the completed word lands in slot 9
(the mutant is in one slot's copy of the fold) and the old tail's stored next
field has even parity. The earlier appends behind written-back tails completed
their links in slots 0 and 1 only. The second case catches mutant 6 only when
the arrival's new word takes line 3 while line 7 holds a changed word of
another bucket. Without the held writes the busy bank cleans its lines within
a few cycles and the wrong pick only duplicates a clean line, which cost the
workload run a little throughput (2.006 cycles per arrival) and nothing else.

The prefetch key mutation did not pass every run here. Before the new case
it failed eight of the twelve runs, first in the workload run's second-entry
phase, because the follower that sits in BUCKET when the leader's second word
arrives has another key there. The new case states that situation directly at
the ports, from the two-cycle spacing that the interface gives each pipe, so
it does not depend on where the key comes from inside. Its head-word variants
pass on this mutation: while an operation's head word arrives, the BUCKET
register still holds a copy of that operation, so they only guard a retimed
key register.

Sign-off figures
================

``signoff run --only bench,coverage,mutants -j 3`` on commit b4f8ae4 (two
header comments of the testbench were reworded during the run) passed
all three checks (bench 15 of 15 items, coverage 3 of 3, mutants 2 of 2, the
mutant check in 937 s). It drew the same mutants as the F6 run::

   PASS  mutants      2 of 2 items passed, 937 s
           note: survivor 17 (all): rtl/result_queue.sv:56: ... room_next
           note: survivor 104 (control): rtl/entry_ram.sv:18: ... macro_enable stuck at 1
           note: survivor 109 (control): rtl/free_bitmap.sv:111: ... free_index

It lists mutant 1 as caught by ``test=config`` and mutant 6 by
``test=workload``, the first of its runs to fail; the chains run fails on
mutant 6 as well. The figures before and after are below. The twelve runs
also pass in the simulator (``make bench``, 14 s on three threads).

============================= ============== ==============
Figure                        F6 sign-off    b4f8ae4
============================= ============== ==============
Mutants, all modules          28 of 30       29 of 30
Mutants, control logic        18 of 20       18 of 20
Line coverage                 100%           100%
Branch coverage               99.77%         99.77%
Twelve runs, RTL (sign-off)   5.91 s         5.88 s
============================= ============== ==============

The testbench changes of the new cases did not move the figures of the
workload and latency runs (2.0 cycles per operation in each pipe, head-match
latency 9).

Mutants that change nothing at the ports
========================================

Mutants 17, 104 and 109 survive the new testbench too, as netlist mutants
and as hand edits of a copy of the RTL (all twelve runs pass on each). The
reasons, from the RTL, are below.

Mutant 17
---------

The mutant sets ``push`` to 1 in ``room_next = count + push < DEPTH`` of the
post result queue (depth 4). It changes ``room_next`` only when ``count`` is 3
and nothing is pushed: the RTL gives room, the mutant none. ``room_next`` is
registered into ``post_room_ready`` of the result stage, which also drops for
a cycle whenever an arrival result may wait at COMMIT, so the post pipe
already takes a low ``post_ready`` in any cycle. It then holds its result at
COMMIT and its operation at DECIDE, pushes the result a cycle later and loses
or reorders nothing. The mutant therefore delays post-pipe results, post-pipe
decisions and ``post_ready`` by a cycle after a cycle with three results
waiting, which needs results to wait for the output register.

Such a delay stays within what the interface leaves free. The interleaving of
the two result streams is free, and each stream keeps its order. A post
result that leaves later cannot pass an older arrival's result, and an
arrival exception still waits for the post results counted when it reached
COMMIT, which include a held one. Entry indices and the ``BANK_FULL`` and
``SHADOW_FULL`` judgments may follow the changed timing, and *Message tag
matcher: interface*, section Free order, leaves them free. The throughput
bound holds only while no backpressure intervenes, and three waiting post
results are backpressure. The head-match
latency bound is not touched unless an arrival waits for a held post through
the order wait, which is outside the case that the bound covers. No
deadlock arises, because the queue still pops whenever ``res_ready`` is high
and room returns once ``count`` falls below 3.

Mutant 104
----------

The mutant ties the chip enable of PRQ bank 1's entry store high. The
macro's write enable is ``~entry_read``, so in every cycle with neither a
read nor a pending write the macro now writes ``pending_data`` to
``pending_address`` of the bank's write register, where the RTL leaves it
idle. The register loads address and data only when a write enters it, which
needs ``pending`` low, and ``pending`` falls only when that write reaches the
macro. From the first write on, every cycle with ``pending`` low therefore
finds the macro already holding ``pending_data`` at ``pending_address``, and
the extra write changes nothing. The read data after an idle cycle is unknown
in the macro model either way, and no logic samples it then.

Only two cases hold other values in the register. After power-on it holds
whatever its flops start with, and after a reset it may hold a write that the
reset dropped. The mutant then writes that word into an entry, but every
queue is empty after a reset, and an entry is read only once an append has
written it again through the register (a read of an entry that is still in
the write buffer is served from the buffer). The word of a free entry that
``READ_ENTRY`` returns is not defined by the interface, and the testbench does
not check it. With ``scan_en`` low in functional mode, the dropped
``~scan_en`` term makes no difference.

Mutant 109
----------

The mutant makes the pick register of UMQ bank 0's free bitmap load
``free_entry`` into ``free_index`` in every cycle in which no allocation
keeps a valid pick, instead of only when an entry is freed. ``free_valid``
is not touched: it still falls when no entry is left and rises only through
a release, which loads ``free_entry`` in the RTL as well. So the mutant
changes ``free_index`` only while ``free_valid`` is low, and the index is
read only while it is high:

* the append index of the pipes is ``free_index`` only when ``free_valid`` is
  high, and otherwise the entry that the other pipe releases in that cycle;
* an allocation clears bit ``free_index`` of the bitmap and steers the search
  on the bitmap without that bit, and an allocation comes only with
  ``free_valid`` high. UMQ entries are allocated by arrivals alone, which
  decide two cycles apart at the least, so a pick that was valid at the
  decision is still valid at the commit a cycle later, and an append that
  took the entry released in its decision cycle commits when that release
  has made the pick valid;
* with ``free_valid`` low the bitmap is empty, so masking bit ``free_index``
  out of the search changes nothing.

By induction from reset, where both registers are set alike, the bitmap,
``free_valid`` and every value of ``free_index`` that is read are the same as
in the RTL.


==================================================
Run M3: second-entry matches and the write buffer
==================================================

Ten arrivals back to back, each matching the second entry of its own bucket
of PRQ bank 0 (twenty receives posted ahead, two a bucket), stopped the block
at 474a282. Each match rewrites a head that only the entry store holds, so
its link waits in the entry write buffer until a fetch completes the word.
Once the buffer lacked room, the held arrival's second read still won bank
0's store in the arbitration, without reading it because the pipes were
waiting for room, and the fetch behind it never ran. Eight results came out
and no transfer followed. Posts matching the second entry of ten UMQ buckets
of one bank stopped the same way. Commit 2d8cb82 lets the fetch take the
port while the pipes wait for room.

Three survivors of the release 1.1 sign-off lie in the same second-read
logic: a UMQ second read after a head match that needs none
(mutant 0), a UMQ second grant stuck at 0, so that the post pipe never gets
its second word and walks (mutant 92), and a relink of the arrival pipe's
second read taken from any link of the bank (mutant 1). Each was made by
hand in a copy of the RTL of 2d8cb82, and the queue controller of 474a282
in another copy. The builds and logs stay in the build folder.

New cases
=========

The cases are listed below with the run and phase that hold them, what they
assert and the failure that they gave on the bad input. Every case passes on
2d8cb82, and no case enters the windows of the three figure lines.

.. list-table::
   :header-rows: 1
   :widths: 24 14 26 36

   * - Case
     - Run and phase
     - Asserts
     - Failure seen
   * - Ten searches back to back, each matching the second entry of its own
       bucket of one bank, in the PRQ and the UMQ, with two and with three
       entries a bucket
     - ``test=chains``, last phase
     - Every result as the scoreboard checks it, the rewritten heads and
       their bucket words read back, and no result missing 1,000 cycles
       after the searches. The rate is not asserted
     - Queue controller of 474a282: ``second-entry matches in 10 buckets of
       PRQ bank 0, 2 entries each: 2 operations without a result and 0
       waiting after 1000 cycles``. Each of the other three variants, run
       alone, stops in the same way
   * - Posts matching the second entry behind a UMQ head that no post
       takes, 100 messages queued eight ahead, each bank in turn
     - ``test=workload``, phases 5 to 8
     - At most 2.0 cycles per operation in both pipes in each phase
     - Mutant 92: ``post pipe took 4.606 cycles per operation with
       second-entry posts behind a waiting head of UMQ bank 0, limit 2.0``
       (5.400 per arrival), in all four phases
   * - Posts taking the UMQ head while arrivals append to the same bucket
       sixteen messages ahead, 100 each, each bank in turn
     - ``test=workload``, phases 9 to 12
     - At most 2.0 cycles per operation in both pipes in each phase
     - Mutant 0 in bank 1's compare: ``post pipe took 2.747 cycles per
       operation with posts at the head of UMQ bank 1 behind queued
       messages, limit 2.0`` (3.051 per arrival)
   * - A post held in HASH behind a UMQ walk of 3, 5 or 7 entries costs an
       arrival one cycle of port conflict, that arrival and the next, four
       cycles later, match second entries in two buckets of bank 1, and four
       head matches in bank 2 follow back to back
     - ``test=latency``, after the head-match figure
     - Each head match answered within 9 edges, and scenario checks of the
       one-cycle conflict and the four-cycle distance
     - Mutant 1: ``head match 0 behind a relink in bank 1 (walk 3) took 12
       edges, limit 9``, twelve errors

The phases of the workload run mirror its first two phases with the UMQ as
the searched queue. Their traffic is the one that *Message tag matcher:
specification*, section Port budget, counts at two accesses every two cycles
on one macro, and every match lies at the head or the second entry, so the
rate of one operation every two cycles applies. The lead of sixteen matters.
In a sweep of the lead with mutant 0 made in every bank, on the earlier form
of the phase (150 operations in bank 3), the post pipe took 2.000 cycles
per operation with a lead of 4, 2.027 with 8, 4.067 with 12, 3.248 with 16
and 3.034 with 24. With a short lead the heads are still in the entry write
buffer, so the needless read does not reach the store. In a first run of
the sign-off command below, on f4a1a94, that form let mutant 0 survive,
because the drawn mutant sits in the compare of bank 1 only. Both mirrored
phases therefore play every bank.

The ten-bucket case is a bank conflict, and it asserts only that the block
finishes with the right results. Run alone on 2d8cb82, its PRQ variant with
two entries answered its slowest arrival after 29 edges.

Mutant 1 changes only the address of a second read, and only in a cycle in
which the arrival pipe's own relink of bank B commits while a younger
arrival of bank B with a head miss is in HEAD. The younger arrival then
reads the entry that the relink points to, finds it is not the successor of
its head and walks from the true second entry. The result is the same,
a few cycles later. Arrivals of one pipe stay two stages apart unless an
older one stalls or walks while the younger is still outside the pipe, so
the case needs a stall ahead of the pair. It takes the one-cycle port conflict of
*Message tag matcher: specification*, section Stalls, item 1, which ends
before the younger arrival is accepted. The bound is the interface's
head-match latency: the four head matches use bank 2 alone with
``res_ready`` high, and once they are accepted no operation ahead of them
meets a stall that the specification lists, because the younger arrival
matches its second entry. The mutant's walk is not such a stall, and it
delays every head match behind it by three cycles.

Sign-off figures
================

``signoff run signoff/tag_matcher.toml --only
lock,design,bench,coverage,mutants -j 3 --out build/signoff/e3`` on
e4f3564 passed all five checks (bench in 265 s, coverage in 270 s, mutants
in 818 s). It drew the same mutants as the release run of release 1.1 (F9,
``--release`` on the build of 18ceaf6), whose verdicts are the first column
below. The check names the first run that fails. On mutant 92 that is the
latency run, whose relink case does not reach its conflict because the
mutant changes the walking post's timing, and the workload run fails as
well (``post pipe took 4.606 cycles per operation with second-entry posts
behind a waiting head of UMQ bank 0``). Mutant 0 fails the workload run with
the line quoted above for its bank 1 copy.

====== ======= ================================= ============== ===========================
Mutant Draw    Place                             F9             e4f3564
====== ======= ================================= ============== ===========================
0      all     ``queue_controller.sv``, UMQ      survived       caught, ``test=workload``
               second request
1      all     ``op_stages.sv``, arrival pipe's  survived       caught, ``test=latency``
               ``head_link``
17     all     ``result_queue.sv``, post result  survived       survived
               queue room
92     control ``queue_controller.sv``, UMQ      survived       caught, ``test=latency``
               second grant
106    control ``entry_ram.sv``, PRQ bank 1      survived       survived
               store enable
====== ======= ================================= ============== ===========================

The totals and the other figures follow.

============================= ============== ==============
Figure                        F9             e4f3564
============================= ============== ==============
Mutants, all modules          27 of 30       29 of 30
Mutants, control logic        18 of 20       19 of 20
Line coverage                 100%           100%
Branch coverage               99.78%         99.78%
Twelve runs, RTL (sign-off)   6.90 s         5.86 s
============================= ============== ==============

The twelve runs also pass in the simulator on 2d8cb82, and a Verilator
build of the testbench ran them one after another in 5.6 s and 8.5 s on two
passes, well under the 40 s allowed. The figure lines are unchanged: 2.000 cycles per arrival and per post, and a
head-match latency of 9.

Mutants 17 and 106 survive, as in Run M2, where mutant 17 has its own
argument and mutant 106 is the store enable argued there as mutant 104.
The workload run now carries the UMQ phases, so the activity that gives the
power figure changes at the next whole sign-off. The relink case rests on
timing that its scenario checks hold, and they fail if a later RTL moves the
conflict or the distance, and the mirrored phases hold the post pipe's
second read but leave its relink (the post pipe's copy of ``head_link``)
without a case, because the interface bounds the latency of arrivals only.

======================================
Run M4: mutants of the gated registers
======================================

Commit 9f83bec puts 7,308 more registers behind clock gates (specification,
section Clock gating), which moves the draw. ``signoff run
signoff/tag_matcher.toml --only coverage,mutants -j 3 --out
build/signoff/h1_mutants`` on that commit passed both checks with the
locked testbench (coverage in 292 s, mutants in 782 s)::

   PASS  coverage     3 of 3 items passed, 292 s
   PASS  mutants      2 of 2 items passed, 782 s
         note: survivor 9 (all): rtl/comm_state.sv:93: 'post_return_write && post_write_comm == 7'(comm)' inverted, in the logic of u_comm_state.returned
         note: survivor 16 (all): rtl/result_queue.sv:56: u_result_stage.u_post_queue.push stuck at 1 ...
         note: survivor 107 (control): rtl/op_stages.sv:786: u_post_pipe.u_stages.fixed_load[1] stuck at 1
         note: survivor 108 (control): rtl/entry_ram.sv:18: u_prq.g_bank[1].u_bank.u_entry_ram.macro_enable stuck at 1

The figures against those of Run M3 follow.

============================= ============== ==============
Figure                        e4f3564        9f83bec
============================= ============== ==============
Mutants, all modules          29 of 30       28 of 30
Mutants, control logic        19 of 20       18 of 20
Line coverage                 100%           100%
Branch coverage               99.78%         99.78%
============================= ============== ==============

Mutants 16 and 108 are mutants 17 and 106 of Run M3 under new numbers.
Mutants 9 and 107 are new, and the testbench is locked, so each is argued
here and no test was added.

Mutant 9
========

The mutant inverts the post write of the returned flag of communicator 33
(the compare with ``7'h21``). The flag then takes the post pipe's return
value whenever its clock gate opens and no post writes communicator 33. The
gate opens only in reset and on a returned-flag write of any communicator,
and the return value is then that of the post pipe's commit register, which
is 1 for every operation but ``SET_COMM``. A
wrong flag of communicator 33 therefore needs an exception or a
``SET_COMM`` on another communicator while that value is 1, followed by a
``READ_COMM`` or a ``SET_COMM`` enable of communicator 33 before its own
flag is written again. No run of the testbench has that order. Before the
gate the mutant copied the return value into the flag on every cycle. A
case that disables communicator 33 by an arrival exception on another
communicator's heels and then reads its row would catch it, once the
testbench may change.

Mutant 107
==========

The mutant opens the post pipe's BUCKET gate of the fixed part on every
cycle, so BUCKET loads the HASH fixed part even while it is held. This
changes no output. An operation reaches BUCKET only from HASH, and no new
operation can enter HASH in the cycle it leaves, because HASH is still
taken, nor while it is held in BUCKET, because every BUCKET hold is also a
HASH hold. HASH therefore keeps the fixed part of the operation in BUCKET for
as long as BUCKET holds it, and the extra loads write the same value. With
BUCKET empty only fields of an empty stage change, and the prefetch key that
they drive is compared only for a stage whose word arrives. The proof that
replaces such a mutant did not finish on this design within its time.

Run M5: mutants of the release 1.3 RTL
======================================

The SRAM clock gates and their assertions (commit 0901dd5) move the draw
once more. Sign-off's ``mutants`` check on run L25's build, which holds the
register and SRAM gating together, passed at 28 of 30 and 18 of 20, with
these survivors::

   PASS  mutants      2 of 2 items passed, 3106 s
         note: survivor 9 (all): rtl/comm_state.sv:93: 'post_return_write && post_write_comm == 7'(comm)' inverted, in the logic of u_comm_state.returned
         note: survivor 16 (all): rtl/result_queue.sv:56: u_result_stage.u_post_queue.push stuck at 1 in 'count + (POINTER_WIDTH+1)'(push)', in the logic of u_result_stage.u_post_queue.room_next
         note: survivor 108 (control): rtl/op_stages.sv:795: u_post_pipe.u_stages.fixed_load[1] stuck at 1
         note: survivor 109 (control): rtl/entry_ram.sv:19: u_prq.g_bank[1].u_bank.u_entry_ram.macro_enable stuck at 1

These are the four survivors of Run M4 under new numbers. Mutant 108 is
Run M4's mutant 107, and mutant 109 is Run M4's mutant 108 and Run M3's
mutant 106, so their arguments above stand. Sign-off mutates a netlist
written from the RTL, which keeps none of its assertions, and the bank's
enable assertion reads the bank's own enable ahead of the wrapper, so no
assertion acts on mutant 109 either. Coverage stays at 100% of lines and
99.78% of branches.

=========================================================
Run M6: cases for mutants 9 and 16 and the post relink
=========================================================

With the testbench open for release 1.4, the two survivors of Run M5 that
change what the ports show get cases of their own, and the post pipe's
relink, which Run M3 left without a case, gets one too. Each mutant was run
first as a hand edit of a copy of the RTL in the build folder and then from
the mutant netlist of release 1.3's sign-off (``+signoff_mutant=N`` on a
Verilator build of that netlist with this testbench). The builds and logs
stay in the build folder. The RTL is that of release 1.3 (f686a16), and the
testbench that of 79e1772.

Mutant 9
========

Sign-off's list gives the mutant as ``rtl/comm_state.sv:93:
'post_return_write && post_write_comm == 7'(comm)' inverted, in the logic of
u_comm_state.returned``, drawn for communicator 33. Whenever the flags'
shared gate opens, flag 33 takes the post pipe's return value on a flag
write of any other communicator and keeps its own value on a ``SET_COMM`` of
communicator 33. That value comes from the post pipe's commit register, and
it is 0 behind a ``SET_COMM`` and 1 behind every other packet.

The config run now ends with a case for every eighth communicator from 1 to
121. The two neighbours of the communicator are disabled, and one of them
is returned by an arrival right behind a post of another communicator and
the other by a ``POST``. The communicator itself is then returned right
behind its own disable and again behind a read, and both neighbours' enables
are refused before its own enable is refused once and taken. The nine rows
around it are read after each step, so every row is read while flags of
other communicators change. On the mutant the run fails at the first read of
row 33, after communicator 32's arrival exception::

   ERROR run config seed 1 cycle 6285: READ_COMM packet 30000000000000000000000000000021
     accepted at cycle 6275: expected CFG_DATA 000000000000000000010009 ...,
     got CFG_DATA 000000000000000000030009 ..., differing bits 000000000000000000020000

Later reads find the flag cleared by a neighbour's refusal, and the
enable that should be refused is taken (``CFG_DONE`` where ``CFG_MISS`` is
expected), six errors in all. The same inversion made by hand for
communicators 0, 5 and 124 fails the run as well.

Mutant 16
=========

The mutant makes the post result queue report itself full one result
early. Run M2 argued that the delay stayed within what the interface left
free. *Message tag matcher: interface*, section Throughput and latency, now
states how many post-pipe packets the block takes with ``res_ready`` low
before ``post_ready`` stays low. Six results are held (the output register,
four in the post result queue and one at the end of the pipe), and the
packets behind them wait in the pipe and its input queue. The number
therefore depends on the spacing, as follows.

================ ======== ========
Spacing (cycles) RTL      Mutant
================ ======== ========
2                11       10
4                9        8
6                8        7
12               8        7
================ ======== ========

The backpressure run now offers packets at each of these spacings to an
idle block with ``res_ready`` low, counts the packets taken until 200 cycles
pass without a transfer, checks the spacing, then raises ``res_ready`` and
checks every result. On the mutant it fails with four errors, the first
being::

   ERROR run backpressure seed 1 cycle 5209: 10 post-pipe packets accepted 2 cycles apart
     with res_ready low, 11 expected

Post relink
===========

The latency run now mirrors its relink case in the post pipe. An arrival
held back by a walk of 3, 5 or 7 PRQ entries enters HASH together with a
post of bank 1 and costs it one cycle of port conflict. That post matches
the second message of a UMQ bucket, and the next post, accepted four cycles
later, reaches HEAD as the first one's relink commits. In the same bucket
the relink gives the younger post's second read its address (the post
pipe's ``head_link`` is high), and in the next bucket it must leave the read
alone. Scenario checks hold the conflict and the distance, the scoreboard
checks results and order, and an INFO line reports the latencies. Every
variant gives 11 edges for the first post, 10 for the second and 10 for a
lone post::

   INFO post relink in UMQ bank 1, same bucket (walk 3): posts answered after 11 and 10 edges, a lone post after 10

Two hand edits of a copy show what the case reaches: the post pipe's
``head_link`` stuck at 0, and its index compare stuck at 1. Each makes the
second post walk from its true second entry in one of the two variants and
answer after 13 edges, with the same results. Both pass every run, because
the interface bounds the latency of arrivals only. They remain without a
catch unless a post latency is stated.

Sign-off figures
================

``signoff run signoff/tag_matcher.toml --only mutants -j 3 --out
build/signoff/mutants`` on 79e1772 passed, with mutant 9 caught by
``test=config`` and mutant 16 by ``test=backpressure``::

   PASS  mutants      2 of 2 items passed, 590 s
           note: survivor 108 (control): rtl/op_stages.sv:795: u_post_pipe.u_stages.fixed_load[1] stuck at 1
           note: survivor 109 (control): rtl/entry_ram.sv:19: u_prq.g_bank[1].u_bank.u_entry_ram.macro_enable stuck at 1

Its items read ``100 % (at least 85), 30 of 30 caught (1 others proved
equivalent)`` and ``90 % (at least 70), 18 of 20 caught``. The coverage
check (``--only coverage``, its own output folder) and the bench check
(``--only design,bench``) passed on the same commit. The figures against
those of release 1.3's sign-off (F11) follow.

============================= ============== ==============
Figure                        F11            79e1772
============================= ============== ==============
Mutants, all modules          28 of 30       30 of 30
Mutants, control logic        18 of 20       18 of 20
Line coverage                 100%           100%
Branch coverage               99.78%         99.78%
Twelve runs, RTL (sign-off)   3.24 s         3.94 s
============================= ============== ==============

The three changed runs are compared below. The cycles and the first times
are those of the sign-off bench's Verilator runs, and the second times are
single runs in the simulator, compile included. The simulator's twelve runs
(``make bench THREADS=3``) took 20.1 s in all, and the figure lines did not
move (2.000 cycles per arrival and per post, head-match latency 9).

===================== ================ ================ ================
Run                   Cycles           Verilator        Simulator
===================== ================ ================ ================
``test=config``       5,503 to 8,640   0.28 to 0.35 s   0.74 to 0.98 s
``test=backpressure`` 5,063 to 6,339   0.25 to 0.18 s   0.87 to 0.97 s
``test=latency``      1,254 to 1,853   0.04 to 0.08 s   0.32 to 0.57 s
===================== ================ ================ ================

Mutants 108 and 109 survive as in Run M5, and their arguments stand. The
gate-level runs of the bench were not repeated here.

=====================================================
Run M7: proofs of the mutants that change no output
=====================================================

Mutants 108 and 109 of Run M5 survive the testbench because neither changes
an output that the rest of the block reads. Sign-off's own proof of such a
mutant did not finish on this design (Run M4), and a proof on the mutant's
module alone could only find a difference, because each argument rests on
facts outside that module. Each mutant is now proved at the level where its
argument holds, as a miter of two copies of the RTL of 409ef76 (release 1.3's
RTL with the fixed-part assertion of the stage logic), one as written and one
with the mutation that sign-off lists, applied by connecting the named net to
1 after the RTL is read. The proofs are
k-induction in SymbiYosys 0.68 with Yosys 0.69 and Yices 2.7.0, and each
comes with covers that show the mutation and the compared outputs are
reached (``make proof_store_enable``, ``make proof_bucket_gate``, or ``make
proofs`` for both, at two processes).

Entry store enable held at 1
============================

Mutant 109 is ``rtl/entry_ram.sv:19: u_prq.g_bank[1].u_bank.u_entry_ram.macro_enable
stuck at 1``. The proof (``checks/store_enable_proof.sv``) takes the whole
bank with its write registers, the entry store wrapper and clock gates and
the bench's macro models, with the bucket table idle. The entry store's
inputs are free and registered, so that each holds for a cycle, and the gated
clocks run as clocks of their own at two solver steps a cycle. The run starts
from any state with a reset in its first cycle, and ``scan_en`` stays at 0.
The macro model's unknown read word after an idle or write cycle is any
value, chosen apart in each copy.

Two assumptions are the bank's own assertions, which the testbench checks: a
write enters only a free write register, and a read comes only with its
clock enable. The write register's ready flag is compared in every cycle, and
the read word and its key compare in the cycle after a read. A read is
compared when its entry has been written through the register since the last
reset, because the interface does not define the word of an entry that no
queue holds. The entry is a probe of arbitrary number, so the proof holds for
every entry.

The induction rests on these invariants. Both write registers are pending
and bypass alike, and once a write has entered since the reset they hold the
same address and word. Both stores agree on the probe entry unless its write
still waits in the register. A word that has left the register is already in
the store. The last is the
fact of Run M2's argument, which is why the idle write stores what the store
already holds.

Post BUCKET gate held open
==========================

Mutant 108 is ``rtl/op_stages.sv:795: u_post_pipe.u_stages.fixed_load[1]
stuck at 1``. The proof (``checks/bucket_gate_proof.sv``) takes the post pipe
whole, with its stage logic, skid, walker and decoder, from a start of zeros,
and leaves every input free in every cycle, including the resets, the grants
and the other pipe's commits. Each clock gate is taken as the enable of the
registers behind it, and ``scan_en`` stays at 0. The pipe's own assertions are
left out, because they hold only with the rest of the block.

Every output is compared in every cycle except three, which are compared when
the unit that reads them does so.

* A stage's communicator and place, which the arrival pipe's order wait reads
  only with the stage's valid bit, are compared while that bit is set.
* The prefetch bank and index, which the UMQ controller takes only for a head
  or second read, a planned read or an armed one, are compared in those
  cycles.
* The prefetch key, whose compare the pipe takes back only in the data cycle
  of its own read, is compared in the cycle after a granted head read and in
  the cycle after an armed second read that ``second_granted`` answers, with
  no reset between.

The induction rests on the state of both copies being equal except for the
fields of an empty BUCKET, HEAD or SECOND stage, and on HASH being empty and
holding the fixed part of the operation in BUCKET while BUCKET holds it. The
second is the fact of Run M4's argument, and it makes every extra load of the
mutant write the value already held. The covers reach an operation held in
BUCKET while the mutant reloads it, and an empty BUCKET whose fields differ
between the copies.

Results
=======

``make proofs`` on 409ef76 passed both proofs, and the figures are below. A
test case patches the RTL so that the mutant changes what its proof
compares, and each proof fails on it.

============== ======= ================================ ============== ============================================
Proof          Mutant  Tasks and depth                  Time           On its test case
============== ======= ================================ ============== ============================================
store_enable   109     induction and base case to 12    11 s           ``write_register_idle_load``: base case fails
                       half cycles, cover                              at step 7, the stores differ on the probe
                                                                       entry, 4 s
bucket_gate    108     bounded run of 8 cycles,         348 s          ``stage_enter_on_hold``: the bounded run fails
                       induction and base case to 4                    in cycle 7, BUCKET holds an operation while
                       cycles, cover to 12                             HASH holds another, 33 s
============== ======= ================================ ============== ============================================

The lines printed were these::

   PASS proof_store_enable: tasks prove cover passed, 11 s
   PASS proof_bucket_gate: tasks bmc prove cover passed, 348 s
   FAIL proof_store_enable: task prove ended FAIL after 4 s, see build/proofs/store_enable.log
   FAIL proof_bucket_gate: task bmc ended FAIL after 33 s, see build/proofs/bucket_gate.log

Sign-off's ``faults`` check plants ``write_register_idle_load`` in every run
and passed it (``--only faults``, 7 of 7 items). ``stage_enter_on_hold`` runs
at a release only, and its line above comes from the same command in a
scratch copy with the patch applied.

What the proofs leave out
=========================

The mutant of the entry store changes one thing at the ports. After a reset
that drops a write still in the register, or after power-on, it may store
that register's old word into an entry that no queue holds, and
``READ_ENTRY`` of that entry then returns that word where the RTL returns
the older one. The interface leaves that word undefined, so no test may
check it. The dropped ``~scan_en`` term acts only in the ``shift`` mode,
which the proof leaves out. The post pipe's
proof starts from zeros, as sign-off's own proofs do, and not from any state.

Sign-off's mutant check still lists both mutants as survivors, because its
own proof does not finish. ``signoff run signoff/tag_matcher.toml --only
mutants -j 2`` on the commit that adds the proofs drew the same four
survivors as Run M5, under the same numbers and places, and passed in 960 s::

   PASS  mutants      2 of 2 items passed, 960 s
         note: survivor 108 (control): rtl/op_stages.sv:795: u_post_pipe.u_stages.fixed_load[1] stuck at 1
         note: survivor 109 (control): rtl/entry_ram.sv:19: u_prq.g_bank[1].u_bank.u_entry_ram.macro_enable stuck at 1

Coverage stays at 100% of lines and 99.78% of branches (``--only
coverage``), so the fixed-part assertion of 409ef76 moved neither figure.

=====================================
Run M8: mutants of release 1.5
=====================================

The mutant check of release 1.5's release run (F13, at c44170e) drew its
mutants from the RTL with the four fault fixes and caught 29 of 30 and 20
of 20, with one survivor::

   note: survivor 9 (all): rtl/comm_state.sv:113: u_comm_state.returned[33] stuck at 0 in 'returned[comm] <= 1'b1;'

The returned flag decides an enable only while a return is unseen, and no
case sent an enable then for most communicators. The case
``flag_of_every_communicator`` of the exceptions run (commit 7f4e2e9) works
all 128 communicators in two rounds of 2,967 cycles in all. Each flag is set
once by an arrival's ``COMM_DISABLED`` and once by a ``POST``'s, an enable
carrying firmware's count from before those returns must be refused and
the flag read set, and the enable with the updated count must be taken and
the flag read clear. On a scratch copy of the RTL whose arrival set of
``returned[33]`` does nothing, the run fails::

   ERROR ... SET_COMM packet 70000000202000000000000000000021 ...: expected CFG_MISS ..., got CFG_DONE ...
   ERROR ... round 2, refused enables: READ_COMM gave a returned flag other than 1 or an enable other than 0 in communicators 33
   BENCH FAIL run exceptions seed 1: 3 errors

``signoff run signoff/tag_matcher.toml --only bench,coverage,mutants,gatesim``
at 7f4e2e9 on F13's build then passed every item::

   PASS  bench        15 of 15 items passed, 396 s
   PASS  coverage     3 of 3 items passed, 399 s
   PASS  gatesim      24 of 24 items passed, 488 s
   PASS  mutants      2 of 2 items passed, 540 s
   all 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
   control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

``make proofs`` on 2eae1f9 passed both proofs of release 1.4's survivors
(``proof_store_enable`` in 4 s, ``proof_bucket_gate`` in 134 s), although
this draw holds neither mutant.

=====================================
Run M9: mutants of release 1.6
=====================================

The mutant check of release 1.6's record run (F14) drew its mutants from the
RTL with the two fault fixes and caught 29 of 30 and 19 of 20, with two
survivors::

   note: survivor 13 (all): rtl/result_queue.sv:82: u_result_stage.u_post_queue.count[0] stuck at 1 in '(entry + DEPTH - int'(read_pointer)) % DEPTH < int'(count)', in the logic of u_result_stage.u_post_queue.entry_valid (Yosys's $lt, pin B, bit 0 of 4)
   note: survivor 107 (control): rtl/op_stages.sv:350: u_arrival_pipe.u_stages.usual_wait[1] inverted in 'KIND_SEQ: held_wait[index] = 1'b0;', in the logic of u_arrival_pipe.u_stages.held_wait

The first makes an empty queue count the slot at its read pointer as valid,
so the probe of held returns sees a stale ``COMM_DISABLED`` result there and
refuses an enable. The compare stands once for each entry, so the mutant
changes one slot, and the return must sit in that slot with the queue empty
behind it. Case ``enable_after_left_returns`` of the exceptions run plays
every count of results before the return and after it (16 rounds through
the post queue, 4 through the arrival queue), so that the return lands in
every slot, and sends the enable with firmware's count covering it. On
scratch copies of the RTL with each post queue entry mutated, and with
arrival queue entry 1 mutated, the run fails::

   ERROR run exceptions seed 1 cycle 131835: SET_COMM packet 7000000004600000000000000000002e accepted at cycle 131825: expected CFG_DONE ..., got CFG_MISS ...

The second lets a sure match pass a packet of another kind at the post
pipe's BUCKET stage that it must wait for, and wait for one that it need
not. Case ``passes_at_bucket`` accepts a walking exact ``POST`` on edge 0,
an exact ``POST`` of another communicator on edge 2, the packet under test
on edge 4 and the arrival on edge 6, which puts the packet at BUCKET behind
the walk at DECIDE and the ``POST`` at SECOND (seen with a probe inside a
scratch copy of the RTL, not committed). The packets are a removal of the
arrival's own receive, a read of its bucket, a wildcard of its
communicator, and a wildcard of another communicator and bucket with the
latency held to 9 edges. On a scratch copy with the mutant every variant
fails::

   ERROR run exceptions seed 1 cycle 132390: REMOVE_ENTRY packet 50000000000004000001450000006432 accepted at cycle 132364: expected CFG_DONE ..., got CFG_MISS ...
   pass at BUCKET, variant 3: latency 21 edges, limit 9

The bench and coverage checks of sign-off passed with both cases at
92c00f6, and the release run of *Run F14: release 1.6* counts the mutants
again.


=====================================
Run M10: mutants of release 1.7
=====================================

The mutant check of release 1.7's record run (F15) caught 28 of 30 and 18 of
20, with four survivors::

   note: survivor 3 (all): rtl/comm_state.sv:175: bit 1 of a constant inverted in 'taken_comm == 7'(comm)', in the logic of u_comm_state.g_taken_row[28].u_taken_row_gate.enable (Yosys's $eq, pin B, bit 1 of 5)
   note: survivor 23 (all): rtl/comm_state.sv:163: bit 0 of a constant inverted in 'recent[comm] <= 1'b0;', in the logic of u_comm_state.recent
   note: survivor 94 (control): rtl/op_stages.sv:213: 'universal(kind) | own_universal | same_comm | same_place' stuck at 1, in the logic of u_arrival_pipe.u_stages.order_wait
   note: survivor 108 (control): rtl/comm_state.sv:175: 'taken_comm == 7'(comm)' stuck at 1, in the logic of u_comm_state.g_taken_row[44].u_taken_row_gate.enable

The draw flattens the logic of each communicator row, so three survivors
hit one row: row 28 keeps the counts of communicator 30, row 44 takes every
taken return's count, and one row never forgets its count. The fourth makes
an arrival without a sure match wait for every older post-pipe operation.
The cases that answer them cover every row:

* ``taken_count_of_every_communicator`` (exceptions run, case 18): every
  communicator returns once and is enabled, then each returns again, and an
  enable one return short is refused, while after a return of the next
  communicator an enable of it one return short of that is taken. All its
  returns are arrivals, because the post pipe keeps the row of its last
  packet's communicator and follows only that communicator's returns, which
  would hide a mutated row behind a packet of its own communicator.
* ``forgotten_return_of_every_communicator`` (case 19): every communicator
  returns once, then two others return 65,556 more times, and every
  communicator's enable with a lag 10 above its own return's wrapped
  distance is taken. Case 12 covers the two bulk communicators.
* ``miss_beside_walk`` (latency run): an arrival of another communicator
  and bank that appends to the UMQ, and one that matches the third receive
  of its bucket, behind an exact ``POST`` walking 30 messages, each held to
  its own latency without the walk plus 2 edges, with counterparts of the
  ``POST``'s communicator and bucket that must still wait.

On scratch copies of the RTL (not committed) each mutant fails::

   cycle 250271: SET_COMM of 28 expected CFG_MISS, got CFG_DONE                (row 28 compares with 30)
   cycle 250715: SET_COMM of 44 expected CFG_DONE, got CFG_MISS                (row 44 stuck at 1)
   cycle 352042: SET_COMM of 61 expected CFG_DONE, got CFG_MISS                (row 61 never forgets)
   miss 0 behind a walk of 30 waited for it: latency 39 edges, 9 without the walk

The same failures came from the first kind of mutant on rows 127, 0 and 64
and the second on rows 0 and 127, and from the epoch clear left out on rows
0, 127, 63 and 65. A copy with the order wait stuck at 0 fails the
counterparts. All 12 runs pass on the RTL; the exceptions run grows to
352,278 cycles and the latency run to 20,526. The release run of *Run F15:
release 1.7* counts the mutants again.
