================================
Message tag matcher: releases
================================

.. sectnum::

Releases
========

A release of the tag matcher is a commit of this repository, from which the
layout and every hand-off view can be rebuilt with the installed tools. The
repository carries no tags, so a release is named by its commit and by the
sign-off run that passed on it. The releases are listed below.

======= ======== ========== ============ =====================================
Release Commit   Build of   Sign-off run Verdict
======= ======== ========== ============ =====================================
1.0     fc5becb  a71b117    F8           SIGNOFF PASS with ``--release``
1.1     9f3faa5  18ceaf6    F9           SIGNOFF PASS with ``--release``
1.2     b9884d8  3696a45    F10          SIGNOFF PASS with ``--release``
1.3     7b5056b  48f0461    F11          SIGNOFF PASS with ``--release``
1.4     12afc4c  570477c    F12          SIGNOFF FAIL with ``--release``,
                                         on the rate goals alone
1.5     d62609a  2eae1f9    F13          SIGNOFF FAIL with ``--release``
                                         at c44170e, on the rate goals alone
1.6     7074e1e  c6f656c    F14          SIGNOFF FAIL with ``--release``
                                         at 62b731f, on the rate goals alone
1.7     204c319  5d5e9e5    F15          SIGNOFF FAIL with ``--release``
                                         at de43f0a, on the rate goals alone
1.8     f1e74a0  619c052    F16          SIGNOFF FAIL with ``--release``
                                         at 90041a9, on the rate goals and
                                         one fault's check
======= ======== ========== ============ =====================================

The build is the commit from which the layout was built. A release commit may
differ from its build only in files that are no input of a flow stage, so
that ``make signoff`` at the release commit rebuilds nothing and reruns the
project's checks and the sign-off command.

Release 1.0
===========

Release 1.0 is commit fc5becb. Run F8 built commit a71b117 from a clean clone
with ``make signoff`` at 8 threads. The sign-off command wrote its record
(``runs/signoff.csv``) in a run of its own at a71b117, because it refuses
``--record`` together with ``--release``. At fc5becb, on the same build, it
then gave SIGNOFF PASS with ``--release`` and an empty pending list. The
release commit differs from a71b117 in the documents, the run records,
``runs/signoff.csv`` and the CI entry's tool check only. The runs are
recorded in *Run F8: clean rebuild and release*.

The hand-off views of release 1.0 are not committed. They are rebuilt by
``make handoff`` from a checkout of fc5becb.

Release 1.1
===========

Release 1.1 is commit 9f3faa5. It was built from commit 18ceaf6 by run F9, in a clean clone at 6
threads. Its hand-off views were committed in 7e16c2e, and the floorplan
check's supply rule was mended in cd6b3a8, which changes no stage input. At
cd6b3a8 the sign-off command gave SIGNOFF PASS with ``--record`` on that
build. The release commit adds the record and the documents of run F9 and
ran the sign-off command with ``--release`` on the same build. Its hand-off
views are committed in ``views/``. The runs are recorded in *Run F9: release
1.1*.

Release 1.2
===========

Release 1.2 is commit b9884d8. It was built from commit 3696a45 by run F10,
in a clean clone at 6 threads, the Makefile's default. Its hand-off views
were committed in 922b43c. At 80e3db2, which adds the testbench cases, the
views and documents but no stage input, the sign-off command gave SIGNOFF
PASS with ``--record`` on that build. The release commit adds the record
and the documents of run F10 and ran the sign-off command with
``--release`` on the same build. The RTL differs from release 1.1 in the
queue controller's arbitration (commit 2d8cb82), the floorplan in the gap
between back-to-back entry stores, and the routed ECO in its hold floor.
The pin placer moved the pins along their edges, so the LEF view of
release 1.2 replaces that of release 1.1 at the chip. The runs are recorded
in *Run F10: release 1.2*.

Release 1.3
===========

Release 1.3 is commit 7b5056b. It was built from commit 48f0461 by run F11,
in a clean clone at 6 threads, with ``make signoff SIGNOFF_FLAGS=--record``,
which gave SIGNOFF PASS and wrote the record. The hand-off views of 48f0461
were committed from run L25, which built the same stage inputs at the same
thread count. The release commit adds the record and the documents of run
F11, and the sign-off command gave SIGNOFF PASS with ``--release`` on the
same build, with all 12 faults caught. The
release gates the clocks of 13,366 registers behind 255 gates and of each
SRAM macro behind a gate of its own, which brings the power on the workload
from 110.5 mW to 66.4 mW. It places every pin from a table of release 1.2's
positions, so its LEF view is that of release 1.2, byte for byte, and it
stands the post data capture registers under their pins, so that the routed
ECO adds no hold buffer. The testbench is that of release 1.2, unchanged.
The Liberty and SDC views replace those of release 1.2 at the chip. The runs
are recorded in *Run F11: release 1.3*.

Release 1.4
===========

