=====================================================
Run r07: memory power, top grid, clock gates in shift
=====================================================

This run took both levels from the RTL of commit ``5226de5`` (the sweep's
margins of DR-21) through the project's own checks for the first time, and
through drop analyses of the top. Its last layout was built from commit
``a5c4ae6``.

1. Static drop at the top
=========================

Run r06 read a drop of 3.70% on VSS at the update queue's 64x64 macro. Two
causes lay in the analysis, not the grid:

* The kit's memory views charge 1.345 pJ on each clock edge and a fixed
  leakage, and sign-off adds the configuration's macro figure to that. The
  update queue's macro, clocked on every cycle, counted 6.89 mW against the
  1.5 mW that the specification gives, and each partition 23.3 mW against
  11.4 mW. Sign-off now reads copies of the views without that power, made
  by ``scripts/macro_power_view.py``.
* The partitions counted 0 mW at the top, because the partition's report
  that gives their power was written after the top's power step of the
  same run. The partition's whole run must end before the top's starts.

With the partitions' 11.4 mW each on it (set by hand in a scratch copy of the
configuration for these two runs), the first grid failed, and a denser
M8/M9 grid passed:

================================  ==========  ==========  =============================
Grid                              VSS drop    VDD drop    Worst point
================================  ==========  ==========  =============================
M9 pairs 25 um, M8 pairs 12.5 um  2.33%       pass        _16540_ (174.1, 265.1)
M9 pairs 10 um, M8 pairs 6.4 um   1.35%       1.22%       u_exp_queue read pointer
================================  ==========  ==========  =============================

The limit is 1.8%. The top's power on the workload was 55.0 mW, of it
48.5 mW in the partitions and queue memories.

2. Clock gates in scan shift
============================

The new shift simulation found every one of the 36 scan outputs unknown for
the whole run. Synthesis ties the test enable of the leaf gates it infers to
a tie-low cell (648 of 652 gates in the partition, 858 of 860 at the top), so
a flop behind a leaf gate was clocked in shift only when its functional
enable happened to be 1. The scan swap step now connects every gate's test
enable to ``scan_en`` and removes the unloaded tie cells. All 36 chains then
shift (lengths 109 to 1,862 at the top, 555 to 556 in the partition).

3. Power at idle and quarter load
=================================

The power check ran the bench's three loads on the routed netlists of both
levels (standard cells, TT). Both ratios fail:

=========  =========  =====  ========  =======  ========  =========
Load       Clock      Regs   Logic     Leak     Total     Of full
=========  =========  =====  ========  =======  ========  =========
idle       7.26       1.38   0.33      0.17     9.13 mW   34.1%
quarter    10.12      2.84   1.85      0.16     14.97 mW  55.9%
full       14.27      6.12   6.25      0.16     26.79 mW  100%
=========  =========  =====  ========  =======  ========  =========

The clock network is 80% of idle power. About 5 mW of it lies in trees that
never stop: the top has no root gates, so its 118 leaf buffers and the clock
pins of its 860 leaf gates run on every cycle (2.5 mW at idle), and in each
partition 111 leaf gates and 55 flops sit on the free clock. Below the
partitions' root gates, the sweep at its reset rate opens the gates for 12
to 38% of idle cycles (2.3 mW). Even with every free tree stopped, idle
would stand near 4.1 mW, about 15%.

One attempt was made in this run: clock trees of BUFx2 to BUFx4 instead of
BUFx4 to BUFx12 at both levels. It gave 35.0% and 56.9%, so the buffers are
not the cause, and it was not kept. The fix needs RTL: root gates at the top,
the partitions' free leaf gates brought below their root gates, and fewer
gates opened by each sweep read. The ratios stay in the pending list.

4. The project's own checks
===========================

The table gives each check's result on the layout of ``a5c4ae6``.

=======================  ======  ==============================================================
Check                    Result  Figures
=======================  ======  ==============================================================
scan shift               pass    36 chains at the top, 8 in the partition alone
four-state reset         pass    RTL and routed netlist; ready 272 and 273 cycles after the pin
flat timing              pass    func setup +41.2 ps (SS), hold +4.3 ps (FF); shift setup +760.9,
                                 hold +4.3
port clock               pass    partition port skew 21.9 ps (SS), 13.2 ps (FF); insertion
                                 254.5 to 276.3 ps against 253.7 ps in the view (SS)
shares                   pass    SLVT 2.2% of cells, 98.3% of flops gated (chip); partition
                                 53.0% at the floorplan, 57.2% routed
power                    fail    idle 34.1%, quarter 55.9% of full load
placed equivalence       pass    partition and top, ``scan_en`` held at 0
=======================  ======  ==============================================================

The flat hold slack of +4.3 ps lies in the top's own logic; paths that cross
a partition boundary have +62.9 ps and paths inside a partition +18.5 ps.
