# Rigel-FVT

Rigel-FVT is the per-flow verdict table of a firewall ASIC. It caches one
verdict per flow (allow, drop, bypass, trusted, or inspect the next N bytes)
and enforces it on every packet descriptor of one 400G pipeline, at one
descriptor per cycle and one verdict update every second cycle. It is built in
ASAP7 at 941 ps (1.0625 GHz, SS, 0.63 V, 100 C) as a top level, `fvt_top`,
with four copies of one hardened partition, `fvt_part`, each a 4-way table of
2,048 entries in four 256x128 SRAMs, and two 64x64 queue memories at the top.

![Top level of release 1.3, ECO 1 routed (run r20)](doc/images/fvt_top_eco1.png)

The specification is [doc/interface.rst](doc/interface.rst) (ports, formats,
registers, rules) and [doc/plan.rst](doc/plan.rst) (design, floorplan,
clocking and budgets); [doc/design_review.rst](doc/design_review.rst) keeps
the review findings and the tests that cover them.

## Status

**Release 1.3 is commit `5a7bad3`, and the design is signed off.** It is
release 1.2 (commit `590fc46`) with ECO 1, made on release 1.2's routed
top. A clean checkout of that commit with an empty build folder was built
by `make signoff THREADS=12` (run r20): release 1.2's levels were rebuilt
with byte-identical DEFs, ECO 1 was made on the routed top and taken to
GDS, and the sign-off command ended `SIGNOFF PASS` for the partition (28
checks) and for the ECO'd top (30 checks, its frozen table and ECO
targets included), in both modes and at SS, TT and FF, with its figures
recorded in [runs/signoff.csv](runs/signoff.csv). Every own check of that
run passed on the ECO'd top, the power ratios among them, and its hand-off
views were built and checked. `signoff run --release` then gave `SIGNOFF
PASS` at both levels, each into its own folder.

The first clean build of release 1.3 (commit `0ffeb37`, run r19) passed the
sign-off command but missed the port clock check by 0.5 ps (50.5 ps): the
ECO's wires loaded the partitions' clock branch. The ECO now keeps its
wires three spacings clear of that branch (runs r19 and r20).

ECO 1 adds counter 7, which counts the core cycles in which tick time holds
(interface, section 11.5), so that software can tell how far expiry time
has fallen behind. It reads at 0x138 and 0x13C, which were unmapped, so the
unmapped address example is now 0x140. The frozen design's RTL, bench,
constraints and flow scripts are unchanged; the RTL and bench changes are
patches in [eco/](eco) that make applies to a copy, and the ECO is a
scripted stage on release 1.2's routed top (plan, section 8; runs r19
and r20). It added 751 cells (target at most 1,520) and swept 310 cells of the replaced
cones (at most 489), with no start cell moved or resized. Its sign-off
configuration, [signoff/fvt_top_eco1.toml](signoff/fvt_top_eco1.toml), has
the top's own limits and a frozen table against release 1.2's routed top.
The partition is release 1.2's. The review of the ECO and the two new
benches are in the design review, section 10.

The RTL of release 1.2 was frozen at commit `4aedd4a` and changed after it
only for the power ratios and the findings of the reviews (design review,
sections 7 and 9); release 1.3 changes it only through ECO 1's patch.

The figures below come from run r20 on release 1.3's layouts. Later
commits change documents and records only. The partition's picture is
[doc/images/fvt_part.png](doc/images/fvt_part.png), release 1.2's.
Slacks are at SS with 5% OCV and extracted parasitics (setup) and at FF
(hold).

