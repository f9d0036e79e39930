================================================
Run r09: whole sign-off after the via and hold fixes
================================================

The whole sign-off ran on the partition of run r07 with the bench of commit
``0a77433``, and then on the top of commit ``a07f1ce``, whose layout took the
V6 cut pitch of ``dd1da7f`` and a 25 ps hold margin. The partition's layout
did not change between the two commits. The runs went one at a time with
``--record``, the top after the partition had ended, so that the top took
each partition's power from its report.

1. Verdicts
===========

Both levels signed off by the sign-off command::

  SIGNOFF PASS fvt_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS fvt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's run took 42 minutes on six cores and the top's 57 on eight,
most of it in DRC. Some report lines of the top::

  PASS  drc          3 of 3 items passed, 3427 s
          note: the deck ran on 191 of the die's 952 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  PASS  power        4 of 4 items passed, 1261 s
          note: each fvt_part counts with the 11.27 mW of its own run
  PASS  ir           2 of 2 items passed, 1632 s
  PASS  mutants      2 of 2 items passed, 3098 s

The DRC deck ran on a sample of windows, as the command draws them; the
other 761 windows of the top were not checked in this run.

2. Before and after
===================

The table compares this run with run r08.

===========================  ==============  ==============  ==============
Figure                       fvt_part r09    fvt_top r08     fvt_top r09
===========================  ==============  ==============  ==============
Setup slack, SS              +44.1 ps        +39.3 ps        +26.6 ps
Hold slack, FF               +12.1 ps        +12.6 ps        +15.3 ps
DRC markers judged           0               21,833          0
Static drop                  0.28%           1.35%           1.35%
Power on the workload        11.27 mW        54.55 mW        54.65 mW
Clock insertion, SS          263 ps          481 ps          484 ps
Clock skew, port skew        23.1, 11.4 ps   25.2, 14.3 ps   24.8, 13.9 ps
Mutants, all and control     26/30, 15/20    27/30, 15/20    27/30, 15/20
Coverage, lines and branch   100%, 100%      99.6%, 99.6%    99.6%, 99.6%
===========================  ==============  ==============  ==============

The extra hold buffers of the larger margin cost the top 12.7 ps of setup.

3. The project's own checks
===========================

``make checks`` on the same layouts passed scan shift (36 chains), the
four-state reset runs, flat timing (+22.2 ps setup at SS, +7.6 ps hold at
FF in both modes), the port clock check and the shares (SLVT 2.2% of cells,
98.3% of flops gated). The power check failed, as in run r07: idle 34.0% and
quarter load 55.8% of full load (9.13, 15.01 and 26.89 mW). The design is
therefore not signed off, and the power ratios stay in the pending list.
