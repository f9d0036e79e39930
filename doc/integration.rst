================================
Rigel-FVT integration datasheet
================================

.. include:: generated/integration_source.rst

1. Design
=========

Rigel-FVT is an ASAP7 block, ``fvt_top``, that holds one verdict per
network flow for one 400G pipeline. It contains four copies of the hardened
partition ``fvt_part``, two 64x64 queue memories and, inside the partitions,
16 SRAMs of 256x128. The core clock runs at 941 ps and the AHB-Lite slave at
2 ns, and both clocks shift the scan chains at 100 MHz. The ports, word
formats and rules are given in the Rigel-FVT interface specification, and
the floorplan and budgets in the Rigel-FVT design plan.

This datasheet gives what the chip needs to place, connect, power, time and
test the block. The files it describes are built by ``make views`` into
``build/views/fvt_top/`` and ``build/views/fvt_part/`` from the final routed
layouts. Figures marked as generated come from the views built at commit
|views_commit|, the views of release 1.6 (run r23). Power and drop figures
come from the whole sign-off and the power check of run r23.

2. Outline
==========

2.1 Size
--------

Both levels are hard blocks with their origin at the south-west corner of
the die. Their sizes, from the LEF abstracts, are below.

=============  ==============  ==============  ============  ===================
Level          Width           Height          Area          Signal layers
=============  ==============  ==============  ============  ===================
``fvt_top``    334.476 um      273.240 um      91,392.2 um2  M1 to M7
``fvt_part``   132.246 um      132.072 um      17,466.0 um2  M1 to M6
=============  ==============  ==============  ============  ===================

The partitions fill the four corners of the top, each turned so that its
pins face the die center, as below. The spine between the partition columns
is 69.984 um wide and the channel between the rows 10.776 um high.

==============  ============  ===========
Instance        Orientation   Corner
==============  ============  ===========
``u_part_nw``   R0            north-west
``u_part_ne``   MY            north-east
``u_part_sw``   MX            south-west
``u_part_se``   R180          south-east
==============  ============  ===========

2.2 Monitor keep-out
--------------------

The top holds a keep-out of 40 x 40 um for the chip's monitor, centered on
the spine and 33 um south of the die center. It spans x 147.238 to
187.238 um and y 83.620 to 123.620 um. No row, cell, tap or rail lies in
it, and placement and routing blockages cover M1 to M7. The top's M8 and M9
supply straps pass over it.

The abstract ``fvt_top.lef`` states the keep-out as its own rectangle under
each of M1 to M7 in the obstructions, beside the rectangle that closes each
layer in use over the whole die.

3. Pins
=======

3.1 Signal pins
---------------

The signal pins of both levels are listed by interface, edge and layer
below (generated). The place along the edge is measured from the
south-west corner, in y for the west and east edges and in x for the north
and south edges. The partition's pins are given as in its own abstract, at
R0.

.. include:: generated/integration_pins.rst

Each pin is one rectangle at the die edge, 24 x 84 nm on M4 and M5 and
32 x 69 nm on M6. The abstracts close every layer in use over the whole
die, so the chip reaches a pin only from outside the outline, on the pin's
own layer.

3.2 Supply pins
---------------

The top's supply pins are its M9 straps, 1.6 um wide and running north to
south over the whole height, where the bumps land (section 7.1). The
partition's supply pins are its M6 straps, 0.288 um wide every 5.4 um, which
the top reaches from its M7 straps. The supply nets are ``VDD`` and ``VSS``
at both levels.

4. Clocks
=========

4.1 Periods and margins
-----------------------

The block has two clock pins, whose periods and margins are below. The
clocks are asynchronous to each other, and each crossing is a request or
acknowledge through a two-flop synchronizer with its payload held stable.

==============  ==========  ==========  ==================  ============
Clock           func        shift       Setup uncertainty   Hold
==============  ==========  ==========  ==================  ============
``core_clk``    941 ps      10 ns       28 ps               8 ps
``fabric_clk``  2.000 ns    10 ns       60 ps               8 ps
==============  ==========  ==========  ==================  ============

4.2 Latency at the clock pins
-----------------------------

