=================================================
Runs T0 to T19: placement timing of the RTL
=================================================

After the restructuring recorded in run P1, the remaining setup misses at
placement were closed in the RTL, one path at a time. Each run below synthesized
the RTL at the slow corner and placed it on the floorplan of that time. The
runs T9 to T16 used the flow of d44dc2b, and T17 to T19 the flow of 55391bc,
whose setup repair at placement may also swap thresholds.

Figures
=======

The runs that decided a change are listed below. WNS and TNS are those of
``func`` at SS with OCV and 30 ps of uncertainty after detailed placement.

==== ========= ============================================ ======= ======== ========
Run  RTL       Change                                       Cells   WNS (ps) TNS (ns)
==== ========= ============================================ ======= ======== ========
T0   c413de1   Start                                        85,497  -198.1   -81.9
T6   8373292   Parity beside the word, lookups registered   88,960  -127.4   -35.3
T7   d44dc2b   Walk key from a copy of the DECIDE key       89,051  -81.3    -11.2
T11  6754d09   DECIDE checks per candidate, tree search     89,046  -69.3    -10.6
T14  1a3325d   Completing entry's parity from the banks     87,372  -58.9    -7.9
T18  1a3325d   Same RTL, threshold swaps at placement       87,372  -16.1    -0.14
T19  d44dc2b   Same flow as T18, for reference              89,051  -36.7    -0.36
==== ========= ============================================ ======= ======== ========

Five changes were tried and dropped because their own path got worse at
placement: a free search from the two lowest entries of each group (T3, T9,
about 10,000 more cells), a register copy of the free pick (T8), DECIDE checks
formed for both bucket words (T12), the prefetch key registered with the read
(T15) and the taken shadow slots decoded into the commit (T16).

Observations
============

The same path moved by up to 190 ps between netlists that differ in one unit,
while a rerun of one netlist repeated its figures exactly. Each change was
therefore judged on its own path, and the synthesis estimate was the steadier
guide. At T18 the worst path is the post pipe's second read into the UMQ entry
store address (-16.1 ps): a word read in one cycle sets the address of the
next read in the same cycle, across the pipe, the queue controller and four
macros. Closing it would need that address from flops, which the head-match
latency of 9 cycles leaves no room for.
