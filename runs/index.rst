=========================
Message tag matcher: runs
=========================

Every run that decided something is listed below, with the stage it reached.
WNS and TNS are setup in ``func`` at SS with OCV and 30 ps of uncertainty,
hold is the worst of SS and FF, and area is the standard-cell area without
fill and taps. Placement figures are the flow's own estimates, and routed
figures come from extracted parasitics. Each record holds the report lines,
the cause and the fix, in the file named in the last column.

=== ======== ============ ======== ======== ========= ======== ===== ========== ============
Run RTL      Stage        WNS (ps) TNS (ns) Hold (ps) Overflow DRC   Area (um2) Record
=== ======== ============ ======== ======== ========= ======== ===== ========== ============
P1  ac82edc  placement    -1257.5  -6,206.7 n/a       2,449    n/a   n/a        place-first
P3  fca43fb  placement    -694.8   -1,876.0 n/a       2,349    n/a   n/a        none
P4  fca43fb  placement    -463.4   -712.5   n/a       1,976    n/a   n/a        none
B1  fca43fb  routed, GDS  -313.6   n/a      +4.3      n/a      3     n/a        back-half
P5  c413de1  placement    -121.2   -41.2    n/a       4,042    n/a   n/a        place-first
B2  c413de1  routed, GDS  -14.8    n/a      +10.6     n/a      3     n/a        back-half
T7  d44dc2b  placement    -81.3    -11.2    n/a       3,060    n/a   14,600     place-timing
B3  d44dc2b+ routed, GDS  -59.8    n/a      +10.6     n/a      3     n/a        back-half
T18 1a3325d  placement    -16.1    -0.14    n/a       4,127    n/a   n/a        place-timing
M1  eee7c56  mutants      n/a      n/a      n/a       n/a      n/a   n/a        mutants
M2  f1a0e48  mutants      n/a      n/a      n/a       n/a      n/a   n/a        mutants
M3  2d8cb82  mutants      n/a      n/a      n/a       n/a      n/a   n/a        mutants
S1  d44dc2b  simulation   n/a      n/a      n/a       n/a      n/a   n/a        seed-sweep
F1  d44dc2b  sign-off     -39.2    -2.39    +11.4     3,060    3     15,146     full-pass
F2  7d59258  sign-off     -73.6    -17.35   +8.5      6,787    3     15,144     full-pass
F3  7d59258  sign-off     -68.1    -12.77   +4.7      6,787    3     15,144     full-pass
F4  f1a0e48  sign-off     -3.5     -0.005   +9.9      4,349    3     15,319     full-pass
F5  f1a0e48  sign-off     -3.5     -0.005   +9.9      4,349    3     15,319     full-pass
F6  f1a0e48  sign-off     +4.6     0        +5.3      4,349    3     15,322     full-pass
X1  f1a0e48  correlation  n/a      n/a      n/a       n/a      n/a   n/a        correlation
K1  d610fe9  global route -462.2   n/a      +5.3      6,422    139   n/a        closure
K2  d610fe9  routed ECO   -25.6    n/a      +7.1      5,905    124   n/a        closure
K3  d610fe9+ routed       -224.2   n/a      +7.5      1,942    124   n/a        closure
K4  f1a0e48  global route -181.7   n/a      +10.5     3,624    n/a   n/a        closure
F7  f1a0e48  slack        -0.56    -0.001   +11.6     4,349    3     n/a        closure
F8  f1a0e48  sign-off     +4.6     0        +5.3      4,349    3     15,322     release
L1  f1a0e48  routed, GDS  0.0      0        +5.7      3,533    3     n/a        floorplan
L2  f1a0e48  global route -3.9     n/a      n/a       2,067    n/a   n/a        floorplan
L3  f1a0e48  global route +24.7    n/a      n/a       6,768    n/a   n/a        floorplan
L4  f1a0e48  placement    -40.0    -2,753.9 n/a       n/a      n/a   n/a        floorplan
L5  c88944f  placement    -19.8    -434.1   n/a       n/a      n/a   n/a        floorplan
L6  c88944f  global route +12.0    n/a      n/a       1,051    n/a   n/a        floorplan
L7  c88944f  global route -323.9   n/a      n/a       3,737    n/a   n/a        floorplan
L8  c88944f  global route -109.3   n/a      n/a       5,986    n/a   n/a        floorplan
L9  c88944f  global route +12.6    n/a      n/a       2,964    n/a   n/a        floorplan
L10 c88944f  global route +18.9    n/a      n/a       2,670    n/a   n/a        floorplan
L11 c88944f  global route -327.7   n/a      n/a       3,082    n/a   n/a        floorplan
L12 c88944f  global route -280.1   n/a      n/a       4,785    n/a   n/a        floorplan
L13 c88944f  routed, GDS  +23.9    0        +11.5     972      3     15,531     floorplan
L14 c88944f  global route +11.9    n/a      n/a       2,092    n/a   n/a        floorplan
L15 c88944f  global route +5.1     n/a      n/a       2,051    n/a   n/a        floorplan
F9  c88944f  sign-off     +36.0    0        +11.4     972      3     15,531     release-1-1
C1  c88944f  placement    +14.1    n/a      n/a       n/a      n/a   n/a        release-1-2
G1  c88944f  rule check   n/a      n/a      n/a       n/a      1,317 n/a        drc-classes
L16 c88944f  global route +8.8     n/a      n/a       2,604    n/a   n/a        seams
L17 c88944f  global route +27.7    n/a      n/a       2,330    n/a   n/a        seams
L18 2d8cb82  global route +16.6    n/a      n/a       1,108    n/a   n/a        seams
L19 2d8cb82  global route +13.3    n/a      n/a       2,730    n/a   n/a        seams
L20 2d8cb82  routed ECO   +35.1    0        +15.5     2,601    0     15,662     seams
L21 2d8cb82  global route +12.8    n/a      n/a       2,523    n/a   n/a        seams
F10 2d8cb82  sign-off     +45.1    0        +15.2     2,601    0     15,662     release-1-2
M4  9f83bec  mutants      n/a      n/a      n/a       n/a      n/a   n/a        mutants
L22 2d8cb82  slack        +24.3    0        +4.4      2,870    0     n/a        post-hold
L23 2d8cb82  slack        +33.6    0        +12.3     2,870    0     15,447     post-hold
L24 9f83bec  global route -22.8    n/a      n/a       1,977    n/a   n/a        gating
L25 f686a16  routed, GDS  +36.0    0        +12.4     2,476    0     14,837     gating
M5  f686a16  mutants      n/a      n/a      n/a       n/a      n/a   n/a        mutants
F11 f686a16  sign-off     +45.9    0        +10.7     2,476    0     14,837     release-1-3
R1  f686a16  simulation   n/a      n/a      n/a       n/a      n/a   n/a        rates
R2  f686a16  simulation   n/a      n/a      n/a       n/a      n/a   n/a        rates
R3  f686a16  simulation   n/a      n/a      n/a       n/a      n/a   n/a        head-reads
M6  f686a16  mutants      n/a      n/a      n/a       n/a      n/a   n/a        mutants
M7  409ef76  proofs       n/a      n/a      n/a       n/a      n/a   n/a        mutants
R4  f9c2b7a  simulation   n/a      n/a      n/a       n/a      n/a   n/a        rates
R5  f9c2b7a  simulation   n/a      n/a      n/a       n/a      n/a   n/a        rates
F12 f9c2b7a  sign-off     +29.7    0        +11.5     2,674    0     15,786     release-1-4
D1  f9c2b7a  DRC windows  n/a      n/a      n/a       n/a      0     n/a        drc-windows
L26 74d7195  routed, GDS  +25.5    0        +15.1     n/a      0     17,771     release-1-5
F13 2eae1f9  sign-off     +21.1    0        +10.8     2,820    0     16,014     release-1-5
M8  2eae1f9  mutants      n/a      n/a      n/a       n/a      n/a   n/a        mutants
L27 ac7fdc5  routed, GDS  +24.0    0        +10.4     n/a      0     n/a        release-1-6
F14 c6f656c  sign-off     +22.4    0        +11.8     3,525    0     16,150     release-1-6
M9  c6f656c  mutants      n/a      n/a      n/a       n/a      n/a   n/a        mutants
L28 f6ccfd4  global route +12.4    0        +15.0     3,132    n/a   n/a        release-1-7
F15 5d5e9e5  sign-off     +36.1    0        +11.9     2,476    0     17,304     release-1-7
M10 5d5e9e5  mutants      n/a      n/a      n/a       n/a      n/a   n/a        mutants
M11 5d5e9e5  mutants      n/a      n/a      n/a       n/a      n/a   n/a        mutants
L29 bb6f9e0  routed       +15.6    0        +15.3     3,256    0     n/a        release-1-8
F16 619c052  sign-off     +44.2    0        +13.2     4,347    0     17,769     release-1-8
M12 619c052  mutants      n/a      n/a      n/a       n/a      n/a   n/a        mutants
=== ======== ============ ======== ======== ========= ======== ===== ========== ============

