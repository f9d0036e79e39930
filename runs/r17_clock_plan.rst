==========================================
Run r17: planned top clock and release 1.1
==========================================

Release 1.1 is commit ``96f7e32``. Its top level has a planned clock
distribution: the four partition clock pins hang from a branch of placed
buffers, the tree builder balances the top's own sinks alone, and a chain of
BUFx8 stages in front of the builder's tree gives the lead that the
partitions' insertion delay asks for (the plan, section 3.4). The partition
is unchanged from release 1.0 (the same DEF, and a GDS of the same
content). The idle and quarter-load ratios still miss after this fourth
attempt, at 16.9% and 40.7% (release 1.0: 17.0% and 40.9%). Every other
target holds, and the worst figure against each limit is release 1.0's or
better (section 4).

Power figures in sections 1 and 2 come from a short session of the layout
tool per level and layout, run by hand outside make, which reads the power
check's activity of release 1.0 (``build/power/*/pins.saif``) with the
layout's own parasitics and sums the standard cells at TT; the four
partition copies are read one scope at a time. On the routed release 1.0
layouts it gives 2.804, 6.722 and 16.447 mW against the power check's
2.811, 6.738 and 16.488 mW, so the ratios agree within 0.05 points. The release figures in
section 4 are the power check's own.

1. Release 1.0 at placement and global route
============================================

The release 1.0 databases were measured after placement and repair
(``10_repair``, placement parasitics) and after global route
(``11_groute``, global-route parasitics), and the offsets from the routed
figures taken as below. They say how far a figure at placement or global
route lies from the routed one, and the trials of section 2 were read with
them.

========================  =======  ========  ==========  ==================  ==============
Stage                     Idle     Quarter   Full, mW    Free trees, mW      Offset
========================  =======  ========  ==========  ==================  ==============
placed (10_repair)        17.62%   41.34%    16.05       0.614 and 0.518     +0.57, +0.47
global route (11_groute)  17.36%   41.11%    16.80       0.644 and 0.519     +0.31, +0.24
routed, after the ECO     17.05%   40.87%    16.45       0.589 and 0.488     0
========================  =======  ========  ==========  ==================  ==============

The free trees are the four partitions' together and the top's. The port
clock check reads the routed netlists and their extraction only, so it has
no figure at placement or global route. Its routed figure (48.1 ps, top to
partition, SS) was reached by routing each top layout in full, which takes
about three minutes, and running the check on it.

2. Layouts tried
================

The table gives each layout, the stage at which it was judged, its ratios
and full-load power, the free-running trees at idle (partitions together,
then the top), and the port clock and flat timing checks where they ran.
Layouts judged at the clock tree stage (``9_cts``) are compared with
release 1.0 at the same stage (18.08%, 41.83%, 15.46 mW, free trees 0.614
and 0.518 mW).

==========================================================  =====  =======  =======  ========  ==============  ============================
Layout                                                      At     Idle     Quarter  Full, mW  Free trees, mW  Port clock, flat hold
==========================================================  =====  =======  =======  ========  ==============  ============================
E1: root gates of both levels in a column at the entry      route  17.10%   41.37%   17.11     0.632, ..       met timing, not run
X2: partition free clock rebuilt, gate delay below gates    route  16.45%   40.54%   16.84     0.385, 0.488    full load +0.40 mW
A: partition, builder run per arrival bin after the tree    cts    19.27%   42.62%   17.13     0.712, 0.518    gated trees resized
B: partition, bands, clusters, local stages                 cts    17.86%   41.73%   15.57     0.641, ..       not run
C: both, chain with a tap per root gate, builder groups     cts    17.90%   42.24%   15.65     0.695, 0.411    gated trees rebuilt
D: both, builder's slew aim 60 ps                           cts    18.07%   42.11%   15.88     0.606, 0.504    insertion +55 ps
E: top root gates at the entry                              cts    17.96%   41.99%   15.51     0.614, 0.508    not run
F: top, partition pins apart, builder's tree for them       cts    17.91%   41.69%   15.42     0.614, 0.486    not run
F: as above, routed                                         route  16.91%   40.79%   16.41     0.589, 0.458    not run
G: F with balancing runs in BUFx2                           cts    17.77%   41.59%   15.40     0.614, 0.459    not run
H: G with a relay per row of partitions                     cts    17.67%   41.53%   15.38     0.614, 0.442    not run
H: as above, routed                                         route  16.68%   40.62%   16.39     0.589, 0.417    fail, 92.1 ps
I: H with stages before the nearer row                      route  16.68%   40.64%   16.40     0.589, 0.419    36.6 ps, +2.5 ps
J: I with a BUFx8 chain, ECO hold margin 21 ps              route  16.87%   40.77%   16.46     0.589, 0.459    46.9 ps, +16.7 ps
K: J with the margin on the output ports alone              route  16.88%   40.77%   16.44     0.589, 0.459    46.9 ps, +15.1 ps
L: K with the tap midway between the rows                   route  16.80%   40.67%   16.42     0.589, 0.443    41.0 ps, +15.1 ps
M: L with clock buffers off the keep-out's edge (1.1)       route  16.87%   40.75%   16.39     0.589, 0.444    37.5 ps, +15.3 ps
==========================================================  =====  =======  =======  ========  ==============  ============================

