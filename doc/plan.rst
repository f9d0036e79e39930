=====================
Rigel-FVT design plan
=====================

1. Design
=========

Rigel-FVT is built as a top level, ``fvt_top``, with four copies of one
hardened partition, ``fvt_part``. The top hashes each flow to a partition,
keeps verdicts in order, queues updates and events, and holds the registers
and counters. Each partition holds 2,048 entries in four 256x128 SRAMs and
runs the lookup, enforcement and write-back pipeline. The ports, formats and
rules seen from outside are in the interface specification.

1.1 Levels
----------

The levels and instances are listed below.

==============  ===========================  ============  ===================================
Level           Instance                     Orientation   Contents
==============  ===========================  ============  ===================================
``fvt_top``     ..                           ..            top units, two 64x64 regfiles
``fvt_part``    ``u_part_nw`` (index 0)      R0            window, pipeline, sweep, 4 SRAMs
``fvt_part``    ``u_part_ne`` (index 1)      MY            as above
``fvt_part``    ``u_part_sw`` (index 2)      MX            as above
``fvt_part``    ``u_part_se`` (index 3)      R180          as above
==============  ===========================  ============  ===================================

1.2 Top units
-------------

The top holds the units below, one module per file. All run on ``core_clk``
except the AHB front end.

====================  ====================================================================
Unit                  Function
====================  ====================================================================
``fvt_desc_in``       input register and skid, mix, partition choice, credit check, request
                      queues of 4 entries per partition (flow-through when empty)
``fvt_vrd_return``    order FIFO of partition indexes, one 8-entry return buffer per
                      partition, output register
``fvt_upd_queue``     64-entry update queue on a 64x64 regfile, malformed check at its
                      output, dispatch of at most one update per cycle
``fvt_exp_queue``     round-robin over the four event ports, unmix, 64-entry queue on a
                      64x64 regfile
``fvt_counters``      seven 48-bit counters with their high-word snapshots
``fvt_tick``          32-bit prescaler and the 8-bit tick count, paused by any sweep block
``fvt_regs``          core-domain registers and the core side of the AHB handshake
``fvt_ahb_slave``     fabric-domain AHB-Lite front end and its side of the handshake
wrappers              ``fvt_reset_sync``, ``fvt_sync``, ``fvt_clock_gate``,
                      ``fvt_regfile_64x64``, ``fvt_sram_256x128``
====================  ====================================================================

The top sends a descriptor to a partition only while that partition's return
buffer has a free slot, counted for every descriptor in flight, so the
partition's verdict port has no ready.

1.3 Partition pipeline
----------------------

A partition has a descriptor lane and an update lane that share the window
and the two banks. Each bank is two SRAMs, ways 0 and 1 in macro A and ways 2
and 3 in macro B, and a lookup reads one row of one bank. The stages are
below.

=====  ===================================================================================
Stage  Work
=====  ===================================================================================
P0     request registers at the ports, age counters, ready and reservation bookkeeping
P1     window match of both lanes against every live entry (two CAM ports), bank
       arbitration, SRAM address and enable
P2     SRAM row or forwarded window state, way match on four tags, expiry and claim checks
P3     budget subtract, underflow, downgrade and forward select. The descriptor commits
       first, then the update of the same cycle. rsp and window state are written.
=====  ===================================================================================

The window (WINDOW_DEPTH entries, 32 at reset, 16 to 48 allowed) holds one
entry for each operation from P1 until its state is written to the SRAM or
superseded. An entry records the flow, set and way. The window rules are
these:

* An operation that loses bank arbitration stays in P0, takes no entry and is
  matched again in the next cycle. A descriptor and an update in P1 in the
  same cycle also compare with each other, and the descriptor is the older.
  Window order is then P3 order.
* An operation takes its flow's state from the youngest older live entry of
  the same flow, else from the SRAM row. A descriptor that hits in the window
  issues no SRAM read. P3 forwards its own previous result for back-to-back
  operations of one flow.
