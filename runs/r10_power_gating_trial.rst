=======================================
Run r10: root gate trial for idle power
=======================================

This run tried the RTL changes that run r07's power figures called for. It
was built from commit ``0d0d9a5`` of the branch ``power-gating-trial``, which
starts at ``0a77433`` and is not merged: it misses both limits and has had no
sign-off.

1. Changes tried
================

* Four root gates at the top (``fvt_root_gate``, reset to on), for the
  descriptor, update, event and counter groups, each enabled by its own
  group's pending work. The port skids, the lanes that take partition
  outputs, the tick and the registers stay on leaf gates.
* A fifth root gate in each partition for the event buffer, whose data
  registers held about 80 of the 107 leaf gates on the free clock.
* The window's gate closes in the cycle in which its last entry retires,
  which took its opening at idle from 37.5% to 31% of cycles.

The bench passed all twelve runs at each step, and so did the scan check.
A first build left one gate's enable undriven; the RTL bench still passed,
synthesis tied the enable off with only a note, and the gate-level quarter
run stalled, which showed it.

2. Result
=========

The power check gave the figures below (standard cells, TT); slacks are the
router's, in ps.

============================  ===========  ===========  =========  ===========  ===========
Build                         Idle         Quarter      Full       Partition    Top
============================  ===========  ===========  =========  ===========  ===========
r07 layout (no trial change)  34.1%        55.9%        26.79 mW   +41.2/+12.3  +38.4/+12.2
top root gates                27.7%        55.5%        26.90 mW   +41.2/+12.3  +61.5/+9.4
and the partition event gate  24.6%        53.2%        26.71 mW   +35.5/+14.9  +43.6/+12.8
============================  ===========  ===========  =========  ===========  ===========

At idle the top fell from 2.82 to 1.12 mW, 0.72 mW of it still in its free
tree, and each partition to about 1.36 mW: 0.55 mW in the tree below the root
gates that the sweep opens, 0.33 mW in its free tree, 0.26 mW in flops and
0.12 mW in the gates. About 2.6 mW more must come off at idle and 3.5 mW at
quarter load, where the descriptor gate at the top is open almost always.

3. Not done
===========

A sixth root gate for the window's entry storage (branch
``entry-storage-trial``) passed the RTL bench, but the top's detailed route
stopped on four ``vrd_data`` pins without access after the die width moved,
so it has no power figure. Neither branch has run the sign-off command, the
mutants or the flat timing check.
