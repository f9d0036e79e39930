==========================================
Run r20: release 1.3
==========================================

Run r19 made ECO 1 and passed the sign-off command at both levels, but the
project's port clock check failed: the top-to-partition port register skew
at SS was 50.5 ps against 50 ps. Its cause (run r19, section 2) was the
ECO's wiring beside the partitions' own clock branch, which took 19.5 to
21.2 fF and put the south partitions' clock pins 3.6 ps later.

1. Fix
======

While the ECO routes, the branch's four nets (``clock_trunk``,
``clock_blocks``, ``clock_blocks_row0`` and ``clock_blocks_row1``) carry a
non-default rule of three times the layer's spacing on M4 to M7
(``eco/eco1_patch.tcl``), so the router keeps the ECO's wires clear of
them. The branch's own cells and pins are unchanged. A trial layout with
the rule gave 49.6 ps, and the clean build below gave a byte-identical DEF
(md5 ``0707bce6``). A first trial that routed every ECO net on M2 to M5
instead made the skew 67.0 ps and was dropped.

==================================  ==============  ==============  ==============
Figure                              Release 1.2     Run r19         Run r20
==================================  ==============  ==============  ==============
clock_blocks capacitance            19.5 fF         21.2 fF         20.9 fF
partition clock pins, north, SS     148.2 ps        150.3 ps        149.0 ps
partition clock pins, south, SS     155.8 ps        159.4 ps        158.3 ps
top to partition skew, SS           47.2 ps         50.5 ps         49.6 ps
top to partition skew, FF           34.1 ps         36.9 ps         36.2 ps
==================================  ==============  ==============  ==============

2. Release 1.3
==============

Release 1.3 is commit ``5a7bad3``. A clean checkout of it with an empty
build folder was built by ``make signoff THREADS=12``, and ``signoff run
--release`` then ran at each level into its own folder. The results are
below; section 3 of run r19 gives the ECO's size and the movements against
release 1.2, which this run repeats but where the table differs.

The sign-off command and the project's own checks gave:

=============================================  ===================  ===================
Figure                                         Release 1.2 (r18)    Release 1.3 (r20)
=============================================  ===================  ===================
partition verdict, release bars                PASS, PASS           PASS, PASS (29 checks)
top verdict, release bars                      PASS, PASS           PASS (30 checks),
                                                                    PASS (31 checks)
top setup slack, SS                            +58.0 ps             +31.8 ps
top hold slack, FF                             +13.3 ps             +13.3 ps
flat setup, SS                                 +44.4 ps             +15.7 ps
flat hold, FF and SS                           +15.5 and +28.3 ps   +15.4 and +28.3 ps
top to partition port register skew, SS, FF    47.2 and 34.1 ps     49.6 and 36.2 ps
partition port register skew, SS               24.6 ps              24.6 ps
top static drop                                1.03%                1.03%
power, idle, quarter, full (cells, TT)         2.194, 5.969,        2.199, 5.983,
                                               15.566 mW            15.596 mW
power ratios, idle and quarter                 14.1%, 38.3%         14.1%, 38.4%
cells, all levels                              97,171               97,488
ECO: added, removed, moved, resized            n/a                  751, 310, 0, 0
nets rerouted                                  n/a                  1,856
top mutants, coverage                          26/30, 18/20;        26/30, 18/20;
                                               99.7%, 99.8%         99.7%, 99.8%
scan chains, longest                           1,864                1,928
=============================================  ===================  ===================

The top's worst setup path is counter 7's increment, as in run r19. Every
own check passed (scan shift, reset, flat timing, port clock, shares, power
ratios, views), and ``make signoff`` ended with status 0.

Lines from the sign-off's reports of the top (the verdict is the release run's) and the port clock
check (``build/signoff/fvt_top_eco1``, ``build/eco/checks/port_clock.rpt``):

::

  PASS  frozen       7 of 7 items passed, 129 s
          note: placement: frozen.except allows 310 changes
          note: clock_tree: frozen.except allows 75 changes
  PASS  goals        8 of 8 items passed, 0 s
          note: nets_rerouted = 1856, with no bound
  SIGNOFF PASS fvt_top: 31 passed; not applicable: antenna, rebuilt, faults
  PASS flat slow u_part_sw, top to partition    skew 47.6 ps in, 49.6 ps out, limit 50 ps;
       pin at 158.3 ps, insertion 297.6 to 322.2 ps, view 313.2 ps

The first clean build's line for the same interface (run r19) was::

  FAIL flat slow u_part_sw, top to partition    skew 48.4 ps in, 50.5 ps out, limit 50 ps;
       pin at 159.4 ps, insertion 297.6 to 322.2 ps, view 313.2 ps

3. Not run or not checked
=========================

- The port register skew keeps 0.4 ps of its budget at SS.
- The spacing rule holds the ECO's wires, not the router's moves of other
  start nets, which the frozen table does not bound.
- ``eco/eco1_repair.tcl`` repeats the mode set-up and the cell and net
  bookkeeping of the release's ``flow/eco.tcl`` rather than sharing them,
  since the release's scripts stay unedited; the port bench repeats the
  AHB and port tasks of the release's benches. Neither was folded into a
  shared file in this release.
- DRC on the ECO'd top: the default draw only, 191 of its 952 windows,
  all clean. The seeds were run on run r19's layout (288 windows with seed
  6) and stopped when the layout changed; the 90% aim is not met.