* An update always reads its set, even on a window hit, because it needs the
  free and victim ways. In the row, a way claimed by a live entry of another
  flow does not match and is never a victim. An eviction or a sweep expiry
  claims the freed way from its decision until its write lands.
* Write-back is a read-modify-write of one 128-bit word. The write unit reads
  the word when it writes, overlays the newest state of each way that has a
  live entry, and writes, with no other write to that bank in between. Every
  SRAM write is also forwarded by bank and row into the operations in P1 to
  P3 that hold that row. An entry retires only when no younger operation in
  flight still refers to it. An entry with nothing to write retires at P3.

1.4 Bank arbitration
--------------------

Each bank serves one access per cycle. The priority is below, highest first.
An aged access is promoted once, and its age counter restarts when it is
served.

====  ============================================================================
Rank  Access
====  ============================================================================
1     sweep read that has waited SWEEP_INTERVAL cycles
2     update read that has waited AGE_LIMIT = 8 cycles
3     write-back that has waited AGE_LIMIT = 8 cycles
4     descriptor read
5     update read
6     write-back
7     other sweep reads
8     table clear (after reset only, with both readies low)
====  ============================================================================

While the window is at its ready threshold (section 5.1), write-back moves
above ranks 4 and 5 so that entries retire. Rank 2 keeps a stream of
descriptor misses in one bank from starving the updates of that bank, and
rank 1 bounds the sweep pass (section 5.5).

1.5 Event reservation
---------------------

Each partition has EVENT_DEPTH event slots in front of its event port.
Every update reserves one slot when P0 accepts it, and releases it at P3 if
it makes no event. A sweep read reserves one slot before it is issued and
removes at most one way, the lowest-numbered one that is due. When its set
has more due ways, the set is read again at once as a promoted access.
``upd_ready`` is 0 while fewer unreserved slots are free than the
reservations that can still arrive, and a sweep read is not issued in that
state either (section 5.2). An event therefore always has a slot, and none is
lost while ``exp_ready`` is held at 0. ``stat_sweep_blocked`` is 1 in every
cycle in which the sweep falls behind its schedule for a reason other than
losing its bank: a due read that waits for an event slot, a window entry or
an earlier sweep read, and a set that is being read again. The top holds
the tick prescaler while any partition raises it.

1.6 Clock gating
----------------

Leaf gates are inferred by synthesis from each register group's load enable.
Above them, each partition has four root gates (``fvt_clock_gate``, one
ICGx1 each), one for each group, with the enables below.

==========  ====================================================================
Group       Enable
==========  ====================================================================
lanes       a valid in P0 to P2, and one more edge to clear the output valids
window      any live entry or a P0 valid
write-back  any entry not yet written, or the table clear
sweep       the interval counter's terminal count or a sweep read in flight
==========  ====================================================================

Each enable is registered one cycle early in a flop placed beside its gate,
and is forced on by the partition reset so that synchronous resets reach
every flop. The sweep's interval counter sits below a leaf gate only, so it
keeps counting while the sweep group is stopped. Every gate's test enable is
``scan_en``. At idle every root gate is closed except for the sweep group's
visit once every SWEEP_INTERVAL cycles, which is what the idle and
quarter-load power ratios rest on.

1.7 Reset
---------

Each clock domain has one ``fvt_reset_sync``, with asynchronous assertion,
synchronized release and a hold of at least 8 cycles. Every other flop that
is reset uses a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. The
partitions receive ``rst_n`` two core registers after the top, and the hold
keeps them in reset until the top has left it, so no verdict or event from
before a reset reaches an emptied buffer. After release each partition clears
its 512 sets in 256 cycles, both banks at once.

The core side of the AHB handshake is not reset by the core reset. Its
acknowledge follows the synchronized request, its read data changes only
while the acknowledge is low, and it answers a request seen during the reset
or the clear with an error. The fabric front end's address, write flag and
write data registers are not reset by the fabric reset and load only when a
request starts, so the core never samples a changing payload. The fabric hold
of 8 cycles covers the acknowledge's return to 0 (two core cycles and two
fabric cycles) before a new request can start.