Release 1.4 was built from commit 570477c by run F12, in a clean clone at
6 threads, with ``make views``. At 2cc55f8, which adds the views, the unit
table, rate records and pending rows but no stage input, ``make signoff
SIGNOFF_FLAGS=--record`` wrote the record on that build and ended in
SIGNOFF OPEN. Every check passed except the goals of the eight figure lines
of windows 13, 14, 19 and 20, which measure second-entry matches over many
buckets and miss the throughput clause's 2.0 cycles an operation, so
release 1.4 is not signed off. At the release commit, 12afc4c, which adds
the record and documents, ``--release`` failed on the same goals alone,
with all 15 faults caught and the record met. The RTL differs from release 1.3 in the
entry write path, and the testbench adds the rate windows, the cases for
the surviving mutants and the post relink case. The LEF view is that of
release 1.3 byte for byte, and the Liberty and SDC views replace those of
release 1.3 at the chip. The runs are recorded in *Run F12: release 1.4*.

Release 1.5
===========

Release 1.5 was built from commit 2eae1f9 by run F13, in this checkout on
an empty build folder at 6 threads, with ``make views``. CI placed the same
commit from a clean clone and got the same placement. At 9b351c7, which adds
the views, ``make signoff SIGNOFF_FLAGS=--record`` wrote the record and
failed on the list of reserved input bits and on one reset in sign-off's
netlist simulations, both mended in c44170e without a stage input. At
c44170e, ``--release`` failed on the eight rate goals of release 1.4 alone,
with all 15 faults caught and the record met, so release 1.5 is not signed
off. The release commit, d62609a, adds the case of run M8 for the mutant check's one
survivor, after which sign-off's bench, coverage, mutant and gate
simulation checks passed on the same build, and documents. The RTL differs
from release 1.4 in the enable protocol (a returns count carried by
``SET_COMM``), the free shadow slots, the order of wildcards by sequence
number and a head match that passes a walking ``POST``. The LEF view is
that of release 1.4 byte for byte, and the Liberty and SDC views replace
those of release 1.4 at the chip, whose ``SET_COMM`` packets must now carry
the count. The runs are recorded in *Run F13: release 1.5*.

Release 1.6
===========

Release 1.6 is commit 7074e1e. It was built from commit c6f656c by run F14, in this checkout at 6
threads, with ``make views``. CI placed the same commit from a clean clone
and got the same placement. ``make signoff SIGNOFF_FLAGS=--record``, started
at 9b67e81, wrote the record with every check passed and the goals open.
The first release run, at be1b378, also failed a fault case, whose proof
harness still had release 1.5's ports. That was mended in 62b731f without a
stage input, and ``--release`` at 62b731f failed on the eight rate goals
alone, with all 15 faults caught and the record met, so release 1.6 is not
signed off. The release commit adds the documents of that run. The RTL
differs from release 1.5 in the enable refusal, which counts the returns
taken at the result port and judges only the enabled communicator's own
returns, and in the pass of a sure match, which no longer needs a walk. The
LEF view is that of release 1.5 byte for byte, and the Liberty and SDC views
replace those of release 1.5 at the chip. ``SET_COMM`` keeps its format.
The runs are recorded in *Run F14: release 1.6* and *Run M9: mutants of
release 1.6*.

Release 1.7
===========

Release 1.7 was built from commit 5d5e9e5 by run F15, in this checkout at 6
threads, with ``make views``. CI placed the release's stage inputs from a
clean clone and got the same placement. ``make signoff
SIGNOFF_FLAGS=--record`` at 1d2cb3a wrote the record with every check
passed and the goals open, and ``--release`` at de43f0a failed on the eight
rate goals alone, with all 15 faults caught, every mutant caught and the
record met, so release 1.7 is not signed off. The release commit adds the
documents of that run. The RTL differs from release 1.6 in the enable
refusal, which keeps the count of each communicator's last taken return in
its row, in the pass of a sure match, which now covers packets in the post
skid and more kinds of packet, and in the arrival skid, which falls back in
step after an odd stall. The outline starts at 57.1%, a listed miss. The LEF
view is that of release 1.6 byte for byte, and the Liberty and SDC views
replace those of release 1.6 at the chip. ``SET_COMM`` keeps its format.
The runs are recorded in *Run F15: release 1.7* and *Run M10: mutants of
release 1.7*.

Release 1.8
===========

Release 1.8 is commit f1e74a0. It was built from commit 619c052 by run F16,
in this checkout at 6 threads, with ``make views``. CI placed the release's
stage inputs from a clean clone and got the same placement. ``make signoff
SIGNOFF_FLAGS=--record`` at f0ff15c wrote the record with every check passed
and the goals open, and ``--release`` at 90041a9, which adds a testbench
case, failed on the eight rate goals and on the planted fault
``stage_enter_on_hold``, with the other 14 faults caught, every mutant
caught and the record met, so release 1.8 is not signed off. That fault's
check, the bucket-gate proof, failed without the fault, because its harness
still named the post pipe's old skid ports. Commit 01c5ccc mends the
harness, which is no stage input, and no release run has been made on it.
The release commit adds the documents of these runs. The RTL differs from
release 1.7 in the post skid, whose entries keep the bank and bucket of
their packets, and in the pass of a head match, which a commit of the post
pipe to another bucket of its bank no longer drops. The outline starts at
57.3%, a listed miss. The LEF view is that of release 1.7 byte for byte, and
the Liberty and SDC views replace those of release 1.7 at the chip. The runs
are recorded in *Run F16: release 1.8* and *Run M12: mutants of release
1.8*.
