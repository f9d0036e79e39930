=======================
Rigel-FVT design review
=======================

1. Plan review
==============

Before design work began, the plan was reviewed against the statement of
work by reviewers who had no part in it. They worked concrete cases through
the plan and reported only faults that they could show. Each fault below was
fixed in the plan, and no requirement was eased. The budget findings (timing,
area, pins, latency, credits and IR) held, with P1 named as the tightest
path, which the plan's section 4.3 budgets.

The faults, their fixes and the tests that cover them are below. The runs
are those of the top-level testbench, selected with its +test argument, and
each names the task within the run that covers the case.

+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| Id     | Failing case                                 | Severity  | Fix                                          | Covering test or run               |
+========+==============================================+===========+==============================================+====================================+
| DR-01  | An update evicts flow V from a full set      | high      | Window entries record set and way. A way     | Run +test=review, task dr01:       |
|        | while a descriptor of V is in P0. The        |           | claimed by a live entry of another flow does | installs into full sets while the  |
|        | eviction's write waits behind reads, so the  |           | not match and is never a victim. An eviction | victim's descriptors are in        |
|        | descriptor reads the old row, hits V and     |           | or sweep expiry claims its way until the     | flight.                            |
|        | later writes V back over the installed flow. |           | write lands.                                 |                                    |
|        | The sweep has the same race.                 |           |                                              |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-02  | Root gate enables taken from the P0 valids   | high      | Each root gate is enabled by its own group's | Run +test=idle, task run_idle: a   |
|        | stop the write-back and sweep groups at      |           | pending work, registered one cycle early.    | one-tick flow must leave by the    |
|        | idle. An install is never written, nothing   |           | The sweep's interval counter sits below a    | sweep alone at reset settings. Run |
|        | expires, and idle power is measured without  |           | leaf gate only.                              | +test=review, task dr02_writeback: |
|        | the sweep.                                   |           |                                              | pending writes land at idle with   |
|        |                                              |           |                                              | the sweep off. The power check     |
|        |                                              |           |                                              | measures idle with the sweep at    |
|        |                                              |           |                                              | its reset rate: 19.6% of full load |
|        |                                              |           |                                              | against 15% (run r12), open.       |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-03  | A descriptor of X and an update of A meet in | high      | An operation that loses arbitration stays in | Run +test=review, task dr03: that  |
|        | P1 on one bank, and the update waits with a  |           | P0, and its reserved window entry is not     | collision on one bank.             |
|        | live entry. A descriptor of A then matches   |           | live until it wins. Both lanes in P1 compare |                                    |
|        | that entry and reads nothing, but commits    |           | with each other, the descriptor being the    |                                    |
|        | before the update at P3, so it has no state  |           | older.                                       |                                    |
|        | to use.                                      |           |                                              |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-04  | A descriptor of a new flow misses and holds  | high      | An update always reads its set. An entry     | Run +test=review, task dr04:       |
|        | an entry. The install of that flow then hits |           | with nothing to write retires at P3.         | install behind the flow's own      |
|        | the entry, reads no row and cannot choose a  |           |                                              | missed descriptors.                |
|        | free or victim way.                          |           |                                              |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-05  | Flows E and A share one 128-bit word. A      | high      | Write-back is a read-modify-write at write   | Run +test=review, task dr05        |
|        | delete of E is written, then A's write-back  |           | time. Every write is forwarded by bank and   | (delete and budgets on a shared    |
|        | rebuilds the word from its own older copy of |           | row into operations in P1 to P3. An entry    | word), and +test=expiry, task      |
|        | the row and restores E. Evictions, expiries  |           | retires only when no younger operation       | expiry_shared_word.                |
|        | and budget changes are lost the same way.    |           | refers to it.                                |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-06  | A delete (seq 6) overtakes an update to drop | medium    | A delete leaves a tombstone (code 7) that    | Run +test=review, task dr06: a     |
|        | (seq 5) of one flow. With no entry left, the |           | keeps its seq for 127 ticks.                 | late older update after a delete.  |
|        | older update installs the stale verdict      |           |                                              |                                    |
|        | behind a committed delete.                   |           |                                              |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-07  | A core reset pulse shorter than a cycle      | medium    | The synchronized core reset is held for at   | Run +test=resets, task             |
|        | resets the partitions two registers after    |           | least 8 cycles, which keeps the partitions,  | reset_mid_traffic: one-cycle core  |
|        | the top. The top leaves reset first and      |           | now three cycles behind the top, in reset    | reset pulse in mid-traffic.        |
|        | takes a verdict from before the reset into   |           | until the top has left it.                   |                                    |
|        | an empty return buffer, so every later       |           |                                              |                                    |
|        | verdict is one behind.                       |           |                                              |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-08  | An AHB read sees the acknowledge just before | medium    | The core side of the handshake is not reset  | Run +test=resets, task dr08: core  |
|        | a core reset clears the read data, and ends  |           | by the core reset, and it answers with an    | resets at eight phases of a        |
|        | OKAY with 0 or with a mixed word.            |           | error during the reset and the table clear.  | register read.                     |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-09  | A hot bank (constructed flow_ids) or a long  | medium    | The read of a new set goes first once 2 x    | Run +test=expiry, tasks            |
|        | exp_ready low starves the sweep, a pass      |           | SWEEP_INTERVAL cycles have passed since the  | expiry_hot_bank and expiry_held    |
|        | exceeds 128 ticks, and expired flows read as |           | last one. The tick prescaler holds while     | (exp_ready low, tick paused).      |
|        | live again.                                  |           | that read waits for any reason and while     |                                    |
|        |                                              |           | sets are read again. TICK_PRESCALE is at     |                                    |
|        |                                              |           | least 8 x SWEEP_INTERVAL.                    |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-10  | Ready falls at four free window entries, but | medium    | Each operation reserves its window entry     | Run +test=review, task dr10: both  |
|        | up to eight operations are already past the  |           | when the port takes it, and the top acts on  | lanes streaming into one           |
|        | ready decision in the two lanes, so the      |           | the partition's ready flop directly. Both    | partition.                         |
|        | window overflows. The update lane kept       |           | readies fall below 3 free entries (the plan, |                                    |
|        | allocating.                                  |           | section 5.1).                                |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+

2. Second review
================

The fixed plan was reviewed again in the same way. The six faults below were
fixed before the RTL, and the interface specification and the plan carry the
fixes.

