=================================
Rigel-FVT interface specification
=================================

1. Design
=========

Rigel-FVT holds one verdict per network flow and enforces it on every packet
descriptor of one 400G pipeline. The table has 8,192 entries in four
partitions. A flow hash selects the partition, and each partition holds 512
sets of four ways in two banks. A descriptor that finds its flow gets the
flow's verdict, and the entry's byte budget, offload count and expiry are
changed in the same operation. Verdict updates install, change and delete
flows. Flows that expire or are evicted leave the block as expiry events.
Configuration, status and counters are reached over an AHB-Lite slave on the
fabric clock.

Everything in this document is seen at the top-level ports of ``fvt_top``,
except section 15, which gives the ports of the hardened partition
``fvt_part``.

2. Clocks, resets and modes
===========================

The block has two clocks, which are asynchronous to each other.

==============  ==========  ==========  ===================  ============
Clock           func        shift       Setup uncertainty    Hold
==============  ==========  ==========  ===================  ============
``core_clk``    941 ps      10 ns       28 ps                8 ps
``fabric_clk``  2.000 ns    10 ns       60 ps                8 ps
==============  ==========  ==========  ===================  ============

Every port except the AHB-Lite slave is in the core domain. ``fabric_clk`` may
stop. The core domain and its ports do not need it, only AHB accesses do. Each
domain has its own active-low reset pin (``core_rst_n``, ``fabric_rst_n``),
asserted asynchronously and released through a synchronizer in its domain.
Section 12 gives the reset behaviour.

The two operating modes are set by two pins, as shown below.

======  ===========  =============  ==========================================
Mode    ``scan_en``  ``test_mode``  Use
======  ===========  =============  ==========================================
func    0            0              normal operation
shift   1            1              scan shift, both clocks at 100 MHz
======  ===========  =============  ==========================================

3. Top ports
============

3.1 Port list
-------------

The ports of ``fvt_top`` are listed below. The outside delay applies to every
port of an interface in both directions and is measured from the mean clock
arrival at the registers. Every input is driven by ``BUFx4_ASAP7_75t_L`` and
every output drives 5 fF.

==================  ===  =====  ======  ======  =======  =========================================
Port                Dir  Width  Clock   Edge    Outside  Function
==================  ===  =====  ======  ======  =======  =========================================
``core_clk``        in   1      ..      south   ..       core clock
``fabric_clk``      in   1      ..      south   ..       fabric clock
``core_rst_n``      in   1      async   south   ..       core domain reset, active low
``fabric_rst_n``    in   1      async   south   ..       fabric domain reset, active low
``desc_valid``      in   1      core    west    425 ps   descriptor valid
``desc_ready``      out  1      core    west    425 ps   descriptor ready, registered
``desc_data``       in   72     core    west    425 ps   descriptor word (section 4.1)
``vrd_valid``       out  1      core    east    375 ps   verdict valid
``vrd_ready``       in   1      core    east    375 ps   verdict ready
``vrd_data``        out  48     core    east    375 ps   verdict word (section 4.2)
``upd_valid``       in   1      core    north   510 ps   update valid
``upd_ready``       out  1      core    north   510 ps   update ready, registered
``upd_data``        in   64     core    north   510 ps   update word (section 4.3)
``exp_valid``       out  1      core    north   470 ps   event valid
``exp_ready``       in   1      core    north   470 ps   event ready
``exp_data``        out  40     core    north   470 ps   event word (section 4.4)
``ahb_hsel``        in   1      fabric  south   800 ps   slave select
``ahb_haddr``       in   12     fabric  south   800 ps   byte address
``ahb_htrans``      in   2      fabric  south   800 ps   transfer type
``ahb_hwrite``      in   1      fabric  south   800 ps   write when 1
``ahb_hsize``       in   3      fabric  south   800 ps   transfer size, only 3'b010 is legal
``ahb_hwdata``      in   32     fabric  south   800 ps   write data
``ahb_hready``      in   1      fabric  south   800 ps   bus ready
``ahb_hrdata``      out  32     fabric  south   800 ps   read data
``ahb_hreadyout``   out  1      fabric  south   800 ps   slave ready
``ahb_hresp``       out  1      fabric  south   800 ps   1 for ERROR
``scan_en``         in   1      both    south   3.0 ns   scan shift enable, clock gate test enable
``test_mode``       in   1      both    south   3.0 ns   reset synchronizer bypass
``scan_in``         in   36     both    south   3.0 ns   scan chain inputs (section 13)
``scan_out``        out  36     both    south   3.0 ns   scan chain outputs (section 13)
==================  ===  =====  ======  ======  =======  =========================================

The scan ports carry their outside delay in shift mode. In func mode the
reset and scan pins are constrained with 300 ps outside delay.

3.2 Handshake
-------------

The four data interfaces are valid/ready. A word is transferred at a rising
edge of ``core_clk`` where valid and ready are both 1. The rules below hold in
func mode outside reset.

* ``desc_ready`` and ``upd_ready`` are driven from flops and never depend on
  the valid input of the same cycle. Either can fall in any cycle.
* The block takes a word in any cycle in which valid and ready are both 1. It
  does not require the sender to hold valid or data stable while ready is 0.
* Once ``vrd_valid`` or ``exp_valid`` is 1, it stays 1 and the word stays
  unchanged until the word is transferred. The only exception is a core reset.
* ``vrd_ready`` and ``exp_ready`` may change in any cycle. Either can be held
  at 0 for any time without loss of a verdict or an event.
* Verdicts leave in the order in which the descriptors were taken.

4. Word formats
===============

Bit 0 is the least significant bit of every word. Fields wider than one bit
are unsigned.

