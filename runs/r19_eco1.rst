==========================================
Run r19: ECO 1 and release 1.3
==========================================

ECO 1 adds counter 7, the tick hold counter (interface specification,
section 11.5), to release 1.2's routed top as a functional ECO (plan,
section 8). Release 1.2's RTL, bench, constraints and flow scripts are
unchanged, and make rebuilds its layouts, byte for byte (DEF checksums
``58ffae2e`` and ``400b8ce1``), before the ECO starts from the top's. The
partition is release 1.2's. Release 1.3 is the commit given in the README;
its figures below come from one clean ``make signoff THREADS=8`` of that
commit with an empty build folder, and ``signoff run --release`` at each
level after it. That run ended with the hand-off views failing on a make
variable that the checks override (the patched RTL's list was prefixed
twice), which commit ``c71ed02`` fixed; ``make eco-checks`` then ran the
checks and views again in the same build folder. The ECO's DEF rebuilt
there was byte-identical to a second build (md5 ``eb4b0d79``).

1. The patch
============

``eco/eco_patch.py`` compared release 1.2's synthesized top with the
patched RTL's, synthesized with the same script. Every register's next
state (data and clock gate enables together) was compared on 4,096 random
values, and the 4,103 cones whose structure differed but whose values
agreed went to the SMT solver, which proved all equal but the error flag's
(the random values never hit the two new addresses). The
change reaches 34 registers of the release and adds 65.

==================================  =========  =====================================
Item                                Cells      Note
==================================  =========  =====================================
registers with a new cone           34         read data 32, error flag, gate enable
new registers                       65         count 48, snapshot 16, event 1
copied gates                        614        patched netlist's cones of both
new leaf clock gates                2          under the counters' root gate
clock buffers                       8          BUFx4, at most 8 sinks each
repair buffers                      62         slew, setup and hold, two rounds
cells added (frozen figure)         751        plan estimate 760, goal at most 1,520
start cells in the replaced cones   489        found in the start database
start cells swept (cells_removed)   310        goal at most 489
start cells moved or resized        0          goals 0
nets rerouted                       1,832      1,267 with changed pins, the rest
                                               moved by the router
==================================  =========  =====================================

The start's 499,009 fillers are taken out before the patch and put back by
the release's fill stage (``flow/final.tcl``), whose filler names follow
their rows and sites, so only the sites under new cells change. The frozen
check does not count fillers: its 751 cells added are the ECO's own, and
its placement and clock tree comparisons pass with the 310 swept cells, the
new registers and the ``eco1_*`` cells listed in the generated exceptions
(``signoff/fvt_top_eco1.frozen.toml``, written by ``eco/frozen_toml.py``,
which refuses a pattern that matches a start cell).

2. Placement, clock and timing
==============================

The first layout legalized the new cells straight from the mean of their
pins: the detailed placer scattered counter 7's carry chain over the
nearest free sites around the counters (81% used), and after three repair
rounds its increment still missed by 16 ps at SS. Placing the new cells
with the incremental global placer first, start cells held, kept the chain
together: the ECO stage then met setup (-70 ps before repair, +11.7 ps
after) and hold (-16.7 to +15.5 ps) in two rounds. The first sign-off of
that layout failed parasitics (155 nets), electrical (73 pins over the
0.32 ns slew limit) and power: the new registers had been named with plain
brackets, which the DEF reads as bus bits, and the copied cones loaded
start nets that the repair could not resize. New cells now take escaped
names, and each repair round repairs slew first (DR-47, DR-48).

Clock arrivals at SS and FF at the counters, from the ECO stage's
extraction (``reports/eco1_clock_start.rpt`` and ``eco1_repair.rpt``):

==================================  ===================  ===================
Register                            Start, SS / FF (ps)  After, SS / FF (ps)
==================================  ===================  ===================
u_counters.count[0][0]              488.6 / 253.1        493.6 / 255.0
u_counters.count[6][0]              488.8 / 253.1        494.3 / 255.3
u_counters.count[7][0]              new                  534.9 / 269.2
u_counters.high_q[6][0]             478.4 / 248.4        484.0 / 250.5
u_counters.high_q[7][0]             new                  489.0 / 251.5
u_counters.event_q[6]               479.8 / 252.6        481.0 / 253.2
u_counters.event_q[7]               new                  481.5 / 253.6
u_regs.read_data_q[0]               476.0 / 250.6        476.5 / 250.9
==================================  ===================  ===================

The new gates' loads on the taps made counters 0 to 6 about 5 ps later. No
clock cell of the start moved or changed, but 21 clock nets of the start
were routed again, 19 of them with the same pins (small jogs), and the
ECO's new and rerouted signal wires run beside ``clock_blocks``, the
partitions' own branch, whose extracted capacitance rose from 19.5 to
21.2 fF. The partitions' clock pins then arrive 2.1 ps later in the north
row and 3.6 ps later in the south row at SS (150.3 and 159.4 ps against
148.2 and 155.8 ps), so the top-to-partition port register skew grew from
47.2 to 50.5 ps, over the 50 ps budget (section 4). A trial that kept the
ECO's routes on M2 to M5 put them beside the branch's M5 wires instead and
made it 67.0 ps; it was not kept. The miss stands in the pending list.

