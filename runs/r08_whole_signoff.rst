===========================================
Run r08: whole sign-off of the r07 layouts
===========================================

The whole sign-off ran on the layouts of run r07 (commit ``a5c4ae6``, bench
of that commit), the partition first and then the top, one at a time, with
``--record``. It was the first whole run of the top to reach its end.

1. Partition
============

``SIGNOFF OPEN`` in 40 minutes: every check passed but the mutant bar, which
stood in the pending list::

  OPEN  mutants      1 of 2 items passed, 2351 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The RTL change of DR-21 had moved the draw, and one new survivor (a wrong
way read from window entry 25) was functional. The bench of ``46f9b2d``
catches it, and the partition's count is 26 of 30 from then on.

2. Top
======

``SIGNOFF FAIL`` in 73 minutes, on two checks::

  FAIL  drc          3 of 4 items passed, 4367 s
          fail rule/V6.S.1-2-3: 21833 of 'Min. spacing between V6 : 45nm' at (196.20, 123.93) ...
  FAIL  ir           2 of 3 items passed, 1340 s
          fail pending/*: nothing fails under the pending row fvt_top:ir: remove the row
  OPEN  levels       0 of 1 items passed

The drop itself passed (1.35% on VSS), and the pending row had already left
the list after the snapshot was taken. The DRC markers lay in the via stacks
that join the spine's rails to the M7 straps, where the grid builder spaced
the V6 cuts 34 nm apart; commit ``dd1da7f`` spreads them to a 78 nm pitch.
The deck ran on 191 of the die's 952 windows. The levels check stayed open
while the partition's run was open. Each partition counted with the 11.27 mW
of its own run, so the drop now includes the partitions' current.

3. Figures
==========

The table gives the main figures of both levels.

===========================  ==============  ==============
Figure                       fvt_part        fvt_top
===========================  ==============  ==============
Setup slack, SS              +44.1 ps        +39.3 ps
Hold slack, FF               +12.1 ps        +12.6 ps
Synthesized cells            20,932          14,006 own, 97,690 all levels
Utilization                  57.7%           81.1% (with the partitions)
Power on the workload        11.27 mW        54.55 mW
Static drop                  0.28%           1.35%
Clock insertion, SS          263 ps          481 ps
Clock skew, port skew        23.1, 11.4 ps   25.2, 14.3 ps
Line and branch coverage     100%, 100%      99.6%, 99.6%
Mutants, all and control     25/30, 14/20    27/30, 15/20
DRC, LVS                     clean, clean    21,833 V6 markers, clean
===========================  ==============  ==============