4.1 Descriptor word
-------------------

The descriptor word ``desc_data[71:0]`` holds the fields below.

=============  =======  ====================================================
Field          Bits     Meaning
=============  =======  ====================================================
flow_id        71:40    flow identifier, hashed by the block (section 5)
pkt_len        39:24    packet length in bytes
desc_tag       23:0     returned unchanged in the verdict word
=============  =======  ====================================================

4.2 Verdict word
----------------

The verdict word ``vrd_data[47:0]`` holds the fields below.

=============  =======  ====================================================
Field          Bits     Meaning
=============  =======  ====================================================
desc_tag       47:24    the descriptor's desc_tag
verdict        23:21    verdict code (table below)
hit            20       1 when the flow was found, 0 for a miss
seq            19:16    the entry's seq for a hit, 0 for a miss
inspect_len    15:0     bytes of this packet to inspect
=============  =======  ====================================================

4.3 Update word
---------------

The update word ``upd_data[63:0]`` holds the fields below.

=============  =======  ====================================================
Field          Bits     Meaning
=============  =======  ====================================================
flow_id        63:32    flow identifier
verdict        31:29    new verdict code, 0 to 4
seq            28:25    sequence tag of the update
delete         24       1 deletes the flow
timeout        23:16    idle timeout in ticks, 1 to 127
budget         15:0     byte budget for inspect, offload count for bypass
                        and trusted, unused for allow and drop
=============  =======  ====================================================

4.4 Event word
--------------

The event word ``exp_data[39:0]`` holds the fields below.

=============  =======  ====================================================
Field          Bits     Meaning
=============  =======  ====================================================
flow_id        39:8     flow identifier of the flow that left the table
verdict        7:5      verdict code that the flow held (section 8.6)
seq            4:1      seq that the flow held (section 8.6)
evicted        0        1 for an eviction or a rejected install, 0 for an
                        expiry found by the sweep
=============  =======  ====================================================

4.5 Verdict codes
-----------------

The verdict codes are listed below. Codes 5 and 6 are never stored or
returned. Code 7 is stored only as a tombstone and is never returned.

====  ===========  ==========================================================
Code  Name         Meaning
====  ===========  ==========================================================
0     allow        forward the packet
1     drop         drop the packet
2     bypass       skip inspection for a counted number of packets, then allow
3     trusted      skip inspection for a counted number of packets, then inspect
4     inspect      inspect the next byte_budget bytes of the flow
7     tombstone    deleted flow, kept in the table to hold its seq
====  ===========  ==========================================================

5. Flow hash
============

Every flow_id is mapped to a 32-bit hash h by ``mix``, a network of three
XOR-shift levels on 32-bit values (shifted-out bits are lost)::

    a = x ^ (x << 13)
    b = a ^ (a >> 17)
    h = b ^ (b << 5)

The inverse ``unmix``, used to rebuild flow_id for events, is::

    b = h ^ (h << 5) ^ (h << 10) ^ (h << 15) ^ (h << 20) ^ (h << 25) ^ (h << 30)
    a = b ^ (b >> 17)
    x = a ^ (a << 13) ^ (a << 26)

The hash is split into the fields below.

=========  ========  =============================================================
Field      Bits      Use
=========  ========  =============================================================
partition  h[1:0]    0 ``u_part_nw``, 1 ``u_part_ne``, 2 ``u_part_sw``, 3 ``u_part_se``
bank       h[2]      bank within the partition
row        h[10:3]   SRAM row, one set of four ways per bank and row
tag        h[31:11]  21-bit tag stored in the entry
=========  ========  =============================================================

Because ``mix`` is a bijection, the tag, row, bank and partition together
identify exactly one flow_id, and two flows never share a tag within one set.
The values below can be used to check an implementation of the hash.

==============  ==============  =========  ====  ===  ==========
flow_id         h               partition  bank  row  tag
==============  ==============  =========  ====  ===  ==========
``0x00000001``  ``0x00042021``  1          0     4    ``0x00084``
``0x12345678``  ``0x87985AA5``  1          1     84   ``0x10F30B``
``0xDEADBEEF``  ``0x477D20B7``  3          1     22   ``0x08EFA4``
``0x80000000``  ``0x80084000``  0          0     0    ``0x100108``
``0xFFFFFFFF``  ``0x0003E01F``  3          1     3    ``0x0007C``
==============  ==============  =========  ====  ===  ==========

6. Table entry
==============

Each way holds one 64-bit entry with the fields below.

=============  =======  ====================================================
Field          Bits     Meaning
=============  =======  ====================================================
valid          63       entry in use
tag            62:42    h[31:11] of the flow
verdict        41:39    verdict code, or 7 for a tombstone
seq            38:35    seq of the last applied update or delete
expiry         34:27    tick at which the entry expires
byte_budget    26:11    remaining bytes to inspect (inspect)
offload        10:0     remaining packets before downgrade (bypass, trusted)
=============  =======  ====================================================

A bank is two 256x128 SRAMs addressed by the row. Macro A holds ways 1 and 0
as ``{way1, way0}``, and macro B holds ways 3 and 2 as ``{way3, way2}``. Two
flows of one set can therefore share one 128-bit word.

A flow is present in a set when a valid way holds its tag, whether that entry
is live, expired or a tombstone. A way claimed by an operation of another
flow (section 8.5) does not count. An entry is expired when
``(tick_now - expiry) mod 256`` lies in 0 to 127, where tick_now is the tick
seen by the partition (section 9.1).

7. Enforcement
==============

7.1 Hit and miss
----------------