Release 1.2's figure (run r18) follows each of release 1.3's where it moved.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 941 ps, slack >= 0 | partition +51.2 ps; top +31.8 ps (+58.0), counter 7's increment; flat across both levels +15.7 ps (+44.4) | r20 |
| Hold | slack >= 0 at FF | partition +16.2 ps, top +13.3 ps, in both modes; flat +15.4 ps at FF (+15.5) and +28.3 ps at SS, in both modes | r20 |
| Descriptor rate | >= 1000 per 1000 cycles | 1000 | r20, bench workload |
| Update rate | >= 500 per 1000 cycles | 500 | r20, bench workload |
| Descriptor-to-verdict latency | <= 9 cycles | 8 | r20, bench latency |
| Cells | about 96,000, partition about 21,000 | 97,488 in all (97,171); partition 20,910; top 13,848 synthesized logic cells with counter 7 | r20 |
| SLVT share of cells | <= 28% | 2.2% (partition 2.2%, top 2.2%), routed netlists | r20, own check |
| Flops behind clock gates | >= 90% | 98.9% (partition 99.3%, top 97.9%), routed netlists | r20, own check |
| Partition utilization | 53% at the start | 53.3% at the floorplan, 57.8% routed | r20, own check |
| Outlines | top at most 92,600 um2, partition at most 17,700 um2 | top 336.204 x 275.400 um (92,591 um2, 1.22), channel 9.7 um; partition 133.110 x 132.840 um (17,682 um2), unchanged | r20 |
| Static IR drop | 3% per rail: partition <= 0.6%, top <= 1.8% | partition 0.32%, top 1.03% | r20 |
| Partition clock | port budgets of 50 ps | insertion 308 to 333 ps at SS, port register skew 24.6 ps; top to partition 49.6 ps flat at SS (47.2), 36.2 ps at FF (34.1) | r20, own check |
| Idle and quarter-load power | <= 15% and <= 40% of full load | idle 14.1%, quarter 38.4% (2.199, 5.983 and 15.596 mW, standard cells, TT; 2.194, 5.969 and 15.566) | r20, own check |
| DRC, LVS | clean | LVS clean at both levels; DRC clean on every window drawn: partition 99 of 196 over eleven seeds (r19), top 191 of 952 in the default draw | r20 |
| Mutants caught | 85% of 30, 70% of 20 | partition 26 of 30, 14 of 20 by its own bench; top 26 of 30, 18 of 20 | r20 |
| RTL coverage | 90% lines and branches | partition 100% and 100%, top 99.7% and 99.8% | r20 |
| ECO 1 targets | cells added <= 1,520, removed <= 489, none moved or resized | 751 added, 310 removed, 0 moved, 0 resized; 1,856 nets rerouted | r20, frozen |

Power at each load, from the power check's runs on the final netlists of
run r20 (standard cells at TT; memories at the specification's figure of
4 mW a table SRAM and 1.5 mW a queue regfile at one access a cycle, scaled
by the enable duty of each run, so estimates). Against release 1.2 the
cells took 5, 14 and 30 uW more at idle, quarter and full load.

| Load | Top cells, mW | Partition cells, mW (four) | Standard cells, mW | Share of full load | SRAMs, mW (16) | Regfiles, mW (2) |
|---|---|---|---|---|---|---|
| Full (workload) | 4.84 | 10.76 | 15.60 | 100% | 19.40 | 1.50 |
| Quarter | 2.14 | 3.84 | 5.98 | 38.4% | 6.22 | 0.38 |
| Quarter, updates at the full rate | 3.12 | 6.89 | 10.01 | 64.2% (not judged) | 12.37 | 1.50 |
| Idle | 0.70 | 1.50 | 2.20 | 14.1% | 2.01 | 0.00 |

The sign-off's own power figure (43.82 mW for the top with its partitions
at TT) takes each SRAM at the plan's enable duty of 0.41; the bench's
workload gives 0.30.

The project's own checks, run by `make signoff` and `make eco-checks` on
the ECO'd top (run r20), give these results.