1.8 Scan
--------

Scan uses SDFH flops, which have only an inverted output, so chains invert.
A partition has 8 chains and the top 4, three in the core domain and one in
the fabric domain. Chains never mix clock domains and never end on the first
stage of a synchronizer. The reset synchronizers pass the reset pins through
when ``test_mode`` is 1. Chains are stitched by location after the first
global placement. With about 5,000 flops per partition and 4,000 in the top
(to be confirmed from the first synthesis), a partition chain holds about
625 flops and a top core chain about 1,300, which takes 13 us to load at
100 MHz.

2. Floorplan
============

2.1 Partition outline
---------------------

Utilization is the synthesized cells, with scan flops, plus the macros, over
the core area, and starts at 53%. The cell area is estimated with 25% of the
cells as SDFHx1 flops (1.35 x 0.27 um, 0.365 um2) and the rest at 0.073 um2
on average, which gives 0.146 um2 per cell. The cell count and the average
area are to be confirmed from the first synthesis. The derivation is below.

=======================================================  ==============
Item                                                     Value
=======================================================  ==============
SRAMs, 4 x fakeram_256x128 at 16.72 x 84.0 um            5,618 um2
Standard cells, 21,000 x 0.146 um2                       3,066 um2
Total placed area                                        8,684 um2
Core area at 53%                                         16,385 um2
Outline                                                  128 x 128 um
=======================================================  ==============

The four SRAMs stand in one row along the north edge, which is the edge away
from the die center for ``u_part_nw``. Each bank is a pair facing a shared
pin channel, the west macro at MY and the east one at R0, so that both pin
edges face the channel. Two pairs with 15 um channels (section 2.2) and 2 um
halos are about 105 um wide and 86 um tall, which leaves a 42 um strip along
the south edge and a 23 um strip along the east edge. Those strips hold
about 7,350 um2 for 3,066 um2 of cells, about 42% local density. The ports sit on
the east edge in its south half, nearest the die center, and the window lies
between the ports and the channel mouths.

2.2 SRAM pin channel
--------------------

All signal pins of fakeram_256x128 lie on one edge, on M4 at a 0.288 um
pitch: rd_out from 0 to 37 um, wd_in from 39 to 76 um, and addr_in, we_in,
ce_in and clk from 78 to 84 um. The macro blocks M1 to M4 only. A bank's two
macros share the address, and each has its own chip enable and write
enable, so one channel serves 2 x 256 data nets, 12 control nets and the
clock, 525 nets on 534 pins. All of them pass the channel mouth at its
south end, on M3 and M5 in the channel or on M5 over the two macros. The
vertical tracks at the mouth are below, with the partition's M5 straps
(0.12 um every 2.16 um for each net) taking about 18% of M5 over the macros.

=================================  =========
Vertical tracks at the mouth       Tracks
=================================  =========
channel, 15 um of M3 (36 nm)       416
channel, 15 um of M5 (48 nm)       312
two macros, 33.4 um of M5          570
Total                              1,298
=================================  =========

The 525 nets use about 40% of these tracks, so routing does not set the
channel width. The width is set by the two macro halos of 2 um and 11 um of
cell rows beside the pins, which hold the hold buffers that the SRAM inputs
need at the fast corner. The channel is therefore 15 um. With the channel
alone (728 tracks) the use would be 72%, so the router must be free to run
the data buses over the macros on M5.

2.3 Top outline
---------------

The partitions fill the four corners at the orientations of section 1.1, so
every copy's ports face the die center. The outline follows from the
partition size, the spine and the channel, as below.

=============================================  ===========================
Item                                           Value
=============================================  ===========================
Width, 128 + 70 + 128 um                       326 um
Height, 128 + 10 + 128 um                      266 um
Aspect ratio                                   1.23 (6:5 is 1.20)
Spine, between the partition columns           70 um
Channel, between the partition rows            10 um (12 um allowed)
Monitor keep-out                               40 x 40 um, x 143 to 183, y 80 to 120
=============================================  ===========================