A descriptor hits when a way of its set holds a valid entry with the flow's
tag whose verdict is not 7 and which is not expired. Every other descriptor
misses, including one whose entry is a tombstone or expired. A miss allocates
nothing and changes nothing in the table. It returns the fields below.

=============  ==============================================================
Field          Value for a miss
=============  ==============================================================
verdict        MISS_VERDICT (reset value 4, inspect)
hit            0
seq            0
inspect_len    pkt_len when MISS_VERDICT is 4, else 0
=============  ==============================================================

7.2 Hit rules
-------------

A hit returns the verdict below and writes the entry back in the same
operation. Every hit also sets expiry to tick_now + IDLE_TIMEOUT (mod 256).
The verdict word of a hit carries the entry's seq and hit = 1.

==========  ====================================  ===========  =======================================================
Entry       Condition                             inspect_len  Entry after the hit
==========  ====================================  ===========  =======================================================
inspect     pkt_len >= byte_budget                byte_budget  verdict allow, byte_budget 0
inspect     pkt_len < byte_budget                 pkt_len      byte_budget - pkt_len
bypass      offload <= 1                          0            verdict allow, offload 0
bypass      offload > 1                           0            offload - 1
trusted     offload <= 1                          0            verdict inspect, byte_budget REINSPECT_BYTES, offload 0
trusted     offload > 1                           0            offload - 1
allow       any                                   0            unchanged counters
drop        any                                   0            unchanged counters
==========  ====================================  ===========  =======================================================

The verdict returned is always the entry's verdict before the hit, so a
downgraded entry returns its new verdict only from the next descriptor on.
Back-to-back descriptors of one flow each see the state left by the one
before, including in consecutive cycles.

8. Updates
==========

8.1 Acceptance and malformed updates
------------------------------------

An update is taken at the port into a 64-entry update queue and leaves it in
order. A non-delete update is malformed when its verdict is 5, 6 or 7 or its
timeout is 0 or above 127. A malformed update is dropped when it leaves the
queue, increments the malformed counter and has no other effect. An update
with delete = 1 ignores its verdict, timeout and budget fields and is never
malformed.

8.2 Sequence rule
-----------------

An update of a present flow (section 6) is applied only when its seq is newer
than the entry's seq. Newer means ``(update.seq - entry.seq) mod 16`` lies in
1 to 7. Otherwise the update is stale and is dropped without any write or
event. The rule applies to live, expired and tombstone entries alike. An
update of a flow that is not present is not checked against any seq.

8.3 Applied updates
-------------------

An applied non-delete update writes valid = 1, the flow's tag, the update's
verdict and seq, and expiry = tick_now + timeout (mod 256). An inspect update
loads byte_budget with budget. A bypass or trusted update loads offload with
min(budget, 2047). An allow or drop update loads neither counter. A counter
that is not loaded is kept, and an install starts it at 0. A tombstone holds
counters of 0, so an update applied to a tombstone also starts from 0.
Counters that the new verdict does not use have no effect at the ports.

An update of a present flow is written in its own way. An update of an absent
flow is an install and takes a way chosen by the rules of section 8.5.

8.4 Deletes and tombstones
--------------------------

An applied delete of a present flow turns its way into a tombstone: verdict
7, the delete's seq, expiry = tick_now + 127 and both counters 0. The
tombstone keeps the flow present, so the sequence rule drops every later
update whose seq is not newer than the delete's. A tombstone is a lookup
miss. It is live for 127 ticks and then expired. An expired tombstone is
removed by the sweep without an event, or reused by an install. A delete of
an absent flow writes nothing and sends no event. A delete is checked by the
sequence rule like any other update.

8.5 Way choice for an install
-----------------------------

An install of an absent flow takes the first way found by these rules, in
order:

1. The lowest-numbered invalid way.
2. The lowest-numbered expired tombstone. It sends no event.
3. Among the valid non-tombstone ways, the one with the smallest remaining
   life ``(expiry - tick_now) mod 256``, where an expired way counts as 0,
   with ties to the lowest-numbered way. The flow in it is evicted and leaves
   as an event with evicted = 1, also when it had already expired.

A claimed way is never chosen by any rule, and an unexpired tombstone is
never chosen. A way is claimed while an operation in flight in the partition
will write it: a descriptor that hits, an applied update or delete, an
install, an eviction or a sweep expiry. The claim lasts from the operation's
way decision until its write reaches the SRAM. An operation that writes
nothing (a miss, a stale update, a delete of an absent flow) claims no way.
When no descriptor or update has been taken at the ports for 256 cycles and
``vrd_ready`` and ``exp_ready`` have been 1 throughout, only the sweep can
hold a claim, and only on a way that it is expiring. A test that needs an
exact way choice therefore waits 256 cycles and either clears CTRL.SWEEP_EN
or keeps the set free of expired entries.

When no way is eligible (every way is an unexpired tombstone or claimed), the
install is rejected. The new flow is not written and leaves at once as an
event with the update's verdict and seq and evicted = 1.

8.6 Events
----------

The block sends an event for each case below, and for no other.

=====================  ======================================  =========  =======
Cause                  flow_id, verdict and seq                evicted    Table
=====================  ======================================  =========  =======
sweep expiry           the expired flow's entry                0          way freed
eviction (rule 3)      the evicted flow's entry                1          way reused
rejected install       the update's flow, verdict and seq      1          unchanged
=====================  ======================================  =========  =======

Removal of a tombstone, reuse of an expired tombstone, a delete and a stale
update send no event. The event of a sweep expiry can leave before its write,
and its way stays claimed until the write. The top rebuilds flow_id as
``unmix({h[31:2], p})``, where p is the partition's index. Events of one
partition leave in the order in which the partition made them. The order
between events of different partitions is free. No event is lost while
``exp_ready`` is held at 0. The update port and the sweep wait instead
(section 14.3).

