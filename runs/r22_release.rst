==================================================================
Run r22: claimed ways judged by their newest state, release 1.5
==================================================================

Release 1.4's sweep could pass over a way whose newest state had already
expired while its write was still waiting. An update or a hit takes its
expiry from the tick beside its P2, but under a full window its write can
land 185 cycles (23 ticks at TICK_PRESCALE 8) later. The look judged the
ways by the SRAM row, which still held the older, live expiry, and the full
read leaves a claimed way. The next read of the set came up to 128 ticks
later, when the entry read as live again, so lookups hit an expired flow
and its expiry event was lost. Separately, lowering SWEEP_INTERVAL and then
TICK_PRESCALE within one pass could move the tick seen by a set's reads by
129 (design review, DR-58), because a smaller TICK_PRESCALE ended the
current period at once with cycles counted at the old, long interval.
Release 1.5 mends both in the partition's and the top's RTL and lays out
and signs off both levels again.

1. Mend and tests
=================

A sweep read now judges a claimed way by its newest state (plan, sections
1.5 and 5.5; interface specification, sections 9.1 and 9.2). The look
counts the window's owners of its set whose state is an expired flow, and
the results of the set in P3, which reach the window a cycle after the look
has read it. A full read judges the owners it sees at P1 and the results
that reached the window later, and while a claimed way holds an expired
flow state it reports more due ways, so the set is read again, blocked,
until the write has landed and the claim has ended. A write that lowers
TICK_PRESCALE restarts the period count.

A reviewer found the first form sound for the bound, but found that a
stream of descriptors of one expired flow kept its way claimed for good,
since a descriptor that found its flow in the window took the way over even
when it missed. With IDLE_TIMEOUT 1, or a deleted flow whose tombstone had
expired, the reads again then held the tick and the partition's update lane
for as long as the stream lasted (DR-65). Before layout, descriptors were
made to pass over an owner whose state has expired and miss on the claimed
way, tombstones were left out of the rule, deletes were left out of the
results judged beside a look, and only a lowering write restarts the
period (design review, section 12). One case stays open: with IDLE_TIMEOUT
1, descriptors of one flow every cycle take their state from one another in
the pipeline and still hold the tick.

Three new benches drive the top at its ports, each with a bad case that
patches a copy of the RTL back to an earlier form and must fail with its
words. All three run in CI and, two or three runs each, as further benches
of the sign-off at both levels.

==================  ==================================================  ========================  ========================
Bench               Load and checks                                     Earlier RTL               Release 1.5
==================  ==================================================  ========================  ========================
bench-pending       one partition, 150 flows and two hot sets, a        release 1.4: 10 of 12     12 of 12 pass (60 of 60
                    descriptor and an update offered every cycle,       seeds fail (hits 101 to   more seeds at 13 to 72),
                    timeouts 1 to 6 (two seeds 2 to 127), readies at    141 ticks after expiry,   worst event 107 to 114
                    60/85 and 60/100, SWEEP_INTERVAL 1, TICK_PRESCALE   or no event)              ticks after expiry
                    8: no hit 64 or more ticks after expiry, every
                    event by expiry + 127
bench-lower         SWEEP_INTERVAL 255 lowered to 16 or 32, then        release 1.4: 5 and 15 of  64 of 64 phases pass,
                    TICK_PRESCALE 2,040 to 128 or 256, within one       32 phases fail            latest event 127 ticks
                    pass, every read held to its promotion by an                                  after expiry
                    update stream, 32 phases each: flows expiring in
                    the first tick after their set's read miss and
                    leave by expiry + 127
bench-stream        descriptors of a deleted flow (gaps 1 to 4) or of   first form: the tick      7 of 7 runs pass, tick
                    one with IDLE_TIMEOUT 1 (gaps 3, 4, 6) with other   moves at 42% of nominal   985 to 1003 per mille,
                    traffic: TICK_NOW and the updates taken keep at     and no update is taken    updates 999 to 1000 per
                    least half their nominal rates, the expiry event                              mille
                    comes by expiry + 127
