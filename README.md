# Rigel-FVT

Rigel-FVT is the per-flow verdict table of a firewall ASIC. It caches one
verdict per flow (allow, drop, bypass, trusted, or inspect the next N bytes)
and enforces it on every packet descriptor of one 400G pipeline, at one
descriptor per cycle and one verdict update every second cycle. It is built in
ASAP7 at 941 ps (1.0625 GHz, SS, 0.63 V, 100 C) as a top level, `fvt_top`,
with four copies of one hardened partition, `fvt_part`, each a 4-way table of
2,048 entries in four 256x128 SRAMs, and two 64x64 queue memories at the top.

![Top level of release 1.4 (run r21)](doc/images/fvt_top.png)

The specification is [doc/interface.rst](doc/interface.rst) (ports, formats,
registers, rules) and [doc/plan.rst](doc/plan.rst) (design, floorplan,
clocking and budgets); [doc/design_review.rst](doc/design_review.rst) keeps
the review findings and the tests that cover them.

## Status

**Release 1.4 is signed off by the whole sign-off at both levels (run
r21), and the top misses one release bar.** The layouts of commit
`1f544ea` (a clean clone rebuilt byte-identical final DEFs) gave `SIGNOFF
PASS` for the partition (28 checks) and the top (29 checks), in both modes
and at SS, TT and FF, with the figures recorded in
[runs/signoff.csv](runs/signoff.csv); every own check passed, the power
ratios among them, and the hand-off views were built and checked. `signoff
run --release` gave `SIGNOFF PASS` for the partition (29 checks) and
`SIGNOFF FAIL` for the top on mutants alone: at a release only the design's
own bench counts, and it catches 25 of 30 (83.3%, against 85%). A sixth,
a mutant of the new aging flag, is caught by the counter 7 port bench, a
further bench of the top, which counts for the whole sign-off but not at a
release. The locked testbench and its twelve runs are the design's own
bench, so this bar stays open.

Release 1.4 mends the sweep of release 1.3, which could let an expired flow
read as live again before it was removed: at SWEEP_INTERVAL 1 and
TICK_PRESCALE 8 the partition took the next tick between two full reads of
a set whose ways the first read had found due in the last tick of their
range, and lookups then hit the flow. A set found 112 or more ticks after a
way's expiry now blocks the sweep until its reads are done, a way in the last
tick also holds the partition's tick, and four reads a pass are promoted two
cycles early to cover the blocked flag's latency (interface, sections 9.1
and 9.2; plan, section 5.5). The sweep bench's new case (`make bench-sweep`,
case due3) fails on release 1.3's RTL in 5 of 24 phases and passes on
release 1.4's with every seed tried. Counter 7, which ECO 1 added to release
1.3's routed top, is now in the RTL, and both levels are laid out again. The
partition's bank and event root gates are placed at the centre of their
sinks like the other five; the bank gate's enable register alone stays where
placement puts it, because beside the gate it cost 0.51 mW at idle (run r21,
section 2). The partitions' clock tap stands beside the monitor keep-out,
and the lead target follows the new partition's insertion, which brought the
top to partition skew from 58.2 ps to 41.0 ps at SS.

ECO 1's patch, patch finder, stages and configuration stay in [eco/](eco),
`tools/eco.mk`, `designs/fvt_top_eco1.json` and `signoff/fvt_top_eco1*.toml`
for the record; they are outside the build and CI and run at commit
`19cd5d1` (release 1.3, runs r19 and r20). The locked testbench's example of
an unmapped address is 0x140, unmapped in releases 1.2 to 1.4 alike.