| Check | Result |
|---|---|
| Scan shift through every chain | pass: 36 chains of the top and its partitions, lengths 109 to 1,928 |
| Four-state reset | pass on the RTL and the routed netlist |
| Flat timing, both modes, SS and FF | pass: +15.7 ps setup (+44.4 in release 1.2), hold +15.4 ps at FF and +28.3 ps at SS in both modes |
| Port clock of the partition | pass: port register skew 24.6 ps (SS); top to partition 49.6 ps (SS) and 36.2 ps (FF) |
| SLVT and gating shares, utilization | pass |
| Power ratios | pass: idle 14.1%, quarter 38.4% |
| Hand-off views against one another | pass, with the ECO'd top's views |
| ECO start | the ECO stops unless release 1.2's routed top has its recorded checksum; `make eco-start-bad` shows the stop on a changed DEF |
| Counter 7 benches | pass: `make bench-hold` (six cases at the ports) and `make bench-counter` (exact count, wrap, clear and reads in held cycles), each failing its bad case |
| Placed netlists against the RTL | pass at both levels (CI, `make eq-placed`, release 1.2's layouts) |
| Sweep bound bench (`make bench-sweep`) | pass |
| Sweep look bench (`make bench-look`) | pass |

Closed in release 1.3 (run r20): the RTL and bench at both levels with
counter 7 (throughput, latency, every review finding with a named test or a
stated reason), equivalence of the ECO'd top with the patched RTL's
netlist, crossings, setup and hold in both modes at SS, TT and FF, flat
timing, electrical rules, placement, routing, the grid and the drop limit
at both levels, the outlines, the idle and quarter-load power ratios,
coverage, mutants, gate-level simulation, scan shift, the hand-off views,
LVS at both levels, DRC on the windows drawn, the frozen table and ECO 1's
targets, and the release bars of the sign-off command at both levels.

Open: nothing in [signoff/pending](signoff/pending). Three findings of the
clock plan's review stay open with the checks that stand for them (design
review, DR-30, DR-31 and DR-33).

CI (`.ci/run`) passed on a clean clone of commit `0ffeb37` with an empty
HOME in 878 s against the aim of 20 minutes, with the clean `make signoff`
of run r19 and a DRC seed of the top running beside it on the same machine.
Later commits change documents and records, a make rule outside CI's
targets (`c71ed02`) and the ECO's routing (`5a7bad3`), which CI does not
run; CI was not run again on `5a7bad3`.

Known weaknesses:

- The DRC deck ran on the windows that the command drew, a fifth of each
  level's windows a seed, all clean. Partition: 99 of its 196 windows over
  eleven seeds (the default and 2 to 11, run r19); the last three added 5,
  1 and 1. The windows never drawn lie over the four table SRAMs, which are
  empty cells in the GDS (run r19, section 6). ECO'd top: 191 of its 952
  windows in the default draw of run r20; on run r19's layout, which differs
  only in the routing near the partitions' clock branch, the default draw
  and seed 6 drew 288. Release 1.2's top had 693 of 952 over eleven seeds.
  The 90% aim was not reached at either level, and the other windows were
  not checked.
- The partition's free-running clock tree took 0.24 mW more than release
  1.1's at every load (run r18): the tree builder's result moves with small
  changes of the netlist, and two layouts of one flow differed by 0.12 mW at
  idle. It is the largest consumer at idle.
- The top-to-partition port register skew at SS was 47.2 ps in release 1.2
  and is 49.6 ps after ECO 1, 0.4 ps inside the 50 ps budget. The chain's
  stage is 24 ps, so the stage count nearest the target can leave the skew
  up to about 12 ps from the target's.
- A sweep read that finds an expired way takes two reads, so a pass over
  sets that all hold one is blocked for about half its cycles at
  SWEEP_INTERVAL 1 (design review, DR-43). The locked bench's tick model
  allows 24 blocked cycles with no event at the port, and none of its runs
  reaches that case; the counter 7 port bench does (`make bench-hold`, case
  dr43, 638 held cycles of about 1,170), and the bound holds in tick time.
- ECO 1's router moves start nets beside the ones it routes, clock nets
  among them (21 in run r19, most with small jogs). The partitions' clock
  branch is kept clear by a spacing rule while the ECO routes, which brought
  its load back from 21.2 to 20.9 fF (release 1.2: 19.5 fF) and the skew
  from 50.5 to 49.6 ps (runs r19 and r20). The frozen table's clock tree
  comparison covers the tree's cells, places and sinks, not its wires, and
  no bound holds the routes of other start nets.
