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

The window (WINDOW_DEPTH = 32 entries, 16 to 48 allowed) holds one entry for
each operation until its state is written to the SRAM or superseded. The
entry is reserved at the edge at which the partition's port takes the
operation and becomes live at P1. A live entry records the flow, set and
way. The window rules are these:

* An operation that loses bank arbitration stays in P0 with its entry
  reserved but not live, and is matched again in the next cycle. A
  descriptor and an update in P1 in the same cycle also compare with each
  other, and the descriptor is the older. Window order is then P3 order.
* An operation takes its flow's state from the youngest older operation of
  the same flow in P2 or P3, else from the window entry that owns the flow's
  way, else from the SRAM row. A descriptor that hits in the window issues
  no SRAM read. P3 forwards its own previous result for back-to-back
  operations of one flow, and P2 takes the result of the operation two
  ahead from the same registers.
* Only an operation that writes (a hit, an applied update, an install, a
  delete or a sweep expiry) owns its way. Its entry claims the way and is
  dirty, and it takes the way over from the owner of the flow before it,
  whose write is then no longer needed. An operation that writes nothing
  passes that owner on to the operations of its flow behind it, so that
  the next one that writes can take the way over. An owner that has
  retired in between has written its state and no longer claims the way.
* An update always reads its set, even on a window hit, because it needs the
  free and victim ways. In the row, a way claimed by a live entry of another
  flow does not match and is never a victim. An eviction or a sweep expiry
  claims the freed way from its decision until its write lands.
* Write-back is a read-modify-write of one 128-bit word. The write unit
  reads the word in the cycle before it writes and replaces only its own
  way, with no other write to that bank in between. No write is forwarded
  into the pipeline: a way stays claimed until its owner retires, two
  cycles after its write at the earliest, so an operation that read the row
  before the write takes that way's state from the window. An entry retires
  one cycle after its write has landed, or after P3 when it has nothing to
  write. An operation that read it as its source in that cycle still finds
  its state, and one that takes the way over after it has retired finds the
  entry without flags, since a new operation in the entry cannot resolve
  within the next two cycles.

1.4 Bank arbitration
--------------------

Each bank serves one access per cycle. The priority is below, highest first.
An aged access is promoted once, and its age counter restarts when it is
served.

====  ============================================================================
Rank  Access
====  ============================================================================
1     promoted sweep read (section 5.5), full read of a set that its look found
      due, or a set read again for more due ways
2     update read that has waited AGE_LIMIT = 8 cycles
3     write-back that has waited AGE_LIMIT = 8 cycles
4     descriptor read
5     update read
6     write-back
7     other sweep reads
8     table clear (after reset only, with both readies low)
====  ============================================================================

While the window is at its ready threshold (section 5.1), write-back moves
above ranks 4 and 5 so that entries retire. In the cycle before a sweep read
is promoted, write-back reads that are neither aged nor at the window
threshold keep off the sweep's bank, because such a read holds the bank with
its write in the next cycle, which a promoted read cannot pass. Rank 2 keeps
a stream of descriptor misses in one bank from starving the updates of that
bank, and rank 1 bounds the sweep pass (section 5.5).

1.5 Event reservation
---------------------

Each partition has EVENT_DEPTH = 9 event slots in front of its event port
(section 5.2). Every update reserves one slot when the port takes it, and
releases it after P3 if it makes no event. A sweep read reserves one slot
and one window entry before it is issued, and several sweep reads can be in
flight. Each removes at most one way, the lowest-numbered one that is due.
When its set has more due ways, the sweep goes back to that set, up to 8 sets
behind its position, and reads it again as a promoted access.

Every sweep read starts as a look, except the read of a set that goes back
for more due ways, which is a full read from the start. The look reads the
set's row like any other access, but only the valid bits and the expiry
fields of the four ways are examined, in the sweep group, at P1. Claims are
not checked, but the window also reports the owners of the set whose state
has expired, and the lanes the results of the set in P3 whose new
expiry has already passed, and either counts as an expired way. A look that finds no valid expired way ends in the cycle in
which a full read would leave P3, and gives back its window entry and event
slot. The window entry is counted in the ready decisions but never loaded,
and the update lane, the window, the write-back and the events take no part.
A look that finds an expired way keeps both reservations, and its set waits
for a full read through the update lane, which goes at rank 1 on the same
entry and slot and takes the look's tick with it. That read decides as every
sweep read does, by the look's tick, so it removes the lowest-numbered way
that was due at the look and is unclaimed at its own P3, or nothing when the
way has been claimed or refreshed since the look. A full read whose claimed
ways include one whose newest state is an expired flow reports more due
ways, so the set is read again (section 5.5). No look issues while a set
waits, so at most two sets wait: the first that its look found due and the
look behind it. With the sweep switched off at the look's P1, the look ends
as if it had found more due ways, and its set is read again in full when the
sweep resumes.
``upd_ready`` is 0 while fewer unreserved slots are free than the
reservations that can still arrive plus one, and a sweep read is issued only
while a slot is left beyond those reservations (section 5.2). An event
therefore always has a slot, none is lost while ``exp_ready`` is held at 0,
and the last slot always goes to the sweep.

``stat_sweep_blocked`` is a register. It is 1 in the cycle after any cycle
in which the sweep runs (CTRL.SWEEP_EN = 1 and the clear done) and a
promoted read of a new set is not issued, whatever holds it (event slot,
window entry or bank), or a set waits to be read again, or the sweep is
reading again sets that it already read in this pass, or a set that its look
found due waits for its full read, or a set whose look found a way expired
112 or more ticks before is followed by a full read that waits or is in
flight or a set that waits to be read again (section 5.5). The top holds the tick prescaler while any partition raises
it. A full read after a look issues in the cycle in
which the look ends unless a write holds its bank, and then no cycle is
blocked for it. At SWEEP_INTERVAL 1 a set with an expired way takes two
reads, so a pass over sets that all hold one is blocked for about half its
cycles and takes twice as long in cycles, but not in ticks.

