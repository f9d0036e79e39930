===========================================
Run r06: whole sign-off of both levels
===========================================

The whole sign-off ran on both levels of run r05 (built from commit
``1bd6aeb``), side by side on six cores each, with ``--record``.

1. Partition
============

The partition's run ended ``SIGNOFF FAIL`` with 26 checks passed and one
failed, in 39 minutes. Every check that run r04 failed for a fault of the
design or the bench now passes: structure, gate-level simulation from random
and all-ones starts, and the port buffers. The one failure is the mutant
bar::

  FAIL  mutants      1 of 2 items passed
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Its main figures: setup slack +33.5 ps, hold slack +12.7 ps, 20,838
synthesized cells, 4,287 um2 of cells, 57.9% utilization, 23.3 mW on the
workload (of it 18.5 mW in the SRAMs, an estimate from their stated power),
static drop 0.45% against 0.6%, clock insertion 260 ps, skew 22.5 ps, port
skew 10.3 ps and clock slew 26.3 ps.

The five surviving mutants were each studied in the RTL, and none changes a
port behaviour that the specification bounds: two only move internal timing
(``wb_first`` stuck at 0, the ``sweep_room_now`` '01' case), and three are
redundant terms under their gating (``held_wait``, the sweep's 'again' term,
the window's ``referenced``). They stay listed as open.

2. Top
======

At the time of writing the top's run had passed lock, size, structure,
design, equivalence, the RTL comparison, crossings, electrical, parasitics,
placement, slack, corners, constrained, clocks, exceptions, sdc, power,
macros, bench, coverage, the grid, routing and gate-level simulation. The crossing check,
which failed in the earlier top run on the raw resets, now passes. The drop
analysis failed::

  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 2.2966 % (at most 1.8), 16.1 mV at u_upd_queue.u_queue.u_memory.u_mem (156.838, 263.376)
          fail drop/VSS: 3.6979 % (at most 1.8), 25.9 mV at u_upd_queue.u_queue.u_memory.u_mem (156.838, 263.376)

Both worst points lie on the update queue's 64x64 macro at the north end of
the spine; the partitions' pins pass. The macro's own strap grid (0.12 um
M5 straps) is the likely cause and has not been changed yet. DRC, LVS, mutants
and the levels check had not finished when these figures were taken, so they
are not recorded here.
