# Rigel-FVT

Rigel-FVT is the per-flow verdict table of a firewall ASIC. It caches one
verdict per flow (allow, drop, bypass, trusted, or inspect the next N bytes)
and enforces it on every packet descriptor of one 400G pipeline, at one
descriptor per cycle and one verdict update every second cycle. It is built in
ASAP7 at 941 ps (1.0625 GHz, SS, 0.63 V, 100 C) as a top level, `fvt_top`,
with four copies of one hardened partition, `fvt_part`, each a 4-way table of
2,048 entries in four 256x128 SRAMs, and two 64x64 queue memories at the top.

![Top level of release 1.6 (run r23)](doc/images/fvt_top.png)

The specification is [doc/interface.rst](doc/interface.rst) (ports, formats,
registers, rules) and [doc/plan.rst](doc/plan.rst) (design, floorplan,
clocking and budgets); [doc/design_review.rst](doc/design_review.rst) keeps
the review findings and the tests that cover them.

## Status

**Release 1.6 is signed off.** The whole sign-off with `--record` on the
layouts of commit `60fb3c0` (final DEFs md5 `02ac1b47` partition,
`f79968f9` top) gave `SIGNOFF PASS` for the partition (28 checks passed)
and `SIGNOFF PASS` for the top (29 passed), in both modes and at SS, TT and
FF, with the figures recorded in [runs/signoff.csv](runs/signoff.csv). Every
own check passed, and the idle and quarter-load power ratios hold (run r23,
[runs/r23_release.rst](runs/r23_release.rst)). `signoff run --release` was
not run: the mutants check's own notes put the partition's control draw at
60% and the top's whole draw at 83.3% by the design's own bench alone,
below the release bars of 70% and 85%.

Run r24 ([runs/r24_ways.rst](runs/r24_ways.rst)) added the way choice bench
(`make bench-ways`), which checks the victim that an install into a full set
evicts, and ran the sign-off's function checks (lock, design, bench,
coverage, mutants) of both levels again at commit `00b9fea` with it as a
further bench. All passed, with the figures of run r23. Further benches
count only for coverage and mutants, so the rest of run r23 stands, and the
layouts rebuilt from the committed files gave the same final DEFs.

In the window, only an operation that writes (a hit, an applied update, an
install, a delete or a sweep expiry) owns and claims its way, and its claim
ends one cycle after its write lands. A descriptor that misses, a stale
update or a delete of an absent flow passes the way's owner on to the next
operation of its flow instead (plan, section 1.3; interface specification,
sections 8.5, 9.2 and 16). The flow state held in the window and the lanes
keeps one count for the byte budget and the offload count.

ECO 1's patch, patch finder, stages and configuration stay in [eco/](eco),
`tools/eco.mk`, `designs/fvt_top_eco1.json` and `signoff/fvt_top_eco1*.toml`
for the record; they are outside the build and CI and run at commit
`19cd5d1` (release 1.3, runs r19 and r20). The locked testbench's example of
an unmapped address is 0x140, unmapped in releases 1.2 to 1.6 alike.

