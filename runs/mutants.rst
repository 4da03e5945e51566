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
