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