E1 and X2 were the first trials of this run; their top and partition
figures were taken from their own routed layouts. The partition's insertion
delay is release 1.0's (279 to 308 ps at SS at the port registers) in every
trial that left the partition's tree alone (E and F to M), and in A, B and
C, which kept the builder's arrivals; D raised it by 55 ps, and E1 and X2
did not measure it. Layout M's figures are
the power check's own (section 4); the others are from the short sessions
of section 1.

3. Findings
===========

The partition's free-running tree (19 buffers, 0.147 mW each) was not
improved. Its sinks (six root gates, ten leaf gates and 33 registers) lie
along the east edge near the clock pin, except the bank gate at the far
corner, and the builder reaches them with about 720 um of wire. Every
rebuild tried either spread the arrival bands over separate wires (B, C),
so that the wire grew, or asked the builder to build a group that holds
gates, and the builder then rebuilt or resized the gated trees below them
(A, C): the gated power at full load rose by 0.1 to 1.7 mW. Moving the gate
delay below the root gates (X2) took 0.2 mW from the free tree but put a
chain behind each gate, which runs at full load, so full load rose by
0.40 mW.

At the top, the builder used to balance its own registers and leaf gates
against the partitions' insertion delay with runs of large buffers on the
free-running net. Taking the partition pins out of its tree and giving the
lead as one chain (F to L) removed 45 uW at every load: the top's free tree
went from 0.488 to 0.443 mW, and the ratios by 0.25 and 0.20 points. The
lead is bound on both sides. The top-to-partition port register skew at SS
allows the partitions no more than about 21 ps of lead over the top's port
registers, and the flat design's hold at the top's output ports needs the
partitions no later than the top at FF, since the partitions' registers set
the flat reference. Chains of BUFx2 stages slow down more from FF to SS
than the partitions' trees, so a lead that met one corner missed the other
(I: 36.6 ps of skew but +2.5 ps of flat hold). BUFx8 stages and the tap
midway between the rows (L) meet both, with the output ports' hold
repaired against a reference 30 ps later (64 hold buffers at the top).

The first whole sign-off of layout L passed at both levels (top setup
+53.0 ps, hold +14.1 ps), but the top's static drop on VSS rose from 1.03%
to 1.56%::

  ir        drop/VDD    0.76729 % (at most 1.8), 5.37 mV at clkbuf_0__06233_ (150.444, 261.09)
  ir        drop/VSS    1.555 % (at most 1.8), 10.9 mV at clkbuf_leaf_1_core_clk (176.31, 124.74)

The builder had put a BUFx8 leaf (15 uW) on the row along the monitor
keep-out's north edge, whose rail the keep-out cuts, so that row draws from
the rail's ends: 10.9 mV there,
against 2.5 mV a row higher. Clock buffers on such a row now move one row
away before the branch and the chain are built (layout M), and the drop is
1.01% on VSS and 0.80% on VDD (release 1.0: 1.03% and 0.77%)::

  ir        drop/VDD    0.802 % (at most 1.8), 5.61 mV at clkbuf_0__06233_ (150.444, 261.09)
  ir        drop/VSS    1.011 % (at most 1.8), 7.08 mV at clkbuf_0__06215_ (162.378, 273.78)

The grid itself is not mended: the row's other cells (about 8 uW at full
load) still hang from the cut rail.

The change of release 1.1 removes power outright: the top's free-running
tree lost 0.046 mW, which runs at every load, and nothing moved behind a
gate (the gated groups, up to thirteen levels deep at the top, are built
as before). The power check's totals fell by 0.045, 0.059 and 0.096 mW at
idle, quarter and full load. At full load the top's clock network fell by
0.046 mW and its logic by 0.048 mW, the second from the repair and ECO
stages' different choices on the new tree, which were not traced further.