1.6 Clock gating
----------------

Leaf gates are inferred by synthesis from each register group's load enable,
one gate for each enable of up to 256 bits, with a tree of its own behind it.
Gates split to the cell's drive would put six times as many clock pins on the
trees above them, which run whenever the group runs. Above them, root gates (``fvt_root_gate``, one ICGx1 each) stop whole register
groups. Each root gate's enable is registered one cycle early in a flop placed
beside the gate, and is forced on by the reset of its level so that
synchronous resets reach every flop. Every gate's test enable is ``scan_en``.

Each partition has seven root gates, with the enables below.

=============  ==================================================================
Group          Enable
=============  ==================================================================
desc lane      a descriptor bound for P0, a valid in P1 or P2, and one more edge to
               clear the output valids
update lane    an update bound for P0, a full sweep read waiting or issuing (section
               1.5), a valid in P1 or P2, and one more edge to clear the output
               valids
window         a P0 valid, a full sweep read waiting or issuing while the sweep runs,
               or any live entry that does not retire at this edge
write-back     any entry not yet written, or the table clear
sweep          the interval counter's terminal count or a sweep read in flight
events         a valid in P1 or P2 of the update lane, which alone pushes events, or an
               event in the input register or store
banks          either lane's or the write-back's enable, a sweep read due or a set
               waiting for its full read, which bound every SRAM access
=============  ==================================================================

The top has six root gates, with the enables below. A descriptor holds a
credit from its dispatch until its verdict leaves the return buffers, but
the credit counters and the return stage run on the free clock, so the
descriptor group stops between descriptors. A partition response comes with
no warning a cycle ahead, so the return stage that registers it is not
gated; the order queue and the return buffers open a cycle after it.

==========  =====================================================================
Group       Enable
==========  =====================================================================
descriptor  a descriptor taken at the port or in the input skid, or a request
            queued or in a dispatch register
order       the descriptor group's enable, or the return group's enable
return      a partition response, a response in the return stage, or a
            buffered verdict
update      an update taken at the port or in the input skid, the update queue not
            empty, or an update in a dispatch register
event       an event in a lane, the selection register or the event queue
counter     a verdict or malformed update in this cycle, or a register access
            starting
==========  =====================================================================

Registers that can take a port input or a partition output in any cycle stay
on the free-running clock behind leaf gates only. These are the input skids of
the descriptor and update ports, the output skids of the verdict and expiry
ports, the expiry queue's lanes, the counters' event registers, the tick
prescaler, the core registers (an access starts from the request synchronizer
without notice), and each partition's request queues and configuration
registers. The sweep's interval counter also sits below a leaf gate only, so
it keeps counting while the sweep group is stopped.

Inside the window, an entry's registers load only while the entry is busy
or offered for allocation, since a free entry holds no flags, and an offered
entry's key is written only while its lane holds an operation. Each entry
has a clock gate of its own on that condition (``fvt_clock_gate``, held open
in reset), below the window's root gate, so the window's trunk drives 32
gates; the key and state fields have leaf gates below the entry's gate. The
partition's counters of window use, event slots and queue depth load only
when they move.

At idle every root gate is closed except for the sweep's visit once every
SWEEP_INTERVAL cycles. A look keeps the sweep group open for 4 cycles and
the banks for the edge of its read, and the update lane, the window, the
write-back and the events stay closed. Only a set with an expired way adds a
full read, which keeps the update lane open for 4 cycles, the window for 5
and the write-back and the events for 2 or 3. This is what the idle and
quarter-load power ratios rest on.

1.7 Reset
---------

Each clock domain has one ``fvt_reset_sync``, with asynchronous assertion,
synchronized release and a hold of at least 8 cycles. Every other flop that
is reset uses a synchronous reset, because no ASAP7 scan flop has an
asynchronous one.

The top drives each partition's ``rst_n`` from a register, and the partition
registers it again in one plain flop at its port, so a partition enters and
leaves reset three core cycles after the top's core logic. Inside, registers
take their reset at every edge from the second at which ``rst_n`` is sampled
0 up to the first at which it is sampled 1 again. Registers behind the root
gates take it from the third such edge, one edge later, because the forced
gate enables are themselves registered. ``rst_n`` must therefore be low for
at least 2 cycles, and the hold of 8 cycles keeps every partition in reset
until the top has left it, so no verdict or event from before a reset reaches
an emptied buffer. After release each partition clears its 512 sets in 256
cycles, both banks at once, and ``desc_ready`` and ``upd_ready`` first rise
about 270 cycles after the reset pin.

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
global placement. Synthesis gives 4,488 registers per partition and 5,703
in the top, 5,768 with counter 7 (section 8), and the stitched chains of
release 1.3 are below. The longest chain takes 19.3 us to load at 100 MHz.

===================  ======  ==============  ================
Chains               Count   Flops each      Length
===================  ======  ==============  ================
partition            8       561             0.92 to 0.99 mm
top, core domain     3       1,863 to 1,928  4.4 to 4.9 mm
top, fabric domain   1       109             ..
===================  ======  ==============  ================

2. Floorplan
============

2.1 Partition outline
---------------------