3. Sign-off
===========

``signoff run signoff/fvt_top_eco1.toml --record`` (the top's own name,
limits and bump sources, the patched copy's RTL and benches under the build
folder) and the partition's release 1.2 configuration:

=========================  ===================  ===================
Figure                     Release 1.2 (r18)    Release 1.3 (r19)
=========================  ===================  ===================
top verdict                PASS, 29 checks      PASS, 30 checks
top setup slack, SS        +58.0 ps             +28.4 ps
top hold slack, FF         +13.3 ps             +13.3 ps
top static drop            1.03%                1.03%
top power (sign-off, TT)   43.80 mW             43.82 mW
top cells, synthesized     13,539               13,856
cells, all levels          97,171               97,488
top mutants                26/30, 18/20         26/30, 18/20
top coverage               99.7%, 99.8%         99.7%, 99.8%
partition verdict          PASS, 28 checks      PASS, 29 checks
=========================  ===================  ===================

The top's worst setup path is counter 7's increment, from count[7][0] to
count[7][47], at +28.4 ps; in release 1.2 the same logic of counters 0 to 6
had about +90 ps (section 2).
The surviving top mutants are the release's own kinds (the fabric reset's
hold count, a dead update's base, the order queue term, an entry gate);
none lies in counter 7's logic. ``--release`` passed at both levels (run
folders ``fvt_part.release`` and ``fvt_top_eco1.release``). The command's
release bars do not include the project's own checks, so they pass while
the port clock misses.

4. Own checks on the ECO'd top
==============================

``make eco-checks`` runs the release's checks and views on the ECO's
folders, with the patched RTL and bench.

==================================  =============================================
Check                               Result
==================================  =============================================
scan shift, 36 chains               pass, lengths 109 to 1,928
four-state reset                    pass on the RTL and the routed netlist
flat timing, both modes, SS and FF  pass, setup +11.7 ps (+44.4), hold +15.5
                                    ps at FF and +28.3 ps at SS, both modes
port clock                          FAIL, top to partition 50.5 ps at SS
                                    (47.2 ps in release 1.2), 36.9 ps at FF
shares                              pass, SLVT 2.1% and gated 97.9% at the top
power ratios                        pass, idle 14.1%, quarter 38.4%
                                    (2.199, 5.983 and 15.596 mW)
hand-off views                      pass, views agree
==================================  =============================================

Power against release 1.2 (2.194, 5.969 and 15.566 mW) rose by 5, 14 and
30 uW at idle, quarter and full load. At idle no cycle is held, so counter
7's gates stay shut. The rise was not split by group.

5. Benches
==========

The locked bench is patched in one line only, where the specification
changed (``eco/tb.patch``)::

    -    reg_read_error(12'h138);
    +    reg_read_error(12'h140);

The release's bench does not otherwise reach counter 7. Two new benches,
written from the specification, do (``make bench-hold``, also an extra
bench of the ECO's configuration, and ``make bench-counter``); each fails
its bad case. The port bench's DR-43 case, a pass over sets that each hold
an expired way at SWEEP_INTERVAL 1, is held for 638 cycles of about 1,170
(bounds 550 to 668).

6. DRC windows
==============

Every window drawn was clean. The partition (release 1.2's GDS) drew 99 of
its 196 windows over the default draw and seeds 2 to 11, run again here;
the last three seeds added 5, 1 and 1. ``scripts/drc_windows.py --map``
places each drawn window by the median of its small shapes:

::

  13 ..............
  12 .......#..#...
  11 ..#...#..#....
  10 ......##..##..
   9 .##..##...###.
   8 ....#.....###.
   7 .....#....###.
   6 ..#.#.#...###.
   5 #.........###.
   4 ..###########.
   3 ...##########.
   2 ..###########.
   1 ...##########.
   0 ....#########.

Rows are 10 um from the south edge and columns 10 um from the west. The
windows never drawn are the north-west block over the four table SRAMs
(x 1 to 98 um, y 47.5 to 131.5 um, rows 5 to 13), except in the two
channels between them, the top row and the east column (3 um slivers at the
die's edges), and the west column. The SRAMs are empty cells in the GDS,
so their windows hold only the grid's straps, and the draw seldom takes
them. The top's windows drawn on the ECO'd layout are counted in the
README.

7. Not run or not checked
=========================

- The partition's views and GDS are release 1.2's and its sign-off is
  this run's, on the same files.
- The router's moves of untouched clock nets are not bounded by the frozen
  table, whose clock tree comparison covers cells, places and sinks only.
- The ECO's patch finder compares register next states and proves them
  with the solver; gate masters and scan pins outside the compared cones
  are left to equivalence and the scan check (DR-49).
