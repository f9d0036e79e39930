==========================================
Run r18: sweep look and release 1.2
==========================================

Release 1.2 is commit ``590fc46``. A sweep read of a new set now looks at
the valid bits and expiry fields of its row in the sweep group alone, and
only a set with an expired way is read again in full through the update
lane and the window (plan, section 1.5). The events' gate follows the update
lane, and the clock tree stage moves the clock gates below each root gate
to their sinks before the tree builder runs. The idle and quarter-load
ratios pass for the first time: 14.1% and 38.3% of full load
(2.194, 5.969 and 15.566 mW), against 15% and 40%, and against release 1.1's full load of
16.392 mW they are 13.4% and 36.4%. Every other target holds
(section 4). The review findings DR-29 and DR-34 of the clock plan are
closed.

Power figures are the power check's (``make check-power``: the bench's
idle, quarter and workload runs on the routed netlists, standard cells at
TT, the four partition copies included). The group report
(``scripts/power_groups.py``, written by the power check as
``build/power/groups.rpt``) splits them by clock-gate group.

1. Where release 1.1 spent its power
====================================

The group report on release 1.1's routed layouts (run r17) is below, in mW
for the four partitions together. Each group's power is its clock tree
above the leaf gates, the subtrees below them, its registers and the logic
that its registers drive (a cell reached from several groups is shared
equally). The last two columns are the cycles in which the group's root
gate is open per sweep read at idle and per descriptor or update at quarter
load, from the SAIF of the power check's runs.

==================  ======  ========  ======  ==============================  ==========  ===========
Partition group     Idle    Quarter   Full    Idle split (tree, below, regs,  Open per    Open per
                                              logic)                          read, idle  op, quarter
==================  ======  ========  ======  ==============================  ==========  ===========
free tree           0.866   0.965     1.129   0.589, -, 0.206, 0.071          every       every
free leaf gates     0.107   0.449     1.463   0.020, 0.005, 0.014, 0.068      -           -
update lane         0.422   0.787     1.844   0.072, 0.077, 0.177, 0.096      4.00        3.70
window              0.366   0.949     2.695   0.213, 0.022, 0.075, 0.056      5.01        6.77
sweep               0.109   0.167     0.285   0.025, 0.007, 0.024, 0.053      4.00        2.68
write-back          0.083   0.389     1.603   0.028, 0.000, 0.005, 0.050      2.01        4.09
banks               0.086   0.191     0.308   0.086, -, -, -                  4.01        6.05
events              0.035   0.050     0.088   0.030, 0.000, 0.005, 0.000      3.00        3.10
descriptor lane     0.036   0.505     1.820   0.002, 0.000, 0.005, 0.029      0.00        2.67
==================  ======  ========  ======  ==============================  ==========  ===========

The top took 0.655 mW at idle, 0.526 mW of it in its free-running tree with
its registers, and every gated group of the top less than 0.01 mW.

At idle the partitions' update lane, window, write-back and events (0.91 mW)
served nothing but sweep reads, 406 per partition in the window, and nearly
all of them found nothing due: 9.7 pJ of standard-cell energy per read, of
which 5.2 pJ in the free trees that run anyway. The update lane's root gate
was open 4 cycles per read and loaded in all of them, the window's 5 cycles
with only entry 31's seven control flops clocked in 3 to 4 of them, and the
events' 3 cycles with nothing below them loading. At quarter load the sweep
read made two thirds of the update lane's operations (375 sweep reads
against 187 updates per partition).

2. The changes
==============

The budget of the task (idle at most 14.5% and quarter load 39.5%, against
both full-load figures) asked for 0.39 mW at idle alone or 0.46 mW at every
load. Section 1 shows 0.91 mW spent at idle on reads that find nothing,
and a narrow path for those reads was chosen first. The changes built:

* The sweep look (RTL ``5bb82e7``, tick hold ``0ee10b8``): a read looks at
  its row's valid and expiry fields at P1 in the sweep group, and only a set
  with an expired way is read again in full, at rank 1, on the same window
  entry and event slot. The update lane's, window's and write-back's gates
  open only for full reads. Priced from section 1 at 0.9 mW less at idle and
  about 0.5 mW less at quarter and full load (the sweep's register loads at
  every load).
* The events' gate follows the update lane's P1 and P2 valids instead of the
  open reservations (DR-44), 0.03 mW at idle.
* The clock tree stage (``cb96204``): the gates below each root gate move to
  their sinks before the tree builder runs, so the builder sees the trunk it
  has to build; the root gates stay where placement put their loads.

