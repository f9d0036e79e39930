# Rigel-FVT

Rigel-FVT is the per-flow verdict table of a firewall ASIC. It caches one
verdict per flow (allow, drop, bypass, trusted, or inspect the next N bytes)
and enforces it on every packet descriptor of one 400G pipeline, at one
descriptor per cycle and one verdict update every second cycle. It is built in
ASAP7 at 941 ps (1.0625 GHz, SS, 0.63 V, 100 C) as a top level, `fvt_top`,
with four copies of one hardened partition, `fvt_part`, each a 4-way table of
2,048 entries in four 256x128 SRAMs, and two 64x64 queue memories at the top.

![Top level of release 1.5 (run r22)](doc/images/fvt_top.png)

The specification is [doc/interface.rst](doc/interface.rst) (ports, formats,
registers, rules) and [doc/plan.rst](doc/plan.rst) (design, floorplan,
clocking and budgets); [doc/design_review.rst](doc/design_review.rst) keeps
the review findings and the tests that cover them.

## Status

**Release 1.5 is not signed off: the whole sign-off fails at both levels on
the outline goal alone, and the idle power ratio is missed.** The layouts of
commit `fe02a66` (final DEFs md5 `4c970efb` partition, `6a2f876e` top) gave
`SIGNOFF FAIL` for the partition with 27 checks passed and `die_area_um2`
failed (18,096 um2, at most 17,700), and `SIGNOFF FAIL` for the top with 27
passed and `die_area_um2` (94,859 um2, at most 92,600) and `levels` (the
partition's verdict) failed. Every other check passed at both levels, in
both modes and at SS, TT and FF, with the figures recorded in
[runs/signoff.csv](runs/signoff.csv). Every own check passed but the power
check, whose idle share is 15.7% against 15%. `signoff run --release` was
not run. The mutants check's own note puts the top at 83.3% by the design's
own bench alone (85% needed at a release), as in release 1.4.

The cause of both misses is the same mend. Release 1.5's sweep judges a
claimed way by its newest state, which takes a set compare and an expiry
compare in each of the 32 window entries: 210 um2 of cells (2.4% of the
partition's cell and macro area). At the required 53% starting utilization
(53.3% used) the partition is 134.568 x 134.472 um and the top 339.120 x
279.720 um. Holding the frozen outline would need 54.4% at the start, which
misses the floorplan target and fails the floorplan check in CI instead, so
the outline grew. With the new netlist the partition's clock tree came out
with 0.381 mW of balancing buffers at idle. A tree skew limit of 39 ps or
more removes them (idle 12.3%) but moves the partition's port registers and
the south row's pins so that the top to partition skew is 60.1 ps at SS
against 50 ps (plan, section 6.2), so the layout keeps 35 ps.

Release 1.5 mends two faults of release 1.4's sweep. An update or a hit
takes its expiry two cycles before P3, but under a full window its write can
land many ticks later; the sweep then read the old, live expiry in the SRAM
row, left the claimed way, and the entry read as live again at the next
pass, so lookups hit an expired flow and its event was lost. A sweep read now
judges claimed ways by their newest state and reads the set again, with the
tick held, while a way whose newest state is an expired flow stays claimed.
Second, lowering SWEEP_INTERVAL and then TICK_PRESCALE within one pass could
move the tick seen by a set's reads by 129 (design review, DR-58); a write
that lowers TICK_PRESCALE now restarts the period count (interface, sections
9.1, 9.2 and 16; plan, sections 1.3, 1.5 and 5.5). A review of the first
form found that descriptors of one expired flow, streamed one every few
cycles, kept its way claimed and so held the tick and the update lane
(DR-65); descriptors now pass over an owner whose state has expired, and
tombstones are left out of the rule (design review, section 12). Three new
benches drive the top at its ports and fail on the earlier RTL: `make
bench-pending` (10 of 12 seeds fail on release 1.4, all 12 and 60 more pass),
`make bench-lower` (5 and 15 of 32 phases fail on release 1.4's prescaler,
all pass) and `make bench-stream` (the first form holds the tick at 42% of
its rate and takes no update; all 7 judged runs pass). The locked
testbench's rates (1000 and 500) and latency (8) are unchanged.

ECO 1's patch, patch finder, stages and configuration stay in [eco/](eco),
`tools/eco.mk`, `designs/fvt_top_eco1.json` and `signoff/fvt_top_eco1*.toml`
for the record; they are outside the build and CI and run at commit
`19cd5d1` (release 1.3, runs r19 and r20). The locked testbench's example of
an unmapped address is 0x140, unmapped in releases 1.2 to 1.5 alike.

The figures below come from run r22 on the layouts built from commit
`fe02a66`; later commits change documents and records only. The
partition's picture is [doc/images/fvt_part.png](doc/images/fvt_part.png).
Slacks are at SS with 5% OCV and extracted parasitics (setup) and at FF
(hold). Release 1.4's figure (run r21) follows where it moved.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 941 ps, slack >= 0 | partition +30.6 ps (+17.5); top +69.8 ps (+39.2); flat across both levels +20.9 ps (+22.4) | r22 |
| Hold | slack >= 0 at FF | partition +17.1 ps (+16.2), top +15.5 ps (+14.5), in both modes; flat +15.3 ps at FF (+15.1) and +23.5 ps at SS (+27.4), in both modes | r22 |
| Descriptor rate | >= 1000 per 1000 cycles | 1000 | r22, bench workload |
| Update rate | >= 500 per 1000 cycles | 500 | r22, bench workload |
| Descriptor-to-verdict latency | <= 9 cycles | 8 | r22, bench latency |
| Cells | about 96,000, partition about 21,000 | 105,279 in all (97,728); partition 23,084 (21,147); top 13,859 synthesized | r22 |
| SLVT share of cells | <= 28% | 5.1% (partition 5.8%, top 1.7%), routed netlists | r22, own check |
| Flops behind clock gates | >= 90% | 98.7% (partition 99.2%, top 97.3%), routed netlists | r22, own check |
| Partition utilization | 53% at the start | 53.3% at the floorplan, 57.6% routed | r22, own check |
| Floorplan and scan targets | requirements' list | met at both levels (chains 8 and 4, channel 10.8 um, keep-out 40 x 40 um on M1 to M7, pin sides, layers) | r22, own check |
| Outlines | top at most 92,600 um2, partition at most 17,700 um2 | **missed**: top 339.120 x 279.720 um (94,859 um2, 1.21); partition 134.568 x 134.472 um (18,096 um2) | r22 |
| Static IR drop | 3% per rail: partition <= 0.6%, top <= 1.8% | partition 0.23% (0.40%), top 1.05% (1.19%) | r22 |
| Partition clock | port budgets of 50 ps | insertion 305 to 330 ps at SS, port register skew 24.7 ps (30.9); top to partition 36.3 ps flat at SS (41.0), 31.2 ps at FF (35.5) | r22, own check |
| Idle and quarter-load power | <= 15% and <= 40% of full load | **idle missed**: idle 15.7%, quarter 39.6% (2.611, 6.604 and 16.660 mW, standard cells, TT; 2.240, 6.096 and 15.815) | r22, own check |
| DRC, LVS | clean | LVS clean at both levels; DRC clean on every window drawn: partition 89 of 196 over five draws, top 288 of 952 over two | r22 |
| Mutants caught | 85% of 30, 70% of 20 | partition 26 of 30, 14 of 20; top 26 of 30, 18 of 20, with the further benches; 25 of 30 at the top by the design's own bench alone, which binds at a release | r22 |
| RTL coverage | 90% lines and branches | partition 100% and 100%, top 99.7% and 99.8% | r22 |

Power at each load, from the power check's runs on the final netlists of
run r22 (standard cells at TT; memories at the specification's figure of
4 mW a table SRAM and 1.5 mW a queue regfile at one access a cycle, scaled
by the enable duty of each run, so estimates).

| Load | Top cells, mW | Partition cells, mW (four) | Standard cells, mW | Share of full load | SRAMs, mW (16) | Regfiles, mW (2) |
|---|---|---|---|---|---|---|
| Full (workload) | 5.10 | 11.56 | 16.66 | 100% | 19.40 | 1.50 |
| Quarter | 2.26 | 4.34 | 6.60 | 39.6% | 6.22 | 0.38 |
| Quarter, updates at the full rate | 3.34 | 7.51 | 10.84 | 65.1% (not judged) | 12.37 | 1.50 |
| Idle | 0.70 | 1.91 | 2.61 | 15.7% | 2.01 | 0.00 |

The sign-off's own power figure (44.83 mW for the top with its partitions
at TT) takes each SRAM at the plan's enable duty of 0.41.

The project's own checks, run on the layouts of run r22, give these results.

| Check | Result |
|---|---|
| Scan shift through every chain | pass: 36 chains of the top and its partitions, lengths 109 to 1,885 |
| Four-state reset | pass on the RTL and the routed netlist |
| Flat timing, both modes, SS and FF | pass: +20.9 ps setup, hold +15.3 ps at FF and +23.5 ps at SS in both modes |
| Port clock of the partition | pass: port register skew 24.7 ps (SS); top to partition 36.3 ps (SS) and 31.2 ps (FF) |
| SLVT and gating shares, utilization | pass |
| Power ratios | **fail**: idle 15.7% (limit 15%), quarter 39.6% |
| Floorplan and scan targets (`make check-floorplan`) | pass at both levels, against the requirements' and the plan's figures typed into the check; its bad case fails with the committed settings and with settings edited to match it |
| Hand-off views against one another | pass |
| Counter 7 benches | pass: `make bench-hold` and `make bench-counter`, each failing its bad case |
| Sweep benches | pass: `make bench-sweep` (intervals 1 and 2, case due3), `make bench-look` (ten cases, seven bad cases), `make bench-pending`, `make bench-lower` and `make bench-stream`, each failing its bad case |
| Placed netlists against the RTL | pass at both levels (CI, `make eq-placed`) |

Closed in release 1.5 (run r22): the sweep's expiry bound for ways whose
newest state is still to be written, the bound for SWEEP_INTERVAL and
TICK_PRESCALE lowered within a pass (DR-58), the descriptor stream found by
the review (DR-65), the RTL and bench at both levels (throughput, latency),
equivalence, crossings, setup and hold in both modes at SS, TT and FF, flat
timing, the port clock, electrical rules, placement, routing, the grid and
the drop limit at both levels, the floorplan and scan targets, the quarter
load power ratio, coverage, mutants in the whole sign-off, gate-level
simulation, scan shift, the hand-off views, LVS at both levels and DRC on the
windows drawn.

Open: the outline goals of both levels and the idle power ratio (above); the
top's release bar on mutants (25 of 30 by the design's own bench, as in
release 1.4); the descriptor stream of one flow every cycle at IDLE_TIMEOUT
1, which still holds the tick (DR-65); three findings of the clock plan's
review with the checks that stand for them (DR-30, DR-31 and DR-33).
[signoff/pending](signoff/pending) lists the two outline goals and the idle power share with their figures.