Utilization is the synthesized cells, with scan flops, plus the macros, over
the core area, and starts at 53.3%. The plan estimated 21,000 cells at 0.146
um2 each (25% of them SDFHx1 flops at 0.365 um2, the rest at 0.073 um2).
Synthesis at WINDOW_DEPTH = 32 gave 20,843 cells at the RTL freeze, and
gives 21,129 in release 1.6, of which 4,092 are registers. The sweep look
added 59 um2 of cells, which at 53% would have given a 17,781 um2 die
against the 17,700 um2 goal, so the starting utilization is 53.3%. The
claimed-way rule of release 1.5 added a set compare and an expiry compare
to each window entry. Release 1.6 holds one 16-bit count in each flow state
of the window and the lanes in place of a 16-bit budget and an 11-bit
offload count, which takes 404 registers out, so the die is 17,466 um2.
The outline of release 1.6 is below.

=======================================================  ==================
Item                                                     Value
=======================================================  ==================
SRAMs, 4 x fakeram_256x128 at 16.72 x 84.0 um            5,617.9 um2
Standard cells with scan flops, 21,129                   3,386.2 um2
Total placed area                                        9,004.1 um2
Core, 130.09 x 129.87 um                                 16,894.3 um2
Utilization at the floorplan                             53.3%
Die, with the core margin                                132.246 x 132.072 um
=======================================================  ==================

The window depth was chosen from the synthesized size, as below. Every
depth lies within the 16 to 48 allowed, and 32 is the one nearest the
estimate of 21,000 cells.

=============  ========
WINDOW_DEPTH   Cells
=============  ========
31             20,432
32             20,842
33             21,435
=============  ========

The four SRAMs stand in one row along the north edge, which is the edge away
from the die center for ``u_part_nw``. Each bank is a pair facing a shared pin
channel, the west macro at MY and the east one at R0, so that both pin edges
face the channel. Two pairs with 15 um channels (section 2.2) and 2 um halos
are about 105 um wide and 86 um tall, which leaves a 45 um strip along the
south edge and a 26 um strip along the east edge. Those strips hold about
8,200 um2 for 3,518 um2 of cells, about 43% local density. The ports sit on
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
partition size, the spine and the channel, as below. With release 1.6's
partitions the top is 91,392 um2, within its goal of 92,600 um2.

=================================================  ===========================================
Item                                               Value
=================================================  ===========================================
Width, 132.246 + 69.984 + 132.246 um               334.476 um
Height, 132.072 + 9.096 + 132.072 um               273.240 um
Aspect ratio                                       1.224 (6:5 is 1.20)
Spine, between the partition columns               69.984 um
Channel, between the partition rows                9.096 um (12 um allowed)
Monitor keep-out                                   40 x 40 um, x 147.2 to 187.2, y 83.6 to 123.6
=================================================  ===========================================

Coordinates are from the die's south-west corner. The spine is 70 um rounded
to whole placement sites. The die height is a whole number of rows for which
the north partitions' origins fall on the M4 pitch, so that the pins of all
four copies lie on the top's tracks, and of those heights the one with the
channel nearest 10 um is taken. The keep-out is centered on the spine and 33
um south of the die center (167.24, 136.62), with placement and routing
blockages on M1 to M7. The spine is set by the keep-out and the wiring beside
it, not by cell area. It is the keep-out's 40 um plus a 15 um corridor on each
side. The SW and SE partitions' ports face these corridors, and each partition
has 296 signal ports. The corridor's vertical tracks on M3, M5 and M7 give 64
per um, about 60 after the top grid's M7 straps, so 296 nets take 5 um of a
corridor at full use and 10 um at 50%. The rest of the corridor holds the
top's cells near those ports.

The top's own logic is 13,985 cells at synthesis (13,936 at the first), of
which 5,697 are registers, 17% over the estimate of 12,000. At an estimated
0.175 um2 per cell, because a third of them are queue and buffer flops, that
is about 2,450 um2, plus the two fakeregfile_64x64 macros at 8.36 x 28.0 um
(468 um2). The spine has 17,825 um2 outside the keep-out, so its cell
utilization is about 16%.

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
as a source. The die follows the partition's size rather than the bump
pitch, so the bump feed points are generated from the top's grid.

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
flops and SRAM clock pins, which the plan estimated at 150 ps (four buffer
levels and a root gate). The partition's timing model carries that latency.
The top's tree treats each partition clock pin as a sink with that latency,
so it reaches the pin earlier than the top's own flops, and the port
registers on both sides of the spine see one arrival. The port budgets are
measured from the mean arrival at the registers, so any skew left between a
top port register and a partition port register comes out of the spine's
margin (section 4.2). The plan allows 50 ps of such skew. The clock trees of
Run r03: first route of both levels give the figures below.

==========================================  ===================
Figure                                      Value
==========================================  ===================
partition insertion delay, SS, 5% derates   244.8 to 317.9 ps
partition insertion delay, FF               139.2 to 183.7 ps
partition skew at sign-off                  30.4 ps
top core tree insertion delay               158.8 to 463.3 ps
skew at port registers, partition           18.4 ps
skew at port registers, top                 14.3 ps
==========================================  ===================

The partition's insertion delay is longer than the estimate, and the skew at
the port registers of both levels stays within the 50 ps allowed.

