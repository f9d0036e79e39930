==========================================
Run r04: first whole sign-off of fvt_part
==========================================

The whole sign-off ran on the routed partition of run r03, in 41 minutes on
six cores.

1. Verdict
==========

The run ended ``SIGNOFF FAIL``, with 24 checks passed and four failed. Its
main figures were setup slack +45.6 ps, hold slack +14.1 ps, 21,166
synthesized cells, 4,309 um2 of cells, and 23.3 mW on the workload (SRAMs
by their stated power).

The report's lines for the failed checks follow.

::

  FAIL  structure    5 of 6 items passed
          fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
  FAIL  gatesim      0 of 24 items passed
          fail synth/test=workload: fails from seed3, ones: BENCH FAIL workload: [1.3 ns, cycle 1]
               verdict {tag 000000 verdict 0 hit 0 seq 0 len 0} with no descriptor outstanding
  FAIL  mutants      1 of 2 items passed
          fail all: 60 % (at least 85), 18 of 30 caught (1 others proved equivalent)
  ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for fvt_part

2. Diagnosis and fixes
======================

* ``structure``: test_mode only bypasses the top's reset synchronizers, and
  the partition has none, so it is listed as an unread input with that
  reason.
* ``gatesim``: from a random or all-ones start the bench judged
  ``vrd_valid`` and ``exp_valid`` in the first cycle, before the reset had
  acted. The bench must judge no output until the reset has reached the
  output registers.
* ``mutants``: the partition's own draw is harder than the top's (24 of 30
  there). The survivors sit in the window's release and owner logic, the
  admission rule, victim ranking, the event buffer's sweep room, the
  write-back wait, and four lost resets that a start from zeros hides.
* ``record``: no run has been recorded yet.

Every other check passed, among them equivalence, the RTL comparison, slack
in both modes at both corners, clocks, electrical, placement, routing, the
grid, IR drop, DRC, LVS, crossings and coverage.