CI (`.ci/run`) passed on a clean clone of commit `957d148` with an empty
HOME in 1,472 s (with layouts and DRC runs beside it), against the aim of
20 minutes. The later commits add the look bench's case claimlate and
change documents. A clean clone rebuilt both levels to the same final DEFs.

Known weaknesses:

- The DRC deck ran on the windows that the command drew, a fifth of each
  level's windows a seed, all clean: in run r22 the partition's default
  draw and seeds 2 to 5 drew 89 of its 196 windows, and the top's default
  draw and seed 2 drew 288 of its 952. Release 1.4's layouts had 87 of 196 and 357 of 952
  over several seeds (run r21). The windows never drawn of the partition lie
  mostly over the four table SRAMs, which are empty cells in the GDS (run
  r19, section 6). The 90% aim was not reached at either level, and the
  other windows were not checked.
- With IDLE_TIMEOUT 1, descriptors of one flow that follow one another
  within two cycles keep its way claimed once it has expired, so the sweep
  holds the tick, and the partition's update lane, for as long as such a
  stream lasts (DR-65; `make bench-stream` shows it at one every cycle, not
  judged). A tombstone whose way such a stream keeps claimed, or whose write
  lands after its set's read, can stay a tombstone up to 128 ticks longer
  (DR-72). The lowered-settings bench reaches the case of DR-58 only at new
  intervals of 16 and 32, since the two register writes reach the core 34
  cycles apart (DR-71). The pending-write bench flags hits 64 or more ticks
  after expiry, not every hit after expiry, and a flow whose next update
  comes in time hides a fault; it assumes that an event reaches the port
  within 40 cycles of the port being free and that the partition's tick
  trails TICK_NOW by at most 3 ticks. DR-66 and DR-69 have no test of their
  own.
