=============================================
Run r11: clock gates per enable for idle power
=============================================

Run r10's root gates left 6.57 mW at idle (24.6% of full load). This run
read where that power went, gate by gate, and built ten trial layouts of
both levels, each followed by the power check. The root gates of run r10
were merged for it.

1. Cause
========

Power per clock gate was summed from the power check's instance figures over
each gate's tree, on the routed netlists of run r10 (partition ``u_part_ne``,
idle run).

==========================================  ============  ==========
Tree                                         Sinks         Idle, mW
==========================================  ============  ==========
partition free-running tree                  56 flops,     0.33
                                             50 gates,
                                             4 SRAMs
window root gate (open 31% of cycles)        224 flops,    0.39
                                             385 gates
lane root gate                               8 flops,      0.19
                                             132 gates
top free-running tree                        85 flops,     0.72
                                             156 gates
==========================================  ============  ==========

Synthesis split each enable's gate to the cell's drive, six to seven flops
a gate, so a partition had 648 gates and the top 860. Each gate's clock pin
is a sink of the tree above it, which runs whenever its group runs: at idle
the sweep's visit every 16 cycles opens the lanes and the window for four or
five cycles each. The window's 224 flag registers had no enable at all, and
the two entries offered for allocation had their keys written in every
cycle of the window's clock. The four SRAM clock pins hung on the free tree
through BUFx12 leaf buffers, 19 uW each. At the top, the free tree reaches
the partitions' clock pins at its first level and the top's own sinks
through up to twelve levels of buffers, which match the partitions'
insertion delay.

2. Changes kept
===============

* Synthesis gives each enable one gate of up to 256 bits, with a tree behind
  it (102 gates in the partition, 183 at the top). Without a limit the queue
  slots' enables came too late for a gate, and those 176 bits went to the
  free tree.
* An entry's window flags load only while it is busy or offered, keys are
  written only with an operation at P0, the four banks sit behind a sixth
  root gate that opens with the lanes or the write-back, and the occupancy
  status loads only on a change.
* The top's root gates are placed at the centre of their sinks, the tick
  prescaler's upper 28 bits load only on a carry, and the 32 partition status
  registers sit behind an instantiated gate that opens on a change.
* The clock trees take clusters of up to 32 sinks.

3. Result
=========

Power check figures, standard cells at TT; slacks are the router's setup at
SS and hold at FF of the partition, in ps.

===========================================  ======  ========  =========  ===========
Build                                        Idle    Quarter   Full, mW   Partition
===========================================  ======  ========  =========  ===========
A: run r10, root gates                       24.6%   53.2%     26.71      +35.5/+14.9
B: one gate per enable                       22.5%   47.9%     18.87      +39.5/+13.0
C: B and per-entry window flags              21.6%   46.6%     18.32      n/a
D: C, key writes, bank gate, status          19.8%   44.4%     17.39      +32.5/+15.5
E: D and the partition's gates placed        20.9%   45.3%     17.80      +43.3/+15.5
F: D, a gate per window entry, top gates     18.6%   42.9%     16.84      +25.5/+0.4
G: F with gates of up to 64 bits             18.9%   43.9%     17.47      +51.6/+7.9
H: F with a 60 ps skew limit                 17.4%   41.8%     16.34      +44.2/+10.0
I: F with a 100 ps skew limit                17.6%   41.8%     16.34      +44.2/+10.0
J: H and clusters of 32                      17.2%   41.4%     16.32      +30.9/+10.3
===========================================  ======  ========  =========  ===========

Three changes that gained were taken out again. Placing the partition's
event and bank gates at the centre of their sinks (E) put the bank gate
39 um from its enable and cost power. The gate per window entry (F) made
the sign-off's mutant model read the entry arrays as memories with a write
clock per entry, which its prover cannot read, and the new draw left 25 of
30 and 12 of 20 mutants caught; it gained 1.2 points. The 60 ps skew limit
(H) put the top's registers on the partition interfaces up to 55 to 60 ps
from the partitions' port registers at SS, over the 50 ps that the port
budgets allow. The design of run r12 is D with the top's changes of F and
the clusters of J; its layout gave 19.6% and 44.3% (3.39, 7.64 and
17.24 mW).

4. Open
=======

Both ratios still miss their limits. What the figures point to next: the
top's free tree, which balances its own sinks against the partitions'
insertion delay through long buffer chains, the return buffers apart from
the dispatch under their own gate (at quarter load the descriptor gate is
open about 80% of cycles, since a credit stays out until the verdict
leaves), a window entry gate written so that the entry arrays stay
registers, and the partition's counters on the free tree (window use, event
slots, sweep interval). The mutants and the flat timing check ran only for
the signed-off design.