==================  ==================================================  ========================  ========================

The first bad-case lines:

::

   bench pending bad case: caught with tests/cases/pending_bad/rtl.patch, +seed=9, as it must be:
     BENCH FAIL [cycle 2762] flow 35f23b96, set 5: descriptor taken at cycle 2751 hit (verdict 0003d09b00e2, seq 11) at tick 235 or later, 120 ticks after its expiry at tick 115 or earlier (update 168, timeout 1, taken at cycle 939)
   bench lower bad case: caught with tests/cases/lower_bad/rtl.patch, +new_interval=16 +first_phase=3 +phases=5, as it must be:
     lower summary: 5 of 5 phases failed: 3 4 5 6 7
   bench stream bad case: caught with tests/cases/stream_bad/rtl.patch, +case=idle1 +gap=3 +seed=2, as it must be:
     BENCH FAIL [cycle 1975] tick: TICK_NOW moved 27 ticks in the 1024 cycles from cycle 951, 421 per mille of one per 16 cycles, bound 500

The locked testbench's twelve runs pass at both levels with the partition
checks bound (rates 1000 and 500, latency 8), and so do the sweep, look,
counter 7 and lockstep benches. The look bench's longest lags of the
partition's tick behind TICK_NOW are 5, 5 and 13 cycles in its cases tick,
hit and ways.

2. Layout
=========

Both levels were laid out again from the new netlists. The partition has
23,088 cells at synthesis (21,151 in release 1.4), 210 um2 more of cells at
the floorplan, almost all in the window: a set compare and an expiry compare
for each of the 32 entries. At the required starting utilization (53.3%, as
before) the partition grows from 132.948 x 133.128 um to 134.568 x 134.472
um and the top from 335.880 x 275.400 um to 339.120 x 279.720 um. The
frozen outline would have needed 54.4% at the start, which the floorplan
check fails, so the outline goals are missed instead (section 3).

The flow's own timing after the routed ECO stage: partition setup +20.9 ps
and hold +15.3 ps, top setup +62.4 ps and hold +15.3 ps. The power check
then failed at idle. The partitions' clock tree held 0.381 mW of balancing
buffers at idle, against about 0.17 mW in release 1.4. Trial layouts with
other tree skew limits gave two trees only:

===================================  ===================  ===================
Figure                               limit 35, 37, 38 ps  limit 39, 40, 45 ps
===================================  ===================  ===================
partition clock buffers              637                  543
balancing buffers at idle, four      0.381 mW             0.017 mW
idle and quarter shares              15.7%, 39.6%         12.3%, 37.6%
partition port register skew, SS     24.7 ps              35.9 ps
south row's clock pins after north   8.6 ps               14.0 ps
top to partition skew, SS            36.3 ps              60.1 ps (FAIL)
===================================  ===================  ===================

With the second tree the south partitions' port skew terms in and out add
to 110 ps, so no lead target brings both under 50 ps. The layout keeps the
limit of 35 ps and misses the idle share instead (plan, section 6.2).

3. Sign-off
===========

The whole sign-off ran with ``--record`` on the layouts built from commit
``fe02a66`` (final DEF md5 ``4c970efb`` partition, ``6a2f876e`` top), then
every own check and the hand-off views with their checks. ``signoff run
--release`` was not run; the mutants check's own note gives the top's
figure by the design's own bench.

=============================================  ===================  ===================
Figure                                         Release 1.4 (r21)    Release 1.5 (r22)
=============================================  ===================  ===================
partition verdict                              PASS (28 checks)     FAIL on goals (27
                                                                    passed)
top verdict                                    PASS (29 checks)     FAIL on goals and
                                                                    levels (27 passed)
partition die                                  17,699 um2           18,096 um2 (goal
                                                                    17,700)