- The sweep's late flag and last-tick hold belong to the partition, not to
  the set: with due ways in a run of sets they stay up to the run's end
  (DR-59). The sweep bench's case due3 reports flows up to 114 ticks after
  their expiry, so the last-tick hold itself is reached there only through
  the look bench's cases, which reach inside a partition.
- The partition's setup slack is +30.6 ps, on the path from an SRAM's read
  data into the lanes; the tree clocks the SRAMs from the bank gate at the
  top of the eastern pin channel.
- The bank gate's enable register stays by the logic that sets it, 155 um
  from the gate (DR-63); the enable path meets timing with margin, but the
  gate's own placement rule does not hold for that register.
- The partition's free-running clock tree is the largest consumer at idle,
  and the tree builder's result moves with small changes of the netlist
  (two layouts of one flow differed by 0.12 mW at idle in run r18, and in
  run r22 two trees 0.6 mW apart at idle came from skew limits 4 ps apart).
- The top-to-partition port register skew is set by a chain of 24 ps
  stages, so the stage count nearest the lead target can leave the skew up
  to about 12 ps from the target's (36.3 ps at SS, 31.2 ps at FF, run r22).
- A sweep read that finds an expired way takes two reads, so a pass over
  sets that all hold one is blocked for about half its cycles at
  SWEEP_INTERVAL 1 (design review, DR-43). The locked bench's tick model
  allows 24 blocked cycles with no event at the port, and none of its runs
  reaches that case; the counter 7 port bench does (`make bench-hold`, case
  dr43), and the bound holds in tick time.