+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| Id     | Failing case                                 | Severity  | Fix                                          | Covering test or run               |
+========+==============================================+===========+==============================================+====================================+
| DR-11  | An install into a full set takes a live      | high      | An install takes an invalid way first, then  | Run +test=expiry, task             |
|        | tombstone as its victim, since tombstones    |           | only an expired tombstone. An unexpired      | expiry_tombstone_reuse: an expired |
|        | were the first victim. A late older update   |           | tombstone is never a victim.                 | tombstone reused, then a late      |
|        | of the deleted flow then finds no entry and  |           |                                              | older update. Run +test=cases,     |
|        | installs the stale verdict, as in DR-06.     |           |                                              | task case_live_tombstone: an       |
|        |                                              |           |                                              | unexpired tombstone in a full set  |
|        |                                              |           |                                              | is no victim, and the late older   |
|        |                                              |           |                                              | update is dropped.                 |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-12  | The root gate enables are held at 0 during   | high      | Each root gate's enable is forced on by the  | Run +test=cases, task              |
|        | reset, so the flops behind the gates see no  |           | partition reset.                             | case_root_gates: core reset with   |
|        | clock edge and keep their power-up values.   |           |                                              | events held inside. The            |
|        | Synchronous resets never reach them.         |           |                                              | simulator's four-state run of      |
|        |                                              |           |                                              | every test.                        |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-13  | A stream of descriptor misses of different   | medium    | An update read or write-back that has waited | Run +test=cases, task              |
|        | flows in one bank keeps that bank busy with  |           | AGE_LIMIT = 8 cycles goes ahead of           | case_starvation: descriptor misses |
|        | descriptor reads, which rank above update    |           | descriptor reads once.                       | on one bank with updates to it.    |
|        | reads, so an update of that bank waits       |           |                                              |                                    |
|        | without limit and upd_ready stays low.       |           |                                              |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-14  | An install finds all four ways of its set    | high      | The install is rejected. The new flow leaves | Run +test=cases, task              |
|        | claimed or live tombstones. No victim is     |           | at once as an event with the update's        | case_all_claimed: install while    |
|        | allowed, so the install either overwrites a  |           | verdict and seq and evicted = 1.             | descriptors claim all four ways.   |
|        | claimed way, as in DR-01, or stalls the      |           |                                              |                                    |
|        | update lane.                                 |           |                                              |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-15  | With exp_ready held low the event queue and  | high      | Every update reserves an event slot when the | Run +test=cases, task              |
|        | the partition's event buffer fill. An        |           | partition takes it, and every sweep read     | case_evict_held: evictions with    |
|        | install that evicts, or a sweep expiry, then |           | reserves one before it is issued. upd_ready  | exp_ready held low. Run            |
|        | has nowhere to put its event, and the event  |           | is low while too few unreserved slots are    | +test=backpressure.                |
|        | is lost or P3 stops both lanes.              |           | free. The tick holds while a sweep is        |                                    |
|        |                                              |           | blocked.                                     |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-16  | A fabric reset during an access clears the   | medium    | The address, write flag and write data       | Run +test=cases, task              |
|        | request payload while the core still samples |           | registers are not reset by the fabric reset  | case_fabric_write: fabric resets   |
|        | it after the synchronized request, so the    |           | and load only when a request starts. The     | at ten phases of a write during    |
|        | core writes a wrong value or address. A new  |           | fabric reset is held at least 8 fabric       | core traffic. Run +test=resets,    |
|        | request can also start while the old         |           | cycles.                                      | task fabric_release_edge.          |
|        | acknowledge is still high, so an access acts |           |                                              |                                    |
|        | twice.                                       |           |                                              |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+

3. Model checking
=================