Each partition root gate stands at the centre of the sinks that it drives,
with its enable flop beside it, so that its group's tree starts among its
sinks and the free-running clock, not the gated one, crosses the die to it.
A macro counts at its clock pin. The bank gate drives the four SRAMs, whose
clock pins lie at the north edge of the two pin channels, so their centre
falls on the SRAM row, and the gate moves past the nearest macro edge to the
top of the eastern channel. Its enable flop alone stays where placement puts
it, by the logic that sets it. That flop is a sink of the free-running tree,
and beside the gate at the SRAM row's corner it made the tree builder balance
every free sink to it: the partitions' balancing buffers took 0.51 mW at idle
against 0.17 mW, and the idle ratio rose to 16.6% (run r21). The clock tree
stage prints each gate's place against its centre.

3.4 Clock distribution
----------------------

The partition keeps the tree of release 1.0. The tree builder builds it from
the clock pin on the east edge in one run, with clusters of up to 64 sinks
and a 35 ps skew limit. The window sets the insertion delay, since its
registers sit below three levels of gates (the root gate, a gate per entry
and the leaf gates that synthesis draws from the entries' enables), and
each entry's 83 flags and keys are spread over the window's whole area by
the bit-sliced datapath. Every other group is balanced against it, and the
delay that those groups need is paid on the free-running net. Lowering the
window's depth means placing each entry's registers together, which this
release does not do. The trials of this release on the partition (run r17)
cost more power than they saved, and they are kept out of it.

The top's clock enters at the south edge of the spine. The entry buffer
feeds two branches, which the clock tree stage builds as below.

==================  ========================================================
Branch              Cells and placement
==================  ========================================================
partition pins      a BUFx16f tap midway in height between the two rows of
                    partitions, beside the monitor keep-out's east edge,
                    and a BUFx12 relay at each row, which drives the two
                    pins of that row over equal wires
top's own sinks     a chain of BUFx8 stages at the entry, then the builder's
                    tree for the six root gates, 39 leaf gates and 59
                    registers on the free-running clock, built with the
                    partition pins left out
==================  ========================================================

The builder balances the top's own sinks alone, within 30 ps, so none of
them is delayed to meet the partitions' insertion. The partitions' pins
must still lead the top's registers by that insertion delay, and the chain
supplies the lead. The lead is measured at placement between the
partitions' pins and the top's port registers (the 1147 registers that
launch into the partitions' data pins or capture from them), and the chain
takes the stage count whose lead lies nearest a target of 330 ps. A stage
adds 24.0 ps.

At each corner the top-to-partition port register skew is the larger of
two terms: the top's latest port register against the partitions'
earliest, and the reverse. A stage moves the top's registers against the
partitions' by about 24 ps at SS and 13 ps at FF, which raises one term
and lowers the other. The target is the lead at which the larger of the
two corners' worst terms is least, so that both keep a margin below the
50 ps allowed. On release 1.4's layout with two stages (lead 333.8 ps) the
top was the later side at both corners, by 58.2 ps at SS and 31.0 ps at
FF, against 18.0 and 21.7 ps the other way. With 0.99 ps of skew at SS and
0.53 ps at FF for each picosecond of lead, the least is at 20 ps less lead,
314 ps, where the skew would be 38 ps at SS and 32 ps at FF. The nearest
stage count, one stage at 309.8 ps, gave 41.0 ps at SS and 35.5 ps at FF
(run r21). Release 1.6's partitions clock their port registers about 13 ps
later (320.8 to 345.3 ps at SS), which made the partitions the later side:
three stages (313.4 ps) gave 69.9 ps at SS. The target is now 330 ps, the
partitions' insertion at SS as their views state it, and four stages
(337.3 ps) give 48.3 ps at SS and 32.9 ps at FF (run r23). The
sensitivities come from release 1.1's routed layouts with one stage fewer
and one more, below.

======  ===============  =========  =========  ============
Stages  Lead, placement  Skew, SS   Skew, FF   Flat hold FF
======  ===============  =========  =========  ============
2       304.3 ps         42.2 ps    40.6 ps    +13.5 ps
3       328.3 ps         37.5 ps    27.9 ps    +15.3 ps
4       352.2 ps         61.1 ps    26.5 ps    +12.8 ps
======  ===============  =========  =========  ============

BUFx8 stages are used because BUFx2 stages slow down by a larger factor
from FF to SS than the partitions' own trees do. With BUFx2 stages, a lead
that met at SS left the partitions' port registers late enough at FF to
take the flat hold at the top's output ports down to +2.5 ps. Runs of
single-load buffers that the builder strings on the free-running net for
balancing give way to BUFx2 stages placed at the run's start. The stage
count is the one at which the run's last buffer sees its input within half
a stage of the builder's arrival (-8.9 to +5.3 ps in release 1.1).

The tap stands midway in height between the two rows of partitions. The
monitor keep-out lies between that point and the south row's relay, so the
tap stands beside the keep-out's east edge, and both relay wires turn once
at one length. Midway on the spine, the south row's wire went round the
keep-out and its pins arrived 14.3 ps after the north row's at SS; beside
the keep-out they arrive 8.9 ps after them at SS and 7.0 ps at FF
(run r21). The keep-out also cuts the rail of the row along its
north edge, whose cells draw from the rail's ends, so clock buffers that
the builder places on a row along a placement blockage's edge move one row
away before the branch and the chain are built.

Setup and hold between the branches and between the builder's groups are
timed first on the placed database, where the repair stage after the clock
tree reads the slow and fast corners together, then on the routed one by
the ECO stage and the sign-off. Hold between the two branches is timed
across both levels by the flat timing check at SS and at FF in both modes.
The crossing paths have +49.4 ps of hold at FF and +158.8 ps at SS, where
the top's port registers are the later side. In the flat design the port
delays count from the mean clock arrival of every register, and at FF the
partitions' registers move that mean later than the top's own. The ECO
stage therefore repairs the top's core output ports' hold against a
reference 30 ps later than the top's own mean. This is a margin of the
repair only, read again from the constraints right after it, and it reaches
neither sign-off nor the hand-off views. Scan shift uses the same branches,
since no gate stands on them. No clock gate was added or removed, and none
changed its group, so the gating checks and the lockstep bench still apply.

The figures that the distribution aims at, and those of the release 1.1
layouts (run r17) and of release 1.6 (run r23), are below.

============================================  ===============  ======================  ======================
Figure                                        Aim              Release 1.1             Release 1.6
============================================  ===============  ======================  ======================
partition insertion delay, SS, port regs      as release 1.0   279.3 to 308.2 ps       320.8 to 345.3 ps
gate levels, partition window and others      3 and 2          3 and 2                 not measured
partition free-running tree, four copies      as release 1.0   0.589 mW                0.731 mW
partition clock pins at the top, SS           rows together    146.2 and 154.5 ps      131.2 and 137.0 ps
top free-running tree                         below 0.490 mW   0.444 mW                0.446 mW
top to partition port register skew, SS, FF   below 50 ps      37.5 and 27.9 ps        48.3 and 32.9 ps
port register skew inside the partition       below 50 ps      28.9 ps                 24.5 ps
flat hold in both modes, FF                   +15.1 ps         +15.3 ps                +18.4 ps
flat hold in both modes, SS                   at least 0       +37.0 ps                +39.0 ps
============================================  ===============  ======================  ======================

The free-running trees are the power check's figures (the clock tree above
the gates and its balancing buffers).

The free-running trees run in every cycle, so their power is the same at
idle, quarter and full load. The distribution took 0.05 mW from the top's
tree (section 6.2 gives the ratios).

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

The readies are the one exception to registering every partition output
at the top's first flop. The top's dispatch logic uses ``req_ready`` and
``upd_ready`` straight from the partition's flops (section 5.1), so their
outside path is the spine, about 100 ps of dispatch select and queue update,
and the setup, 156 + 100 + 35 = 291 ps, which still fits the 400 ps.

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

The slack of the routed layouts is given in section 4.4.

4.4 Routed timing
-----------------

The routed slack of both levels is below, at SS with parasitics extracted by
the router's flow. The second row is from the run record Run r04: first
whole sign-off of fvt_part.

=====================================  =========  ========
Layout                                 Setup      Hold
=====================================  =========  ========
partition, latest layout               +34.3 ps   +13.5 ps
partition, sign-off of run r04         +45.6 ps   +14.1 ps
top, latest layout                     +60.0 ps   +11.1 ps
=====================================  =========  ========

The SRAM and regfile models are typical only, so every slack that ends at a
macro pin is an estimate.

4.5 Latency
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

The count is 8 cycles without contention, and the bench's latency run
measures 8. The partition takes a descriptor at edge 2 and its verdict
reaches the top's return stage at edge 6, four cycles later. The
specification's limit is 9, and the spare cycle is kept for a repeater stage
on the spine if the placed design needs one.

5. Queues and thresholds
========================

5.1 Window ready threshold
--------------------------

The readies must fall early enough that every operation already past the
ready decision still finds a window entry. The count depends on where an
operation takes its entry and on how the top sees the partition's ready.

The partition reserves an entry at the edge at which its port takes an
operation, and the top's dispatch register moves on the partition's ready
flop directly, so a transfer happens only when both sides see it. Only the
operation that the registered ready lets in during the next cycle is then
past the decision, one in each lane. A sweep read takes its entry when it is
issued and is counted in the same decision. A sweep read may issue while at
least WINDOW_READY_MIN = 3 entries are free: 2 for the lanes, and one more
so that the two lanes are never offered the same entry. The readies need one
entry more than the sweep, 4 free, because the sweep waits at its bank and a
stream of hits would otherwise take every entry that frees and stop the
sweep, and with it the tick, for as long as the stream lasts (review finding
DR-21).

Had the top registered the ready at its first flop and the partition taken
the entry at P1, 5 operations in each lane and one sweep read would be past
the decision, and the threshold would be 11. The two forms are compared
below.

===================================  ========  =========  =============
Ready path                           Per lane  Threshold  Entries left
===================================  ========  =========  =============
registered at the top, entry at P1   5         11         21 of 32
direct, entry at the port (built)    1         4          28 of 32
===================================  ========  =========  =============

Either threshold is correct for its own path and wrong for the other. The
built path puts the partition's ready flop, the spine wire and the top's
dispatch select in one cycle (section 4.2). An entry lives from the port
through P1 to P3, the wait for the bank and the two cycles of
read-modify-write, about 9 cycles. Hash-spread traffic brings about 0.4
operations per cycle to a partition, which holds about 4 entries, so the
threshold leaves room for bursts and bank conflicts at WINDOW_DEPTH = 32.

5.2 Event slots
---------------

An update reserves its slot when the partition's port takes it and holds it
for at least 5 cycles, from P0 until the release after P3, so 5 slots carry
one update per cycle into one partition. A sweep read reserves one more
before it is issued. upd_ready falls while fewer than 2 slots are free and a
sweep read may still reserve the last one, so that a stream of evicting
updates cannot keep the sweep out (DR-21); two requests can never take one
slot (DR-17). Events wait in the slots while the top's round-robin
serves the other three partitions, and 3 slots hold them. EVENT_DEPTH is
therefore 9, as below.

===========================================  =====
Use                                          Slots
===========================================  =====
updates between P0 and the release after P3  5
sweep read                                   1
events waiting for the round-robin           3
EVENT_DEPTH                                  9
===========================================  =====

At the required one update every two cycles spread by the hash, fewer slots
would do.

5.3 Return buffers and the credit loop
--------------------------------------

A credit is taken when the top decides to dispatch a descriptor and is
returned when its verdict leaves the return buffer for the output register.
From the count of section 4.5, a descriptor decided in cycle k is in the
return stage at edge k+6 and leaves it at edge k+7, so its slot can be
reused by a decision in cycle k+7. The loop is 7 cycles, 8 with the spare
repeater stage. One partition takes one descriptor per cycle with 7 slots,
or 8 with the repeater stage, so each return buffer has 8 entries and each
partition 8 credits. The order FIFO of partition indexes has 32 entries, one
for every credit of the four partitions. Under hash-spread traffic a
partition needs about 2 slots on average, and the rest absorb the cycles in
which one partition's verdict is late and holds the verdict order.

5.4 Request queues
------------------

Each partition has a request queue of 4 entries in front of its dispatch
register, bypassed when empty. The queue keeps a partition that pauses from
stopping the descriptor port. A descriptor read that loses its bank, or a
window at its threshold, pauses one partition for one or two cycles. Four
entries cover a pause of 4 cycles at the full port rate aimed at one
partition, as with back-to-back descriptors of one flow, and of about 16
cycles under hash-spread traffic. The dispatch register behind the queue
holds one more descriptor.

A descriptor read loses its bank only to a promoted access. An update read
or write-back is promoted only after losing to descriptor reads on its bank
for AGE_LIMIT = 8 cycles, which hash-spread traffic makes rare, and a sweep
read 2 x SWEEP_INTERVAL cycles after the last read of a new set (two cycles
sooner for four reads of a pass, section 5.5). Each lost
cycle delays every later verdict by one cycle, and the spare return slots
and request queues absorb it. The workload's rate of 1,000 descriptors per
1,000 cycles allows only as many such cycles over a run as there are spare
slots, so the promotion limit of 8 must not be lowered. The bench's workload
run takes 1,000 descriptors and 500 updates per 1,000 cycles, the full
required rate.

5.5 Sweep bound
---------------

An expired entry must be found within 128 ticks of its expiry, because
after that ``(tick_now - expiry) mod 256`` reads as live again. The read of a
new set is due SWEEP_INTERVAL cycles after the last read of a new set, and
once 2 x SWEEP_INTERVAL cycles have passed it is promoted and goes ahead of
every other access (rank 1). The interval count restarts only at the read of
a new set, and every cycle in which a promoted read is not issued, whatever
holds it, is a blocked cycle. So are the cycles in which a set waits to be
read again for more due ways and those in which the sweep reads again sets
that it already read in this pass. At most 2 x SWEEP_INTERVAL unblocked
cycles therefore separate two reads of new sets.

The reads of bank 0 rows 0, 64, 128 and 192 (sets 0, 128, 256 and 384) are
promoted at 2 x SWEEP_INTERVAL - 2 cycles. Every run of 512 reads of new sets
holds each set once, so these four take at least four unblocked cycles off
the pass of every set (two each above SWEEP_INTERVAL 1, one each at 1), and
a pass takes at most 1024 x SWEEP_INTERVAL - 4 unblocked cycles. The
margin is needed because the tick that a read sees does not count the same
cycles as its blocked flag. The flag is a register, and the top registers it
again before the prescaler, so the prescaler counts each cycle two cycles
after the partition decided it. A read of a new set that issues beside a
look that found a due way sees the tick that the look holds, one cycle
older. From one read of a set to the next, the tick that the reads see
therefore counts at most 1024 x SWEEP_INTERVAL - 4 + 3 cycles.

Blocked cycles do not count, because the tick prescaler holds while any
partition reports a blocked sweep. The tick advances at most once every
TICK_PRESCALE counted cycles, also when a smaller TICK_PRESCALE ends a period
at once, since a period then ends only past the new value. Between two reads
of a set the tick moves by at most 128 when TICK_PRESCALE >= 8 x
SWEEP_INTERVAL, so a way that was live at one read is due at the next, at
most 127 ticks after its expiry. The registers refuse any write that breaks
the rule. At the reset values (16 and 1024) an unhindered pass is 8 ticks and
a fully delayed one 16 ticks.

A look that finds a due way does not end the read of its set: the full read
follows on the look's window entry and event slot, ahead of every other
access, every cycle in which it waits is blocked, and it decides by the
look's tick, since the partition holds its tick from the look up to the full
read's P1.

An update or a hit takes its expiry from the tick two cycles before its P3,
but its write lands only when the write-back reaches it, which under a full
window can be many ticks later. Until then the SRAM holds the way's older
state and the way is claimed, so neither the row nor the full read's choice
would see it expire. A sweep read therefore judges a claimed way by its
newest state. The look counts the window's owners of its set whose state
has expired, tombstones too, and the results of the set in P3, which reach
the window one cycle after the look has read it. A new expiry was set one
cycle earlier, so it has passed only when a tick falls in between, and an
operation that writes nothing leaves the way with its owner, which the
window holds. A full read reads the window at P1 and judges the results
that reached it later (the last P3 results of both lanes, and the
descriptor beside its own P3 by the expiry that a hit would write). A claimed
way whose newest state has expired cannot be removed while the claim lasts,
so the full read reports more due ways and the set is read again, blocked,
until the write has landed and the claim has ended. Any state that reaches
the window after a read takes its expiry from a tick at or after the
read's, so a way that was live at one read of its set by its newest state
is due at the next read by the bound above.

A claim ends one cycle after the owner's write has landed, so the reads
again last about as long as the write waits for its bank, which the
write-back's age rule bounds (section 1.4). Only a write claims a way, so
a stream of descriptors that miss, of stale updates or of deletes of an
absent flow holds no claim, however close together they come. A stream of
hits of one live flow keeps its way claimed, but its newest state is then
live and holds no sweep read.

A set with several due ways takes a full read for each, and the reads after
the first judge the ways by the tick of their own P1. The cycles of those
reads that no other rule blocks (each read's issue, P1 to P3 and the cycle
that takes its result) come to about 21 for four ways, at most 4 ticks at the
smallest prescale. A way found due less than 112 ticks after its expiry is
therefore still expired at its read. A look that finds a way 112 or more
ticks after its expiry blocks the sweep until no full read waits or is in
flight and no set waits to be read again, so the prescaler holds two cycles
after the look and at most one tick reaches the partition in the meantime,
which leaves such a way expired too. The flag is the partition's, not the
set's, so a run of sets that each hold a due way keeps it up to the run's
end. A way found in the last tick of its range (127 ticks after its expiry)
would read as live after that one tick, so the partition then keeps the
look's tick for as long, and no new set is read until then, so that no look
judges by the held tick. Clearing SWEEP_EN ends the hold, and the ways left
wait for the sweep to resume, as any expired entry does while the sweep is
off. The partitions see the tick up to 7 cycles late, which is less than one
tick at any legal prescale: one cycle through their port register and up to
5 more while looks that found due ways wait for their full reads. Only a set
found in the last tick of a way's range keeps the partition's tick longer
(section 9.1 of the interface specification).

The bound also holds when SWEEP_INTERVAL or TICK_PRESCALE changes within a
pass. Each interval between reads of new sets takes at most 2 x
SWEEP_INTERVAL unblocked cycles of the value that counted them, which is at
most a quarter of a period of the TICK_PRESCALE in force, because the
registers keep TICK_PRESCALE >= 8 x SWEEP_INTERVAL at every write. A lowered
SWEEP_INTERVAL ends the current interval at once, since its count already
stands past the new promotion point and every further cycle is blocked. A
TICK_PRESCALE write that lowers the value restarts the period count (section
9.1 of the interface specification), so cycles counted at an earlier, longer
interval are dropped rather than ending a period of the new value, and only
the period that runs at a set's read adds a part of a tick, as at fixed
values. A raised or unchanged TICK_PRESCALE applies to the period in
progress, which can only lengthen it. The sweep's
lowered-settings bench (make bench-lower) lowers SWEEP_INTERVAL from 255 and
then TICK_PRESCALE from 2,040 within one pass with every read held to its
promotion.

Several sweep reads can be in flight, each with its own event slot and
window entry, so the sweep keeps its schedule at SWEEP_INTERVAL = 1. A read
removes one way, and a set with more due ways is read again. Because the
reads after it are already in flight, the sweep goes back up to 8 sets and
reads those again too, and these cycles are blocked. In the cycle before a
read is promoted, write-back reads that are neither aged nor at the window
threshold keep off the sweep's bank (section 1.4), so a promoted read is not
held by the write of a read-modify-write that started just before it. The
worst passes measured in unblocked cycles are below.

==============  ====================  ==================
SWEEP_INTERVAL  Worst pass, measured  Bound
==============  ====================  ==================
1               1,015 cycles          1,020 cycles
16              12,508 cycles         16,376 cycles
==============  ====================  ==================

These passes were measured before the sweep look and not again after it.
With the look, a pass over 512 sets that all hold an expired tombstone at
SWEEP_INTERVAL 1 took 647 unblocked cycles and 638 blocked ones (make
bench-look, case tombs). The sweep bench's case of three flows due in every
set of one partition at SWEEP_INTERVAL 1 and TICK_PRESCALE 8 (make
bench-sweep, case due3, 24 starting phases) reports every flow at most 114
ticks after its expiry, and no lookup of an expired flow hits.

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
each. On the workload the SRAMs come to 1.63 mW each by this rule.

The kit's memory views carry placeholder power of their own (1.345 pJ on
every clock edge, and a fixed leakage), so sign-off reads copies without it
and counts each memory at the figure above alone. The whole sign-off of run
r12 measured 9.42 mW a partition on the workload, 6.56 mW of it in the
SRAMs, and 45.4 mW for the top with its four partitions. The static drop is
0.48% in the partition and 0.95% at the top, whose M8 and M9 straps are
packed for it: M9 pairs every 10 um and M8 pairs every 6.4 um.