The other elements of the task were weighed and not built. Gates per
pipeline stage would save little once sweep reads no longer open the lanes,
and each would add a clock pin on the free tree. A hand-built window tree or
entries placed beside their gates were not needed for the budget, and the
window's trunk now follows from the gate moves above. Operands held still
and RVT registers were left: section 1 gives the logic of the update lane
0.10 mW at idle, which the look already removes, and leakage is 0.18 mW at
TT in all.

3. Layouts tried
================

Each trial was laid out to GDS with the ECO stage (about three minutes for
both levels at 8 threads) and judged with the whole power check, so every
figure below is routed. The placed and globally routed offsets of release
1.1 were not measured again with the group report. The ratios are against
each layout's own full load. The tree latency is the partition's, from the
tree builder's report.

========  ======================================================  ===========  =======  =======  ========  ======================
Layout    Change                                                  Tree, ps     Idle     Quarter  Full, mW  Port skew SS / FF, ps
========  ======================================================  ===========  =======  =======  ========  ======================
r17       release 1.1                                             300 to 332   16.9%    40.7%    16.392    37.5 / 27.9
P1        sweep look, first version                               345 to 367   14.8%    39.5%    16.899    not run
P3        P1 and gates moved to their sinks, root gates at the    325 to 357   14.1%    38.4%    16.101    not run
          centre of their moved loads
P4        root gates at the centre of their whole groups          281 to 314   14.4%    38.9%    16.019    not run
P5        review fixes, events' gate, DR-29 chain rule            306 to 336   14.7%    38.5%    15.691    52.2 / 26.8 (fails)
P6        root gates where placement put their loads              311 to 335   13.2%    37.9%    15.678    44.2 / 23.4
P7        tick hold (DR-37, DR-40), 53.3% utilization             323 to 351   14.1%    38.3%    15.566    47.2 / 34.1
========  ======================================================  ===========  =======  =======  ========  ======================

P1 took 0.75 mW off the groups that the look closes, but its partition
free tree grew by 0.35 mW: placement leaves the window's entry gates near
the clock pin, the root gate went to their centre there, and the builder
then moved the entry gates about 35 um to their sinks, so the window's
trunk took three to five buffers and every other group was balanced to a
deeper tree (900 clock buffers against 590). Moving the gates first (P3)
brought the trunk back to three buffers. A trial with one level of gates
moved (P2) was judged at the clock tree stage only (latency 352 to 382 ps)
and not carried on. Root gates at the centre of their
whole groups (P4, P5) shortened the gated trees but pulled the free tree's
root into the middle of the block, away from the port registers and free
leaf gates at the clock pin's edge; its chains of BUFx4 back to that edge
cost 0.40 mW more than release 1.1's (P5). P6 keeps the root gates where
placement put their loads and only moves the gates below them. P7 is P6
with the last RTL change and the outline held within its goal; its
partition free tree still takes 0.24 mW more than release 1.1's (the tree
builder's result moves with small changes of the netlist: P6 and P7 differ
by 0.12 mW at idle with the same flow). Release 1.2 is layout P7: the
clean build of section 4 gave byte-identical final DEFs.

4. Release 1.2
==============

From a clean clone of commit ``590fc46`` with an empty build folder,
``make signoff THREADS=8`` ran in 55 minutes: both levels to GDS with the
ECO stage, the whole sign-off of both levels with ``--record`` (SIGNOFF
PASS at both, 28 and 29 checks), every own check, and the hand-off views
with their checks. Its final DEFs are byte-identical to layout P7's (md5
58ffae2e... partition, 400b8ce1... top). ``signoff run --release`` then
ran once at each level from the same checkout, each into its own folder:
fvt_part SIGNOFF PASS (29 passed, 13 minutes) and fvt_top SIGNOFF PASS (30
passed, 23 minutes). ``signoff lock`` passes, so the testbench equals the
lock.

The figures against release 1.1 (run r17) are below. Slacks are at SS
(setup) and FF (hold) unless stated.