- Counter 7's increment is the top's worst setup path at +31.8 ps (release
  1.2's worst was +58.0 ps); the copied carry chain is placed in the free
  sites beside the counters rather than by a whole placement.
- Counter 7 is checked exactly only by `make bench-counter`, which reaches
  inside the design and so is a make target in CI, not one of the sign-off's
  benches. The port bench bounds the count within about 100 cycles, cannot
  reach a nonzero high word, and so cannot tell the CNT_CLEAR cycle rule
  apart at the ports (DR-51). The locked bench reads counter 7 nowhere.
- The ECO's patch finder compares register next states on random values and
  proves the rest with Z3; scan pins and cells outside the compared cones
  are left to the sign-off's equivalence and the scan check. It stops on a
  changed clock gate enable rather than patching it (DR-49).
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
| `eco/` | ECO 1: the RTL and bench patches, the two counter 7 benches, the patch finder, the ECO stages and their make rules |
| `designs/` | design descriptions of both levels for the sign-off command, and of the ECO'd top's patched copy |
| `constraints/` | SDC of each level in the functional and scan shift modes |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, routed timing repair and GDS scripts, one per stage, and `flow.mk` |
| `signoff/` | sign-off configurations (the ECO'd top's with its generated frozen table), the locked limits, and the pending list |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see [tools/README.rst](tools/README.rst) |
| `scripts/` | the project's own checks (floorplan and scan targets, scan chains, flat timing, port clock, shares, power, undriven signals, hand-off views) and generators (bump feed points, memory views, power consumers, memory power, datasheet tables) |
| `model/` | protocol models of the window's ordering rules |
| `runs/` | the table of runs, a record of each run that decided something, and the sign-off's recorded figures |
| `tests/cases/` | inputs that the project's own checks must reject |

## Building

The tools that the project needs are the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD and KLayout for pictures and the GDS merge, OpenSTA for the views'
timing sessions, Verilator, Python 3, the Z3 solver (ECO 1's patch),
`patch` and `rsync`, and the machine's `signoff` command, which is the project's sign-off. The ASAP7
platform is read from `$FLOW_HOME/platforms/asap7`.

| Command | Result |
|---|---|
| `make bench` | every run of the testbench in the simulator, with the partition checks bound in, then the gated partition against an ungated copy in two states (`make bench-lockstep`) |
| `make bench-faults` | each forced fault of `tests/cases/bench_faults/`, which must fail its run with its check's message |
| `make bench-verilator` | every run and every forced fault in Verilator, the sign-off's simulator |
| `make bench-sweep` | the sweep bound bench at SWEEP_INTERVAL 1 and 2, and its bad case |
| `make bench-look` | the sweep look bench of one partition, every case and its bad case |
| `make ci` | the test command: lock, design, bench, mutants and coverage by the sign-off command at both levels, placement of both levels, equivalence of both placed netlists, the early constraint check of both levels, the floorplan check, the undriven check on both netlists, the sweep bound and sweep look benches, the bad cases of the forced faults, the lockstep bench and the view checks, and for ECO 1 the lock, design and bench of its configuration, the two counter 7 benches and the patch finder's bad case |
| `make synth` | netlists of both levels in `build/synth/`; an undriven net or an open or constant clock gate enable fails the build |
| `make place` | both levels through scan stitching in `build/pnr/` |
| `make layout` | both levels to GDS, with the netlists, parasitics and the partition's LEF and Liberty views |
| `make checks` | the project's own checks on release 1.2's final layouts, each first seen to fail its bad case |
| `make views` | hand-off views of both levels in `build/views/`, from the final layouts; `make check-views` holds them to one another and times each level and mode from them alone in OpenSTA, and [doc/integration.rst](doc/integration.rst) describes them |
| `make eco` | ECO 1: the patched copy in `build/eco/src/`, its synthesis, the patch, the ECO stages on release 1.2's routed top (which must be the recorded one; `make eco-start-bad` shows the stop), fill and GDS in `build/eco/pnr/fvt_top/` |
| `make eco-checks` | the project's own checks and the hand-off views on the ECO'd top, with the patched RTL and bench |
| `make bench-hold`, `make bench-counter` | the two counter 7 benches on the patched copy, each with its bad case; `make eco-patch-bad` is the patch finder's bad case |
| `make signoff` | every level rebuilt to GDS with ECO 1, the whole sign-off of the partition and then the ECO'd top with `--record`, and `make eco-checks` |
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