Coordinates are from the die's south-west corner. The keep-out is centered
on the spine and 33 um south of the die center (163, 133), with placement
and routing blockages on M1 to M7. The spine is set by the keep-out and the
wiring beside it, not by cell area. It is the keep-out's 40 um plus a 15 um
corridor on each side. The SW and SE
partitions' ports face these corridors, and each partition has 296 signal
ports. The corridor's vertical tracks on M3, M5 and M7 give 64 per um, about
60 after the top grid's M7 straps, so 296 nets take 5 um of a corridor at
full use and 10 um at 50%. The rest of the corridor holds the top's cells
near those ports.

The top's own logic is 12,000 cells (to be confirmed), estimated at 0.175
um2 each because a third of them are queue and buffer flops, which is
2,100 um2, plus the two fakeregfile_64x64 macros at 8.36 x 28.0 um (468
um2). The spine has 17,020 um2 outside the keep-out, so its cell utilization
is about 15%.

The channel carries the descriptor bus (74 nets) from the west edge through
its west half, and the verdict bus (50 nets) to the east edge through its
east half. Its horizontal tracks on M2, M4 and M6 give about 50 per um, so
10 um is used to about 15%.

2.4 Pins and macros
-------------------

The pins are placed by edge as below.

=============================  ======  ==========================================
Interface                      Edge    Place
=============================  ======  ==========================================
descriptors (74)               west    at the channel's west end, M4 and M6
verdicts (50)                  east    at the channel's east end, M4 and M6
updates (66), events (42)      north   on the spine's north edge, M5 and M7
AHB-Lite (86), scan (74),      south   on the spine's south edge, M5 and M7
clocks and resets (4)
=============================  ======  ==========================================

Both regfiles stand at the spine's north end next to the update and event
pins. The AHB slave, registers and counters lie at the south end, below the
keep-out. The descriptor input and dispatch registers lie in the spine at the
channel, and the return buffers and output register to the east of them.

2.5 Layers and power grid
-------------------------

Partitions route signals on M1 to M6 and the top on M1 to M7, where M7 runs
north to south only. East-west top wiring therefore uses the channel. The
partition grid is M1 and M2 rails with M5 and M6 straps, and its M6 straps
are its supply pins. M5 straps cross the SRAMs' M4 supply stripes. The top
grid is M7, M8 and M9 straps, with M8 and M9 carrying power only, fed from
VDD and VSS bumps in a checkerboard on a 50 um pitch, each given to sign-off
as a source.

3. Clocking
===========

3.1 Clocks
----------

The clocks and their margins are below.

==============  ========  ========  =================  ========  ===========================
Clock           func      shift     Setup uncertainty  Hold      Loads
==============  ========  ========  =================  ========  ===========================
``core_clk``    941 ps    10 ns     28 ps              8 ps      top core flops, regfiles,
                                                                 four partition clock pins
``fabric_clk``  2.000 ns  10 ns     60 ps              8 ps      AHB front end only
==============  ========  ========  =================  ========  ===========================

The two clocks are asynchronous. Every crossing is a request or acknowledge
through a two-flop ``fvt_sync``, with the payload held stable by the
handshake. The payload paths are bounded by a maximum delay of one
destination period, because the handshake guarantees stability for two
destination cycles before the payload is sampled.

3.2 On-chip variation
---------------------

Sign-off derates by 5% on both clock and data, late for launch and early for
capture, with common path pessimism removed. On the P1 path that costs about
40 ps (section 4.3). On a spine path it costs 5% of the wire and of the
non-common part of the two clock branches, about 20 ps.

3.3 Partition clock latency at the top
--------------------------------------