The clock trees are built inside each level, and the timing models carry
their insertion delay from the clock pin to the registers as minimum and
maximum clock tree paths. The chip's tree must reach ``core_clk`` and
``fabric_clk`` of the top that much earlier than the registers that talk to
the block. The values below (generated) are for a rising edge with a 20 ps
transition at the pin.

.. include:: generated/integration_latency.rst

The top's tree already allows for the partitions' latency, so only the
top's figures concern the chip.

5. Resets
=========

5.1 Core reset
--------------

``core_rst_n`` is active low and may be asserted at any time for any
length, even less than a cycle. The core logic enters reset at the first
rising edge of ``core_clk`` after the pin falls, and leaves it at the 11th
rising edge after the pin rises (the 12th when the pin rises close to an
edge). The partitions follow three core cycles later and then clear their
tables in 256 cycles. ``desc_ready`` and ``upd_ready`` first rise together
about 270 core cycles after the pin rises, and the chip should wait for them
rather than count cycles.

A core reset leaves the fabric domain running. The AHB front end then
answers each access with an error until the core is ready.

5.2 Fabric reset
----------------

``fabric_rst_n`` is active low, asserted at any time, and resets only the
AHB front end. From the first rising edge of ``fabric_clk`` after the pin
falls until the release at the 11th rising edge after it rises,
``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0, and the bus must issue only
IDLE transfers or keep ``ahb_hsel`` at 0. Traffic on the descriptor,
verdict, update and event ports goes on, and the registers, counters and
table keep their values.

5.3 Reset timing
----------------

Each reset pin reaches only the asynchronous pins of its own synchronizer in
functional mode. The constraints bound that wire by one period of its clock
(941 ps and 2,000 ps) and check no removal. In the timing models each reset
pin has a setup arc to its clock and no hold arc.

In scan shift mode ``test_mode`` routes both reset pins past their
synchronizers, and the tester holds them still while the chains shift.

6. Port budgets
===============

The ports of each interface keep the outside delay below, for inputs and
outputs alike, measured from the mean clock arrival at the block's
registers. Each input is driven by ``BUFx4_ASAP7_75t_L`` and each output
drives 5 fF. The constraints in the views tie each budget to one reference
register, the one nearest the mean arrival at all three corners.

============================================  ==========  ==========  ==========
Ports of ``fvt_top``                          Clock       func        shift
============================================  ==========  ==========  ==========
``desc_*`` (west)                             core        425 ps      3.0 ns
``vrd_*`` (east)                              core        375 ps      3.0 ns
``upd_*`` (north)                             core        510 ps      3.0 ns
``exp_*`` (north)                             core        470 ps      3.0 ns
``ahb_*`` (south)                             fabric      800 ps      3.0 ns
``core_rst_n``, ``scan_en``, ``test_mode``    core        300 ps      3.0 ns
scan chains 0 to 2 and 4 to 35                core        300 ps      3.0 ns
``fabric_rst_n``, scan chain 3                fabric      300 ps      3.0 ns
============================================  ==========  ==========  ==========

Each partition port has 400 ps outside in functional mode and 3.0 ns in
shift mode, against ``core_clk``. The top's spine meets these budgets, so
they concern the chip only for a partition used on its own.

7. Power
========

7.1 Bumps and grid
------------------

The top is fed from VDD and VSS bumps in a checkerboard on a 50 um pitch,
centered on the die, with VDD where the column and row indexes add to an
even number. That gives 21 bumps of each net. Each 16 um bump lands on its
own net's M9 strap, because the M9 straps run in pairs under each bump
column. The grid layers of both levels are below.

==========  ============  ============================================  ================================
Level       Layer         Straps                                        Use
==========  ============  ============================================  ================================
top         M9            pairs, 1.6 um wide, every 10 um               supply pins, bump landing
top         M8            pairs, 1.6 um wide, every 6.4 um              power only
top         M7            pairs, 0.544 um wide, every 10.8 um           to the partitions' M6 and rails
partition   M6            0.288 um wide, every 5.4 um                   supply pins
partition   M5            0.12 um wide, every 5.4 um                    across the SRAMs' M4 stripes
both        M1, M2        rails every 0.54 um                           standard cells
==========  ============  ============================================  ================================

7.2 Current and drop
--------------------