top die                                        92,501 um2           94,859 um2 (goal
                                                                    92,600)
partition setup, hold                          +17.5, +16.2 ps      +30.6, +17.1 ps
top setup, hold                                +39.2, +14.5 ps      +69.8, +15.5 ps
flat setup, SS                                 +22.4 ps             +20.9 ps
flat hold, FF and SS                           +15.1 and +27.4 ps   +15.3 and +23.5 ps
top to partition port register skew, SS, FF    41.0 and 35.5 ps     36.3 and 31.2 ps
partition port register skew, SS               30.9 ps              24.7 ps
static drop, partition and top                 0.40%, 1.19%         0.23%, 1.05%
power, idle, quarter, full (cells, TT)         2.240, 6.096,        2.611, 6.604,
                                               15.815 mW            16.660 mW
power ratios, idle and quarter                 14.2%, 38.5%         15.7% (FAIL), 39.6%
cells, all levels                              97,728               105,279
mutants, partition and top                     27/30, 26/30         26/30, 26/30
control mutants, partition and top             14/20, 18/20         14/20, 18/20
coverage, partition and top lines              100%, 99.7%          100%, 99.7%
=============================================  ===================  ===================

Report lines of the sign-off runs:

::

   FAIL  goals        0 of 1 items passed, 0 s
           fail die_area_um2: 18096 (at most 17700)
   SIGNOFF FAIL fvt_part (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 94859 (at most 92600)
   SIGNOFF FAIL fvt_top (not signed off): 27 passed; failed: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
           note: all: 83.3% by the design's own bench alone, which is what binds at a release

The project's own checks gave:

::

   check-scan fvt_top: PASS, 36 chains, lengths 109 to 1885, 2141 core and 365 fabric shift cycles, 51552 bits checked
   flat timing PASS: func slow setup +20.9 ps (crossing +83.7, inside +20.9); func slow hold +23.5 ps; func fast hold +15.3 ps; ...
   port clock PASS: ... slow flat: top to partition skew 36.3 ps at worst; fast flat: top to partition skew 31.2 ps at worst
   shares PASS: fvt_top SLVT 1.7% gated 97.3%; fvt_part SLVT 5.8% gated 99.2%; chip SLVT 5.1% gated 98.7%; fvt_part utilization 53.3% floorplan, 57.6% routed
   FAIL idle/full: 15.7% (2.611 of 16.660 mW), limit 15%
   PASS quarter/full: 39.6% (6.604 of 16.660 mW), limit 40%
   fvt_part: floorplan and scan targets met
   fvt_top: floorplan and scan targets met
   fvt_top: views agree

4. Not run or not checked
=========================

* The outline goals of both levels and the idle power share are missed
  (sections 2 and 3). No limit, target or check was changed for them.
* ``signoff run --release`` was not run on these layouts.
* DRC ran on the windows that the command drew, all clean: partition 89 of
  196 over the default draw and seeds 2 to 5, top 288 of 952 over the
  default draw and seed 2 (counted by ``scripts/drc_windows.py``). The other
  windows were not checked, and the 90% aim was not reached.
* The survivors of the draws are judged by reasoning, not proved (README).
  One is of the new code: the expiry test of the results judged beside a
  full read held false. The look bench's new case claimlate places such a
  result (an update with timeout 1 whose P3 is the cycle before the full
  read's, with a tick edge between) and fails when that term is held at 0,
  but it reaches inside a partition and so does not count for the
  sign-off.
* With IDLE_TIMEOUT 1, a descriptor stream of one flow every cycle still
  holds the tick (design review, DR-65), and a tombstone kept claimed by a
  stream can outlive its bound (DR-72); the stream bench runs both as known
  weaknesses, not judged.
* The lowered-settings bench reaches DR-58's case at new intervals of 16
  and 32, not 1 (DR-71).
* A clean clone of commit ``55516a8`` rebuilt both levels with ``make
  layout`` to byte-identical final DEFs.