6.2 Idle and quarter load
-------------------------

At idle no descriptor or update arrives, the bus is quiet, and the sweep reads
one set every 16 cycles. Every root gate is then closed except the sweep's,
open 4 cycles a read, and the banks', open for the edge of each read; the
regfiles and SRAMs are disabled except for the sweep's reads, and only the
sweep's interval counter, the readies, the gate enables, the tick prescaler
and the synchronizers are clocked in every cycle. A read that finds an
expired way adds a full read, which opens the update lane, the window and
the write-back for a few cycles.

Quarter load is the bench's quarter run (``+test=quarter``): descriptors at
a quarter of the full rate and updates at a quarter of theirs. Updates are
cut with the descriptors because the inspection engines send verdict updates
in proportion to the packets that they inspect, so a pipeline at a quarter
of its packet rate sends a quarter of the updates too. The power check
also runs ``+test=quarter_updates``, with descriptors at a quarter and updates
at the full rate, and reports it without judging it.

The table below gives the power check on the routed netlists of run r18,
release 1.2 (standard cells at TT, the four partitions together). The
memories are priced apart, at the figures of section 6.1 scaled by the
enable duty of each run (the table SRAMs' chip enables, the queue regfiles'
clock gates), so their columns are estimates.

==============================  ========  ========  ========  ===========  ========  ========
Load                            Top       Parts     Cells     Share        SRAMs     Regfiles
==============================  ========  ========  ========  ===========  ========  ========
full (workload)                 4.81 mW   10.76 mW  15.57 mW  100%         19.39 mW  1.50 mW
idle                            0.70 mW   1.50 mW   2.19 mW   14.1%        2.01 mW   0.00 mW
quarter                         2.13 mW   3.84 mW   5.97 mW   38.3%        6.22 mW   0.38 mW
quarter, updates at full rate   3.09 mW   6.89 mW   9.98 mW   64.1%        12.37 mW  1.50 mW
==============================  ========  ========  ========  ===========  ========  ========

