====
Runs
====

Every run that decided something has a record here. Slacks are at SS in
the ``func`` mode with estimated wires unless the record says otherwise.

==== =============================== ========== ======= ======= ======= ======== ======= ==========
run  what                            stage      WNS, ps TNS, ns hold    overflow DRC     area, um2
==== =============================== ========== ======= ======= ======= ======== ======= ==========
r01  first synthesis of the full RTL synthesis                                           18,131
r02  first placement                 placement  -227    -240    not run not run  not run 20,706
r03  split datapath stages           placement  -25     -1.6    not run not run  not run 22,216
r04  clock tree, four trees          clock tree -19     -5.6    -65     not run  not run 22,290
r05  global routing, three attempts  global rt. -6.3    -0.07   -80.6   0        not run 22,290
r06  detailed routing, GDS, signoff  signoff    -65.7   -7.3    -90.8   0        17      22,410
r07  flow timing against signoff     final r06  -65.7   -6.9
r08  frozen RTL at the fixed outline global rt. +25.7   0       -86.8   0        not run 23,252
r09  ECO, views, both signoff runs   signoff    -4.8    -0.06   +1.2    0        0       23,664
r10  budgets after SPEF, early view  signoff    +15.9   0       +2.1    0        0       23,663
r11  clock sinks, handoff leaves     final      +14.9   0       +1.3    0        0
r11b r11, 20 ps slew margin          final      +15.5   0       +0.0    0        0
r12  long wires, segmented pins      signoff    +9.9    0       +1.4    0        0       23,715
r13  power recovery in the ECO       ECO        +4.4    0       +6.0    not run  not run
r14  release run of commit 83fc3f8   signoff    +9.9    0       +1.4    0        0       23,715
r15  xp cells in the ECO recovery    ECO        +4.4    0       +1.8    not run  not run 23,968
r16  scan chains by clock leaf       global rt. +0.9    0       -2.1    0        not run 23,741
r17  scan enable tree, fanout 16     global rt. +17.2   0       -1.5    0        not run 23,685
r18  ECO route on free tracks        signoff    +9.1    0       +1.1    0        0       23,715
r19  r16 and r17 together            final      +20.8   0       -1.9    0        0       23,510
r20  release run of 785890e, stopped final      +11.0   0       +0.9    0        0       23,946
r21  fanout limit of 32              placement  +4.1    0       not run not run  not run 23,361
r22  scan chains by the clock tree   clock tree
r23  hold cells sized to the need    ECO        +22.7   0       +0.5    0        not run 23,728
r24  repair buffers to BUFx8, r22-25 final      +32.1   0       +0.9    0        0       23,556
r25  last ECO round on r19's route   ECO        +20.8   0       +2.2    0        not run
r26  r20's route, ECO of 3dba6fd     final      +13.9   0       +0.8    0        0       23,946
r28  release 1.1's flow, r24's route final      +32.2   0       +0.6    0        0       23,556
r29  release run of de4c815, stopped global rt. +20.3   0       -0.1    0        not run
r30  release 1.1's flow, clean build final      +22.0   0       +2.1    0        0       23,556
r31  release run of de4c815, stopped placement
r32  last ECO round, wires kept      final      +21.6   0       +2.0    0        0       23,556
r33  RTL with fC, counted ROW_NEXT   signoff    -2.7    -0.003  +1.1    0        0       23,437
r35  port ECO by the nearest net    signoff    +8.4    0       -1.0    0        0       23,436
r36  two Vt swaps on r35's route    signoff    +2.2    0       +1.1    0        0       23,436
r37  held ROW_NEXT write, SL gate    signoff    +24.4   0       +0.8    0        0       23,358
==== =============================== ========== ======= ======= ======= ======== ======= ==========

