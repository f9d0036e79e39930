=====================================================================
Run r23: only a write claims a way, one count field, release 1.6
=====================================================================

Release 1.5 let a descriptor that missed take over its way and the pending
write of the operation of its flow before it. While descriptors of one flow
followed one another within two cycles, that write never landed and the
claim never ended. With IDLE_TIMEOUT 1 the sweep then read the set again,
with the tick held, for as long as the stream lasted, which took the
partition's update lane: on the spread load below ``upd_ready`` was low in
7,406 of 12,000 cycles and TICK_NOW moved 69 ticks against 187. An install
into the set found the expired way claimed and was rejected. Release 1.5's
layouts also missed both outline goals and the idle power share (run r22).
Release 1.6 mends the claim rule, makes the window's flow state smaller,
and lays out and signs off both levels again.

1. Mend and tests
=================

Only an operation that writes (a hit, an applied update, an install, a
delete, a sweep expiry) now owns its way, and its window entry is always
dirty (plan, sections 1.3 and 5.5; interface specification, sections 8.5,
9.2 and 16). Each P3 result carries whether an owner still holds its
flow's way and which entry, so that an operation that writes nothing
passes the owner on and the next one that writes takes the way over from
it. A holder that has retired in between no longer claims the way. A
window entry retires one cycle after its write has landed, without
counting the operations that read it, so a claim ends with its write. The
reference ports and the dirty-bit reads of the window are gone, and sources
two ahead come from the forwarded results. The sweep also waits for a
claimed way whose newest state is an expired tombstone.

The flow state held in the window, the forwarded results and the P2
registers keeps one 16-bit count in place of the 16-bit byte budget and the
11-bit offload count, since no verdict uses both and every verdict that
counts loads its field when it is entered. The SRAM entry keeps both
fields.

A reviewer who had no part in the change found no fault, with a stress
bench of one partition that compares every result with a reference and
holds every cycle to one owner for each flow and each way (design review,
section 13).

Five new cases of the project's benches drive the top or a partition at its
ports, each with a bad case that patches a copy of the RTL and must fail
with its words. All run in CI, and the runs marked below are further
benches of the sign-off.

===========================  ==============================================  ========================  ========================
Case                         Load and checks                                 Release 1.5 or mutant     Release 1.6
===========================  ==============================================  ========================  ========================
bench-stream spread,         TICK_PRESCALE 64, SWEEP_INTERVAL 8; one flow    release 1.5: 2,297 and    6,000 of 6,000 updates,
gaps 1 and 2 (gap 1 in the   hit, then IDLE_TIMEOUT 1 and its descriptors    614 updates, upd_ready    upd_ready never low,
sign-off)                    every 1 or 2 cycles for 12,000 cycles, updates  low 7,406 and 10,772      187 and 188 ticks
                             of 1,500 flows every second cycle: 95% of the   cycles, 69 and 17 ticks
                             updates taken, upd_ready low in at most 120
                             cycles, TICK_NOW at least 183 ticks
bench-stream                 sweep off, one set; a flow streamed every       release 1.5: the fourth   no event (tombstone
reuse_tombstone and          cycle, then deleted or left to expire at        install rejected (an      reused); one eviction
evict_expired, two seeds     IDLE_TIMEOUT 1; four installs into its set:     event with evicted 1)     event of the expired
each (reuse_tombstone in     the fourth reuses the expired tombstone with                              flow
the sign-off)                no event, or evicts the expired flow
bench-stream tombstone,      a deleted flow's descriptors every cycle: the   release 1.5: the          pass
gap 1 (now judged)           tombstone leaves within the sweep's bound       tombstone present 148
                                                                             or more ticks after
                                                                             expiry
bench-stream reinstall (in   sweep off, a full set; a delete whose write     a partition whose update  no event in 16 phases;
the sign-off)                waits behind descriptor reads, a descriptor of  never takes its source    every flow hits after
                             its flow, and an update with a newer seq 4 to   from the descriptor two
                             19 cycles later: no event, and the flow hits    cycles ahead: an
                             with the update's verdict                       eviction in phases 7 and
                                                                             8