================================  ===================================  ===================================
Figure                            Release 1.1 (r17)                    Release 1.2 (r18)
================================  ===================================  ===================================
idle, quarter, full power         2.766, 6.679, 16.392 mW              2.194, 5.969, 15.566 mW
idle and quarter share            16.9%, 40.7%                         14.1%, 38.3% (13.4%, 36.4% of r17)
quarter, updates at full rate     10.82 mW, 66.0% (not judged)         9.98 mW, 64.1% (not judged)
partition setup, hold             +37.7, +16.3 ps                      +51.2, +16.2 ps
top setup, hold                   +46.6, +14.4 ps                      +58.0, +13.3 ps
flat setup, hold at FF            +33.1, +15.3 ps                      +44.4, +15.5 ps
flat hold at SS                   not timed                            +28.3 ps, both modes
partition port register skew      28.9 ps                              24.6 ps
top to partition skew, SS / FF    37.5 / 27.9 ps                       47.2 / 34.1 ps
top port register skew            15.9 ps                              15.7 ps
partition insertion, SS           279 to 308 ps                        308 to 333 ps
static drop, partition            0.39%                                0.32%
static drop, top                  1.01% VSS, 0.80% VDD                 1.03% VSS, 0.96% VDD
cells, all / partition / top      95,785 / 20,556 / 13,561             97,171 / 20,910 / 13,531
outline, partition                132.948 x 132.840 um (17,661 um2)    133.110 x 132.840 um (17,682 um2)
outline, top                      335.880 x 275.400 um (92,501 um2)    336.204 x 275.400 um (92,591 um2)
SLVT share                        4.1%                                 2.2%
flops behind gates                98.9%                                98.9%
mutants, partition                27/30, 14/20                         26/30, 14/20
mutants, top                      28/30, 17/20                         26/30, 18/20
coverage, partition and top       100%; 99.6% and 99.8%                100%; 99.7% and 99.8%
================================  ===================================  ===================================

The skew from the top to the partitions at SS rose by 9.7 ps and the
top's VDD drop by 0.16 points; both stay within their limits. The top's
hold fell by 1.1 ps, and the partition's mutant total by one (27 to 26),
which the order round added to the sweep bound bench after the release
(commit ``9cd837b``) brings back to 27: it catches the survivor in the
second waiting set's register. The outlines grew with the look's cells;
the partition's starting utilization is 53.3% so that both stay within
their goals (commit ``422ab24``).

The sign-off figures are in ``runs/signoff.csv``. Lines of the reports:

.. code-block:: text

   SIGNOFF PASS fvt_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fvt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   drop/VSS  1.0284 % (at most 1.8), 7.2 mV at clkbuf_0__06233_ (150.606, 261.9)
   die_area_um2  92591 (at most 92600)
   PASS idle/full: 14.1% (2.194 of 15.566 mW), limit 15%
   PASS quarter/full: 38.3% (5.969 of 15.566 mW), limit 40%
   port clock PASS: slow: partition skew 24.6 ps, insertion 307.9 to 332.5 ps, view 310.1 ps; fast: partition
     skew 13.8 ps, insertion 175.0 to 188.8 ps, view 175.5 ps; slow flat: top to partition skew 47.2 ps at
     worst; fast flat: top to partition skew 34.1 ps at worst
   flat timing PASS: func slow setup +44.4 ps (crossing +95.0, inside +48.1); func slow hold +28.3 ps
     (crossing +108.0, inside +36.3); func fast hold +15.5 ps (crossing +45.5, inside +15.5); shift slow
     setup +763.5 ps (crossing +6454.0, inside +9107.1); shift slow hold +28.3 ps; shift fast hold +15.5 ps
   shares PASS: fvt_top SLVT 2.0% gated 97.9%; fvt_part SLVT 2.2% gated 99.3%; chip SLVT 2.2% gated 98.9%;
     fvt_part utilization 53.3% floorplan, 57.8% routed

After the look, the group report of release 1.2 opens the update lane's,
the window's and the write-back's root gates 0.01 cycles per sweep read at
idle (release 1.1: 4.00, 5.01 and 2.01), the events' none (3.00), the
sweep's 4.00 and the banks' 1.01 (4.01).

5. Review and tests
===================

One reviewer who had no part in the change read the plan and the RTL
against the specification (design review, section 9). Three serious
findings were fixed before the layouts of section 4: the full read deciding
by a later tick than its look (DR-37), SWEEP_EN cleared after a look
(DR-38), and a term of the gates not gated by SWEEP_EN (DR-39). A fourth,
DR-40, was found by the partition bench that a second engineer wrote from
the specification: a descriptor between the look and the full read could
hit a flow that the look had found due, at age 128. The partition's tick now
holds from such a look to the full read's P1, which fixes DR-37 and DR-40
together. New checks, each seen to fail on a bad input:

==========================  ====================================================  ==============================================
Check                       What it runs                                          Bad case
==========================  ====================================================  ==============================================
``make bench-sweep``        the top at SWEEP_INTERVAL 1 and 2, TICK_PRESCALE      bound set to 80 ticks fails (worst 88)
                            8 x SWEEP_INTERVAL, sets of 3 or 4 flows expiring
                            together, exp_ready held low; every event within
                            128 ticks (worst 83 and 88)
``make bench-look``         one partition: tick, hit, off, again, idle, tombs,    tick hold forced off fails the tick case
                            claimed (section 9 of the design review)
``make bench-faults``       new fault bank_gate_writeback                         caught at the write-back's write
==========================  ====================================================  ==============================================

The sweep bound bench is an extra bench of both sign-off configurations, so
it counts for coverage and mutants, but not at a release. The locked bench
is unchanged (``signoff lock`` passes).

6. DR-29 and DR-34
==================

The top's chain now measures its lead at the top's 1,147 port registers,
found by query from the partitions' pins, and keeps the stage count whose
lead at placement is nearest 322 ps, the lead at which the top-to-partition
skew was equal at SS and FF on release 1.1's partition (plan, section 3.4,
from layouts with 2, 3 and 4 stages). Release 1.2 takes 4 stages (317.5 ps,
a stage is 24 ps). The flat timing check also times hold at SS in both
modes. Both findings are closed in the design review.

7. DRC windows
==============

The sign-off drew 40 of the partition's 196 windows and 191 of the top's
952 with its default seed, and the release runs drew the same ones.
Further seeds ran the command's drc check alone (``--only drc --seed N``,
each into its own folder) on a build of commit ``422ab24`` whose final
DEFs are byte-identical to the release's. A window is counted once, by the
centre of its clip box in the GDS that the command writes for it.

=========  ===========================  ================  ================
Level      Seeds                        Windows drawn     Time a seed
=========  ===========================  ================  ================
fvt_part   default, 2 to 11             97 of 196         11 to 16 min, 2 threads
fvt_top    default, 2 to 5              450 of 952        16 to 23 min, 5 to 7 threads
=========  ===========================  ================  ================

Every seed passed. The partition's seeds added 19, 10, 9, 7, 3, 2, 1, 5, 1
and 0 windows and the top's 96, 63, 57 and 44, so further seeds add fewer
each time; 90% of the windows, which the task aimed at, was not reached at
either level. The windows never drawn, 99 in the partition and 502 at the
top, were not checked.

Second build. A clean ``make signoff THREADS=8`` of commit ``a57b53b`` on
another machine gave final DEFs byte-identical to the release's (md5
58ffae2e and 400b8ce1) and SIGNOFF PASS at both levels (28 and 29 checks).
On it, further top seeds ran with ``--only drc`` (the command of ``make
drc-seeds``), and ``scripts/drc_windows.py`` counted the distinct windows
by the shapes of their clips: the default and seeds 6, 2, 7, 3, 9, 4, 11, 5,
13 and 8 drew 191, then 91, 78, 66, 48, 43, 40, 39, 33, 32 and 32 new
windows, 693 of 952 (72.8%), every seed clean. The partition's default and
seeds 2 to 8 drew 92 of 196 there (40, then 19, 10, 9, 7, 3, 3 and 1). The
90% aim stays unmet at both levels.

8. Not run or not checked
=========================

* Each trial was routed and judged with the whole power check; none was
  judged at placement or global route, and the placed and globally routed
  offsets of release 1.1 were not measured with the group report.
* The power check judges the ratios against its own full load only. The
  ratios against release 1.1's full load (13.4% and 36.4%) are computed in
  this record from the check's figures.
* DRC ran only on the windows that the command drew (section 7). The
  task's aim of 90% of each level's windows was not reached: the seeds
  overlap, and each top seed takes about half an hour at 8 threads.
* Mutants that survive within the bars have no test (README, known
  weaknesses). Two in the new logic were judged unable to change a port:
  the re-read flag in the sweep's blocked status, and a stuck bit in the
  hold path of the look's set register (top draw); this rests on reasoning
  and simulation, not on a proof, since the command's proof gave no answer
  within its minute.
* The partitions' tick lag with the hold was measured at a partition's port
  by ``make bench-look`` (4 cycles at most); the top's broadcast adds its
  own, which was not measured again.
* The locked bench's tick model allows 24 blocked cycles with no event at
  the port. A pass over sets that all hold an expired way blocks about half
  its cycles at SWEEP_INTERVAL 1 (DR-43); no locked run reaches that case,
  and ``make bench-look`` checks it against the pass bound instead.
* DR-30, DR-31 and DR-33 of the clock plan's review stay open with the
  checks that stand for them.