The partition's tree gives an insertion delay from its clock pin to its
flops and SRAM clock pins, estimated at 150 ps (four buffer levels and a root
gate, to be confirmed from the partition's clock tree). The partition's
timing model carries that latency. The top's tree treats each partition
clock pin as a sink with that latency, so it reaches the pin about 150 ps
earlier than the top's own flops, and the port registers on both sides of
the spine see one arrival. The port budgets are measured from the mean
arrival at the registers, so any skew left between a top port register and
a partition port register comes out of the spine's margin (section 4.2). The
plan allows 50 ps of such skew.

Each root gate sits next to the partition clock pin with its enable flop
beside it. The enable path is a flop and a short wire, so the gate's enable
timing does not depend on the pipeline valids that feed the enable logic one
cycle earlier.

4. Timing budgets
=================

4.1 Cell and macro figures
--------------------------

The budgets use the slow-corner figures below, from the LVT SS Liberty of
ASAP7 and from the fakeram models. The fakeram and fakeregfile models are
typical only, so every figure that rests on them is an estimate.

=========================================  =========
Item                                       Value
=========================================  =========
SDFHx1 clock to QN, light load             54 ps
SDFHx1 setup                               28 ps
Clock to Q used in budgets                 60 ps
Setup used in budgets                      35 ps
SRAM and regfile clock to read data        218 ps
SRAM and regfile setup                     50 ps
BUFx4 into 16 fF                           54 ps
=========================================  =========

4.2 Partition port budgets
--------------------------

A path between a top flop and a partition port flop has 941 - 28 = 913 ps.
Its ends take one clock to Q and one setup. Reserving one more of each
inside the partition for its pin buffer and route leaves the spine
941 - 28 - 2 x (60 + 35) = 723 ps for its wire in a flat view. The
partition's budget splits the path at its pin, with 400 ps outside in both
directions. The shares are below.

==========================================  ==========  ===========  ========
Share                                       Budget      Estimate     Margin
==========================================  ==========  ===========  ========
Input, outside: top clock to Q and spine    400 ps      60 + 156 ps  184 ps
Input, inside: pin to P0 flop and setup     513 ps      35 + 40 ps   438 ps
Output, inside: clock to Q and pin buffer   513 ps      60 + 40 ps   413 ps
Output, outside: spine and top setup        400 ps      156 + 35 ps  209 ps
==========================================  ==========  ===========  ========

The spine estimate is for its longest route, from the update dispatch
registers at the spine's north end to an SW or SE port, 176 um south and
35 um across, about 210 um. Two BUFx4 segments of 105 um with the platform's
average wire (32 ohm and 0.173 fF per um) take 2 x (55 + 23) = 156 ps. The
descriptor dispatch registers at the channel are at most 105 um from any
port. The 184 ps of outside margin covers the 50 ps of skew allowed in
section 3.3, the 20 ps of OCV and a detour around the keep-out.

The outside share is the smaller one because the partition's inside needs
only a buffer and a flop on each side, with every input registered at P0 and
every output driven from a flop. Both shares leave the top at least 180 ps
for placement it cannot predict, and the partition more than 400 ps, so the
partition closes without help from the top.

The top's own ports follow the specification's outside delays. The
descriptor input has 913 - 425 = 488 ps for the 130 um from the west pins to
the input register in the spine, and the verdict output 538 ps for the same
distance to the east pins. The update and event ports reach the regfiles
within 40 um of the north edge.

4.3 P1 path
-----------

P1 is the tightest path. It starts at the P0 request registers, matches the
window, decides the bank grant for both lanes (the descriptor's window hit
decides whether it needs the bank, which decides the update's grant), selects
the SRAM address and enable, and runs up the pin channel to the address pins
at its far end. The budget below uses gate delays at SS, 0.63 V and 100 C.

==========================================================  =========
Step                                                        Delay
==========================================================  =========
P0 clock to Q                                               60 ps
hash fanout to 32 entries, three buffer levels              75 ps
30-bit compare (XNOR, NAND4, NOR4, NAND2)                   180 ps
live and older qualify, 32-entry OR                         180 ps
bank grant for both lanes                                   70 ps
address and enable select                                   60 ps
wire to the channel mouth and 84 um up it, one repeater     100 ps
SRAM setup                                                  50 ps
Data path                                                   775 ps
OCV, 5% of the data path                                    40 ps
setup uncertainty                                           28 ps
skew from the P0 flops to the SRAM clock pin                30 ps
Total                                                       873 ps
Slack at 941 ps                                             68 ps
==========================================================  =========

The estimate lies within the 20 to 100 ps that the plan review found. The
measures below hold the slack, in this order, and are applied when the
first placement shows less than 50 ps:

1. The entry live and age masks are computed in P0 and registered, so P1
   only ANDs them with the compare result.
2. The P0 hash registers are duplicated for each half of the window, which
   removes one buffer level.
3. The compare and OR trees take SLVT cells, within the limit of 28% SLVT.
4. The macros are turned MX and R180 instead of R0 and MY, so the address
   pins face the logic. This moves the 84 um run from P1 to P2, which has
   about 200 ps more slack (SRAM clock to data 218 ps, way match, forward
   select and setup).

4.4 Latency
-----------

The descriptor-to-verdict latency counts one cycle for each register
between the port and the port, as below.

====  ===========================  ==========================================
Edge  Register loaded              Work before the edge
====  ===========================  ==========================================
0     top input register           descriptor taken at the port
1     dispatch register            mix, partition choice, credit check
2     P0 request registers         spine wire to the partition port
3     end of P1                    window match, arbitration, SRAM address
4     end of P2                    SRAM read, way match
5     end of P3, rsp register      enforcement
6     return buffer                spine wire back
7     output register              order FIFO select
8     ..                           verdict taken at the port
====  ===========================  ==========================================

The count is 8 cycles without contention. The specification's limit is 9, and
the spare cycle is kept for a repeater stage on the spine if the placed
design needs one.

5. Queues and thresholds
========================

5.1 Window ready threshold
--------------------------

The readies must fall early enough that every operation already past the
ready decision still finds a window entry. The count depends on where an
operation takes its entry and on how the top sees the partition's ready.

With the ready path of the partition boundary rules, the top registers the
partition's ready at its first flop before the dispatch decision, and an
operation takes its entry at P1. A free count F sampled in cycle c is then
in the partition's ready flop at edge c+1, in the top's flop at edge c+2,
and stops a dispatch at edge c+3 at the earliest. The operations that take
an entry after cycle c without regard to F are, in each lane, the one in P0,
the one in the dispatch register, and those dispatched at edges c+1 and
c+2. The dispatch at edge c+3, which F allows, adds one more, so 5 in each
lane and 10 in the two. The sweep takes at most one entry per cycle and is
checked against the same count, so it needs one more, and the readies are 1
only while at least 11 entries are free. With both lanes dispatching every
cycle and no entry freed, a threshold of 10 for the lanes alone ends with
exactly 0 free entries, and a threshold of 9 overflows by one.

The RTL (``fvt_admit`` and ``fvt_desc_in``) uses a shorter path. The
partition counts an entry when its port takes an operation, and the top's
dispatch register moves on the partition's ready flop directly, so a
transfer happens only when both sides see it. Only the operation that the
registered ready lets in during the next cycle is then past the decision,
one in each lane, and the threshold is 2 free entries for the lanes, with a
sweep read that may issue counted as well. This path puts the partition's
ready flop, the spine wire and the top's dispatch select in one cycle, which
the boundary rule of registering every partition output at the top's first
flop does not allow. It fits the 400 ps outside budget (156 ps of spine,
about 100 ps of select and queue update, and 35 ps of setup, so 291 ps).
The two forms are compared below.

===================================  ========  =====  =========  =============
Ready path                           Per lane  Sweep  Threshold  Entries left
===================================  ========  =====  =========  =============
registered at the top, entry at P1   5         1      11         21 of 32
handshake, entry at the port         1         1      3          29 of 32
===================================  ========  =====  =========  =============

Either threshold is correct for its own path and wrong for the other, so the
threshold must follow the path that is built. An entry lives for P1 to P3,
the wait for the bank and the two cycles of read-modify-write, about 8
cycles. Hash-spread traffic brings about 0.4 operations per cycle to a
partition, which holds about 3 entries, so either form leaves room for
bursts and bank conflicts at WINDOW_DEPTH = 32. A depth of 16, the lowest
allowed, would leave 5 entries with the registered path and needs the
workload run to show no loss.

5.2 Event slots
---------------

An update reserves its slot when the partition takes it, and a sweep read
reserves one before it is issued. With the registered ready path the
updates that can still reserve after a sample of the unreserved count are
the one in the dispatch register, those dispatched at edges c+1 and c+2,
and the one that the sample allows at edge c+3, so 4. With the handshake
path there is 1. A sweep read adds one in both cases. For the update lane to
take one update per cycle into one partition, the 4 slots held by updates
between P0 and P3 come on top of the threshold. The depths are below.

===================================  =======  =====  =========  ===========
Ready path                           Updates  Sweep  Threshold  EVENT_DEPTH
===================================  =======  =====  =========  ===========
registered at the top                4        1      5          9
handshake, as in the RTL             1        1      2          6
===================================  =======  =====  =========  ===========

The RTL has EVENT_DEPTH = 8, which covers the handshake path with 2 spare
slots for events waiting on the round-robin. The registered path would need
9. At the required one update every two cycles spread by the hash, fewer
slots suffice in both cases.

5.3 Return buffers and the credit loop
--------------------------------------

A credit is taken when the top decides to dispatch a descriptor and is
returned when its verdict leaves the return buffer for the output register.
From the count of section 4.4, a descriptor decided in cycle k is in the
return stage at edge k+6 and leaves it at edge k+7, so its slot can be
reused by a decision in cycle k+7. The loop is 7 cycles, 8 with the spare
repeater stage. One partition takes one descriptor per cycle with 7 slots,
or 8 with the repeater stage, so each return buffer has 8 entries. Under
hash-spread traffic a partition needs about 2 slots on average, and the rest
absorb the cycles in which one partition's verdict is late and holds the
verdict order.

5.4 Request queues
------------------

Each partition has a request queue of 4 entries in front of its dispatch
register, bypassed when empty. The queue keeps a partition that pauses from
stopping the descriptor port. A descriptor read that loses its bank, or a
window at its threshold, pauses one partition for one or two cycles. Four
entries cover a pause of 4 cycles at the full port rate aimed at one
partition, as with back-to-back descriptors of one flow, and of about 16
cycles under hash-spread traffic. The queue depth is a minimum, and the RTL
may make it deeper.

A descriptor read loses its bank only to a promoted access. An update read
or write-back is promoted only after losing to descriptor reads on its bank
for 8 cycles, which hash-spread traffic makes rare, and a sweep read after
SWEEP_INTERVAL cycles. Each lost cycle delays every later verdict by one
cycle, and the spare return slots and request queues absorb it. The
workload's rate of 1,000 descriptors per 1,000 cycles allows only as many
such cycles over a run as there are spare slots, so the promotion limit of 8
must not be lowered.

5.5 Sweep bound
---------------

An expired entry must be found within 128 ticks of its expiry, because
after that ``(tick_now - expiry) mod 256`` reads as live again. A sweep read
is due every SWEEP_INTERVAL cycles and, once it has waited that long, goes
ahead of every other access (rank 1), so each set takes at most
2 x SWEEP_INTERVAL cycles and a pass of 512 sets at most
1024 x SWEEP_INTERVAL cycles. Cycles in which the sweep is blocked do not
count, because the tick prescaler holds while any partition reports a
blocked sweep. The tick advances once every TICK_PRESCALE cycles, so a pass
takes at most 1024 x SWEEP_INTERVAL / TICK_PRESCALE ticks, which is at most
128 when TICK_PRESCALE >= 8 x SWEEP_INTERVAL. The registers refuse any write
that breaks this. At the reset values (16 and 1024) an unhindered pass is 8
ticks and a fully delayed one 16 ticks. The partitions see the tick up to 4
cycles late, which is less than one tick at any legal prescale.

Two effects add sweep time that the count above leaves out, and both are
covered by holding the tick. First, a sweep read has one event slot and
removes one way, so a set with k due ways is read k times. The re-reads
follow at once, each taking about 6 cycles from issue to result (to be
confirmed from the RTL). In the worst pass every way of a partition expires
together, which adds 1,536 re-reads and about 9,200 cycles, or 1,150 ticks
at SWEEP_INTERVAL = 1 and TICK_PRESCALE = 8. Second, the RTL keeps one sweep
read in flight at a time, so below SWEEP_INTERVAL = 6 a read falls due
before the previous one returns, and a pass at SWEEP_INTERVAL = 1 takes
about 3,100 cycles, or 384 ticks at TICK_PRESCALE = 8. Both are cycles in
which the sweep is behind its schedule for a reason other than its bank, so
the definition of a blocked sweep in section 1.5 includes them and the bound
holds at every legal setting. The RTL's ``stat_sweep_blocked`` (in
``fvt_sweep``) covers only a due read without an event slot, and must be
widened to that definition. Reserving four slots per read and removing every
due way in one visit would remove the first effect, at the cost of a deeper
event buffer.

6. Power
========

6.1 IR drop
-----------

Static IR drop is linear in current, so the specification's 3% at 1.25
times full-load power is 2.4% at full load. The drops of the two levels add
along the path from a bump to a cell, so the 2.4% is shared as below.

==========  ======  =================================================
Level       Share   Path
==========  ======  =================================================
partition   0.6%    M6 supply pins, M5 straps, M2 and M1 rails
top         1.8%    bumps, M9 and M8 straps, M7 straps to partition M6
==========  ======  =================================================

The top takes the larger share because it carries the whole block's current
from bumps on a 50 um pitch, while the partition's current spreads over an
M5 and M6 mesh fed every few micrometres by the top's M7 straps. With the
stock partition mesh (M5 every 2.16 um, M6 every 4.32 um) the rail segment
between straps is 2.16 um long, and a first-order estimate puts the
partition's own drop well below 0.1%, so 0.6% leaves room for the SRAM
current. SRAM power for the analysis is 4 mW per fakeram_256x128 and 1.5 mW
per fakeregfile_64x64 at one access per cycle, scaled by each macro's enable
duty in the workload. At full load a partition's macros see about 1.6
accesses per cycle among the four (lookups enable both macros of a bank,
write-backs one, updates read and write), which is a duty of 0.4 and 1.6 mW
each. The block's full-load current is to be confirmed from the first power
run on the synthesized netlist.

6.2 Idle and quarter load
-------------------------

At idle no descriptor or update arrives, the bus is quiet, and the sweep
reads one set every 16 cycles. Every root gate is then closed except the
sweep's for a few cycles in every 16, the regfiles and SRAMs are disabled
except for the sweep's reads, and only the sweep's interval counter, the
tick prescaler and the synchronizers are clocked in every cycle. The idle ratio (at most 15%)
therefore rests on the clock tree below the root gates, which is most of
the tree. At a quarter of the descriptor rate the lane and window gates
open about a quarter of the cycles, so the ratio follows the traffic plus
the ungated tree above the root gates.

7. Figures to be confirmed
==========================

The figures below are estimates or derived values that wait for the first
synthesis, placement or RTL.

======================================  ===================  =========================
Figure                                  Value used           Confirmed by
======================================  ===================  =========================
partition cells                         21,000               first synthesis
top cells                               12,000               first synthesis
average cell area, partition and top    0.146 and 0.175 um2  first synthesis
flops, partition and top                5,000 and 4,000      first synthesis
partition clock insertion delay         150 ps               partition clock tree
spine wire, longest route               156 ps               first top placement
P1 slack                                68 ps                first partition placement
window ready threshold                  11 or 3 entries      RTL ready path
EVENT_DEPTH                             9 or 6               RTL ready path
sweep re-read time                      6 cycles             RTL
request queue and return buffer depths  4 and 8              RTL and workload run
full-load current for IR                ..                   first power run
======================================  ===================  =========================
