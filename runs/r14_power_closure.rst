=====================================================
Run r14: idle and quarter-load power at their causes
=====================================================

Run r12 left idle power at 19.6% and quarter-load power at 44.3% of full
load. This run split the power check's figures by clock tree, gave each
consumer a budget, and changed the RTL and the clock trees where the split
pointed. Every layout was judged with the whole power check on the routed
netlists of both levels.

1. Consumers
============

``scripts/power_consumers.py`` follows each level's clock through the
routed netlist and sums the power check's instance figures by the tree above
each cell. Its table for run r12 and for the final layouts of this run
(``make check-power``, standard cells at TT, mW, the four partitions
together) is below, with the budget that leaves idle at 14% and quarter
load at 38% of a 16.5 mW full load.

====================================  ============  ============  ============  ============  ============  ============  ============  ============
Consumer                                  r12 idle   r12 quarter      r12 full          Idle       Quarter          Full   Budget idle   Budget qtr.
====================================  ============  ============  ============  ============  ============  ============  ============  ============
Partitions, free-running tree                0.775         0.775         0.775         0.589         0.589         0.589         0.350         0.350
Partitions, gated trees                      0.825         1.746         3.307         0.587         1.311         2.885         0.550         1.250
Partitions, gated registers                  0.321         0.949         2.892         0.305         0.912         2.859         0.300         0.900
Partitions, free-running registers           0.307         0.312         0.318         0.206         0.209         0.212         0.160         0.160
Partitions, logic                            0.420         1.446         4.820         0.425         1.477         4.872         0.400         1.450
Top, free-running tree                       0.558         0.558         0.558         0.511         0.511         0.511         0.350         0.350
Top, gated trees                             0.020         0.705         1.167         0.024         0.569         1.052         0.020         0.500
Top, gated registers                         0.028         0.466         1.576         0.029         0.453         1.560         0.030         0.450
Top, free-running registers                  0.113         0.119         0.117         0.120         0.129         0.129         0.120         0.120
Top, logic                                   0.019         0.570         1.713         0.016         0.577         1.820         0.020         0.560
Standard cells                               3.386         7.646        17.243         2.811         6.738        16.488         2.300         6.090
Share of full load                           19.6%         44.3%                       17.0%         40.9%                       13.9%         36.9%
====================================  ============  ============  ============  ============  ============  ============  ============  ============

The reading of runs r03, r11 and r12 was checked against these figures:

* The top's free tree balanced its own sinks against the partitions'
  insertion delay (top registers at up to 560 ps, partition clock pins at
  about 170 ps). Confirmed; the top's free tree and balancing buffers took
  0.56 mW at idle in run r12.
* A sweep visit opened the window's whole trunk. Confirmed; the window
  group took 0.395 mW at idle, most of it in the trunk from the root gate to
  95 leaf gates, whose own subtrees were closed.
* The top's descriptor gate was open in every cycle at quarter load, not
  80% (its enable register's duty in the quarter run was 100%).
* Counters on the free clock: the partition's registers on the free clock
  took 0.307 mW at idle, 1.5 uW a register.

2. Changes
==========

* Window: a clock gate per entry, on busy or offered, with the entry's
  registers declared in its own generate block so that they stay registers.
* Partition: the window use count, the event slot counts and the queue
  counts load only when they move.
* Top: the return stage and the credit counters on the free clock, the
  order queue and the return buffers behind gates of their own; the
  descriptor gate no longer waits for outstanding credits.
* Partition: a root gate for each lane, since a sweep read runs through the
  update lane alone.
* From the review of these changes (design review, section 7): an offered
  window entry takes the clock only while its lane holds an operation, and
  a due sweep read opens the sweep group only while the sweep is on.
* Clock trees: clusters of 64 sinks at both levels, and a 35 ps skew limit
  in the partition.

The tree builder's result moved far with small changes of its input. With
the lanes' own gates, a 30 ps limit in the partition gave 886 clock buffers
and a free-running tree of 1.091 mW at idle over the four partitions; 35 ps
gave 579 buffers and 0.574 mW. Each setting was therefore priced on the
placed database with the idle activity (``report_power`` after the tree)
before a layout was built. Not kept: a cap on the cluster diameter, a
stronger cell for the root gates, smaller buffers or delay cells in the
tree, the root gates placed beside their enable registers, moving each root
gate's balancing buffers below it (no chain served one gate alone), evening
the tree out after building it to a looser limit, and a 40 ps limit at the
top. The last two put the top's registers on the partition interfaces up to
63 ps from the partition's port registers, over the 50 ps port budgets.

3. Result
=========

The power check on the final layouts (``make check-power``, standard cells
at TT)::

  FAIL idle/full: 17.0% (2.811 of 16.488 mW), limit 15%
  FAIL quarter/full: 40.9% (6.738 of 16.488 mW), limit 40%
  NOTE quarter_updates/full: 66.2% (10.912 of 16.488 mW), not judged,
       250 descriptors and 500 updates a thousand cycles

The layouts built in this run, each with the whole power check, are below.
The port clock check was run from layout 5 on.

=====================================================  ======  ========  ==========  ==========
Layout                                                 Idle    Quarter   Full, mW    Port clock
=====================================================  ======  ========  ==========  ==========
run r12                                                19.6%   44.3%     17.24       pass
1: entry gates, counters, return gate, trees of 64     18.8%   42.5%     16.82       not run
2: as 1, without the diameter cap and root gate cell   17.3%   41.8%     16.49       not run
3: order and return gates apart, top limit 40 ps       17.3%   41.0%     16.19       not run
4: lane gates (partition tree in its worse form)       19.6%   43.4%     17.96       not run
5: as 4, partition limit 40 ps                         16.8%   40.7%     16.35       fail, 50.2
6: as 4, partition limit 35 ps                         16.6%   40.7%     16.43       fail, 63.4
7: as 6, tree evened to 30 ps                          16.3%   40.4%     16.19       fail
8: review fixes, top limit 30 ps (final)               17.0%   40.9%     16.49       pass, 48.1
=====================================================  ======  ========  ==========  ==========

The figures against the budget show where the ratios are lost. The free-
running trees of both levels are 1.10 mW at idle against a budget of
0.70 mW: each partition's tree reaches six root gates, the enable registers
and 33 registers that run in every cycle (the sweep's interval counter, the
readies and the gate enables) at the window's insertion delay of 280 to
310 ps, through up to nine buffers whose wires double back across the
partition; the top's tree balances its own 53 free-running registers and 30
leaf gates at the ports against gated groups up to thirteen levels deep.
The gated trees are within 0.04 mW of their budget at idle, and 0.13 mW over
at quarter load, where the window's gate is open in 60% of cycles because
an entry stays busy until its write lands.

4. Open
=======

Both ratios miss: idle by 2.0 points and quarter load by 0.9 points, after
three attempts (runs r10, r11 and this one); they stay in signoff/pending.
What remains is the depth of the trees that every other branch is balanced
against, which the settings of the tree builder could not take down without
breaking the port budgets: a tree of the window built by hand, with the
entry gates at one level and their leaf gates beside them, or free-running
registers clocked early with useful skew, are the next steps. The power
check's gate-level activity has no glitches, and the simulator's LVT and
SLVT cell models are renamed RVT models. The mutant check was run on the
final RTL as part of the whole sign-off (run r15).