- Counter 7 is checked exactly only by `make bench-counter`, which reaches
  inside the design and so is a make target in CI, not one of the sign-off's
  benches. The port bench bounds the count within about 100 cycles, cannot
  reach a nonzero high word, and so cannot tell the CNT_CLEAR cycle rule
  apart at the ports (DR-51). The locked bench reads counter 7 nowhere.
- The partitions see the tick up to 7 cycles late (interface, section 9.1),
  with 4 measured at a partition's port by `make bench-look`, and longer
  while a set found in the last tick of a way's range is read (13 cycles for
  three due ways); the top's broadcast was not measured with the hold.
- The planned top clock (plan, section 3.4) has three open findings of its
  review (design review, DR-30, DR-31 and DR-33): the keep-out makes the
  south row of partitions later than the north, the balancing runs move
  arrivals by up to 9 ps after the lead is set, and the ECO's 30 ps
  output-port hold margin was set by trial. The port clock and flat timing
  checks judge the layout as built.
- The monitor keep-out cuts the supply rail of the row along its north
  edge, so that row's cells draw from the rail's ends. The clock tree stage
  keeps clock buffers off that row, but the grid itself is not mended and
  the row's other cells still hang from the cut rail.
- The ECO stage's 30 ps output-port hold margin stands in for the flat
  design's later clock reference, which the top's own sessions cannot see.
  It is a repair margin, not a constraint, and the flat timing check judges
  what it leaves (DR-33).