What limits the ratios now is the distribution itself. The four
partitions' free trees (0.589 mW) and the top's (0.444 mW) run in every
cycle. From release 1.1's figures the idle ratio needs 0.36 mW less at
every load and the quarter-load ratio 0.20 mW; this run took 0.05 mW at
idle and 0.06 mW at quarter load. The partition's depth is set by the window, whose entries' 83
registers are spread over its whole area by the bit-sliced datapath, so the
other groups are balanced 250 ps below it on the free-running net. The
top's free tree reaches 104 sinks spread along a 270 um spine and the four
partition pins 200 um from the entry.

4. Release 1.1
==============

Release 1.1 was built from a clean checkout of ``96f7e32`` with an empty
build folder by ``make signoff THREADS=10`` in 40 minutes: both levels to
GDS with the ECO stage, the whole sign-off of the partition and then the
top with ``--record``, every own check and the hand-off views with their
checks. The command's release bars then ran once at each level, each into
its own folder (``build/signoff/LEVEL.release``).

Both passed the release bars, with no check left out or failed, the
partition in 10 minutes and the top in 18 minutes at ten threads::

  SIGNOFF PASS fvt_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fvt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared the figures that ``make signoff`` wrote to
``runs/signoff.csv`` (23 at the partition, 24 at the top) and passed. The
release bars judge the command's checks, which do not include the power
ratios, so the design is not signed off.

The sign-off's figures of release 1.1 against release 1.0 are below
(slacks at SS for setup and FF for hold, with extracted parasitics and
5% OCV).

=====================================  ==================  ==================
Figure                                 Release 1.0         Release 1.1
=====================================  ==================  ==================
partition setup, hold (both modes)     +37.7, +16.3 ps     +37.7, +16.3 ps
top setup, hold (both modes)           +43.5, +13.9 ps     +46.6, +14.4 ps
top shift-mode setup                   +0.76 ns            +0.76 ns
flat setup, hold (both modes)          +33.1, +15.1 ps     +33.1, +15.3 ps
top to partition skew, SS and FF       48.1, 23.3 ps       37.5, 27.9 ps
port register skew, partition          28.9 ps             28.9 ps
port register skew, top (sign-off)     15.7 ps             15.9 ps
static drop, partition (VSS)           0.39%               0.39%
static drop, top, VSS and VDD          1.03%, 0.77%        1.01%, 0.80%
cells, partition and top's own         20,556 and 13,561   20,556 and 13,561
SLVT share and flops behind gates      4.2%, 98.9%         4.1%, 98.9%
mutants, partition                     27/30, 14/20        27/30, 14/20
mutants, top                           28/30, 17/20        28/30, 17/20
coverage, top, lines and branches      99.6%, 99.8%        99.6%, 99.8%
standard cells at idle, quarter, full  2.811, 6.738,       2.766, 6.679,
                                       16.488 mW           16.392 mW
ratios, idle and quarter load          17.0%, 40.9%        16.9%, 40.7%
=====================================  ==================  ==================

The top's VDD drop is 0.03 points higher than in release 1.0 and its worst
rail 0.02 points lower; the top's own port register skew is 0.2 ps higher
and the worst port skew, top to partition, 10.6 ps lower. The power check on the release layouts gives::

  FAIL idle/full: 16.9% (2.766 of 16.392 mW), limit 15%
  FAIL quarter/full: 40.7% (6.679 of 16.392 mW), limit 40%
  NOTE quarter_updates/full: 66.0% (10.815 of 16.392 mW), not judged,
       250 descriptors and 500 updates a thousand cycles

Commit ``b62ea0c``, after the release, gives the clock scripts one helper
for their nets and buffers, and commit ``64aac2e`` shares the pin centres
and net loads; both levels laid out from each of them give final DEFs
byte-identical to release 1.1's.

5. Not run or not checked
=========================

The port clock check has no figure at placement or global route. Trials A
to D were not routed, since their power at the clock tree stage already
exceeded release 1.0's, and E1's top free tree was not measured. The flat timing check times hold at FF only, so the paths
from the partitions into the top at SS are timed by the top's sign-off
through the partitions' timing views (design review, DR-34). The DRC deck
drew 468 of the top's 952 windows on the release 1.1 layout, all clean,
over five seeds (the default and 2 to 5, each a ``signoff run --only drc
--seed N`` in its own folder, 20 to 23 minutes at five threads), counted by
each window's clip in the GDS that the command writes. The partition's
layout is release 1.0's, so its 100 windows of run r16 stand. The review of the plan (design review,
section 8) left DR-29 to DR-31, DR-33 and DR-34 open.