8.7 Rules for the update source
-------------------------------

The sequence rule orders the updates of a flow only while the table holds an
entry or a tombstone for it. The sender of updates must therefore keep the
three rules below; the block cannot detect a breach.

* No older update of a flow is still in flight when the flow leaves the
  table by expiry, eviction or a rejected install, or when a delete finds it
  absent. Otherwise the late update installs the flow again with an older
  verdict.
* An update reaches the partition less than 127 ticks after any newer delete
  of its flow has committed, before the tombstone can be swept.
* The updates of a flow in flight, together with the newest one that has
  reached the partition, span at most 8 consecutive seq values, malformed
  updates included. Otherwise a newest update can read as older and be
  dropped.

9. Expiry and sweep
===================

9.1 Tick
--------

The 8-bit tick count increments once every TICK_PRESCALE core cycles and
wraps at 256. It reads as TICK_NOW and is broadcast through registers to the
partitions, which see it at most 7 core cycles late. The one exception is a
set in which the sweep finds a way in the last tick of its expiry range
(section 9.2): the partition then keeps the tick of the set's first read
until no full read waits or is in flight and no set waits to be read again,
about 5 cycles for each due way of the set when nothing holds its reads
back. The prescale count holds in every
cycle in which any partition reports a blocked sweep (STATUS.SWEEP_BLOCKED),
so tick time stops while the sweep is held back. A write that lowers
TICK_PRESCALE restarts the prescale count, so the next tick comes
TICK_PRESCALE counted cycles after the write, and lowering writes repeated
at shorter intervals hold the tick. A period that ends in the cycle of the
write still gives its tick. A write that raises TICK_PRESCALE or keeps its
value applies to the current period, which ends when its count reaches the
value.

A partition's blocked flag is registered. It is 1 in the cycle after any
cycle in which the sweep runs (CTRL.SWEEP_EN is 1 and the table clear is
done) and one of the cases below holds.

* The read of a new set is promoted (section 9.2) and is not issued in that
  cycle, whatever holds it: an event slot, a window entry or the bank.
* A set waits to be read again because its last read found more due ways,
  or a claimed way whose newest state has expired.
* The sweep is reading again sets that it has already read in this pass.
* A set in which the first read of the set found an expired way waits for
  its full read (section 9.2).
* The first read of a set found a way that expired 112 or more ticks before,
  from the cycle in which that read examines the set until no full read
  waits or is in flight and no set waits to be read again.

9.2 Sweep
---------

While CTRL.SWEEP_EN is 1 and the table clear is done, each partition reads
a new set SWEEP_INTERVAL core cycles after its last read of a new set,
alternating between banks (bank 0 row 0, bank 1 row 0, bank 0 row 1, and so
on). A pass visits all 512 sets, and the first pass after reset starts at
bank 0 row 0, SWEEP_INTERVAL cycles after the table clear. A way is due when
it is unclaimed and either a valid
non-tombstone entry that has expired or a tombstone that has expired. Each
sweep read removes the lowest-numbered due way of its set. An expired entry
sends an event with evicted = 0, and a tombstone leaves without an event.
Ways that are not due are left as they are.

A claimed way is judged by its newest state, the one that its pending write
will store. When that state has expired, flow or tombstone, the read cannot
remove the way while the claim lasts, so the set is read again, ahead of
every other access and with the tick held (section 9.1), until the write
has landed and the claim has ended. The way is then removed like any due
way. Only an operation that writes claims a way (section 8.5), and its
claim ends when its write lands, so these reads again last only as long as
the write waits for its bank.

A sweep read first examines only the valid bit and the expiry of each way,
in the row and in the newest states of the set's claimed ways, except when
it goes back to a set for more due ways. When it finds no valid way that
has expired, it ends there. When it finds one, the set is read again
at once, ahead of every other access, and that read removes the
lowest-numbered way that was due at the first read and is still unclaimed,
or none when the way has been refreshed in between. Both reads
are one sweep read of the set: they hold one event slot and one window
entry. When CTRL.SWEEP_EN is 0 at the first read, the set is read again when
the sweep resumes.

Several sweep reads can be in flight, each holding its own event slot and
window entry. When a read finds more due ways in its set, the sweep goes
back to that set, up to 8 sets behind its position, and reads it again ahead
of every other access. The sets between that set and the position are read
again on the way, and each read again removes at most one more due way.

The partition's tick holds from the first read of a set with a due way until
the full read has taken it, so that the full read judges the ways as the
first read did. When the first read finds a way in the last tick of its
expiry range (expired 127 ticks before), the tick holds until no full read
waits or is in flight and no set waits to be read again, and no new set is
read until then, because the next tick would make that way read as live.
Clearing CTRL.SWEEP_EN ends that hold, and the set's remaining ways wait
for the sweep to resume.