The figures below come from run r23 on the layouts built from commit
`60fb3c0`; later commits change documents and records only. The
partition's picture is [doc/images/fvt_part.png](doc/images/fvt_part.png).
Slacks are at SS with 5% OCV and extracted parasitics (setup) and at FF
(hold). Release 1.5's figure (run r22) follows where it moved.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 941 ps, slack >= 0 | partition +37.8 ps (+30.6); top +41.1 ps (+69.8); flat across both levels +22.4 ps (+20.9) | r23 |
| Hold | slack >= 0 at FF | partition +18.3 ps (+17.1), top +16.1 ps (+15.5), in both modes; flat +18.4 ps at FF (+15.3) and +39.0 ps at SS (+23.5), in both modes | r23 |
| Descriptor rate | >= 1000 per 1000 cycles | 1000 | r23, bench workload |
| Update rate | >= 500 per 1000 cycles | 500 | r23, bench workload |
| Descriptor-to-verdict latency | <= 9 cycles | 8 | r23, bench latency |
| Cells | about 96,000, partition about 21,000 | 98,580 synthesized in all; partition 21,125 (23,084), top 14,080 (13,859) | r23 |
| SLVT share of cells | <= 28% | 6.4% (partition 7.4%, top 2.0%), routed netlists | r23, own check |
| Flops behind clock gates | >= 90% | 98.6% (partition 99.1%, top 97.3%), routed netlists | r23, own check |
| Partition utilization | 53% at the start | 53.3% at the floorplan, 57.9% routed | r23, own check |
| Floorplan and scan targets | requirements' list | met at both levels (chains 8 and 4, channel 9.1 um, keep-out 40 x 40 um on M1 to M7, pin sides, layers) | r23, own check in CI |
| Outlines | top at most 92,600 um2, partition at most 17,700 um2 | top 334.476 x 273.240 um (91,392 um2, 1.22); partition 132.246 x 132.072 um (17,466 um2) | r23 |
| Static IR drop | 3% per rail: partition <= 0.6%, top <= 1.8% | partition 0.31% (0.23%), top 1.59% (1.05%) | r23 |
| Partition clock | port budgets of 50 ps | insertion 321 to 345 ps at SS, port register skew 24.5 ps (24.7); top to partition 48.3 ps flat at SS (36.3), 32.9 ps at FF (31.2) | r23, own check |
| Idle and quarter-load power | <= 15% and <= 40% of full load | idle 14.0%, quarter 38.6% (2.259, 6.228 and 16.122 mW, standard cells, TT; 15.7% and 39.6%) | r23, own check |
| DRC, LVS | clean | LVS clean at both levels; DRC clean on every window drawn: partition 88 of 196 over five draws, top 360 of 952 over three | r23 |
| Mutants caught | 85% of 30, 70% of 20 | partition 27 of 30, 14 of 20; top 26 of 30, 16 of 20, with the further benches; by the design's own bench alone, which binds at a release, the partition's control draw 12 of 20 and the top 25 of 30; the same in run r24 at commit `00b9fea`, whose further benches include the way choice bench | r23, r24 |
| RTL coverage | 90% lines and branches | partition 100% and 100%, top 99.7% and 99.8%, the same in run r24 | r23, r24 |

Power at each load, from the power check's runs on the final netlists of
run r23 (standard cells at TT; memories at the specification's figure of
4 mW a table SRAM and 1.5 mW a queue regfile at one access a cycle, scaled
by the enable duty of each run, so estimates).

| Load | Top cells, mW | Partition cells, mW (four) | Standard cells, mW | Share of full load | SRAMs, mW (16) | Regfiles, mW (2) |
|---|---|---|---|---|---|---|
| Full (workload) | 4.92 | 11.20 | 16.12 | 100% | 19.39 | 1.50 |
| Quarter | 2.19 | 4.04 | 6.23 | 38.6% | 6.22 | 0.38 |
| Quarter, updates at the full rate | 3.18 | 7.20 | 10.38 | 64.4% (not judged) | 12.37 | 1.50 |
| Idle | 0.71 | 1.55 | 2.26 | 14.0% | 2.01 | 0.00 |

The sign-off's own power figure (44.36 mW for the top with its partitions
at TT) takes each SRAM at the plan's enable duty of 0.41.

The project's own checks, run on the layouts of run r23, give these results.

| Check | Result |
|---|---|
| Scan shift through every chain | pass: 36 chains of the top and its partitions, lengths 109 to 1,885 |
| Four-state reset | pass on the RTL and the routed netlist |
| Flat timing, both modes, SS and FF | pass: +22.4 ps setup, hold +18.4 ps at FF and +39.0 ps at SS in both modes |
| Port clock of the partition | pass: port register skew 24.5 ps (SS); top to partition 48.3 ps (SS) and 32.9 ps (FF) |
| SLVT and gating shares, utilization | pass |
| Power ratios | pass: idle 14.0%, quarter 38.6% |
| Floorplan and scan targets (`make check-floorplan`) | pass at both levels in CI, against the requirements' and the plan's figures typed into the check; its bad case fails with the committed settings and with settings edited to match it |
| Hand-off views against one another | pass |
| Counter 7 benches | pass: `make bench-hold` and `make bench-counter`, each failing its bad case |
| Sweep and stream benches | pass: `make bench-sweep` (intervals 1 and 2, case due3), `make bench-look` (ten cases, seven bad cases), `make bench-pending`, `make bench-lower` and `make bench-stream` (15 runs, five bad cases), each failing its bad case |
| Partition port bench | pass: `make bench-ports`, resets at the partition's ports with traffic and on an idle partition, failing its bad case |
| Way choice bench | pass: `make bench-ways`, 45 patterns of remaining life in each of three rounds (135 installs into full sets, two rounds across the tick's wrap), seeds 1 and 2, failing its bad case |
| Placed netlists against the RTL | pass at both levels (CI, `make eq-placed`) |

Closed in release 1.6 (run r23): the claim rule (a miss, a stale update or
a delete of an absent flow claims no way; DR-65 and DR-72), both outline
goals, the idle power ratio, the RTL and bench at both levels (throughput,
latency), equivalence, crossings, setup and hold in both modes at SS, TT
and FF, flat timing, the port clock, electrical rules, placement, routing,
the grid and the drop limit at both levels, the floorplan and scan
targets, the quarter-load power ratio, coverage, mutants in the whole
sign-off, gate-level simulation, scan shift, the hand-off views, LVS at
both levels and DRC on the windows drawn. Closed in run r24: the way
choice of an install into a full set, judged at the top's ports.

Open: the release bars on mutants by the design's own bench alone
(partition control draw 12 of 20, top 25 of 30); three findings of the
clock plan's review with the checks that stand for them (DR-30, DR-31 and
DR-33). [signoff/pending](signoff/pending) lists no open item.