Overflow is counted in tracks over the global router's adjusted capacity
after placement (after the global router's repair for K1 to K4; at the first
pass of the global route for the L runs, whose WNS at global route is taken
after the router's repair),
and DRC in the router's markers after detailed routing. K3 built d610fe9 with an
uncommitted edit, one compare key register per queue in place of one per
bank pair, as its record describes. K1, K2 and K4 ran grid scripts that were not
committed, and F7 ran the grid of d008316 with its second ECO started by
hand. Their records describe each. Run
B3 placed d44dc2b with uncommitted RTL edits of the timing work, so it
cannot be rebuilt, and is kept for its lessons only. G1 ran the router's rule
check on F9's final database, and its DRC column counts every marker that
the check lists, the three that detailed routing counts and the 1,314 that
it leaves out. L20's WNS and hold are taken after its routed ECO. L22 and
L23 were routed through the ECO, and their WNS and hold are those of
sign-off's timing check alone. L24 ran at 3 threads, every other L run from
L16 on at 6, and L25's WNS and hold are taken after its routed ECO, which
changed nothing. R1 ran the bench of 0a1b66f, whose rate windows are new,
on the RTL of release 1.3, R2 the bench of fe0112e with windows 19 and 20,
and R3 the bench of 10307c1 with the head-read cases, on that RTL and on
scratch copies of it. R4 ran the bench of 570477c on the RTL with the new
entry write path, and R5 the same with a scratch copy of the trace that was
not committed. D1 ran sign-off's DRC check alone under further seeds on
F12's build, and its DRC column counts markers outside the stock rules. L26
built the first form of the four fault fixes, and its figures are the
flow's own after the routed ECO. Its congestion reports were overwritten by
F13's build, so its overflow is not given.

L27 built the first form of the two fault fixes of release 1.6, and its WNS
and hold are those of sign-off's timing check alone. Its congestion reports
were overwritten by F14's build, so its overflow is not given.

L28 placed and globally routed the first form of the enable fix of release
1.7, and its WNS and hold are the flow's own at global route.

L29 laid out the first form of the skid fix of release 1.8, and its WNS and
hold are those of sign-off's timing check alone. Its area was overwritten by
F16's build and is not given.

``runs/signoff.csv`` holds the main figures of the last whole sign-off run
(F16, the record run of release 1.8). It is written by the sign-off
command itself, through ``make signoff SIGNOFF_FLAGS=--record``, and its
``record`` check holds later runs within 2% of it. A release run
(``--release``) compares with it and cannot write it.