The figures below come from run r21 on the layouts built from commit
`1f544ea`; later commits change benches, documents and records, and a
simplification of the clock tree stage after which a clean clone rebuilt
both levels to the same final DEFs. The
partition's picture is [doc/images/fvt_part.png](doc/images/fvt_part.png).
Slacks are at SS with 5% OCV and extracted parasitics (setup) and at FF
(hold). Release 1.3's figure (run r20) follows where it moved.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 941 ps, slack >= 0 | partition +17.5 ps (+51.2); top +39.2 ps (+31.8); flat across both levels +22.4 ps (+15.7) | r21 |
| Hold | slack >= 0 at FF | partition +16.2 ps, top +14.5 ps (+13.3), in both modes; flat +15.1 ps at FF (+15.4) and +27.4 ps at SS, in both modes | r21 |
| Descriptor rate | >= 1000 per 1000 cycles | 1000 | r21, bench workload |
| Update rate | >= 500 per 1000 cycles | 500 | r21, bench workload |
| Descriptor-to-verdict latency | <= 9 cycles | 8 | r21, bench latency |
| Cells | about 96,000, partition about 21,000 | 97,728 in all (97,488); partition 21,147 (20,910); top 13,880 synthesized | r21 |
| SLVT share of cells | <= 28% | 2.8% (partition 3.0%, top 1.9%), routed netlists | r21, own check |
| Flops behind clock gates | >= 90% | 98.9% (partition 99.2%, top 97.9%), routed netlists | r21, own check |
| Partition utilization | 53% at the start | 53.3% at the floorplan, 57.7% routed | r21, own check |
| Floorplan and scan targets | requirements' list | met at both levels (chains 8 and 4, channel 9.1 um, keep-out 40 x 40 um on M1 to M7, pin sides, layers) | r21, own check |
| Outlines | top at most 92,600 um2, partition at most 17,700 um2 | top 335.880 x 275.400 um (92,501 um2, 1.22); partition 132.948 x 133.128 um (17,699 um2) | r21 |
| Static IR drop | 3% per rail: partition <= 0.6%, top <= 1.8% | partition 0.40% (0.32%), top 1.19% (1.03%) | r21 |
| Partition clock | port budgets of 50 ps | insertion 284 to 315 ps at SS, port register skew 30.9 ps (24.6); top to partition 41.0 ps flat at SS (49.6), 35.5 ps at FF (36.2) | r21, own check |
| Idle and quarter-load power | <= 15% and <= 40% of full load | idle 14.2%, quarter 38.5% (2.240, 6.096 and 15.815 mW, standard cells, TT; 2.199, 5.983 and 15.596) | r21, own check |
| DRC, LVS | clean | LVS clean at both levels; DRC clean on every window drawn: partition 87 of 196 over five draws, top 357 of 952 over three | r21 |
| Mutants caught | 85% of 30, 70% of 20 | partition 27 of 30, 14 of 20 by its own bench; top 26 of 30, 18 of 20 with the further benches; 25 of 30 by the design's own bench alone, which binds at a release (85%) | r21 |
| RTL coverage | 90% lines and branches | partition 100% and 100%, top 99.7% and 99.8% | r21 |

Power at each load, from the power check's runs on the final netlists of
run r21 (standard cells at TT; memories at the specification's figure of
4 mW a table SRAM and 1.5 mW a queue regfile at one access a cycle, scaled
by the enable duty of each run, so estimates).

| Load | Top cells, mW | Partition cells, mW (four) | Standard cells, mW | Share of full load | SRAMs, mW (16) | Regfiles, mW (2) |
|---|---|---|---|---|---|---|
| Full (workload) | 5.00 | 10.81 | 15.82 | 100% | 19.40 | 1.50 |
| Quarter | 2.24 | 3.85 | 6.10 | 38.5% | 6.22 | 0.38 |
| Quarter, updates at the full rate | 3.28 | 6.93 | 10.21 | 64.6% (not judged) | 12.37 | 1.50 |
| Idle | 0.74 | 1.50 | 2.24 | 14.2% | 2.01 | 0.00 |

The sign-off's own power figure (44.05 mW for the top with its partitions
at TT) takes each SRAM at the plan's enable duty of 0.41; the bench's
workload gives 0.30.

The project's own checks, run on the layouts of run r21, give these results.

| Check | Result |
|---|---|
| Scan shift through every chain | pass: 36 chains of the top and its partitions, lengths 109 to 1,885 |
| Four-state reset | pass on the RTL and the routed netlist |
| Flat timing, both modes, SS and FF | pass: +22.4 ps setup, hold +15.1 ps at FF and +27.4 ps at SS in both modes |
| Port clock of the partition | pass: port register skew 30.9 ps (SS); top to partition 41.0 ps (SS) and 35.5 ps (FF) |
| SLVT and gating shares, utilization | pass |
| Power ratios | pass: idle 14.2%, quarter 38.5% |
| Floorplan and scan targets (`make check-floorplan`) | pass at both levels, against the requirements' and the plan's figures typed into the check; its bad case fails with the committed settings and with settings edited to match it |
| Hand-off views against one another | pass |
| Counter 7 benches | pass: `make bench-hold` (its cases at the ports) and `make bench-counter` (exact count, wrap, clear and reads in held cycles), each failing its bad case |
| Sweep bound bench (`make bench-sweep`) | pass at SWEEP_INTERVAL 1 and 2 and in case due3, which fails on release 1.3's RTL |
| Sweep look bench (`make bench-look`) | pass in nine cases, each of its six bad cases failing with its words |
| Placed netlists against the RTL | pass at both levels (CI, `make eq-placed`) |

Closed in release 1.4 (run r21): the sweep's expiry bound at the smallest
legal prescale with the blocked flag's latency, counter 7 in the RTL, the
seven root gates placed by the clock tree stage, the RTL and bench at both
levels (throughput, latency, every review finding with a named test or a
stated reason), equivalence, crossings, setup and hold in both modes at SS,
TT and FF, flat timing, the port clock, electrical rules, placement,
routing, the grid and the drop limit at both levels, the outlines, the
floorplan and scan targets, the idle and quarter-load power ratios,
coverage, mutants in the whole sign-off, gate-level simulation, scan shift,
the hand-off views, LVS at both levels, DRC on the windows drawn, and the
partition's release bars.