The read of a new set is promoted once 2 x SWEEP_INTERVAL or more cycles have
passed since the last read of a new set, and then goes ahead of every other
access. The reads of bank 0 rows 0, 64, 128 and 192 are promoted two cycles
earlier, at 2 x SWEEP_INTERVAL - 2 cycles, and at SWEEP_INTERVAL 1 one cycle
earlier, at once. In the cycle before the promotion, write-back reads that
are neither aged nor at the window threshold keep off the sweep's bank. An
early read at SWEEP_INTERVAL 1 has no such cycle, so a write-back read can
hold its bank for one cycle, which then holds the tick. The interval count restarts only at the
read of a new set. Every cycle in which a promoted read waits, a set waits to
be read again or sets are read again holds the tick (section 9.1). Two reads
of new sets are therefore at most 2 x SWEEP_INTERVAL cycles of tick time
apart, and the four early reads take at least four cycles off a pass, which
then takes at most 1024 x SWEEP_INTERVAL - 4 cycles of tick time while
SWEEP_INTERVAL and TICK_PRESCALE keep their values. The four
cycles cover the three by which the tick that a read sees can trail its
blocked flag: the flag's own register and the top's status register, through
which it reaches the prescaler, and one cycle in which a read of a new set
can see a held tick. With
TICK_PRESCALE >= 8 x SWEEP_INTERVAL (enforced by the registers, section 11)
the tick seen by a set's reads moves by at most 128 from one pass to the
next. This also holds when either value is changed within a pass, because
each interval then takes at most a quarter of a tick of the period in which
it is counted, and a TICK_PRESCALE write restarts the period (section 9.1),
so cycles counted at an earlier, longer interval never end a period of the
new value. A raised or unchanged TICK_PRESCALE only lengthens the period
in progress. A set's reads leave at most about 21 cycles of tick time unblocked,
which is at most 4 ticks, so a way that the first read found due less than
112 ticks after its expiry is still expired when its read comes, and a later
one keeps the tick stopped (section 9.1). An expired, unclaimed flow is
therefore removed and reported within 128 ticks of its expiry and before its
expiry value can read as live again. At reset values
(SWEEP_INTERVAL 16, TICK_PRESCALE 1024) an unhindered pass takes 8,192
cycles, which is 8 ticks.

With CTRL.SWEEP_EN = 0 no new sweep read is issued, and reads already in
flight complete. The sweep keeps its position and resumes there when
SWEEP_EN is set again. Expired entries stay in the table and miss, but an
entry left for 128 or more ticks after its expiry reads as live again.
Software should clear SWEEP_EN only for short periods.

10. Ordering and collisions
===========================

10.1 Commit order
-----------------

Each partition applies its descriptors and updates in one serial order, the
commit order, and every verdict, table change and event is the one that this
order gives. Descriptors keep the order in which they were taken, and updates
of one partition keep the order in which they were taken. A descriptor and
an update are ordered by the cycle in which they enter stage P1 of the
partition, and the descriptor goes first when both enter in one cycle. An
install, a delete, an eviction or a sweep expiry takes effect at its place in
the commit order, and no later operation sees the state before it.

At the ports, the order between a descriptor and an update of one flow is
free, with two bounds. Both hold when the update queue is empty when the
update is taken, the partition has no other descriptor or update in flight,
and CTRL.SWEEP_EN is 0:

* A descriptor taken in the same cycle as the update or earlier is ordered
  before it.
* A descriptor taken 24 or more cycles after the update is ordered after it.

10.2 Cases
----------

The outcome of every case in which requests meet on one flow, set, word or
resource is given below.

=====================================================  ==========================================================================
Case                                                   Outcome
=====================================================  ==========================================================================
Descriptor and update of one flow taken in one cycle   The descriptor is first under the bounds of section 10.1, else the order
                                                       is free.
Back-to-back descriptors of one flow                   Each sees the previous one's budget, offload, verdict and expiry.
Two flows in one 128-bit word                          Independent. No hit, update, delete, eviction or expiry of one flow changes
                                                       the other's entry.
Install while descriptors of the same flow are in      Descriptors before the install in commit order miss, the rest hit.
flight
Install that would evict a flow with operations in     The flow's way is claimed and is not chosen. A descriptor of an evicted flow
flight                                                 that enters P1 after the eviction misses.
Delete while descriptors of the flow are in flight     Descriptors before the delete in commit order see the old entry, the rest
                                                       miss.
Sweep and a descriptor of the same flow                A descriptor of an expired flow misses in either order. A hit that is in
                                                       flight claims the way, so the sweep leaves it.
Sweep and an applied update of one expired flow        Free. Either the update refreshes the entry and no event is sent, or the
                                                       sweep sends the event (evicted = 0) and the update installs the flow anew.
Update of a flow whose way another install is          The eviction is first. The flow is then absent and the update installs it
evicting                                               without a seq check.
Two updates of one flow                                Applied in the order taken, each checked by the sequence rule.
Two installs into one set in flight                    The second sees the way claimed by the first and chooses another, or is
                                                       rejected.
Late older update after a delete                       Stale and dropped while the tombstone is present, which is at least 127
                                                       ticks. After the tombstone is removed the update installs the flow.
Newer update after a delete                            Applied over the tombstone, counters from 0, no event.
Set of four unexpired tombstones or claimed ways       The install is rejected (section 8.5).
Event while exp_ready is 0                             The event waits. Updates and sweep reads wait for a free event slot.
Counter read while it counts                           The low-word read takes its 48-bit value in one core cycle (section 11.3).
Configuration write during traffic                     Operations taken after the AHB write ends use the new value. Operations in
                                                       flight use either value.
=====================================================  ==========================================================================

AHB accesses during a reset and the first cycle after each reset are given in
section 12.

11. Registers
=============

11.1 Register map
-----------------

The registers are 32 bits wide, in the core domain, and reached by word
access only. Reserved bits read 0 and writes to them are ignored. The map is
below.

=================  ===============  ======  ==========  ======================================================
Address            Name             Access  Reset       Fields
=================  ===============  ======  ==========  ======================================================
0x000              CTRL             RW      0x1         0 SWEEP_EN. 1 CNT_CLEAR, writing 1 clears every counter
                                                        and snapshot, reads 0.
0x004              STATUS           RO      ..          3:0 CLEAR_DONE[p]. 7:4 SWEEP_BLOCKED[p]. 8 READY, core out
                                                        of reset and every table clear done.