The full-load power of the whole sign-off of run r23, at TT and 0.70 V on the bench's sustained workload, is below with the current it
draws. The SRAMs and queue memories count at the power that the design plan
states for them (section 6.1), so these figures are estimates.

==================================  ===========  ===========
Item                                Power        Current
==================================  ===========  ===========
``fvt_part``, one copy              9.21 mW      13.2 mA
of which its four SRAMs             6.56 mW      9.4 mA
``fvt_top`` with its partitions     44.36 mW     63.4 mA
==================================  ===========  ===========

The specification allows 3% static drop at 1.25 times full load, which is
2.4% at full load. The levels share it along the path from a bump to a cell,
as below, and the drops of run r23 lie within their shares.

=========  =====  =====================================  ==========================
Level      Share  Path                                   Run r23, worst rail
=========  =====  =====================================  ==========================
partition  0.6%   M6 pins, M5 straps, M2 and M1 rails    0.31%
top        1.8%   bumps, M9, M8 and M7 straps            1.59%
=========  =====  =====================================  ==========================

The package and the chip's own grid lie outside this budget.

7.3 Power at each load
----------------------

The power check of run r23 gives the standard cells' power at TT from the
gate-level activity of the bench's runs on the final netlists. The memories
are priced apart, at 4 mW a table SRAM and 1.5 mW a queue regfile at one
access a cycle, scaled by the enable duty that each run gives them, so
their figures are estimates. The quarter-load run cuts updates to a quarter
with the descriptors; the run with updates at the full rate is given for
integration and is not judged.

==================================  ==========  ==========  ==========  ==========  ==========
Load                                Top cells   Partition   Share of    SRAMs (16)  Regfiles
                                                cells (4)   full load               (2)
==================================  ==========  ==========  ==========  ==========  ==========
full (workload)                     4.92 mW     11.20 mW    100%        19.39 mW    1.50 mW
quarter                             2.19 mW     4.04 mW     38.6%       6.22 mW     0.38 mW
quarter, updates at the full rate   3.18 mW     7.20 mW     64.4%       12.37 mW    1.50 mW
idle                                0.71 mW     1.55 mW     14.0%       2.01 mW     0.00 mW
==================================  ==========  ==========  ==========  ==========  ==========

The specification allows 15% at idle and 40% at quarter load, for the
standard cells; both are met (run r23).

8. Scan
=======

The block has 36 scan chains, numbered by the bit of ``scan_in`` and
``scan_out`` that they use. Chains 4 to 35 run through the partitions,
chain 4 + 8p + c being chain c of partition p (0 ``u_part_nw``, 1
``u_part_ne``, 2 ``u_part_sw``, 3 ``u_part_se``). The chains of the views
are below (generated).

.. include:: generated/integration_chains.rst

In shift mode ``scan_en`` and ``test_mode`` are both 1, both clocks run at
100 MHz, ``scan_en`` opens the clock gates, and ``test_mode`` makes both
reset synchronizers pass their pins through. Chains never mix the two clock
domains. The scan flops are SDFHx1, whose only output is inverted, so a chain's
polarity follows its number of flops and any inverter on its path. The
order file gives the polarity of each chain. A full load takes as many shift
cycles as the longest chain has flops, 19.3 us at 100 MHz. In functional
mode ``scan_out`` is free.

The order file (``LEVEL.scan``) lists each chain between a ``chain N`` line
and an ``end`` line, with the keywords below.

==============  ==================================================================
Keyword         Value
==============  ==================================================================
``scan_in``     input port bit at which the chain starts
``scan_out``    output port bit at which it ends
``clock``       clock port of the chain's flops
``length``      number of flops
``inverting``   ``yes`` when ``scan_out`` gives the complement of what ``scan_in`` took
``scope``       instance whose flops the chain holds, absent for the level's own
``flop``        one line for each flop, in shift order from ``scan_in``
==============  ==================================================================

9. Views
========

9.1 Files
---------

``make views`` writes the files below (generated). Both levels have one
GDS, abstract, netlist, chain order, parasitics file and manifest, a timing
model at each of SS, TT and FF, and the constraints of both modes.

.. include:: generated/integration_views.rst

The files are made as follows.