The share is judged at idle (at most 15%) and at quarter load (at most
40%); the run with updates at the full rate is not judged. Against release
1.1's full load (16.39 mW) the shares are 13.4% and 36.4%.

Release 1.1 missed both limits (16.9% and 40.7%). Its group report showed
that at idle the partitions' update lane, window, write-back and events
(0.91 mW) served only sweep reads that found nothing due. The sweep look of
section 1.5 closes them for such reads, and with the banks' narrower enable
took 0.83 mW off these groups at idle, 0.82 mW at quarter and 0.75 mW at
full load. The partitions' free-running tree (1.08 mW with its registers
and logic at idle, 0.83 mW of it clock) is now the largest single consumer
at idle. Its clock took 0.24 mW more than release 1.1's, because the tree
builder's result moves with small changes of the netlist (run r18 gives the
layouts tried).

Release 1.6's layout (run r23) gives 2.259 of 16.122 mW at idle, 14.0%,
and 38.6% at quarter load, with the tree skew limit of 35 ps. The
partitions' balancing buffers take 0.112 mW at idle. The tree builder's
balancing moves with the netlist: release 1.5's netlist gave 0.381 mW of
them at the same limit, and 15.7% at idle (run r22).

7. Estimates and results
========================

The plan's estimates and the figures that the RTL, synthesis, layout and
bench runs gave for them are below. Figures that rest on the typical-only
SRAM and regfile models are estimates.