0x008              TICK_PRESCALE    RW      1024        31:0 core cycles per tick
0x00C              SWEEP_INTERVAL   RW      16          7:0 core cycles per swept set, 1 to 255
0x010              IDLE_TIMEOUT     RW      64          7:0 ticks added to expiry by a hit, 1 to 127
0x014              REINSPECT_BYTES  RW      1500        15:0 budget of a downgraded trusted flow
0x018              MISS_VERDICT     RW      4           2:0 verdict of a miss, 0 to 4
0x01C              WINDOW_OCC       RO      0           byte p, bits 5:0 live window entries of partition p
0x020              TICK_NOW         RO      0           7:0 tick count
0x100 + 8k         CNT_k_LO         RO      0           31:0 counter k bits 31:0. The read snapshots bits 47:32.
0x104 + 8k         CNT_k_HI         RO      0           15:0 snapshot of counter k taken by the last CNT_k_LO read
=================  ===============  ======  ==========  ======================================================

Counter k is one of the eight below.

===  ==========  ================================================================
k    Counter     Counts
===  ==========  ================================================================
0    allow       verdicts with hit = 1 and verdict 0
1    drop        verdicts with hit = 1 and verdict 1
2    bypass      verdicts with hit = 1 and verdict 2
3    trusted     verdicts with hit = 1 and verdict 3
4    inspect     verdicts with hit = 1 and verdict 4
5    miss        verdicts with hit = 0, whatever MISS_VERDICT is
6    malformed   malformed updates dropped (section 8.1)
7    tick hold   core cycles in which the prescale count holds (section 11.5)
===  ==========  ================================================================

Verdicts are counted when they are transferred at the verdict port. Counters
are 48 bits wide and wrap to 0.

Every access during the core reset and the table clear ends in ERROR, so a
STATUS read that ends OKAY always shows READY and every CLEAR_DONE bit at 1.
Software learns that the core is ready from the first read that ends OKAY.

11.2 Write rules
----------------

A legal write changes the register in one core cycle. Legality is judged on
the field bits only. Operations taken after the AHB write ends use the new
value. A new TICK_PRESCALE applies to the current tick period (section
9.1). Setting CNT_CLEAR clears every counter and every snapshot at the end of the
write's core cycle. Events are registered before they are counted, so an
event in the cycle just before the write's is not counted, and one in the
write's cycle or later is.

11.3 Counter reads
------------------

A read of CNT_k_LO returns bits 31:0 of counter k and, in the same core cycle,
copies bits 47:32 into the snapshot of counter k. A later read of CNT_k_HI
returns that snapshot, so a low read followed by a high read gives one
consistent 48-bit value. Each counter has its own snapshot.

11.4 AHB-Lite behaviour
-----------------------

A transfer starts when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are
1 at a rising edge of ``fabric_clk``. NONSEQ and SEQ transfers are served
alike. IDLE and BUSY transfers, and cycles with ``ahb_hsel`` at 0, get a
zero-wait OKAY and have no effect. The write data may be taken in any cycle
of the data phase, so the master holds it until the transfer ends, as
AHB-Lite requires.

An access to a register crosses to the core and back through a four-phase
request and acknowledge with two-flop synchronizers in each direction. While
it crosses, ``ahb_hreadyout`` is 0 and ``ahb_hresp`` is 0. The number of wait
states is free, but every access ends within 16 fabric cycles of the edge that
takes its address phase, also when it follows another access directly, while
the fabric domain is out of reset. ``ahb_hrdata`` is defined only in the last
cycle of a read that ends OKAY, and is free otherwise.

An ERROR response takes two cycles, the first with ``ahb_hreadyout`` 0 and
``ahb_hresp`` 1, the second with both 1. Each case below ends in ERROR and has
no effect on any register, counter or snapshot.

====================================================  ==============================================
Case                                                  Example
====================================================  ==============================================
unmapped address                                      0x024, 0x0FC, 0x140, 0xFFC
``ahb_hsize`` other than 3'b010                       byte or halfword access
address not a multiple of 4                           0x002
write to a read-only register                         STATUS, WINDOW_OCC, TICK_NOW, CNT_k_LO, CNT_k_HI
SWEEP_INTERVAL written 0                              0x00000000, 0x00000100
IDLE_TIMEOUT written 0 or above 127                   0x00, 0x80, 0xFF
MISS_VERDICT written above 4                          5, 6, 7
write that leaves TICK_PRESCALE < 8 x SWEEP_INTERVAL  TICK_PRESCALE 127 at SWEEP_INTERVAL 16, or
                                                      SWEEP_INTERVAL 129 at TICK_PRESCALE 1024
any access while the core is in reset or table clear  read or write of any address
====================================================  ==============================================

11.5 Tick hold counter
----------------------

Counter 7 counts the core cycles in which the tick's prescale count holds
(section 9.1), so that software can tell how far tick time has fallen behind
core time. A cycle is held when any bit of STATUS.SWEEP_BLOCKED is 1 in it,
and it counts once however many partitions report a blocked sweep. Over any
stretch of time without a core reset, a TICK_PRESCALE write, a CNT_CLEAR or a
wrap of counter 7, the core cycles elapsed equal the cycles held plus the
cycles not held, and TICK_NOW advances by the cycles not held divided by
TICK_PRESCALE, to within one tick.

A held cycle is added to the count at the edge that ends the next core cycle.
The counter follows the rules of section 11.3 for its reads and snapshot and wraps
to 0 after 2^48 - 1. Its other cases are below.

=============================  ================================================================
Case                           Counter 7
=============================  ================================================================
CNT_CLEAR written              The count and the snapshot are 0 at the edge that ends the
                               write's core cycle. The held cycle just before that cycle is not
                               counted. A held cycle in the write's cycle or after it is.