- The scan check shifts only: there is no capture test and no fault coverage.
- The project's equivalence rule covers the placed netlists in functional
  mode (scan_en held 0); the routed netlists rely on the sign-off's check.
- The power check's gate-level activity has no glitches, and the
  simulator's LVT and SLVT cell models are renamed RVT models. Memory power
  is an estimate from enable duty. The power check judges the ratios
  against its own full load; the ratios against release 1.1's full load
  are computed in run r18.
- The undriven check reads the synthesized netlists only. The netlists of
  the layout are not checked for undriven nets or clock gate enables.
- The pipeline model does not cover DR-21.
- The lockstep bench (DR-28) compares outputs only, from one seed. An
  undriven enable that starts at 1 from random registers behaves as
  ungated, so only the runs from registers at zero catch it, and in four
  states the entry gate without its reset term passes.
- Mutants that survive within the bars have no test of the sign-off's. In
  the partition (run r22, 26 of 30 and 14 of 20): an admission case and a
  window reference term change only when an entry retires or the readies
  fall at the window threshold, which the specification leaves free; a
  stuck bit of the look's age (bit 3) makes a way found 119 ticks after its
  expiry count as one in the last tick, which only lengthens a hold that the
  tick and the lookups never notice at the ports (reasoned, not proved); and
  the expiry test of the results judged beside a full read held false loses
  the read again only when such a result expired at a tick edge between its
  P2 and P3, which no bench at the ports places; the look bench's case
  claimlate places it inside a partition and fails when that judgement is
  taken away (`make bench-look`, bad case claim_late), but that bench may not
  count for the sign-off, whose benches stay at the ports. At the top
  (26 of 30): the lost enable term of a dead update's base changes only
  counters that the new verdict does not use; the fabric reset's hold count
  runs the same eight steps with the stuck bit; a stuck bit in the hold path
  of the look's set register is never read, since every use of that
  register follows a load; and a stuck reset value of a configuration
  register is loaded over before use. The top catches 25 of 30 by its own
  bench alone (83.3%, against 85% at a release).
- The partition checks (a free window entry holds no flags, every SRAM
  access falls inside the bank gate's enable, a promoted sweep read waits
  at most 16 cycles in the DR-21 streams, the sweep gate stays closed
  while the sweep is off) and the sweep look bench reach inside the design.
  They run in `make bench`, `make bench-verilator` and `make bench-look`,
  but not in the sign-off's bench, mutant and gate-level runs, whose bench
  may not reach inside.
- In the hand-off views, the shift-mode SDC sets the `SE` pin of each
  clock gate held open to 0, since OpenSTA 3.1 passes no rising edge
  through the kit's gate view held open by `SE`; `scan_en` and `test_mode`
  are held by the mode and start no timed path. The views' OpenSTA
  sessions run at TT and check that everything is constrained, not the
  slack. The top's timing model leaves out exceptions with -to (the reset
  ports' bounds are stated from the port alone).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | self-checking testbench (`fvt_tb`, twelve runs), reference model, partition checks and forced faults, the sweep bound, pending-write, lowered-settings and descriptor stream benches of the top and the sweep look bench of one partition, counter 7's port and register benches, the lockstep bench of a gated and an ungated partition, scan shift and reset benches; macro and cell simulation models |
