==================================================
Run r12: whole sign-off of the clock gating changes
==================================================

The whole sign-off ran on the layouts of commit ``d0625d1``, whose RTL is
that of the freeze (``4aedd4a``), with the bench of ``b1a16ba``. The changes
since run r09 are the clock gating of run r11, ports kept 1 um from the
partitions' edges at the top, and clusters of up to 32 sinks in both clock
trees. The runs went one at a time with ``--record``, the partition first,
so that the top took each partition's power from its report.

1. Verdicts
===========

Both levels signed off by the sign-off command::

  SIGNOFF PASS fvt_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS fvt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's run took 26 minutes on eight cores and the top's 43. Some
report lines::

  fvt_part  PASS  mutants      2 of 2 items passed, 1541 s
  fvt_part  PASS  drc          3 of 3 items passed, 1336 s
                  note: the deck ran on 40 of the die's 196 windows; --seed draws others
  fvt_top   PASS  power        4 of 4 items passed, 892 s
                  note: each fvt_part counts with the 9.42 mW of its own run
  fvt_top   PASS  drc          3 of 3 items passed, 2588 s
                  note: the deck ran on 191 of the die's 952 windows; --seed draws others

The DRC deck ran on a sample of windows at both levels, as the command
draws them; the other 156 windows of the partition and 761 of the top were
not checked in this run.

2. Before and after
===================

The table compares this run with run r09.

===========================  ==============  ==============  ==============  ==============
Figure                       fvt_part r09    fvt_part r12    fvt_top r09     fvt_top r12
===========================  ==============  ==============  ==============  ==============
setup slack, SS              +44.1 ps        +50.2 ps        +26.6 ps        +37.6 ps
hold slack, FF               +12.1 ps        +16.5 ps        +15.3 ps        +7.9 ps
static drop, worst rail      0.28%           0.48%           1.35%           0.95%
full-load power              11.27 mW        9.42 mW         54.6 mW         45.4 mW
cells                        20,932          20,649          14,006          13,656
mutants, all and control     26/30, 15/20    26/30, 15/20    27/30, 15/20    26/30, 15/20
coverage, lines              100%            100%            99.6%           99.6%
===========================  ==============  ==============  ==============  ==============

The full-load power counts the SRAMs at their stated power (6.56 mW of the
partition's). The standard cells fell from 26.89 to 17.24 mW over the whole
chip on the workload (power check, TT).

3. First attempt and mutants
============================

A first whole sign-off of the partition ran on the layout of ``0be871c``,
built from design D of run r11 with the earlier bench, and failed::

  FAIL  mutants      1 of 2 items passed, 1853 s
          fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
  FAIL  record       20 of 23 items passed, 0 s
          fail power_mw: 9.4517, recorded as 23.331 (within 0.467)
  SIGNOFF FAIL fvt_part (not signed off): 26 passed; failed: mutants, record

Its timing passed (setup +37.7 ps, hold +16.0 ps). The record check failed
because that run compared its figures with the rows of run r09 instead of
writing them; run r12 wrote them with ``--record``.

Each RTL change redraws part of the mutant set. Two of the survivors were
arbitration mutants in partition 0, the instance under mutation: a
descriptor that wins its bank against an aged update, and one that wins
against an aged write-back. Each grants two readers one bank. The bench's
new case of aged installs on a bank kept busy by hits in full sets catches
both, once it runs on both banks of every partition. The gate per window
entry of run r11 was taken out, since the mutant prover could not read the
entry arrays it made into memories.

4. Not checked
==============

The DRC windows that the command did not draw, as above. The power ratios
of the project's own check fail (signoff/pending), and the router left one
global-route edge of the top one track short, which detailed routing
cleared.