CI (`.ci/run`) passed on a clean clone of commit `295d108` with an empty
HOME in 1,622 s, against the aim of 20 minutes. The later commits change
documents and records only.

Known weaknesses:

- The DRC deck ran on the windows that the command drew, a fifth of each
  level's windows a seed, all clean: in run r23 the partition's default
  draw and seeds 2 to 5 drew 88 of its 196 windows, and the top's default
  draw and seeds 2 and 3 drew 360 of its 952. The windows never drawn of the partition lie mostly over the four table SRAMs, which
  are empty cells in the GDS (run r19, section 6). The 90% aim was not
  reached at either level, and the other windows were not checked.
- The stream bench's install cases run with CTRL.SWEEP_EN 0, so that the
  way choice is exact, and its spread case offers only the streamed flow's
  descriptors beside the updates; with other descriptors between them, the
  release 1.5 partition passed some seeds. Its reinstall case places an
  update two cycles behind a missing descriptor of its flow in 2 of its 16
  phases, found by a probe inside the partition that is not part of the
  bench. The lowered-settings bench reaches the case of DR-58 only at new
  intervals of 16 and 32, since the two register writes reach the core 34
  cycles apart (DR-71). The pending-write bench flags hits 64 or more ticks
  after expiry, not every hit after expiry, and a flow whose next update
  comes in time hides a fault; it assumes that an event reaches the port
  within 40 cycles of the port being free and that the partition's tick
  trails TICK_NOW by at most 3 ticks. DR-66 and DR-69 have no test of their
  own.
- The reference model takes any eviction whose event names the flow it
  removed, so of all the benches only the way choice bench judges which way
  an install evicts. It runs with CTRL.SWEEP_EN 0 and no other traffic, on
  full sets of valid flows (no tombstones, claimed ways or rejected
  installs), and keeps every way at least 4 ticks from its expiry, so the
  edges of the expiry test are not reached there. Each run follows the same
  cycle sequence; the seed moves only the sets, flows and install order.
- The benches of the top each repeat the port list, clocks, AHB master,
  failure reporting and flow hash, and the way choice bench repeats them
  once more. The locked testbench cannot take a shared include, and the
  other benches were not folded into one.
- In the victim choice, the six lines by which a lower way beats a higher
  one (`beats[i][j]` with i below j) can each be deleted with no change at
  any output. The lower way is then picked beside the true victim only
  when that victim is the higher way, and both the evicted entry and the
  way written take the highest way picked. This rests on reasoning and on
  an equivalence run of the rank and decision modules outside the
  project's checks, which found all six changes equal.
- The sweep's late flag and last-tick hold belong to the partition, not to
  the set: with due ways in a run of sets they stay up to the run's end
  (DR-59). The sweep bench's case due3 reports flows up to 114 ticks after
  their expiry, so the last-tick hold itself is reached there only through
  the look bench's cases, which reach inside a partition.
- The partition's setup slack is +37.8 ps, on the path from the
  `exp_ready` port into the event buffer.
- The bank gate's enable register stays by the logic that sets it, 155 um
  from the gate (DR-63); the enable path meets timing with margin, but the
  gate's own placement rule does not hold for that register.
- The partition's free-running clock tree is the largest consumer at idle,
  and the tree builder's result moves with small changes of the netlist
  (two layouts of one flow differed by 0.12 mW at idle in run r18, and in
  run r22 two trees 0.6 mW apart at idle came from skew limits 4 ps apart).
  In run r23 its balancing buffers take 0.112 mW at idle in the four
  partitions, and the idle share is 14.0% against 15%.