The ordering rules of the window are model-checked in Murphi, with a message
model and a cycle model of P1 to P3 (``make model``; sizes, run times and what
each model leaves out are in the model directory's README). Every fault
seeded into the models was caught, among them a reused unexpired tombstone,
a write-back that does not re-read its word, and a one-entry ready
threshold. The models found the four faults below, each kept in the model as
a switch that brings it back.

+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| Id     | Failing case                                 | Severity  | Fix                                          | Covering test or run               |
+========+==============================================+===========+==============================================+====================================+
| DR-17  | One event slot is free and upd_ready is      | high      | A sweep read and a held sweep event take     | Pipeline model. Run                |
|        | high. In the same cycle the sweep reserves   |           | only slots beyond those that a high          | +test=backpressure, task           |
|        | that slot and the port accepts an update     |           | upd_ready has promised to updates.           | dr17_slot_race: one partition's    |
|        | that relies on it, so one event has no room. |           |                                              | event slots held full and its      |
|        |                                              |           |                                              | sweep waiting, events let out one  |
|        |                                              |           |                                              | to eight at a time while evicting  |
|        |                                              |           |                                              | installs arrive, then a full       |
|        |                                              |           |                                              | update queue. Passes.              |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-18  | Updates A6 and A7 are sent. A7 installs A,   | medium    | A rule on the update source: no older update | Message model. Stated in the       |
|        | A expires and leaves as an event, and the    |           | of a flow is still in flight when the flow   | interface specification, section   |
|        | late A6 installs A again with the older      |           | leaves the table by expiry, eviction, a      | 8.7; the bench keeps to it.        |
|        | verdict. Evictions, rejected installs and a  |           | rejected install or a delete of an absent    |                                    |
|        | delete of an absent flow leave the same gap. |           | flow.                                        |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-19  | A5, A6 and a delete A7 are sent. The         | medium    | A rule on the update source: an update       | Message model. Stated in section   |
|        | tombstone expires after 127 ticks and is     |           | reaches the partition less than 127 ticks    | 8.7. Run +test=review, task dr19:  |
|        | swept, and the late A6 restores the flow.    |           | after any newer delete of its flow commits.  | a late older update and an install |
|        |                                              |           |                                              | into the flow's full set 126 ticks |
|        |                                              |           |                                              | after the delete. Passes.          |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-20  | Malformed updates use up seqs without        | medium    | A rule on the update source: the updates of  | Message model. Stated in section   |
|        | reaching the table, so a new update lies 8   |           | a flow in flight, with the newest that has   | 8.7; the bench keeps to it.        |
|        | or more ahead of the entry and is dropped as |           | reached the partition, span at most 8        |                                    |
|        | older.                                       |           | consecutive seqs, malformed ones counted.    |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+

4. Review of the changes made while building
============================================

The changes made to the plan while the design was built were reviewed
independently against the specification and the RTL: the top taking the
partition's readies straight from its flops, several sweep reads in flight,
and the partition's registered reset. The review also checked DR-17 against
the RTL. Each finding was confirmed in a short simulation before it was
fixed.

+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| Id     | Failing case                                 | Severity  | Fix                                          | Covering test or run               |
+========+==============================================+===========+==============================================+====================================+
| DR-21  | A stream of descriptor hits on one bank of   | medium    | The ports stop one window entry and one      | Run +test=expiry, task             |
|        | one partition holds the window between 29    |           | event slot before the sweep: the readies     | expiry_hot_window: a stream of     |
|        | and 30 entries, and a stream of evicting     |           | need 4 free entries and upd_ready 2 free     | hits on one bank, then evicting    |
|        | updates holds the event slots full. Every    |           | slots, while a sweep read may take the last  | installs with exp_ready high one   |
|        | entry or slot that frees goes back to a      |           | ones. The window still never exceeds 31      | cycle in five, every set of        |
|        | port, the sweep waits at its bank, and the   |           | entries, and two requests never take one     | partition 0 holding one expired    |
|        | tick stops for the whole block for as long   |           | slot.                                        | flow. Each gap between sweep       |
|        | as the stream lasts (20,000 cycles           |           |                                              | events, TICK_NOW and SWEEP_BLOCKED |
|        | measured).                                   |           |                                              | are checked. A sweep held 20       |
|        |                                              |           |                                              | cycles past its promotion (make    |
|        |                                              |           |                                              | bench-faults, sweep_starve) fails  |
|        |                                              |           |                                              | it.                                |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-22  | The interface specification said the ports   | low       | The specification now states the second      | Own four-state reset check, ports  |
|        | close at the first rising edge after the     |           | edge. Gating the ports with the synchronized | sampled from the second edge, on   |
|        | core reset pin falls. The port registers     |           | reset was tried, and put that net on the     | the RTL and the routed netlist.    |
|        | take the synchronized reset one edge later,  |           | transfer enables: the top missed its clock   | Passes.                            |
|        | so a descriptor and an update can still be   |           | by 150 ps in synthesis and lost a third of   |                                    |
|        | taken at the second edge, and are lost in    |           | its clock gates.                             |                                    |
|        | the reset.                                   |           |                                              |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+

DR-17 was found not to occur in the RTL as it was: upd_ready and the sweep's
slot decision are both taken from one bound on the slots in use, and the
sweep needed one slot more than the port, so with one slot free only the
update could take it. The fix of DR-21 reverses the two margins and keeps
the argument: with one slot free only a sweep read can take it.

The rest was found sound: a transfer is decided by the same two flops on
both sides of the partition boundary, the window never uses more than 31
entries, a re-read by the sweep sees the claims of its earlier reads, a
freed way stays claimed until its write lands, and the partition gets at
least 10 reset edges against the 2 it needs. The review noted that
``req_valid`` and ``upd_valid`` pass through logic ahead of their first flop
in the partition, unlike the plan's timing estimate; timing sign-off covers
these paths.

5. Coverage of the findings
===========================

Every finding of sections 1 to 4 and 7 to 10 names the test or run that
covers it, and none is left without one. Three findings of section 8
(DR-30, DR-31 and DR-33) are open: the check named beside each is what
stands for them in release 1.2. DR-02 is met in release 1.2, whose idle
power is 14.1% of full load against the 15% allowed (run r18). The DR-25
check is now aimed at by the off and again cases of make bench-look, besides
the cases and expiry runs. Two findings are covered only in part: the DR-28
lockstep compares outputs only, from one seed, so an undriven enable that
starts at 1 is caught only from registers at zero; and DR-41 rests on the
sign-off's timing, with no test of its own. DR-43 is not reached by any run
of the locked bench (a pass over sets that all hold an expired way); from
release 1.3 the port bench of counter 7 (make bench-hold, case dr43) makes
such a pass at SWEEP_INTERVAL 1, held for about 55% of its cycles. Every
finding of section 10 names its test; DR-51 is covered only by a make
target, not by the sign-off's benches.

6. Checks inside the partition
==============================

The rules below are checked in every cycle by assertions bound into every
partition in the simulator runs of ``make bench`` and
``make bench-verilator``. The sign-off's bench may not reach inside the
design, so its runs go without them. Each check is seen to fail once on a
fault that the testbench forces (``make bench-faults``), as the table
below gives.

==========================================  ===========================================  ==========================================
Rule                                        Failing case (forced fault)                  Test
==========================================  ===========================================  ==========================================
A free window entry holds no flags          dirty flag set in free entry 20 of           partition check: no entry that is not
                                            ``u_part_ne`` (window_flag)                  busy holds a resolved, owner, keyed,
                                                                                         dirty, write-back or retire flag
Every SRAM access falls inside the bank     bank gate of ``u_part_sw`` loses its         partition check: a chip or write enable
gate's enable                               write-back term (bank_gate)                  of a bank's SRAMs only at an edge that
                                                                                         the bank gate passes
A promoted sweep read waits only for a      sweep of ``u_part_nw`` held 20 cycles past   Run +test=expiry, task expiry_hot_window
write on its bank (DR-21)                   its promotion (sweep_starve)                 (sweep event gaps), and a partition
                                                                                         check: no blocked run above 16 cycles in
                                                                                         the DR-21 streams
The sweep group's gate passes no edge       sweep gates of every partition take a due    partition check: the sweep gate's enable
while the sweep is off (DR-25)              read whatever SWEEP_EN (sweep_gate)          is 0 once SWEEP_EN has been 0 at the port
                                                                                         and in the partition's register for 3
                                                                                         cycles
==========================================  ===========================================  ==========================================

The 3 cycles of the sweep gate check cover the register, which follows the
port one cycle later, the registered gate enable, and a read issued in the
last cycle with the register set, which holds the group up to the fourth edge
after it. The sweep_gate fault is caught only where a run switches the sweep
off with a read due, as +test=expiry does at SWEEP_INTERVAL 2.

``make bench`` also runs the partition beside an ungated copy of itself,
built from the same RTL with a clock gate cell model that always passes the
clock. Both copies take the same inputs, and every output is compared in
every cycle from the first reset on (``rsp_data`` and ``exp_data``, which
have no reset, while their valid is high). The run covers traffic, idle, the
sweep switched off with a read due at SWEEP_INTERVAL 1 and while blocked,
held events and resets in traffic, and it fails if a root gate of the gated
copy never closes. It is made in two states, in Verilator and in the
simulator, once from registers at zero and once from random registers.
Each run takes one or two seconds. Each edit of the RTL in the table below
makes the copies differ (``make bench-lockstep-bad``).

==========================================  ===========================================  ==========================================
Edit                                        Runs that differ                             First difference
==========================================  ===========================================  ==========================================
Entry gates of the window without their     random start, in both simulators             cycle 270: req_ready, upd_ready
reset term (entry_reset)
Descriptor lane gate enable without a       zero start in both simulators, random start  cycle 274 or 275: rsp_valid
driver (undriven_enable)                    in Verilator
==========================================  ===========================================  ==========================================

Run in four states, the first edit passes, and the second is found only
because its gate never closes.

7. Review of the clock gating changes
=====================================

The clock gating changes of runs r11 and r14 (root gates at both levels, the
SRAMs' root gate, the window's flag enables and entry gates, the counters
that load only when they move, and the verdict return's gates) were reviewed
against the specification by a reviewer who had no part in them. Every
gated group was worked through cycle by cycle, and a second copy of the top
with every gate held open (``scan_en`` high) was run beside the gated one
and compared in every cycle, under back-pressure, single-domain resets,
register and counter reads, the sweep switched on and off and an interval
of one. No register of a gated group changed at an edge that its gate
stopped. Ten enables broken on purpose were each caught by the comparison.

+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| Id     | Failing case                                 | Severity  | Fix                                          | Covering test or run               |
+========+==============================================+===========+==============================================+====================================+
| DR-23  | The plan's table of the top's root gates     | low       | Plan section 1.6 gives every root gate of    | Document only.                     |
|        | still named four gates and said that         |           | both levels, the entry gates and the         |                                    |
|        | outstanding credits hold the descriptor gate |           | counters.                                    |                                    |
|        | open.                                        |           |                                              |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-24  | The two window entries offered for           | power     | An offer opens the entry's gate only while   | Power check, idle run (run r14).   |
|        | allocation took the clock in every cycle of  |           | the lane holds an operation.                 | Partition check: a free entry      |
|        | the window's gate, with no operation; for    |           |                                              | holds no flags.                    |
|        | entries 0 and 31 the condition always held,  |           |                                              |                                    |
|        | and synthesis made their gates wires.        |           |                                              |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-25  | SWEEP_EN cleared while a sweep read is due   | power     | The sweep group's enable takes a due read    | Partition check of section 6: the  |
|        | (SWEEP_INTERVAL 1, or the sweep switched off |           | only while the sweep is on, from the         | sweep gate stays closed while the  |
|        | while blocked) kept the lane, window, sweep  |           | partition's register or its port. Gating it  | sweep is off. Runs +test=cases     |
|        | and bank gates open in every cycle with no   |           | with the running flag alone loses the edge   | (task case_window_occupancy) and   |
|        | traffic.                                     |           | of a read issued as the sweep is switched    | +test=expiry (task                 |
|        |                                              |           | on.                                          | expiry_disabled) switch the sweep  |
|        |                                              |           |                                              | off with a read due. make          |
|        |                                              |           |                                              | bench-faults, sweep_gate, fails    |
|        |                                              |           |                                              | it. The power check runs with the  |
|        |                                              |           |                                              | sweep on.                          |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-26  | The entry gates' enables come from logic,    | low       | None needed: setup slack on the enables is   | Sign-off timing of the partition   |
|        | not from a register, and the event slot      |           | positive at synthesis. The comment in        | (slack, at SS and FF).             |
|        | count's gate enable follows the bank grant,  |           | fvt_part that claimed every enable stays off |                                    |
|        | against the comment in fvt_part.             |           | the arbitration paths is corrected.          |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-27  | The return gates' enable takes the           | low       | None needed if timing holds.                 | Sign-off timing of the top.        |
|        | descriptor port's valid, which arrives at    |           |                                              |                                    |
|        | 425 ps.                                      |           |                                              |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-28  | A gate enable left undriven, or an entry     | medium    | The partition checks and the comparison of a | Lockstep runs of make bench, which |
|        | gate without its reset term, passes the      |           | gated and an ungated partition in two        | differ on both cases of make       |
|        | four-state bench, since X clock edges act as |           | states, both in section 6, and the undriven  | bench-lockstep-bad by cycle 275;   |
|        | edges; both fail within 300 cycles in two    |           | check on the synthesized netlists.           | make bench-faults; make            |
|        | states.                                      |           |                                              | check-undriven; the sign-off's     |
|        |                                              |           |                                              | mutant check on the final RTL.     |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+

The load-on-change enables of the counters, the tick prescaler and the
occupancy status were found equal to the logic they replaced.

8. Review of the clock plan of release 1.1
==========================================

The top's planned clock distribution (plan, section 3.4) and its scripts
were reviewed against the specification by a reviewer who had no part in
them, on the routed layouts of run r17 and their reports. No fault was
found. Scan shift passes no gate on either branch, the port budgets use at
most 41 ps of their margin, the top keeps its 186 clock gates and the
partition its layout, so the gating checks and the lockstep bench still
apply, and the crossing paths have +49.4 ps of hold at FF in both modes
(run r17).
The weaknesses found are below.

+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| Id     | Failing case                                 | Severity  | Fix                                          | Covering test or run               |
+========+==============================================+===========+==============================================+====================================+
| DR-29  | The chain stops at the first stage at which  | medium    | Closed. The lead is measured at the top's    | make check-port-clock, whose bad   |
|        | the lead is within half a stage of 334 ps,   |           | 1,147 port registers on the partition        | view still fails (run r18: 47.2 ps |
|        | so any lead from 326 to 342 ps is taken. A   |           | interfaces, found by query from the          | at SS, 34.1 ps at FF).             |
|        | lead 12 ps above this build's would put the  |           | partitions' pins, and the chain keeps the    |                                    |
|        | top-to-partition skew at SS near 53 ps.      |           | stage count whose lead is nearest 322 ps,    |                                    |
|        |                                              |           | where the skew was equal at SS and FF (plan, |                                    |
|        |                                              |           | section 3.4, from layouts with 2, 3 and 4    |                                    |
|        |                                              |           | stages). Release 1.2 takes 4 stages (317.5   |                                    |
|        |                                              |           | ps).                                         |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-30  | The monitor keep-out lies between the tap    | low       | Open. Placing the tap and relays clear of    | make check-port-clock, per copy    |
|        | and the south row's relay, so that wire      |           | the keep-out's x range, or balancing the     | (pin arrival of each partition).   |
|        | goes around it and the south row arrives     |           | rows after global route. The plan states     |                                    |
|        | 8.3 ps after the north at SS, 7.9 ps at FF.  |           | the rows' difference.                        |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-31  | The balancing runs become BUFx2 stages after | low       | Open. The plan gives the arrivals as logged; | The lean lines of the clock tree   |
|        | the lead is set, and their inputs arrive     |           | the lead, the port skew and the flat timing  | stage's log; make check-port-clock |
|        | -8.9 to +5.3 ps from the builder's arrival.  |           | are measured on the layout as built.         | and check-flat-timing.             |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-32  | The ECO stage read the constraints again     | medium    | The constraints are read again right after   | Run r17: the top's routed layout   |
|        | only where the repair changed cells, so with |           | the hold repair in every case (commit        | is the same with and without the   |
|        | no change its figures after the repair would |           | e0c6d8f).                                    | change; check-flat-timing.         |
|        | have kept the 30 ps tighter output delay.    |           |                                              |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-33  | The 30 ps output-port hold margin was set by | low       | Open. It is a repair margin only, never a    | make check-flat-timing (hold at    |
|        | trial; the offset that it covers moves with  |           | constraint of sign-off or of the views; the  | the output ports, both modes).     |
|        | the corner and the lead.                     |           | flat check judges what it leaves.            |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-34  | The flat check times hold at FF only. With   | low       | Closed. The flat check also times hold at SS | make check-flat-timing (run r18:   |
|        | the top's port registers later than the      |           | in the functional and the shift mode, in     | hold at SS +28.3 ps in both modes, |
|        | partitions' at SS, the paths from the        |           | sessions judged like the FF ones.            | +108.0 ps on crossing paths). Its  |
|        | partitions into the top have their least     |           |                                              | bad cases are setup sessions; the  |
|        | hold there.                                  |           |                                              | hold sessions at SS have none of   |
|        |                                              |           |                                              | their own.                         |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-35  | The clock tree stage took every block pin on | low       | Only the partition master's pins are taken,  | The clock tree stage of both       |
|        | the clock net and assumed two rows; an       |           | and the stage stops unless it finds one pin  | levels in make.                    |
|        | ungated memory clock would have joined them. |           | per partition in two rows (commit e0c6d8f).  |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-36  | The plan said that the port registers meet   | doc       | Section 3.4 gives the skew at each corner,   | Document only.                     |
|        | at both corners, that the rows arrive        |           | its sign, the rows' difference and the       |                                    |
|        | together and that the partitions' registers  |           | corner at which the flat reference lies      |                                    |
|        | move the flat reference later at both        |           | later.                                       |                                    |
|        | corners.                                     |           |                                              |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+

9. Review of the sweep look
===========================

The sweep look of release 1.2 (plan, section 1.5) and its gate enables were
reviewed against the specification by a reviewer who had no part in them,
with the bench's runs, the lockstep runs, the forced faults, a monitor bound
into the partition and a partition bench of the reviewer's own. A second
engineer then wrote the partition bench of the findings (make bench-look)
and the sweep bound bench (make bench-sweep) from the specification; DR-40
was found by the former. No fault was found in the ordering against updates
in flight, the two-entry wait, the pointer's return of up to 8 sets, the
count of reads in flight, reset or scan. The findings are below.

+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| Id     | Failing case                                 | Severity  | Fix                                          | Covering test or run               |
+========+==============================================+===========+==============================================+====================================+
| DR-37  | The full read after a look decided by its    | serious   | The partition holds its registered tick from | make bench-look, case tick, and    |
|        | own tick. A way at age 127 at the look and   |           | the look that finds a due way to the full    | its bad case with the hold forced  |
|        | 128 at the full read read as live: nothing   |           | read's P1, so that the full read and every   | off; make bench-sweep.             |
|        | was removed, no event was sent, and the flow |           | operation ordered before it see the look's   |                                    |
|        | stayed for another 128 ticks. A pass at the  |           | tick.                                        |                                    |
|        | smallest legal prescale can reach age 127.   |           |                                              |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-38  | SWEEP_EN cleared just after a look that      | serious   | With the sweep off at the look's P1, the     | make bench-look, case off, with    |
|        | finds a due way: the full read kept the      |           | look ends as if more ways were due, and the  | the partition checks of section 6  |
|        | sweep group's gate open one edge past the    |           | set is read again in full when the sweep     | bound in.                          |
|        | DR-25 allowance.                             |           | resumes.                                     |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-39  | The term for a set waiting to be read again  | serious   | The term counts only while the sweep's read  | make bench-look, case again: the   |
|        | was not gated by SWEEP_EN, so the update     |           | is pending, which requires the sweep to run. | three gates close within 5 cycles  |
|        | lane, window and bank gates stayed open for  |           |                                              | and stay closed.                   |
|        | as long as the sweep was off (178 of 178     |           |                                              |                                    |
|        | cycles).                                     |           |                                              |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-40  | A descriptor taken in the cycle of a look at | serious   | The tick hold of DR-37: the descriptor is    | make bench-look, case hit.         |
|        | age 127, with the tick at 128 before the     |           | ordered before the full read, sees the       |                                    |
|        | full read, hit the flow that the look had    |           | look's tick and misses, and the flow leaves  |                                    |
|        | found due, so an expired flow read as live.  |           | with its event.                              |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-41  | The SRAM outputs now reach the update        | low       | None needed while timing holds.              | Sign-off timing of the partition   |
|        | lane's, window's and banks' gate enable      |           |                                              | at SS and FF; make check-flat-     |
|        | registers and the tick hold through the      |           |                                              | timing.                            |
|        | look's expiry compare, a new timing path.    |           |                                              |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-42  | The forced fault bank_gate also drops the    | low       | A new fault, bank_gate_writeback, drops the  | make bench-faults: caught at the   |
|        | sweep's new bank terms and is first caught   |           | write-back term alone.                       | write-back's write (we 0001).      |
|        | on a look's read, so the missing write-back  |           |                                              |                                    |
|        | term is no longer shown.                     |           |                                              |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-43  | A set with an expired way takes two reads,   | low       | None. The pass bound holds in tick time,     | make bench-look, case tombs (512   |
|        | so more cycles are blocked with no event at  |           | since blocked cycles hold the tick; the case | tombstones in 647 unblocked        |
|        | the port (expiry run: 123, 23, 22 and 26     |           | of all sets due is outside the bench's runs. | cycles, bound 1,024); make bench-  |
|        | against 39, 0, 3 and 0 per partition). A     |           |                                              | sweep (worst 83 and 88 ticks).     |
|        | pass over sets that all hold an expired      |           |                                              |                                    |
|        | tombstone at SWEEP_INTERVAL 1 is blocked for |           |                                              |                                    |
|        | about half its cycles. The bench's tick      |           |                                              |                                    |
|        | model allows 24 such cycles.                 |           |                                              |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-44  | The events' gate opened for 3 cycles on      | power     | The events' group clock follows the update   | make bench-look, case idle (the    |
|        | every look, with nothing below it loading.   |           | lane's P1 and P2 valids, which alone push    | events' gate never opens); the     |
|        |                                              |           | events.                                      | power check.                       |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-45  | The plan and the interface specification     | doc       | Plan sections 1.5, 1.6, 5.5 and 6.2 and      | Document only.                     |
|        | described the earlier version: the look used |           | interface section 9 now match the RTL.       |                                    |
|        | for every read, the gate terms, the blocked  |           |                                              |                                    |
|        | cycles, the removal at the look.             |           |                                              |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-46  | The interface specification said in section  | doc       | Section 11.2 now refers to section 9.1.      | make bench-sweep writes            |
|        | 11.2 that a write of TICK_PRESCALE restarts  |           |                                              | TICK_PRESCALE mid-period.          |
|        | the prescale count, and in section 9.1 that  |           |                                              |                                    |
|        | it applies to the current period. The RTL    |           |                                              |                                    |
|        | does the latter.                             |           |                                              |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+

The sweep bound bench also found that the 128-tick bound of section 9.2 is
judged at the port with TICK_NOW read over the bus, which places an event
within 1 to 4 ticks at SWEEP_INTERVAL 1, so a design with a true delay near
126 ticks could be failed at the bound; the worst delays seen (83 and 88
ticks) are far from it.

10. Review of ECO 1
===================

ECO 1 (plan, section 8) was reviewed against the specification by a
reviewer who had no part in it, from the plan, the patches, the ECO scripts,
the sign-off configuration and the two new benches. The reviewer ran the
port bench with a monitor that compared counter 7 with the rules of section
11.5 in every cycle (no mismatch in the six cases), compared the bus map of
releases 1.2 and 1.3 transfer by transfer (only reads of 0x138 and 0x13C
changed, from ERROR to OKAY), simulated the ECO'd routed netlist against the
RTL with counter 7 forced near its wrap, and shifted all 36 chains of the
ECO'd netlist. No fault was found in the counter's function, in CNT_CLEAR or
a CNT_7_LO read in a held cycle, in reset, the table clear or SWEEP_EN at 0,
in the wrap, or in the new clock gates' test enables. The engineers who
wrote the two benches from the specification and the first sign-off runs of
the ECO'd top gave the other findings below.

+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| Id     | Failing case                                 | Severity  | Fix                                          | Covering test or run               |
+========+==============================================+===========+==============================================+====================================+
| DR-47  | The new registers took unescaped brackets in | serious   | New cells take the start's escaped names and | Sign-off parasitics, power and ir  |
|        | the database, so the DEF named them as bus   |           | new nets no brackets.                        | on the ECO'd top (run r19).        |
|        | bits: 155 nets had no parasitics in the      |           |                                              |                                    |
|        | sign-off and its power and drop could not be |           |                                              |                                    |
|        | read.                                        |           |                                              |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-48  | The copied cones loaded start nets beyond    | serious   | Each repair round repairs slew before        | Sign-off electrical (run r19).     |
|        | their drivers: 73 pins over the 0.32 ns slew |           | timing; start cells stay untouched, so new   |                                    |
|        | limit at SS.                                 |           | buffers take the load.                       |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-49  | A changed register whose clock gate enable   | serious   | eco_patch.py stops when a changed register's | make eco-patch-bad (two one-flop   |
|        | also changed would get only its new data     |           | gate enable or cell differs, since it        | netlists), in CI.                  |
|        | cone; the script reported success with the   |           | patches data cones only. Not met in ECO 1:   |                                    |
|        | old enable left in place.                    |           | the 34 changed registers keep their enables. |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-50  | Release 1.2 stated 1,861 to 1,862 flops for  | medium    | Section 13 gives 1,928 for chain 0, 1,863 to | make eco-checks (check-scan,       |
|        | chains 0 to 2 and 555 to 556 for the         |           | 1,864 for chains 1 and 2 and 561 in the      | check-views) on the ECO'd top.     |
|        | partition's; the stitched netlist had 1,863  |           | partition, and a load of 1,928 cycles.       |                                    |
|        | to 1,864 and 561, and ECO 1 adds 65 to chain |           |                                              |                                    |
|        | 0. A tester shifting 1,862 cycles leaves 66  |           |                                              |                                    |
|        | flops unloaded.                              |           |                                              |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-51  | Only the counters' own bench checks counter  | medium    | None in the sign-off's benches: that bench   | make bench-counter and its bad     |
|        | 7 exactly; the port bench bounds it and the  |           | forces registers inside the design. It runs  | case, in CI. Listed as a weakness. |
|        | locked bench does not read it. A snapshot    |           | in CI, and it catches this mutant.           |                                    |
|        | that CNT_CLEAR leaves standing passes the    |           |                                              |                                    |
|        | port bench.                                  |           |                                              |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-52  | The [frozen] table keeps no logic, netlist   | medium    | Goals: cells_resized at most 0, and          | Sign-off frozen and goals (run     |
|        | or layers: a resized start cell, a rerouted  |           | nets_rerouted recorded. Logic changes of     | r19); make eco-checks.             |
|        | untouched net and the fillers are not        |           | start cells are left to equiv and rtl, scan  |                                    |
|        | compared there.                              |           | wiring to check-scan.                        |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-53  | Section 11.2 said an event in the CNT_CLEAR  | doc       | Section 11.2 names the event of the cycle    | make bench-counter, clears with a  |
|        | write's cycle is not counted. Events are     |           | before the write's as the one lost.          | held cycle before, in and after    |
|        | registered first, so the one lost is that of |           |                                              | the write's cycle.                 |
|        | the cycle before, for every counter.         |           |                                              |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-54  | Section 11.5 left open whether a CNT_7_LO    | doc       | The rows now say which held cycles a read    | make bench-counter, all eight held |
|        | read includes the held cycle just before     |           | includes, that the partition takes SWEEP_EN  | patterns of the read's last three  |
|        | it, and the SWEEP_EN row did not give the    |           | a cycle late, and from which cycle the count | cycles; make bench-hold, case      |
|        | partition's one-cycle lag.                   |           | stands.                                      | sweepoff.                          |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-55  | Plan section 8.1 said the counters' group    | doc       | Reworded: it also opens for verdicts,        | Document only.                     |
|        | opens only in held cycles and for accesses.  |           | malformed updates and accesses.              |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-56  | ECO 1's new and rerouted wires ran beside    | serious   | The ECO gives the branch's four nets a       | make eco-checks, check-port-clock  |
|        | the partitions' clock branch, whose net took |           | spacing rule of three times the layer's on   | (run r20: 49.6 ps at SS).          |
|        | 19.5 to 21.2 fF, so the south partitions'    |           | M4 to M7 while it routes (20.9 fF).          |                                    |
|        | clock pins came 3.6 ps later at SS and the   |           |                                              |                                    |
|        | top-to-partition port register skew reached  |           |                                              |                                    |
|        | 50.5 ps against 50 ps (run r19).             |           |                                              |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+

11. Review of the sweep's tick hold
===================================

The change of release 1.4 to the sweep's blocked flag, its tick hold and its
early reads (plan, section 5.5) was reviewed by a reviewer who had no part
in it, from the requirements, the plan, the interface specification and the
RTL. The reviewer recomputed the pass bound with the flag's two registers
and a look beside a held tick, the 112-tick threshold and the unblocked
cycles of a set's reads, the continuity of the busy terms from the look to
the last read, the gated clocks of the new registers, counter 7 and the
workload's rates, and found them sound at fixed settings and found no
deadlock. DR-61 is not yet covered by a test, and DR-59 only in part. The bench writers, the trial layouts and the first checks of the
new layout gave the other findings below.

+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| Id     | Failing case                                 | Severity  | Fix                                          | Covering test or run               |
+========+==============================================+===========+==============================================+====================================+
| DR-57  | A look found three ways of a set due at the  | high      | A look that finds a way 112 or more ticks    | make bench-sweep, case due3 (24    |
|        | last tick of their range; the partition took |           | after its expiry blocks the sweep until no   | phases, fails 5 of them on release |
|        | the next tick between two full reads of the  |           | full read waits or is in flight; a way at    | 1.3's RTL); make bench-look, cases |
|        | set (nothing held tick time from a full      |           | 127 also holds the partition's tick and new  | tick, hit, late and ways, with     |
|        | read's issue until its result reached the    |           | looks; four reads a pass are promoted two    | five faults.                       |
|        | prescaler), so the third way read as live    |           | cycles early to cover the flag's latency.    |                                    |
|        | and lookups hit it. Seen at SWEEP_INTERVAL 1 |           |                                              |                                    |
|        | and TICK_PRESCALE 8.                         |           |                                              |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-58  | Lowering SWEEP_INTERVAL from 255 and then    | medium    | A write that lowers TICK_PRESCALE restarts   | make bench-lower: SWEEP_INTERVAL   |
|        | TICK_PRESCALE from 2,040 within one pass,    |           | the period count (interface, section 9.1),   | 255 lowered to 16 and 32 and       |
|        | with every sweep read held to its promotion, |           | so cycles counted at the old interval never  | TICK_PRESCALE 2,040 to 128 and     |
|        | moves the tick seen by a set's reads by 129  |           | end a period of the new value.               | 256, 32 phases each; its bad case  |
|        | between two visits (a cycle model found it   |           |                                              | (the old prescaler) fails 5 of the |
|        | in about 18% of phases).                     |           |                                              | phases at 16.                      |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-59  | The late flag and the last-tick hold are the | low       | The specification and the plan now end them  | make bench-look, case late         |
|        | partition's, not the set's: with due ways in |           | when no full read waits or is in flight and  | (blocked at least up to the set's  |
|        | a run of sets they stay up to the run's end  |           | no set waits to be read again.               | last result).                      |
|        | (about 60 cycles for 20 sets at              |           |                                              | A run of late sets is not          |
|        | SWEEP_INTERVAL 1), against a specification   |           |                                              | covered.                           |
|        | that ended them at the set's last read.      |           |                                              |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-60  | At SWEEP_INTERVAL 1 an early read is         | low       | The specification states the exception; the  | make bench-sweep at SWEEP_INTERVAL |
|        | promoted at once, so it has no cycle before  |           | held cycle is blocked, so the bound holds.   | 1 and case due3.                   |
|        | its promotion, and a write-back read granted |           |                                              |                                    |
|        | beside it holds its bank for one cycle.      |           |                                              |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-61  | SWEEP_EN cleared while a set found in the    | low       | The specification states that clearing       | Not yet covered: no test clears    |
|        | last tick of a way's range is read ends the  |           | SWEEP_EN ends the hold and that an entry     | SWEEP_EN in a held set.            |
|        | hold; one tick later the way reads as live,  |           | left for 128 or more ticks reads as live.    |                                    |
|        | 128 ticks after its expiry, which the text   |           |                                              |                                    |
|        | allowed only after more than 128.            |           |                                              |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-62  | No event may come 127 or more ticks after    | low       | The sweep bench fails an event only when a   | make bench-sweep, case due3, seen  |
|        | its expiry, but TICK_NOW runs up to 7 cycles |           | TICK_NOW read that ended before it showed    | to fail with +bound_ticks=124.     |
|        | ahead of the partition's tick, so the ports  |           | more than e + 128, and the lookups cover the |                                    |
|        | bound the tick at an event only to a range   |           | live reading.                                |                                    |
|        | (e + 127 to e + 130 on correct events).      |           |                                              |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-63  | With the bank gate placed at its sinks, its  | serious   | The bank gate stands at its sinks; its       | make check-power on each trial     |
|        | enable register (a free-running sink) stood  |           | enable register stays where placement puts   | layout (run r21).                  |
|        | at the SRAM row's far corner, and the        |           | it.                                          |                                    |
|        | builder balanced every free sink to it: 0.51 |           |                                              |                                    |
|        | mW of balancing buffers at idle against 0.17 |           |                                              |                                    |
|        | mW, and idle and quarter ratios of 16.6% and |           |                                              |                                    |
|        | 40.5%.                                       |           |                                              |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-64  | With the new partition's earlier insertion   | serious   | The partitions' tap stands beside the        | make check-port-clock (41.0 ps at  |
|        | (284 to 315 ps at SS) and the lead target of |           | keep-out, so both relay wires have one       | SS, 35.5 ps at FF, run r21).       |
|        | 322 ps, the top's port registers were the    |           | length, and the lead target is 314 ps (one   |                                    |
|        | later side at both corners, and the south    |           | chain stage).                                |                                    |
|        | row's pins 14.3 ps after the north row's:    |           |                                              |                                    |
|        | 58.2 ps of top to partition skew at SS.      |           |                                              |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+

12. Review of the claimed-way rule and the prescaler restart
=============================================================

Release 1.5 makes the sweep judge a claimed way by its newest state and
read the set again while a way whose newest state is an expired flow stays
claimed, and a write that lowers TICK_PRESCALE restarts the period count
(plan, sections 1.5 and 5.5). The first form of the change was reviewed by
a reviewer who had no part in it, from the plan, the interface
specification and the RTL, with a partition bench of the reviewer's own.
The reviewer found no way left for the sweep to pass over an expired newest
state before it reads as live, and found the restart sound for the pass
bound under any sequence of legal writes. The findings below changed the
RTL before layout (DR-65, DR-66, DR-69, DR-70) or the wording (DR-67,
DR-68). The bench writers gave DR-71 and DR-72.

+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| Id     | Failing case                                 | Severity  | Fix                                          | Covering test or run               |
+========+==============================================+===========+==============================================+====================================+
| DR-65  | A descriptor that found its flow in the      | high      | Release 1.6: only an operation that writes   | make bench-stream: tombstone at    |
|        | window took the way over even when it        |           | owns its way, and a claim ends one cycle     | gaps 1 to 4, IDLE_TIMEOUT 1 at     |
|        | missed, so descriptors of one expired flow   |           | after its write lands (section 13). Release  | gaps 3, 4 and 6, and the spread    |
|        | one every 1 to 3 cycles kept its way claimed |           | 1.5 had only kept descriptors off an expired | case at gaps 1 and 2, with tick    |
|        | for good. With IDLE_TIMEOUT 1, or a deleted  |           | owner in the window, which left streams      | and update rates held; its bad     |
|        | flow whose tombstone expired, the sweep's    |           | within two cycles claimed.                   | cases (the first form and release  |
|        | reads again then held the tick and took the  |           |                                              | 1.5) fail.                         |
|        | partition's update lane for as long as the   |           |                                              |                                    |
|        | stream lasted (2 updates in 20,000 cycles).  |           |                                              |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-66  | A delete counted as a result beside a look   | low       | Deletes are left out of that term.           | Not covered by a test of its own;  |
|        | whose expiry had passed, by the timeout      |           |                                              | the pending-write bench sends 3%   |
|        | field that a delete ignores, which called    |           |                                              | deletes.                           |
|        | needless full reads.                         |           |                                              |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-67  | Comments and the plan no longer matched: the | low       | The wording was corrected; plan 1.3 now      | None needed.                       |
|        | plan described SRAM write forwarding that    |           | states that a way stays claimed until its    |                                    |
|        | the RTL does not have, and a lanes comment   |           | owner retires instead.                       |                                    |
|        | missed carried states and deletes.           |           |                                              |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-68  | The window's new ports shared names with the | low       | Renamed for the look (look_set_p1,           | None needed.                       |
|        | sweep's pointer set and the lane lookups.    |           | look_owned_due and the like).                |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-69  | TICK_PRESCALE writes repeated at intervals   | low       | Only a write that lowers the value restarts  | Not covered by a test: the         |
|        | shorter than a period, of the same value     |           | the period. Lowering writes repeated that    | lowered-settings bench only lowers |
|        | too, stopped the tick.                       |           | fast still hold it (interface, section 9.1). | the value.                         |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-70  | New paths: the descriptor beside a full read | low       | That term is built from the expiry that the  | The sign-off's timing of runs r22  |
|        | was judged from the end of its P3 result,    |           | descriptor's hit would write (release 1.6;   | and r23.                           |
|        | and the look's P1 gained a 32-entry compare  |           | its source as well in release 1.5).          |                                    |
|        | tree into the tick hold.                     |           |                                              |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-71  | The two register writes reach the core about | low       | The lowered-settings bench lowers            | make bench-lower, at 16 and 32.    |
|        | 34 cycles apart, so at the ports             |           | SWEEP_INTERVAL from 255 to 16 and to 32,     |                                    |
|        | SWEEP_INTERVAL lowered to 1 to 8 never moved |           | where the first form of the prescaler moved  |                                    |
|        | the tick by 129; the case of the cycle model |           | the tick by 129 in 5 and 15 of 32 phases.    |                                    |
|        | (255 to 1) is not reached at the ports.      |           |                                              |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| DR-72  | A tombstone whose way descriptors of its     | low       | Release 1.6: misses claim nothing, and the   | make bench-stream, tombstone at    |
|        | flow keep claimed one a cycle is not removed |           | sweep waits for a claimed way whose newest   | gap 1, judged; it fails on release |
|        | within the bound: an older update was still  |           | state is an expired tombstone, as for an     | 1.5.                               |
|        | dropped as stale 148 ticks after the         |           | expired flow.                                |                                    |
|        | tombstone's expiry.                          |           |                                              |                                    |
+--------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+

13. Review of the write-only claim rule
=======================================

Release 1.6 lets only an operation that writes own its way, passes the
owner of a flow's way on through the operations of the flow that write
nothing, and retires a window entry one cycle after its write has landed,
without counting the operations that read it (plan, sections 1.3 and 5.5).
The change was reviewed by a reviewer who had no part in it, from the plan,
the interface specification and the RTL, and with a stress bench of the
reviewer's own. That bench drives one partition with descriptors, stale
updates, deletes and installs of up to ten flows in one set, at
IDLE_TIMEOUT 1 to 3 and SWEEP_INTERVAL 1 and 2, compares every verdict,
update result and sweep removal with a reference in commit order, holds
every cycle to one owner for each flow and for each way, and after a drain
compares the SRAM with the reference. About 90 runs of 20,000 to 60,000
cycles passed, and a copy of the RTL in which a miss dropped its holder
failed within 1,100 cycles.

The review found no fault. It found the following sound: every use of a
passed-on owner rests on a check of the owner flags at most one cycle old,
and a freed entry cannot own again within four cycles, so a late take-over
finds a free entry; the source order gives the youngest older operation in
both lanes, also for a descriptor and an update of one flow entering
together; an owner's superseded write always lands before its successor's;
an operation that read the row before a write still finds the way claimed
at P2; and a count left in the field is never seen at the verdict port,
since every verdict that counts loads it. The review did not cover the
sweep bound in ticks, back-pressure on ``exp_ready``, a full window or the
top level, which the benches of the sign-off cover.