| `eco/` | ECO 1 of release 1.3, kept for the record and outside the build: the RTL and bench patches, the patch finder, the ECO stages and their make rules (they run at commit `19cd5d1`) |
| `designs/` | design descriptions of both levels for the sign-off command, and of ECO 1's patched copy (for the record) |
| `constraints/` | SDC of each level in the functional and scan shift modes |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, routed timing repair and GDS scripts, one per stage, and `flow.mk` |
| `signoff/` | sign-off configurations of both levels (and ECO 1's, for the record), the locked limits, and the pending list |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see [tools/README.rst](tools/README.rst) |
| `scripts/` | the project's own checks (floorplan and scan targets, scan chains, flat timing, port clock, shares, power, undriven signals, hand-off views) and generators (bump feed points, memory views, power consumers, memory power, datasheet tables) |
| `model/` | protocol models of the window's ordering rules |
| `runs/` | the table of runs, a record of each run that decided something, and the sign-off's recorded figures |
| `tests/cases/` | inputs that the project's own checks must reject |

## Building

The tools that the project needs are the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD and KLayout for pictures and the GDS merge, OpenSTA for the views'
timing sessions, Verilator, Python 3, `patch` and `rsync`, and the machine's `signoff` command, which is the project's sign-off. The ASAP7
platform is read from `$FLOW_HOME/platforms/asap7`.

| Command | Result |
|---|---|
| `make bench` | every run of the testbench in the simulator, with the partition checks bound in, then the gated partition against an ungated copy in two states (`make bench-lockstep`) |
| `make bench-faults` | each forced fault of `tests/cases/bench_faults/`, which must fail its run with its check's message |
| `make bench-verilator` | every run and every forced fault in Verilator, the sign-off's simulator |
| `make bench-sweep` | the sweep bound bench at SWEEP_INTERVAL 1 and 2 and its case of three due ways a set (due3), and its bad case |
| `make bench-look` | the sweep look bench of one partition, every case and its bad cases |
| `make bench-pending`, `make bench-lower`, `make bench-stream` | the top's benches of late writes under traffic to one partition, of SWEEP_INTERVAL and TICK_PRESCALE lowered within a pass, and of descriptor streams to an expired or deleted flow, each with its bad case (earlier RTL as a patch) |
| `make bench-hold`, `make bench-counter` | the two counter 7 benches, each with its bad case |
| `make ci` | the test command: lock, design, bench, mutants and coverage by the sign-off command at both levels, placement of both levels, equivalence of both placed netlists, the early constraint check of both levels, the floorplan check, the undriven check on both netlists, the sweep bound, sweep look, pending-write, lowered-settings, descriptor stream and counter 7 benches, the bad cases of the forced faults, the lockstep bench and the view checks |
| `make synth` | netlists of both levels in `build/synth/`; an undriven net or an open or constant clock gate enable fails the build |
| `make place` | both levels through scan stitching in `build/pnr/` |
| `make layout` | both levels to GDS, with the netlists, parasitics and the partition's LEF and Liberty views |
| `make checks` | the project's own checks on the final layouts, each first seen to fail its bad case |
| `make views` | hand-off views of both levels in `build/views/`, from the final layouts; `make check-views` holds them to one another and times each level and mode from them alone in OpenSTA, and [doc/integration.rst](doc/integration.rst) describes them |
| `make signoff` | every level rebuilt to GDS, the whole sign-off of the partition and then the top with `--record`, `make checks` and `make check-views` |
| `make release` | the sign-off's release bars at both levels, each into its own folder |
| `make drc-seeds DRC_LEVEL=fvt_top DRC_SEEDS="2 3"` | after `make signoff`: the sign-off's drc check alone with each further seed, each into its own folder under `build/drc/`, and the count of distinct windows drawn with the default draw (`scripts/drc_windows.py`) |
| `make model` | the protocol models (outside CI) |

A whole sign-off of the top must start after the partition's has ended,
since the top takes each partition's power from that run's report.
`build/` holds every result and is never committed; it may be a link to a
cache folder. Rules read committed files through stamps of their content in
`build/stamps/`, so a fresh checkout redoes no step whose inputs are
unchanged, and a changed file redoes the steps that read it and those after
them. `make -n` works on a copy of the stamps in `build/stamps.dry/`.