Area is the cell area without macros: synthesized for r01, placed before
repair for r02, after the repair that follows the clock tree for r08. Hold
is the worst at FF. r04, r05 and r08 use the flow's own estimate or
global-route parasitics (r08's setup after repair with a 60 ps margin, its
hold before repair), r06 and r09 signoff's extraction (the flow's own extraction
read +9.4 ps of setup there), and r07 the flow's final stage with its SPEF
read, which equals signoff's. DRC counts the router's markers and the
deck's (r06: 12 and 5). r08 stopped in the hold repair of global routing.
r09's, r10's and r12's area is that of the routed cells without macros. r10 is
r09's route taken again through the ECO, r11 and r11b r10's input through
a changed ECO; r11 and r11b stop at the final stage, with the flow's own
timing on its extraction. r12 is r09's route again through the ECO of
commit ``c90d9a6``, with both ``signoff`` runs; r13 stopped inside a
changed copy of that ECO, on its global-route estimate.
r14 is the release run, one ``make signoff`` from an empty build folder,
whose figures equal r12's. r15 took run r14's filled route through a
changed ECO and stopped before its route; r16 and r17 took run r14's
clock tree and power grid databases through changed stages to global
routing. Their area is that of the cells
and taps, as the census in their records gives it. r18 took run r14's
global routes through detailed routing at 8 threads (r14's route again),
the ECO of commit ``c51e898``, the final stage and ``signoff run --only
routing,drc,lvs,slack,electrical``; its area is that of the routed cells
without macros. r19 took run r14's power grid database through both
kept scan patches, the ECO of r18's flow and the final stage; its slacks
are the final stage's on its own extraction, its DRC the router's count,
and its area the cells without taps and macros. r21 took run r19's power
grid database through placement with a fanout limit of 32 and was
stopped there. r22 counts the chains' clock-leaf crossings on run r19's
tree in three orders; its change ran only within r24. r23 took run r19's
filled route through a changed ECO and stopped before its route, with
the ECO's own estimate. r24 took run r19's global placement through
three changes to global routing, then through detailed routing, the ECO,
its route, the last ECO round of r25 and the final stage; its slacks are
the final stage's, its DRC the router's count. The area of r21, r23
and r24 is that of the cells and taps, as their census gives it. r20 was
the first release run of release 1.0.1, stopped on the clock report
after its final stage; r26 took its filled route through the ECO of
commit ``3dba6fd`` to the final stage, the clock report and ``signoff
run --only``; their slacks are the final stage's and their area the
cells and taps. r25 took run r19's filled ECO route through a last ECO
round to its global routes; its slacks are that round's after its
repairs. r28 took run r24's filled route
through the ECO of release 1.1's flow (the handoff balancing of commit
``3dba6fd`` merged in), its route, the last ECO round, the final stage
and the block's own checks; its slacks are the final stage's, its DRC the
router's count and its area the cells and taps. Its ``signoff`` run was
cut off by the machine's shutdown after 20 checks had passed, so it gave
no verdict. r29 was the release run of release 1.0.1, stopped after its
global routing since it could not end within the session; its slacks are
that stage's on its estimate. r30 built release 1.1's flow from a clean
checkout (with the Makefile of commit ``1872d73``) to GDS, its own checks
and a ``signoff`` run; its slacks are the final stage's, its DRC the
router's count and its area the cells and taps. r31 was the third start of
release 1.0.1's release run, stopped during placement once global
placement had shown a machine too slow for it to end within a session.
r32 took run r30's last ECO round through detailed routes that keep the
wires of unchanged nets, then the final stage, GDS, own checks and
``signoff run --only``; its slacks are the final stage's and its area
the cells and taps.

r33 builds commit ``b529293``, the RTL with H.266's fC and the counted
``ROW_NEXT`` writes, from a clean checkout. It stopped in the last ECO
round; the next session took that round up with the port path expansion
and placement estimates of commit ``1a8ad89`` and went on to the GDS and
both ``signoff`` runs. Its row gives the block's ``signoff`` run, which
fails ``slack`` and ``rtl``; the area is ``signoff``'s cell area.

r35 took run r33's filled ECO route through the last ECO round of commit
``325c54b``, its route, the final stage, GDS, own checks and a block
``signoff`` run that was stopped after 2 h 10 min; its setup is the final
stage's and its hold ``signoff``'s at FF. r36 swapped two cells of r35's
route to slower flavours of the same footprint and took the result
through the final stage and both ``signoff`` runs, the pair's stopped by
the end of the session; its slacks are the block's ``signoff`` run's.
r37 builds commit ``9c50364``, the RTL with the held ``ROW_NEXT`` write
and the SLVT clock gate, from a clean checkout, to the GDS, the own
checks and both ``signoff`` runs; its row gives the block's ``signoff``
run, which passes, and the area is ``signoff``'s cell area.
