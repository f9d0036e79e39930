===================================================
Run r21: the sweep's tick hold, and release 1.4
===================================================

Release 1.3's partition let an expired flow read as live again before the
sweep removed it. At SWEEP_INTERVAL 1 and TICK_PRESCALE 8, a look that
found three ways of a set due held the partition's tick only up to the
first full read. From that read's issue until its result had passed through
the blocked flag's register and the top's status register into the
prescaler's pause, nothing held tick time, so the partition took the next
tick between two full reads. A way found due at the last tick of its range
(127 ticks after its expiry) then read as live, the next full read left it,
and lookups hit it. Release 1.4 mends this in the RTL, takes counter 7 into
the RTL from ECO 1's patch, places the partition's bank and event root gates,
and lays out and signs off both levels again.

1. Mend and tests
=================

The mend (plan, section 5.5; interface specification, sections 9.1 and 9.2)
has three parts. A look that finds a way 112 or more ticks after its expiry
blocks the sweep until no full read waits or is in flight and no set waits
to be read again. A way at the last tick of its range also holds the
partition's tick, and new looks, for as long. The reads of bank 0 rows 0,
64, 128 and 192 are promoted two cycles early, which takes at least four
cycles of tick time off every pass and covers the three by which a read's
tick can trail its blocked flag. The register rule TICK_PRESCALE >= 8 x
SWEEP_INTERVAL is unchanged, and the locked testbench's twelve runs pass
with the partition checks bound.

The sweep bench's case due3 installs three flows with timeout 1 in ways 0
to 2 of every set of one partition with the tick stopped, writes
TICK_PRESCALE 8 so that all 1,536 expire at once, and looks up the flows of
the last sets of the pass from e + 126 until their events, over 24 starting
phases. On release 1.3's RTL it failed in 5 of 24 phases (seed 1):

::

   BENCH FAIL [cycle 70976] flow b6851a7e, way 2 of set 254 of partition 3, expired at tick 16: verdict 0000b8370000 near tick 143 is a hit with verdict 1 seq 7, expected a miss
   BENCH FAIL [cycle 71070] flow b6851a7e, expired at tick 16, not reported by tick 155
   BENCH FAIL [cycle 252739] due case: phases 6 10 14 15 17 of 0 to 23 failed

On release 1.4's RTL it passes with seeds 1 to 9: 36,864 flows, 36,864
events, no hit of an expired flow, the worst event 112 to 114 ticks after
its expiry. The sweep look bench checks the hold and the flag against the
new rules in its cases tick, hit, late (a way at age 120) and ways (three
due ways, one at age 127), each new check seen to fail on one of five forced
faults. The longest lag of the partition's tick behind TICK_NOW outside a
last-tick set was 4 cycles (bound 7), and 13 cycles inside one with three
due ways.

A reviewer found the mend sound at fixed settings and gave four findings
(design review, section 11). One stays open: lowering both SWEEP_INTERVAL
and TICK_PRESCALE within one pass can make that pass one tick longer
(DR-58). The other three changed only the specification's wording.

2. Layouts tried
================

Each layout below was taken to GDS (about five minutes for both levels) and
judged at the flow's routed timing, and the last four by the whole power
check. The bank gate drives the four SRAMs, whose clock pins lie at the
north edge of the two pin channels.

======  ==============================================  ============  =============  =====================
Layout  Bank gate and its enable register               Partition     Idle, quarter  Idle, quarter, full,
                                                        setup, flow                  mW
======  ==============================================  ============  =============  =====================
L1      centre of the macros, mid-channel; enable 38.9  +42.2 ps      not run        not run
        um away
L2      top of the western channel, enable beside it    +11.1 ps      not run        not run
L3      top of the eastern channel, enable beside it    +26.3 ps      16.6%, 40.5%   2.780, 6.774, 16.734
A       not moved by the stage (the tree builder put    +20.8 ps      13.7%, 38.2%   2.187, 6.096, 15.967
        it at the top of the western channel), enable
        by the logic
B       SRAM row's south edge, enable beside it         +29.7 ps      15.5%, 39.5%   2.537, 6.453, 16.322
C       top of the eastern channel, enable by the       +22.4 ps      14.2%, 38.6%   2.247, 6.111, 15.844
        logic, 155 um away
======  ==============================================  ============  =============  =====================

In L2 the western channel put the partition's tree 20 ps later throughout,
hence the tie-break towards the core's centre. In L3 the enable register, a
sink of the free-running tree at the SRAM row's corner, made the builder
balance every free sink to it: the partitions' balancing buffers took
0.505 mW at idle, against 0.170 mW in C and 0.053 mW in A. Release 1.4's
partition is C (final DEF md5 ``6de516fa``): the gate stands at its sinks
as the plan asks, and only its enable register stays where placement puts
it (design review, DR-63).

The top was then judged by the port clock check. With the lead target of
322 ps (two chain stages) and the tap midway on the spine, the north row's
top to partition skew was 51.8 ps at SS, the south row's pins 14.3 ps after
the north row's (the wire to the south relay goes round the keep-out). With
the tap beside the keep-out the rows came within 8.0 ps, but the top's port
registers were still the later side at both corners (58.2 ps at SS, 31.0 ps
at FF), since the new partition's port registers sit at 284 to 315 ps, not
308 to 333 ps as in release 1.3. A target of 314 ps, where the larger term
of the two corners is least, takes one stage:

==================================  ==============  ==============  ==============
Figure, north row / south row       Tap midway,     Tap beside      Tap beside,
                                    lead 322        keep-out, 322   lead 314