* The GDS is the routed DEF merged with the standard cells' layouts. The
  kit has no layout for the SRAMs and queue memories, so each stands as an
  empty cell of its macro's name (``fakeram_256x128``,
  ``fakeregfile_64x64``), placed as in the DEF, for the chip to fill. The
  top's GDS holds the partition's.
* The abstracts close every layer in use over the die but for the pins.
  The partition's is the one that the top was built with.
* The timing models are written one corner a session from the final
  database, with extracted wires and the built trees, from the functional
  constraints without their driving cells. The partition's are the ones
  that the top was built with.
* The netlist is the final routed netlist with the chains. The top's file
  holds the partition's module first, so that it stands alone.
* The parasitics are extracted in OpenROAD from the final DEF with the
  platform's rules and via resistances, as the sign-off extracts them. The
  rules hold one RC model and no corners, so each level has one file
  (``LEVEL.spef``), which serves every timing corner. The top's file covers
  the top's own nets, and each partition copy takes the partition's file.
* The constraints of each mode are read on the final database and written
  out whole, with each object named and nothing sourced. In the shift
  constraints the ``SE`` pin of every clock gate that ``scan_en`` holds
  open is set to 0. OpenSTA 3.1 passes no rising edge through the kit's
  view of a gate held open by ``SE``, and would leave every register behind
  a gate unclocked. With ``SE`` at 0 the clock takes the gate's
  unconditional arc, and the registers see the clock arrivals of the
  sign-off.
* The manifest names the commit and gives a checksum of each file.

9.2 Make targets
----------------

The targets that build and check the views are below. ``make views`` took
2 min 45 s on one core from the routed layouts, and 3 min 37 s with the
machine loaded by other work (2 min 33 s of processor time).

============================  ================================================================
Target                        Result
============================  ================================================================
``make views``                both levels' views in ``build/views/``, from the final layouts
``make check-views``          each level's netlist, abstract, models, parasitics and chain
                              order held to one another, and each mode timed from the views
                              alone, after ``check-views-bad``
``make check-views-bad``      passes only when both checks reject a small block whose
                              abstract, parasitics and order file disagree with its netlist,
                              and whose shift constraints give the scan ports no delay
``make integration-tables``   the generated tables of this datasheet, from the views
============================  ================================================================

The check compares, for each level, the ports' names, directions and
widths in the netlist, the abstract, the parasitics and each timing model.
It then walks each chain of the order file from its ``scan_in`` bit through
each listed flop to its ``scan_out`` bit in the netlist, with each flop on
the listed clock.

Each level and mode is also read in a plain OpenSTA session at TT, with the
kit's Liberty, the partition's timing model at the top, and the netlist,
parasitics and constraints of the views. The session fails on an error, on
a warning that one view does not fit another, and on any unconstrained
endpoint or port. An input that the mode's case analysis holds
(``scan_en`` and ``test_mode``) or that drives no cell has nothing to time.
Each session takes about a minute.

10. Not checked
===============

The points below were not checked on the views, or hold only with the
conditions given.

* The GDS of the views was not run through DRC or LVS again. The
  sign-off checked both levels' GDS on the windows that it drew: 97 of 196
  in the partition over eleven seeds and 450 of 952 at the top over five
  seeds (run r18). The memories were black boxes there too.
* The parasitics were not compared net by net with those of the sign-off
  run. Read with the top's netlist in OpenSTA, they leave 42 drivers
  unannotated, among them the unread input ``ahb_htrans[0]`` and unused
  read data bits of the expiry queue memory.
* The timing models leave out exceptions that name ``-to``, which at the
  top are the clock crossing bounds inside the block. No flat timing run
  compared the models with the netlists and parasitics.
* The views were timed alone at TT only, and for constraints, not slack.
  In shift mode OpenSTA warns (1521) once for each clock gate that its
  ``SE`` pin differs from ``scan_en``, 146 times in the partition and 192
  at the top.
* ``scan_en`` and ``test_mode`` are held by case analysis in both modes, so
  neither mode times their own changes.
* The keep-out is an obstruction in the abstract. Whether the monitor is
  placed inside it, and its connections, are the chip's.
* The scan check shifts only. There is no capture test and no fault
  coverage.