======================================  ===================  ==============================  ===================
Figure                                  Plan                 Built or measured               Source
======================================  ===================  ==============================  ===================
partition cells                         21,000               21,125                          synthesis, run r23
top cells, own logic                    12,000               14,080, 17% over                synthesis, run r23
average cell area, partition            0.146 um2            0.161 um2                       floorplan
average cell area, top                  0.175 um2            0.180 um2                       synthesis, run r15
registers, partition and top            5,000 and 4,000      4,092 and 5,768                 synthesis, run r23
flops behind clock gates                at least 90%         99.1% and 97.3%                 routed, run r23
SLVT share of cells, partition and top  at most 28%          7.4% and 2.0%                   routed, run r23
partition utilization                   53%                  53.3%                           floorplan, run r23
top aspect ratio                        about 1.20           1.224                           floorplan
partition clock insertion delay, SS     150 ps               321 to 345 ps                   run r23, port registers
port register skew, partition           at most 50 ps        24.5 ps                         run r23
top to partition port register skew     at most 50 ps        48.3 ps at SS, 32.9 ps at FF    run r23
spine wire, longest route               156 ps               190 ps, with repeaters          top timing, run r15
partition setup slack                   68 ps (P1)           +37.8 ps                        run r23
window ready threshold                  11 or 3 entries      4 entries (sweep 3)             RTL
EVENT_DEPTH                             9 or 6               9                               RTL
sweep pass at SWEEP_INTERVAL = 1        1,024 cycles         1,015 cycles                    simulation
request queue and return buffer         4 and 8              4 and 8                         RTL
latency without contention              8 cycles             8 cycles                        bench latency run
descriptors and updates per 1,000       1,000 and 500        1,000 and 500                   bench workload run
cycles
partition full-load power               ..                   9.21 mW                         run r23
top full-load power                     ..                   44.36 mW                        run r23
top static IR drop, share of the limit  1.8%                 1.59%                           run r23
======================================  ===================  ==============================  ===================

