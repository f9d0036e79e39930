=====================================================================
Run r24: the way choice bench in the function checks
=====================================================================

An install into a full set evicts the valid way of least remaining life,
with ties to the lower way (interface specification, section 8.5, rule 3).
No bench judged which way that is. The reference model takes any eviction
whose event names the flow it removed. So with the assignment of
``beats[3][1]`` in ``fvt_update_apply`` deleted, an install whose least
life is in way 1 and next in way 3 evicted way 3's flow, and every test in
CI passed. The way choice bench (``tb/fvt_ways_tb.sv``, ``make
bench-ways``) now checks the choice at the ports of ``fvt_top``. It runs
45 patterns of lives in each of three rounds, 135 full sets in all, two of
the rounds across the tick's wrap. Its bad case is that deletion
(``tests/cases/victim_bad``). The RTL is unchanged.

The bench was added to both sign-off configurations as a further bench
(seed 1). Further benches count only for coverage and mutants, so the
function group (lock, design, bench, coverage and mutants) was run again
at both levels with ``make check-function``. The other checks of run r23
do not read them and stand. The layouts were rebuilt from the committed
files and gave the final DEFs of run r23 (md5 ``02ac1b47`` partition,
``f79968f9`` top).

1. First run: the bench did not build in Verilator
==================================================

The first version of the bench passed in the project's simulator. In the
sign-off's Verilator build its ``fail`` function called the closing report
at the error limit, and the report called ``fail`` again. Verilator
emitted that recursion as code that does not compile.

::

    error run: make exited with 2: Vbench___024root__0_long0.cpp:7:6: error: declaration of
      'void Vbench___024root::__VnoInFunc_fvt_ways_tb__DOT__fail_TOP(Vbench__Syms*, std::string)'
      outside of class is not definition [-fpermissive]
    SIGNOFF FAIL fvt_part (not signed off): 3 passed; failed: coverage, mutants

The top's run was stopped at that point. ``fail`` now ends the run with
``$finish`` at the limit, as the other benches do. The bench then built
and passed in Verilator with seeds 1 and 2.

2. Second run, at commit 00b9fea
================================

Lock, design, bench, coverage and mutants passed at both levels. Report
lines of the mutants check:

::

    fvt_part  PASS  mutants      2 of 2 items passed, 1204 s
              note: all: 90.0% by the design's own bench alone, which is what binds at a release
              note: control: 60.0% by the design's own bench alone, which is what binds at a release
    fvt_top   PASS  mutants      2 of 2 items passed, 1600 s
              note: all: 83.3% by the design's own bench alone, which is what binds at a release
              note: control: 80.0% by the design's own bench alone, which is what binds at a release

The figures are those of run r23. The command's own draw holds no line of
the victim choice, so the new bench adds no catch there.

Two later commits put the bench's two shuffle loops into one function and
its make rule into a rule text shared with the port bench. The bench draws
the same, its runs and its bad case's first failing line are unchanged, and
CI runs the function checks again on every landing.

The figures below come from the function checks of the two runs.

==========================================  ===================  ===================
Figure                                      r23                  r24
==========================================  ===================  ===================
fvt_part lines, branches                    100%, 100%           100%, 100%
fvt_part mutants, whole and control draw    27 of 30, 14 of 20   27 of 30, 14 of 20
fvt_part control draw by own bench alone    12 of 20             12 of 20
fvt_top lines, branches                     99.7%, 99.8%         99.7%, 99.8%
fvt_top mutants, whole and control draw     26 of 30, 16 of 20   26 of 30, 16 of 20
fvt_top whole draw by own bench alone       25 of 30             25 of 30
==========================================  ===================  ===================

3. The fault and its relatives
==============================

The relatives of the fault were each tried by hand on the bench, with
seeds 1 and 2, outside the sign-off's draw.

==================================================================  ==========
Change                                                              Result
==================================================================  ==========
a higher way's ``beats`` over a lower way deleted (six lines)       all caught
``better[k]`` with ``<=`` made ``<`` (six)                          all caught
``better[k]`` with ``<=`` made ``>`` (six)                          all caught
life taken as ``expiry - tick`` for expired ways too                caught
a lower way's ``beats`` over a higher way deleted (six lines)       pass
==================================================================  ==========

The last six cannot be seen at any output. The lower way is then picked
beside the true victim only when that victim is the higher way, and both
the evicted entry and the way written take the highest way picked. A SAT
proof of ``fvt_victim_rank`` feeding ``fvt_update_apply`` and each changed
copy, with all other inputs free, found all six equal. The same proof
found ``beats[1][0]`` and ``beats[3][1]`` deleted to differ. This proof is
not one of the project's checks.

4. Not run
==========

No whole sign-off was run, and ``--release`` was not run. The bench covers
full sets of valid flows with the sweep off and no other traffic. It
covers no tombstone, claimed way or rejected install, and no way within 4
ticks of its expiry.