==================================  ==============  ==============  ==============
chain stages, lead at placement     2, 328.8 ps     2, 333.8 ps     1, 309.8 ps
partition clock pins, SS            141.1 / 155.4   135.9 / 144.0   135.4 / 144.3
top to partition skew, SS           51.8 / 34.6     58.2 / 47.5     34.2 / 41.0
top to partition skew, FF           24.5 / 31.5     31.0 / 23.2     26.7 / 35.5
==================================  ==============  ==============  ==============

3. Sign-off
===========

Release 1.4's layouts are built from commit ``1f544ea``; a clean clone of a
later commit rebuilt them with ``make layout`` to byte-identical final DEFs
(md5 ``6de516fa`` partition, ``4fcceaca`` top). The whole sign-off ran on
them with ``--record`` (figures in ``runs/signoff.csv``), then every own
check and the hand-off views with their checks, then ``signoff run
--release`` at each level into its own folder.

The top's first whole sign-off failed on mutants alone (25 of 30, against
85%): a mutant of the new code, bit 4 of the interval count inverted in
the aging flag of partition sw (survivor 8), changes only which cycle
keeps write-back reads off the sweep's bank. The counter 7 port bench's new
case aging loads every partition's bank with hits that need write-backs
and misses that break their rhythm, and holds counter 7 to 0; it catches
the mutant (53 held cycles in partition sw) and the flag never set, both
also as the bench's second bad case. The second whole sign-off of the top
passed.

=============================================  ===================  ===================
Figure                                         Release 1.3 (r20)    Release 1.4 (r21)
=============================================  ===================  ===================
partition verdict                              PASS (28 checks)     PASS (28 checks)
top verdict                                    PASS (30 checks)     PASS (29 checks)
release bars, partition and top                PASS, PASS           PASS (29), FAIL on
                                                                    mutants (25/30)
partition setup, hold                          +51.2, +16.2 ps      +17.5, +16.2 ps
top setup, hold                                +31.8, +13.3 ps      +39.2, +14.5 ps
flat setup, SS                                 +15.7 ps             +22.4 ps
flat hold, FF and SS                           +15.4 and +28.3 ps   +15.1 and +27.4 ps
top to partition port register skew, SS, FF    49.6 and 36.2 ps     41.0 and 35.5 ps
partition port register skew, SS               24.6 ps              30.9 ps
static drop, partition and top                 0.32%, 1.03%         0.40%, 1.19%
power, idle, quarter, full (cells, TT)         2.199, 5.983,        2.240, 6.096,
                                               15.596 mW            15.815 mW
power ratios, idle and quarter                 14.1%, 38.4%         14.2%, 38.5%
cells, all levels                              97,488               97,728
mutants, partition and top                     26/30, 26/30         27/30, 26/30
control mutants, partition and top             14/20, 18/20         14/20, 18/20
coverage, top lines and branches               99.7%, 99.8%         99.7%, 99.8%
=============================================  ===================  ===================

Report lines of the sign-off runs:

::

   SIGNOFF PASS fvt_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL fvt_top (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults, record
     fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
     note: survivor 8 (all): rtl/fvt_sweep.sv:104: u_part_sw.u_sweep.count_next[4] inverted in 'count_next == promote_at - 9'd1', in the logic of u_part_sw.u_sweep.aging
   SIGNOFF PASS fvt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
     note: all: 83.3% by the design's own bench alone, which is what binds at a release
   SIGNOFF PASS fvt_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults     (--release)
   SIGNOFF FAIL fvt_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults     (--release)
     fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

The project's own checks gave:

::

   check-scan fvt_top: PASS, 36 chains, lengths 109 to 1885, 2141 core and 365 fabric shift cycles, 51568 bits checked
   flat timing PASS: func slow setup +22.4 ps (crossing +91.5, inside +22.4); func slow hold +27.4 ps; func fast hold +15.1 ps; shift ... +15.1 ps
   port clock PASS: ... slow flat: top to partition skew 41.0 ps at worst; fast flat: top to partition skew 35.5 ps at worst
   shares PASS: fvt_top SLVT 1.9% gated 97.9%; fvt_part SLVT 3.0% gated 99.2%; chip SLVT 2.8% gated 98.9%
   power: idle 2.240 mW, quarter 6.096 mW, full 15.815 mW; targets met
   fvt_top: views agree

4. Not run or not checked
=========================

* DRC ran on the windows that the command drew, all clean: partition 87 of
  196 over the default draw and seeds 2 to 5, top 357 of 952 over the
  default draw and seeds 2 and 3 (counted by ``scripts/drc_windows.py``).
  The other windows were not checked, and the 90% aim was not reached.
* Lowering SWEEP_INTERVAL and TICK_PRESCALE within one pass can still make
  the pass one tick longer (design review, DR-58); no test reaches it.
* The survivors of the draws are judged by reasoning, not proved (README).
  The counter 7 port bench's aging case counts for the whole sign-off but
  not at a release, so the top's release bar on mutants reads 25 of 30.
* The last-tick hold is reached only by the look bench, which reaches
  inside a partition; the sweep bench's worst event came 114 ticks after
  its expiry, before the hold's range.
* The top's release bar on mutants is not in ``signoff/pending``: with a
  row ``fvt_top:mutants`` the command's mutants check in the whole sign-off
  fails with "nothing fails under the pending row fvt_top:mutants: remove
  the row" (seen in a run of the mutants check alone), since the miss shows
  only at a release.
* The counter 7 port bench repeats the top's harness (ports, the design's
  instance, clocks and bus tasks) of the sweep bench and of the locked
  bench; it is not shared, because the locked bench cannot change and an
  include file would need include paths in the sign-off's bench lists.
* CI was run on a clean clone as recorded in the README.