Open: the top's release bar on mutants (above); one finding of the sweep
mend's review (design review, DR-58); three findings of the clock plan's
review with the checks that stand for them (DR-30, DR-31 and DR-33).
[signoff/pending](signoff/pending) holds no row: a row for the top's
mutants was tried, and the whole sign-off then fails it, since nothing fails
under it there ("nothing fails under the pending row fvt_top:mutants: remove
the row"), so the release bar's miss stands in this README and run r21
instead.

CI (`.ci/run`) passed on a clean clone of commit `f13ada8` with an empty
HOME in 757 s, against the aim of 20 minutes (729 s on `74216c2`). The
later commit `a8cb027` changes the clock tree stage only, which CI does not
run, and rebuilds the same final DEFs.

Known weaknesses:

- The DRC deck ran on the windows that the command drew, a fifth of each
  level's windows a seed, all clean: partition 87 of its 196 windows over the default draw and seeds 2 to 5, top 357 of its 952 over the default draw and seeds 2 and 3 (run r21). Release 1.2's top had 693 of 952 over eleven seeds. The windows never drawn
  of the partition lie mostly over the four table SRAMs, which are empty
  cells in the GDS (run r19, section 6). The 90% aim was not reached at
  either level, and the other windows were not checked.
- The bound of 128 ticks holds while SWEEP_INTERVAL and TICK_PRESCALE keep
  their values or are raised. Lowering both within one pass can make that
  pass one tick longer, so an entry can read as live for up to a tick before
  its next read (design review, DR-58). This is stated in the specification
  and left open, since the fix changes the tick's register behaviour.
- The sweep's late flag and last-tick hold belong to the partition, not to
  the set: with due ways in a run of sets they stay up to the run's end
  (DR-59). The sweep bench's case due3 reports flows up to 114 ticks after
  their expiry, so the last-tick hold itself is reached there only through
  the look bench's cases, which reach inside a partition.
- The partition's setup slack is +17.5 ps (release 1.3: +51.2 ps), on the
  path from an SRAM's read data into the lanes; the new tree clocks the
  SRAMs from the bank gate at the top of the eastern pin channel.
- The bank gate's enable register stays by the logic that sets it, 155 um
  from the gate (DR-63); the enable path meets timing with margin, but the
  gate's own placement rule does not hold for that register.
- The partition's free-running clock tree is the largest consumer at idle,
  and the tree builder's result moves with small changes of the netlist
  (two layouts of one flow differed by 0.12 mW at idle in run r18).
- The top-to-partition port register skew is set by a chain of 24 ps
  stages, so the stage count nearest the lead target can leave the skew up
  to about 12 ps from the target's (41.0 ps at SS, 35.5 ps at FF, run r21).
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
- Mutants that survive within the bars have no test. In the partition
  (run r21, 27 of 30 and 14 of 20): an admission case and two window
  reference terms change only when an entry retires or the readies fall at
  the window threshold, which the specification leaves free; and a stuck
  bit of the look's age (bit 3) makes a way found 119 ticks after its expiry
  count as one in the last tick, which only lengthens a hold that the tick
  and the lookups never notice at the ports (reasoned, not proved). At the
  top: the lost enable term of a dead update's base changes only counters
  that the new verdict does not use; the fabric reset's hold count runs the
  same eight steps with the stuck bit; a stuck bit in the hold path of the
  look's set register is never read, since every use of that register
  follows a load; a stuck reset value of a configuration register is loaded
  over before use; the order queue term of the verdict return holds since
  no response comes with the queue empty; and an entry gate held open costs
  power only. The aging flag's count bit inverted in one partition (top
  draw, survivor 8) is caught only by the counter 7 port bench's aging
  case, a further bench, which the release bar does not count, so the top
  catches 25 of 30 by its own bench (83.3%, against 85%).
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
| `tb/` | self-checking testbench (`fvt_tb`, twelve runs), reference model, partition checks and forced faults, the sweep bound bench of the top and the sweep look bench of one partition, counter 7's port and register benches, the lockstep bench of a gated and an ungated partition, scan shift and reset benches; macro and cell simulation models |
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
| `make bench-hold`, `make bench-counter` | the two counter 7 benches, each with its bad case |
| `make ci` | the test command: lock, design, bench, mutants and coverage by the sign-off command at both levels, placement of both levels, equivalence of both placed netlists, the early constraint check of both levels, the floorplan check, the undriven check on both netlists, the sweep bound, sweep look and counter 7 benches, the bad cases of the forced faults, the lockstep bench and the view checks |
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