CNT_7_LO read                  returns the count as it stood at the start of the read's core
                               cycle, and snapshots bits 47:32 of the same value. A held cycle
                               two or more cycles before the read's cycle is included, and one
                               in the cycle just before it is not.
Core reset and table clear     The count and snapshot are 0 and nothing is counted during the
                               reset. No sweep runs during the table clear, so no cycle is
                               held then.
CTRL.SWEEP_EN at 0             A partition takes CTRL.SWEEP_EN one core cycle after the register
                               changes and reports a blocked sweep only in the cycle after one
                               in which its sweep runs. No cycle is held from the fourth core
                               cycle after the write that clears SWEEP_EN, and the count stays
                               from the fifth.
=============================  ================================================================

12. Resets
==========

12.1 Reset timing
-----------------

Either reset pin can be asserted at any time for any length, even less than a
cycle. The domain's synchronized reset is asserted at the first rising edge
of its clock after the pin falls, and released at the 11th rising edge after
the pin rises (the 12th when the pin rises too close to an edge). The
partitions enter and leave reset three core cycles after the top's core
logic (section 15). Each partition then
clears its table in 256 cycles, writing both banks at once. The core is ready
when every partition has finished its clear. ``desc_ready`` and
``upd_ready`` first rise together in that cycle, about 270 core cycles after
``core_rst_n`` rises, and STATUS.READY is 1 from then on. A testbench should
wait for ready rather than count cycles.

12.2 Core reset alone
---------------------

A core reset leaves the fabric domain running. Its effects are below.

=============================  ====================================================================
Item                           During and after a core reset
=============================  ====================================================================
Ports                          ``desc_ready``, ``upd_ready``, ``vrd_valid`` and ``exp_valid`` are 0
                               from the second rising edge after the pin falls until the core is
                               ready, and no transfer is taken in that time. A word taken at the
                               first or second edge is lost with the rest. A verdict or event
                               transferred at the first or second edge is a valid word from
                               before the reset. ``vrd_data`` and ``exp_data`` are free.
Lost                           every table entry, and every descriptor, verdict, update and event
                               inside the block. The tick and prescale counts restart from 0.
Registers                      return to their reset values. Counters and snapshots return to 0.
AHB access begun while         ends in ERROR
``core_rst_n`` is 0
AHB access begun in the hold   ends in ERROR when its request reaches the core before the core is
or the table clear             ready, else OKAY
AHB access in flight when the  ends OKAY when its request reached the core before the reset, else
reset starts                   ERROR. A read that ends OKAY returns a value from before the reset,
                               never a mixed word. A write that ends OKAY was applied and is then
                               undone by the reset.
AHB access begun after         served normally
``desc_ready`` has risen
First cycle with ready at 1    A descriptor taken then misses and gets MISS_VERDICT at its reset
                               value. An update taken then installs its flow.
=============================  ====================================================================

12.3 Fabric reset alone
-----------------------

A fabric reset resets only the AHB front end. Traffic on the descriptor,
verdict, update and event ports continues, and the registers, counters and
table keep their values. The effects are below.

=======================  ==========================================================================
Item                     During and after a fabric reset
=======================  ==========================================================================
AHB outputs              ``ahb_hreadyout`` is 1, ``ahb_hresp`` is 0 and ``ahb_hrdata`` is free from
                         the first rising edge after the pin falls until the release, at the 11th
                         rising edge after the pin rises.
Transfers                No transfer is taken or acted on until the release. The bus must issue
                         only IDLE transfers, or keep ``ahb_hsel`` at 0, until then.
Access in flight         is finished by the core or dropped. It acts at most once. A write either
                         lands whole or has no effect.
Access payload           The address, write flag and write data held for the core are not reset and
                         do not change while a request is open.
First access after the   served normally, with the usual wait states
release
=======================  ==========================================================================

12.4 Both resets
----------------

When both resets are asserted together, each domain behaves as in its own
section. An AHB access that starts after the fabric release is answered as
section 12.2 gives for the state of the core at that time.

13. Scan
========

In shift mode both clocks run at 100 MHz, ``scan_en`` is the test enable of
every clock gate, and ``test_mode`` makes both reset synchronizers pass the
reset pins straight through. Chains never mix the two clock domains. Scan
flops have an inverting output, so a chain can invert the shifted data. The
36 chains are numbered by the bit of ``scan_in`` and ``scan_out`` that they
use, as below.

===============  =========================================================  ==============
Bits             Chains                                                     Flops each
===============  =========================================================  ==============
0 to 2           top core domain                                            1,885
3                top fabric domain                                          109
4 + 8p + c       chain c (0 to 7) of partition p (0 nw, 1 ne, 2 sw, 3 se)   511 or 512
===============  =========================================================  ==============

The chains are stitched after placement. The RTL ties ``scan_out`` to 0 and
leaves ``scan_in`` unread, and the lengths above are those of the stitched
netlist, so a full load takes 1,885 shift cycles. In func mode ``scan_out``
is free.

14. Throughput and latency
==========================

14.1 Rates
----------

The block sustains the rates below while ``vrd_ready`` and ``exp_ready`` are
held at 1.

============  ========================================  ===============
Interface     Traffic                                   Rate
============  ========================================  ===============
descriptors   flows spread by the hash, and             1 per cycle
              back-to-back descriptors of one flow
updates       alongside the descriptors above           1 per 2 cycles
============  ========================================  ===============

The descriptor rate is an average over the run. When new flows crowd one
bank, ``desc_ready`` can fall for a cycle.