bench-ports (partition's     the partition at its own ports; 6 to 10 resets  a partition whose port    seeds 1 to 3 pass, 8 to
sign-off)                    each run, with traffic and on an idle           readies keep their next   9 resets each, every
                             partition: outputs 0 from the third edge, the   state through a reset:    clear 256 cycles
                             clear in 256 to 260 cycles, readies within 4    readies 1 after the
                             cycles of it, a miss and a new install after    third edge of an idle
                             each clear                                      reset
===========================  ==============================================  ========================  ========================

The locked testbench's twelve runs pass at both levels with the partition
checks bound (rates 1000 and 500, latency 8), and so do the sweep, look,
pending, lower, counter 7 and lockstep benches.

2. Layout
=========

Synthesis gives the partition 21,129 cells and 4,092 registers (23,088 and
4,496 in release 1.5), 8,591.6 um2 with its SRAMs against 8,893.7. At the
starting utilization of 53.3%, as before, the partition is 132.246 x
132.072 um (17,466 um2, goal 17,700) and the top 334.476 x 273.240 um
(91,392 um2, goal 92,600).

The first layout of the top, with the partitions' clock pins three BUFx8
stages (313.4 ps) ahead of the top's port registers as in release 1.5,
failed the port clock check: the partitions now clock their port registers
at 320.8 to 345.3 ps at SS, about 13 ps later, and the top to partition
skew was 69.9 ps at SS (limit 50 ps), 45.6 ps at FF. With the lead target
at 330 ps, the partitions' insertion as their views state it, the chain
takes four stages (337.3 ps) and the skew is 48.3 ps at SS and 32.9 ps at
FF (plan, section 3.4).

::

   FAIL flat slow u_part_se, top to partition    skew 69.9 ps in, 66.6 ps out, limit 50 ps; pin at 136.5 ps, insertion 318.0 to 342.5 ps, view 329.9 ps
   PASS flat slow u_part_se, top to partition    skew 48.3 ps in, 44.6 ps out, limit 50 ps; pin at 137.0 ps, insertion 318.0 to 342.5 ps, view 330.0 ps

The flow's own timing after the routed ECO stage: partition setup +33.9 ps
and hold +18.4 ps, top setup +37.8 ps and hold +16.1 ps. The partitions'
balancing buffers take 0.112 mW at idle, against 0.381 mW in release 1.5.

3. Sign-off
===========

The first whole sign-off (layouts of commit ``5ab4eb5``, top with three
stages) gave ``SIGNOFF FAIL`` for the partition on the mutants check, whose
control draw caught 12 of 20 against 70%, and on its outline row in
signoff/pending, which no longer failed. The top failed on the partition's
verdict and on its own outline row, and the own port clock check failed
(section 2). The survivors included a partition
whose update never takes its source from a descriptor two cycles ahead and
port readies that keep their next state through a reset. The stream
bench's reinstall case and the partition port bench catch them, and are
further benches of the sign-off. The pending rows, the idle power share's too, were removed.

