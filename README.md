# Rigel-FVT

Rigel-FVT is the per-flow verdict table of a firewall ASIC. It caches one
verdict per flow (allow, drop, bypass, trusted, or inspect the next N bytes)
and enforces it on every packet descriptor of one 400G pipeline, at one
descriptor per cycle and one verdict update every second cycle. It is built in
ASAP7 at 941 ps (1.0625 GHz, SS, 0.63 V, 100 C) as a top level, `fvt_top`,
with four copies of one hardened partition, `fvt_part`, each a 4-way table of
2,048 entries in four 256x128 SRAMs, and two 64x64 queue memories at the top.

![Top level of release 1.2, routed (run r18)](doc/images/fvt_top.png)

The specification is [doc/interface.rst](doc/interface.rst) (ports, formats,
registers, rules) and [doc/plan.rst](doc/plan.rst) (design, floorplan,
clocking and budgets); [doc/design_review.rst](doc/design_review.rst) keeps
the review findings and the tests that cover them.

## Status

**Release 1.2 is commit `590fc46`, and the design is signed off.** It was
built from a clean checkout of that commit with an empty build folder by
`make signoff THREADS=8` (run r18): both levels were synthesized and laid
out to GDS with the ECO stage, and the whole sign-off ended `SIGNOFF PASS`
at both levels (28 and 29 checks), in both modes and at SS, TT and FF, with
its figures recorded in [runs/signoff.csv](runs/signoff.csv). Every own
check of that run passed, the power ratios among them, and the hand-off
views were built and checked. The command's release bars (`signoff run
--release`, once at each level, each into its own folder) then gave
`SIGNOFF PASS` at both levels, with 29 and 30 checks passed and only those
that the configurations do not use left as not applicable.

Release 1.2 meets the idle and quarter-load power ratios for the first
time: 14.1% and 38.3% of full load (2.19, 5.97 and 15.57 mW, standard cells
at TT), against 15% and 40%, and 13.4% and 36.4% of release 1.1's full
load (16.39 mW). A sweep read now looks at the valid and expiry fields of
its set in the sweep group alone, and only a set with an expired way is
read again in full through the update lane and the window (plan, section
1.5), so those groups stay closed at idle. The review of that change and
the benches written for it are in the design review, section 9.

The RTL was frozen at commit `4aedd4a` and changed after it only for the
power ratios and the findings of the reviews of the clock gating changes
and of the sweep look (design review, sections 7 and 9), each change citing
the power check's report or the review in its commit.

The figures below come from run r18 on the layouts of release 1.2. Later
commits change documents and records, and add an order round to the sweep
bound bench. Both pictures are release 1.2's routed layouts (run r18); the
partition's is [doc/images/fvt_part.png](doc/images/fvt_part.png). Slacks
are at SS with 5% OCV and extracted parasitics (setup) and at FF (hold).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 941 ps, slack >= 0 | partition +51.2 ps, top +58.0 ps; flat across both levels +44.4 ps | r18 |
| Hold | slack >= 0 at FF | partition +16.2 ps, top +13.3 ps, in both modes; flat +15.5 ps at FF and +28.3 ps at SS, in both modes | r18 |
| Descriptor rate | >= 1000 per 1000 cycles | 1000 | r18, bench workload |
| Update rate | >= 500 per 1000 cycles | 500 | r18, bench workload |
| Descriptor-to-verdict latency | <= 9 cycles | 8 | r18, bench latency |
| Cells | about 96,000, partition about 21,000 | 97,171 in all; partition 20,910, top 13,531 of its own | r18 |
| SLVT share of cells | <= 28% | 2.2% (partition 2.2%, top 2.0%), routed netlists | r18, own check |
| Flops behind clock gates | >= 90% | 98.9% (partition 99.3%, top 97.9%), routed netlists | r18, own check |
| Partition utilization | 53% at the start | 53.3% at the floorplan, 57.8% routed | r18, own check |
| Outlines | top at most 92,600 um2, partition at most 17,700 um2 | top 336.204 x 275.400 um (92,591 um2, 1.22), channel 9.7 um; partition 133.110 x 132.840 um (17,682 um2) | r18 |
| Static IR drop | 3% per rail: partition <= 0.6%, top <= 1.8% | partition 0.32%, top 1.03% (VSS; VDD 0.96%) | r18 |
| Partition clock | port budgets of 50 ps | insertion 308 to 333 ps at SS, port register skew 24.6 ps; top to partition 47.2 ps flat at SS, 34.1 ps at FF | r18, own check |
| Idle and quarter-load power | <= 15% and <= 40% of full load | idle 14.1%, quarter 38.3% (2.19, 5.97 and 15.57 mW, standard cells, TT); 13.4% and 36.4% of release 1.1's full load | r18, own check |
| DRC, LVS | clean | LVS clean at both levels; DRC clean on every window drawn: partition 97 of 196 windows over eleven seeds (r18), top 693 of 952 over eleven seeds (second build of the release layouts) | r18 |
| Mutants caught | 85% of 30, 70% of 20 | partition 26 of 30, 14 of 20; top 26 of 30, 18 of 20 | r18 |
| RTL coverage | 90% lines and branches | partition 100% and 100%, top 99.7% and 99.8% | r18 |

Power at each load, from the power check's runs on the final netlists of
run r18 (standard cells at TT; memories at the specification's figure of
4 mW a table SRAM and 1.5 mW a queue regfile at one access a cycle, scaled
by the enable duty of each run, so estimates):

| Load | Top cells, mW | Partition cells, mW (four) | Standard cells, mW | Share of full load | SRAMs, mW (16) | Regfiles, mW (2) |
|---|---|---|---|---|---|---|
| Full (workload) | 4.81 | 10.76 | 15.57 | 100% | 19.39 | 1.50 |
| Quarter | 2.13 | 3.84 | 5.97 | 38.3% | 6.22 | 0.38 |
| Quarter, updates at the full rate | 3.09 | 6.89 | 9.98 | 64.1% (not judged) | 12.37 | 1.50 |
| Idle | 0.70 | 1.50 | 2.19 | 14.1% | 2.01 | 0.00 |

The sign-off's own power figure (43.80 mW for the top with its partitions
at TT) takes each SRAM at the plan's enable duty of 0.41; the bench's
workload gives 0.30.

The project's own checks, run by `make signoff` on the same layouts, give
these results.

| Check | Result |
|---|---|
| Scan shift through every chain | pass: 36 chains of the top and its partitions, lengths 109 to 1,864 |
| Four-state reset | pass on the RTL and the routed netlist |
| Flat timing, both modes, SS and FF | pass: +44.4 ps setup, hold +15.5 ps at FF and +28.3 ps at SS in both modes |
| Port clock of the partition | pass: port register skew 24.6 ps (SS), top to partition 47.2 ps (SS) and 34.1 ps (FF) |
| SLVT and gating shares, utilization | pass |
| Power ratios | pass: idle 14.1%, quarter 38.3% |
| Hand-off views against one another | pass: 26 and 30 ports, 8 and 36 chains, one SPEF a level |
| Hand-off views timed alone in OpenSTA | pass: every port but the held scan_en and test_mode, and every endpoint constrained, in both modes at both levels |
| Placed netlists against the RTL | pass at both levels (CI, `make eq-placed`) |
| Sweep bound bench (`make bench-sweep`) | pass: every expiry event within 128 ticks at SWEEP_INTERVAL 1 and 2 with TICK_PRESCALE 8 x SWEEP_INTERVAL (worst 83 and 88 ticks) |
| Sweep look bench (`make bench-look`) | pass: the seven cases of the review's findings (design review, section 9) |

Closed: the RTL and bench at both levels (throughput, latency, every review
finding with a named test or a stated reason), equivalence, crossings, setup
and hold in both modes at SS, TT and FF, flat timing, clocks and the port
budgets, electrical rules, placement, routing, the grid and the drop limit at
both levels, the outlines within their goals, the idle and quarter-load
power ratios, coverage, mutants, gate-level simulation, scan shift, the
hand-off views, LVS at both levels, and DRC on the windows drawn. The
findings DR-29 (the chain's stopping rule) and DR-34 (flat hold at SS) of
the clock plan's review are closed.

Open: nothing in [signoff/pending](signoff/pending). Three findings of the
clock plan's review stay open with the checks that stand for them
(design review, DR-30, DR-31 and DR-33).

CI (`.ci/run`) passed on a clean clone of commit `cff8dd4` (release 1.2
with its records) with an empty HOME in 870 s, while two DRC seeds of the
top ran beside it on the same machine, against the aim of 20 minutes.

Known weaknesses:

- The DRC deck ran on the windows that the command drew, a fifth of each
  level's windows a seed, all clean. Partition: 97 of its 196 windows over
  eleven seeds (the default and 2 to 11, run r18; a second build with
  byte-identical DEFs drew 92 over the default and 2 to 8). Top: 693 of its
  952 over eleven seeds (default, 2 to 9, 11 and 13) on that second build,
  counted by `scripts/drc_windows.py`; the last seeds still added 32 windows
  each. The 90% aim was not reached at either level; the partition's seeds
  had stopped adding windows (1 and 0 for the last). The other windows
  were not checked.
- The partition's free-running clock tree took 0.24 mW more than release
  1.1's at every load (run r18): the tree builder's result moves with small
  changes of the netlist, and two layouts of one flow differed by 0.12 mW at
  idle. It is the largest consumer at idle.
- The top-to-partition port register skew at SS is 47.2 ps against 50 ps.
  The chain's stage is 24 ps, so the stage count nearest the target can
  leave the skew up to about 12 ps from the target's.
- A sweep read that finds an expired way takes two reads, so a pass over
  sets that all hold one is blocked for about half its cycles at
  SWEEP_INTERVAL 1 (design review, DR-43). The locked bench's tick model
  allows 24 blocked cycles with no event at the port, and none of its runs
  reaches that case; the bound itself holds in tick time.
- The partitions see the tick up to 7 cycles late (interface, section 9.1),
  with 4 measured at a partition's port by `make bench-look`; the top's
  broadcast was not measured with the hold.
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
  (run r18): an admission case and two window reference terms change only
  when an entry retires or the readies fall at the window threshold, which
  the specification leaves free; the re-read flag in the sweep's blocked
  status is 1 only while the pointer is back on sets already read, which
  blocks the sweep anyway, so it changes nothing at the ports (reasoned and
  seen in simulation, not proved); the lost reset of upd_ready changes nothing at the ports; the
  keyed flag kept on retire is caught by the partition checks of `make
  bench` but not at the ports; and an entry's gate or the update lane's
  gate held open costs power only. The second waiting set's register of
  the sweep look survived in release 1.2's draw and is caught by the order
  round added after it (27 of 30). At the top: the lost enable term of a
  dead update's base changes only counters that the new verdict does not
  use; the fabric reset's hold count runs the same eight steps with the
  stuck bit; a stuck bit in the hold path of the look's set register is
  never read, since every use of that register follows a load; a stuck
  reset value of a configuration register is loaded over before use; the
  order queue term of the verdict return holds since no response comes
  with the queue empty; and an entry gate held open costs power only.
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
| `tb/` | self-checking testbench (`fvt_tb`, twelve runs), reference model, partition checks and forced faults, the sweep bound bench of the top and the sweep look bench of one partition, the lockstep bench of a gated and an ungated partition, scan shift and reset benches; macro and cell simulation models |
| `designs/` | design descriptions of both levels for the sign-off command |
| `constraints/` | SDC of each level in the functional and scan shift modes |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, routed timing repair and GDS scripts, one per stage, and `flow.mk` |
| `signoff/` | sign-off configurations, the locked limits, and the pending list |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see [tools/README.rst](tools/README.rst) |
| `scripts/` | the project's own checks (floorplan and scan targets, scan chains, flat timing, port clock, shares, power, undriven signals, hand-off views) and generators (bump feed points, memory views, power consumers, memory power, datasheet tables) |
| `model/` | protocol models of the window's ordering rules |
| `runs/` | the table of runs, a record of each run that decided something, and the sign-off's recorded figures |
| `tests/cases/` | inputs that the project's own checks must reject |

## Building

The tools that the project needs are the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD and KLayout for pictures and the GDS merge, OpenSTA for the views'
timing sessions, Verilator, Python 3, and the machine's `signoff` command, which is the project's sign-off. The ASAP7
platform is read from `$FLOW_HOME/platforms/asap7`.

| Command | Result |
|---|---|
| `make bench` | every run of the testbench in the simulator, with the partition checks bound in, then the gated partition against an ungated copy in two states (`make bench-lockstep`) |
| `make bench-faults` | each forced fault of `tests/cases/bench_faults/`, which must fail its run with its check's message |
| `make bench-verilator` | every run and every forced fault in Verilator, the sign-off's simulator |
| `make bench-sweep` | the sweep bound bench at SWEEP_INTERVAL 1 and 2, and its bad case |
| `make bench-look` | the sweep look bench of one partition, every case and its bad case |
| `make ci` | the test command: lock, design, bench, mutants and coverage by the sign-off command at both levels, placement of both levels, equivalence of both placed netlists, the early constraint check of both levels, the floorplan check, the undriven check on both netlists, the sweep bound and sweep look benches, and the bad cases of the forced faults, the lockstep bench and the view checks |
| `make synth` | netlists of both levels in `build/synth/`; an undriven net or an open or constant clock gate enable fails the build |
| `make place` | both levels through scan stitching in `build/pnr/` |
| `make layout` | both levels to GDS, with the netlists, parasitics and the partition's LEF and Liberty views |
| `make checks` | the project's own checks on the final layouts, each first seen to fail its bad case |
| `make views` | hand-off views of both levels in `build/views/`, from the final layouts; `make check-views` holds them to one another and times each level and mode from them alone in OpenSTA, and [doc/integration.rst](doc/integration.rst) describes them |
| `make signoff` | every level rebuilt to GDS, the whole sign-off of the partition and then the top with `--record`, the project's own checks, and the hand-off views with their checks |
| `make drc-seeds DRC_LEVEL=fvt_top DRC_SEEDS="2 3"` | after `make signoff`: the sign-off's drc check alone with each further seed, each into its own folder under `build/drc/`, and the count of distinct windows drawn with the default draw (`scripts/drc_windows.py`) |
| `make model` | the protocol models (outside CI) |

A whole sign-off of the top must start after the partition's has ended,
since the top takes each partition's power from that run's report.
`build/` holds every result and is never committed; it may be a link to a
cache folder. Rules read committed files through stamps of their content in
`build/stamps/`, so a fresh checkout redoes no step whose inputs are
unchanged, and a changed file redoes the steps that read it and those after
them. `make -n` works on a copy of the stamps in `build/stamps.dry/`.