Traffic aimed at one bank with many flows runs slower, because each hit of a
new flow needs a lookup read and a read-modify-write of that bank. It is never
held back without limit. A bank serves one access per cycle. An update read or
write-back that has waited AGE_LIMIT = 8 cycles for its bank goes ahead of
descriptor reads once.

The bench's workload run offers one descriptor every cycle and one update
every second cycle, and prints ``FIGURE desc_per_kcycle N`` and
``FIGURE upd_per_kcycle N``, which must reach 1000 and 500. N is rounded
down to an integer. Its latency run prints ``FIGURE latency_cycles N``,
which must not exceed 9.

14.2 Latency
------------

Latency is counted from the rising edge that takes a descriptor to the rising
edge that takes its verdict, with ``vrd_ready`` at 1. Without contention it is
8 cycles. The specification's limit is 9 cycles. Under contention or
back-pressure the times of verdicts, updates and events are free, and every
operation completes once ``vrd_ready`` and ``exp_ready`` stay at 1.

14.3 Back-pressure
------------------

``desc_ready`` falls when the descriptor at the head of the input has a
partition whose request queue is full. That queue fills when the partition's
window reaches its threshold, when the partition's return buffer has no free
slot because ``vrd_ready`` is held at 0, or when descriptor reads lose bank
arbitration. ``upd_ready`` falls when the update queue is full. Inside, an
update waits for its partition when the window reaches its threshold or when
no event slot is free. Every update reserves an event slot when the partition
takes it, and every sweep read reserves one slot before it is issued, so
events are never dropped. A held ``exp_ready`` fills the event queue and then
the partitions' event slots. Each partition keeps its last slot for the sweep,
so updates wait and ``upd_ready`` falls first, and the sweep and the tick stop
once the sweep holds an event that it cannot pass on. Descriptors are not
stopped by a held ``exp_ready``.

15. Partition ports
===================

The hardened partition ``fvt_part`` is placed four times. Its ports are
below. Every input is registered at the first flop behind its pin (stage P0),
and every output is driven straight from a flop. The partition's budget is
400 ps outside for inputs and 400 ps outside for outputs, in func mode.

==========================  ===  =====  =====================================================
Port                        Dir  Width  Function
==========================  ===  =====  =====================================================
``core_clk``                in   1      core clock
``rst_n``                   in   1      synchronous reset from a top register
``req_valid``               in   1      descriptor valid
``req_ready``               out  1      descriptor ready
``req_data``                in   70     {h[31:2], pkt_len, desc_tag}
``upd_valid``               in   1      update valid
``upd_ready``               out  1      update ready
``upd_data``                in   62     {h[31:2], verdict, seq, delete, timeout, budget}
``rsp_valid``               out  1      verdict valid, no ready
``rsp_data``                out  48     verdict word, format of section 4.2
``exp_valid``               out  1      event valid
``exp_ready``               in   1      event ready
``exp_data``                out  38     {h[31:2], verdict, seq, evicted}
``tick_now``                in   8      tick count
``cfg_sweep_interval``      in   8      SWEEP_INTERVAL
``cfg_idle_timeout``        in   8      IDLE_TIMEOUT
``cfg_reinspect_bytes``     in   16     REINSPECT_BYTES
``cfg_miss_verdict``        in   3      MISS_VERDICT
``cfg_sweep_en``            in   1      CTRL.SWEEP_EN
``stat_clear_done``         out  1      table clear finished
``stat_window_occupancy``   out  6      live window entries
``stat_sweep_blocked``      out  1      the sweep is behind its schedule (section 9.1)
``scan_en``                 in   1      scan shift enable
``test_mode``               in   1      test mode
``scan_in``                 in   8      scan chain inputs
``scan_out``                out  8      scan chain outputs
==========================  ===  =====  =====================================================

h[31:2] occupies the top 30 bits of ``req_data``, ``upd_data`` and
``exp_data`` (bits 69:40, 61:32 and 37:8). The top sends a descriptor only
when it holds a free slot for its verdict, so ``rsp_valid`` has no ready.
Without contention a descriptor taken at a rising edge is answered on
``rsp_valid`` and taken by the top at the fourth rising edge after it.

The top acts on ``req_ready`` and ``upd_ready`` in the cycle in which they
arrive, without registering them first. An operation counts against the
partition's window and event slots from the edge at which its port takes it.

``rst_n`` is registered by one flop at the port, so the partition enters and
leaves reset one cycle after its pin, three core cycles after the top's core
logic. Registers inside take their reset at every edge from the second at
which ``rst_n`` is sampled 0 up to the first at which it is sampled 1 again.
Registers behind the root clock gates take it from the third such edge, so
``rst_n`` must be low for at least 2 cycles. The top holds it low for at
least 8.

16. Changes
===========

The changes of the last two releases are below. The registers, the counters
and the ports are those of release 1.4.

=======  =====================================================================
Release  Change
=======  =====================================================================
1.6      Only an operation that writes claims a way (section 8.5). A
         descriptor that misses, a stale update or a delete of an absent
         flow no longer holds the way of the operation of its flow before
         it, so a stream of them holds neither the sweep, the update port
         nor the tick, and an install finds an expired way free once its
         last write has landed. The sweep also waits for a claimed way whose
         newest state is an expired tombstone (section 9.2). The
         partitions' scan chains hold 511 or 512 flops each (section 13).
1.5      A sweep read judges claimed ways by their newest state and reads
         the set again, with the tick held, while such a way has expired
         (sections 9.1 and 9.2). A write that lowers TICK_PRESCALE restarts
         the prescale count, so the sweep bound also holds when
         SWEEP_INTERVAL and TICK_PRESCALE are lowered within one pass.
=======  =====================================================================