::

   fail control: 60 % (at least 70), 12 of 20 caught (1 others proved equivalent)
   fail pending/*: nothing fails under the pending row fvt_part:goals: remove the row
   SIGNOFF FAIL fvt_part (not signed off): 26 passed; failed: mutants, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail fvt_part: build/signoff/fvt_part/report.json says FAIL
   fail pending/*: nothing fails under the pending row fvt_top:goals: remove the row
   SIGNOFF FAIL fvt_top (not signed off): 27 passed; failed: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ======================  ======================
Figure                      First sign-off          Release sign-off
==========================  ======================  ======================
partition control mutants   12 of 20 (FAIL)         14 of 20
top to partition skew, SS   69.9 ps (FAIL)          48.3 ps
top setup, hold             +51.7, +17.4 ps         +41.1, +16.1 ps
==========================  ======================  ======================

The whole sign-off then ran with ``--record`` on the layouts of commit
``60fb3c0`` (final DEF md5 ``02ac1b47`` partition, ``f79968f9`` top), with
every own check and the hand-off views. ``signoff run --release`` was not
run.

=============================================  ===================  ===================
Figure                                         Release 1.5 (r22)    Release 1.6 (r23)
=============================================  ===================  ===================
partition verdict                              FAIL on goals (27    PASS (28 checks)
                                               passed)
top verdict                                    FAIL on goals and    PASS (29 checks)
                                               levels (27 passed)
partition die                                  18,096 um2           17,466 um2 (goal
                                                                    17,700)
top die                                        94,859 um2           91,392 um2 (goal
                                                                    92,600)
partition setup, hold                          +30.6, +17.1 ps      +37.8, +18.3 ps
top setup, hold                                +69.8, +15.5 ps      +41.1, +16.1 ps
flat setup, SS                                 +20.9 ps             +22.4 ps
flat hold, FF and SS                           +15.3 and +23.5 ps   +18.4 and +39.0 ps
top to partition port register skew, SS, FF    36.3 and 31.2 ps     48.3 and 32.9 ps
partition port register skew, SS               24.7 ps              24.5 ps
static drop, partition and top                 0.23%, 1.05%         0.31%, 1.59%
power, idle, quarter, full (cells, TT)         2.611, 6.604,        2.259, 6.228,
                                               16.660 mW            16.122 mW
power ratios, idle and quarter                 15.7% (FAIL), 39.6%  14.0%, 38.6%
cells synthesized, partition and top           23,084 and 13,859    21,125 and 14,080
mutants, partition and top                     26/30, 26/30         27/30, 26/30
control mutants, partition and top             14/20, 18/20         14/20, 16/20
coverage, partition and top lines              100%, 99.7%          100%, 99.7%
=============================================  ===================  ===================

Report lines of the sign-off runs:

::

   PASS  mutants      2 of 2 items passed, 947 s
           note: control: 60.0% by the design's own bench alone, which is what binds at a release
   SIGNOFF PASS fvt_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
   SIGNOFF PASS fvt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks gave:

::

   check-scan fvt_top: PASS, 36 chains, lengths 109 to 1885, 2141 core and 365 fabric shift cycles, 53168 bits checked (16 s)
   check-reset netlist: PASS, 1562 core and 734 fabric cycles checked, ready 272 and 273 cycles after the core pin, 3 AHB reads with 2 ERROR cycles (3 s)
   flat timing PASS: func slow setup +22.4 ps (crossing +102.1, inside +38.0); func slow hold +39.0 ps (crossing +120.1, inside +46.8); func fast hold +18.4 ps (crossing +42.0, inside +18.4); ...
   port clock PASS: ... slow flat: top to partition skew 48.3 ps at worst; fast flat: top to partition skew 32.9 ps at worst
   shares PASS: fvt_top SLVT 2.0% gated 97.3%; fvt_part SLVT 7.4% gated 99.1%; chip SLVT 6.4% gated 98.6%; fvt_part utilization 53.3% floorplan, 57.9% routed
   PASS idle/full: 14.0% (2.259 of 16.122 mW), limit 15%
   PASS quarter/full: 38.6% (6.228 of 16.122 mW), limit 40%
   fvt_part: views agree
   fvt_top: views agree

4. Not run or not checked
=========================

* ``signoff run --release`` was not run. By the design's own bench alone
  the partition's control draw catches 12 of 20 and the top's whole draw
  25 of 30, below the release bars of 70% and 85%.
* DRC ran on the windows that the command drew, all clean: partition 88 of 196 over the default draw and seeds 2 to 5, top 360 of 952 over the default draw and seeds 2 and 3 (counted by ``scripts/drc_windows.py``).
  The other windows were not checked, and the 90% aim was not reached.
* The survivors of the draws are judged by reasoning, not proved (README).
* The pipeline model still retires a window entry by references and was not
  run again for the new claim rule.
* The top to partition port register skew is 1.7 ps inside its limit at SS.