8. Tick hold counter
====================

Counter 7 counts the core cycles in which the tick's prescale count holds
(interface specification, section 11.5). The counters module takes it as
one more event, ``tick_hold``, the OR of the four registered SWEEP_BLOCKED
flags that also holds the prescale count, and treats it like the other
seven events: a registered event bit, a 48-bit count and a 16-bit snapshot,
cleared by CNT_CLEAR and reset by the core reset. The register decode takes
word addresses 0x138 and 0x13C into the counter range, and the read
multiplexer has an eighth input. The counters' root gate enable takes the
new event like the others, so the group opens in held cycles as it does for
verdicts, malformed updates and register accesses.

At idle no partition holds the tick, so the counters' root gate stays shut
and counter 7 is not clocked. At quarter load held cycles are rare too. The
48-bit increment, about 23 gates of carry chain as in counters 0 to 6, is
the longest path of the counters.

Release 1.3 added the counter as a functional ECO on release 1.2's routed
top, from a patch of the RTL. Release 1.4 takes it into the RTL and lays out
both levels again. The ECO's patch, patch finder, stages and sign-off
configuration stay in ``eco/``, ``tools/eco.mk`` and
``signoff/fvt_top_eco1*.toml`` for the record, and run at commit ``19cd5d1``
(runs r19 and r20).