- The top-to-partition port register skew is set by a chain of 24 ps
  stages, so the stage count nearest the lead target can leave the skew up
  to about 12 ps from the target's. In run r23 four stages (lead 337 ps)
  give 48.3 ps at SS and 32.9 ps at FF, 1.7 ps inside the limit; three
  stages gave 69.9 ps at SS.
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
- The partition's settings still give release 1.4's reason for the
  starting utilization of 53.3% (53% gave 17,781 um2 then); with release
  1.6's netlist 53% would also hold the outline. The comment was left as
  it is, since a change to that file rebuilds the layout.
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
- The pipeline model does not cover DR-21. It still retires a window entry
  only when no operation in flight names it as its source, and was not run
  again for release 1.6's claim rule, which the review and the stream and
  port benches cover instead.
- The locked testbench's random run draws the same traffic for every
  `+seed` in the simulator (seeds 7, 8 and 11 to 14 gave the same counts),
  so it is one draw there; Verilator's runs were not compared.
- The partition port bench accepts a reset output falling after the second
  or the third edge at which the port flop holds `rst_n` at 0, since the
  interface specification (section 15) does not say which output flops sit
  behind a root clock gate. Its readies must rise within 4 cycles of
  `stat_clear_done`, a bound of the bench's own.
- The lockstep bench (DR-28) compares outputs only, from one seed. An
  undriven enable that starts at 1 from random registers behaves as
  ungated, so only the runs from registers at zero catch it, and in four
  states the entry gate without its reset term passes.
- Mutants that survive within the bars have no test of the sign-off's
  (run r23), and are judged by reasoning, not proved. In the partition's
  whole draw (27 of 30): the write-back's first place at the window
  threshold and an admission case change only how the readies fall at that
  threshold, which the specification leaves free; a stuck bit of the look's
  age (bit 3) only lengthens a hold that the ports never notice; and the
  expiry test of the results judged beside a full read held false loses the
  read again only when such a result expired at a tick edge between its P2
  and P3, which the look bench's case claimlate places inside a partition
  (bad case claim_late) but no bench at the ports does. In its control draw
  (14 of 20): the owner check of a result taken from two stages ahead, held
  true, cannot change a decision, since the claims sampled in that cycle
  cannot yet hold another flow's claim of the way and P3 checks the owner
  again; the reset of the last update result's owner flag is made up by the
  lane's first clock, which loads it from a flag that is reset; and two clock
  enables held on change only power. At the top (26 of 30 and 16 of 20): the
  zero count loaded for a verdict that counts nothing is never read; the
  fabric reset's hold count runs the same eight steps with the stuck bit; a
  stuck bit in the hold path of the look's set register is never read; a
  configuration register's reset value is loaded over before use; a window
  source's owner flag held at 1 changes nothing, since the lookup matches
  owners only; a window entry's gate held open in reset changes only its
  clock; and the verdict return's head flag with its order test held true
  differs only when the order queue is empty and a buffer is not, which
  does not occur. By the design's own bench alone the partition's control
  draw catches 12 of 20 and the top 25 of 30, below the release bars.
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
| `tb/` | self-checking testbench (`fvt_tb`, twelve runs), reference model, partition checks and forced faults, the sweep bound, pending-write, lowered-settings and descriptor stream benches of the top and the sweep look bench and the port bench of one partition, the way choice bench of the top, counter 7's port and register benches, the lockstep bench of a gated and an ungated partition, scan shift and reset benches; macro and cell simulation models |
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
| `make bench-pending`, `make bench-lower`, `make bench-stream` | the top's benches of late writes under traffic to one partition, of SWEEP_INTERVAL and TICK_PRESCALE lowered within a pass, and of descriptor streams, installs and a reinstall over a tombstone under one flow's stream, each with its bad cases (earlier RTL or a one-line change as a patch) |
| `make bench-ports` | the partition's port bench: resets at its ports with traffic and on an idle partition, and the table clear after them, with its bad case |
| `make bench-ways` | the way choice bench: installs into full sets of the top, whose evicted flow must be the one of least remaining life (interface specification, section 8.5), with its bad case |
| `make bench-hold`, `make bench-counter` | the two counter 7 benches, each with its bad case |
| `make ci` | the test command: lock, design, bench, mutants and coverage by the sign-off command at both levels, placement of both levels, equivalence of both placed netlists, the early constraint check of both levels, the floorplan check, the undriven check on both netlists, the sweep bound, sweep look, pending-write, lowered-settings, descriptor stream, partition port, way choice and counter 7 benches, the bad cases of the forced faults, the lockstep bench and the view checks |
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
