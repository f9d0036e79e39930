# Rigel-FVT

Rigel-FVT is the per-flow verdict table of a firewall ASIC. It caches one
verdict per flow (allow, drop, bypass, trusted, or inspect the next N bytes)
and enforces it on every packet descriptor of one 400G pipeline, at one
descriptor per cycle and one verdict update every second cycle. It is built in
ASAP7 at 941 ps (1.0625 GHz, SS, 0.63 V, 100 C) as a top level, `fvt_top`,
with four copies of one hardened partition, `fvt_part`, each a 4-way table of
2,048 entries in four 256x128 SRAMs, and two 64x64 queue memories at the top.

![Top level of release 1.1, routed (run r17)](doc/images/fvt_top.png)

The specification is [doc/interface.rst](doc/interface.rst) (ports, formats,
registers, rules) and [doc/plan.rst](doc/plan.rst) (design, floorplan,
clocking and budgets); [doc/design_review.rst](doc/design_review.rst) keeps
the review findings and the tests that cover them.

## Status

**Release 1.1 is commit `96f7e32`. The design is not signed off**, because
the project's power check fails: idle power is 16.9% and quarter-load power
40.7% of full load, against 15% and 40% (2.77, 6.68 and 16.39 mW, standard
cells at TT). Release 1.1 is the fourth attempt at these ratios (run r17):
the top's clock is now planned, with the partitions' clock pins on a branch
of placed buffers and the lead over the top's registers given by one chain,
which took 0.05 mW at idle and 0.06 mW at quarter load. The free-running clock trees of both
levels (1.03 mW) are most of what is left; from these figures the idle
ratio needs 0.36 mW less at every load and the quarter-load ratio 0.20 mW.
The item stands open in [signoff/pending](signoff/pending) with its
figures and cause.

Release 1.1 was built from a clean checkout of that commit with an empty
build folder by `make signoff THREADS=10` (run r17): both levels were
synthesized and laid out to GDS with the ECO stage, and the whole sign-off
ended `SIGNOFF PASS` at both levels, in both modes and at SS, TT and FF,
with its figures recorded in [runs/signoff.csv](runs/signoff.csv). Every
own check of that run passed but the power ratios, and the hand-off views
were built and checked. The command's release bars (`signoff run
--release`, once at each level) then gave `SIGNOFF PASS` at both levels,
with 29 and 30 checks passed and only those that the configurations do not
use left as not applicable. They judge the command's checks, which do not
include the power ratios. Every other target holds, and the worst figure
against each limit is release 1.0's or better. Two lesser figures rose: the
top's VDD drop (0.77% to 0.80%, its worst rail VSS fell from 1.03% to
1.01%) and the top's own port register skew (15.7 to 15.9 ps, the worst
port skew, top to partition, fell from 48.1 to 37.5 ps); run r17, section
4, compares them all.

The RTL was frozen at commit `4aedd4a` and changed after it only for the
power ratios and the findings of the review of the clock gating changes
(design review, section 7), each change citing the power check's report or
the review in its commit.

The figures below come from run r17 on the layouts of release 1.1. Later
commits change documents and, in `b62ea0c` and `64aac2e`, share helpers
between the clock scripts; both levels laid out from each of those commits
give DEFs byte-identical to release 1.1's. The top's picture above is
release 1.1's routed layout (run r17); the partition's,
[doc/images/fvt_part.png](doc/images/fvt_part.png), is its routed layout
of run r16, which release 1.1 keeps unchanged. Slacks
are at SS with 5% OCV and extracted parasitics (setup) and at FF (hold).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 941 ps, slack >= 0 | partition +37.7 ps, top +46.6 ps; flat across both levels +33.1 ps | r17 |
| Hold | slack >= 0 at FF | partition +16.3 ps, top +14.4 ps, in both modes; flat +15.3 ps in both modes | r17 |
| Descriptor rate | >= 1000 per 1000 cycles | 1000 | r17, bench workload |
| Update rate | >= 500 per 1000 cycles | 500 | r17, bench workload |
| Descriptor-to-verdict latency | <= 9 cycles | 8 | r17, bench latency |
| Cells | about 96,000, partition about 21,000 | 95,785 in all; partition 20,556, top 13,561 of its own | r17 |
| SLVT share of cells | <= 28% | 4.1% (partition 4.7%, top 1.5%), routed netlists | r17, own check |
| Flops behind clock gates | >= 90% | 98.9% (partition 99.3%, top 97.9%), routed netlists | r17, own check |
| Partition utilization | 53% at the start | 53.0% at the floorplan, 57.4% routed | r17, own check |
| Outlines | top at most 92,600 um2, partition at most 17,700 um2 | top 335.880 x 275.400 um (92,501 um2, 1.22), channel 9.7 um; partition 132.948 x 132.840 um (17,661 um2) | r17 |
| Static IR drop | 3% per rail: partition <= 0.6%, top <= 1.8% | partition 0.39%, top 1.01% (VSS; VDD 0.80%) | r17 |
| Partition clock | port budgets of 50 ps | insertion 279 to 308 ps at SS, port register skew 28.9 ps; top to partition 37.5 ps flat at SS, 27.9 ps at FF | r17, own check |
| Idle and quarter-load power | <= 15% and <= 40% of full load | idle 16.9%, quarter 40.7% (2.77, 6.68 and 16.39 mW, standard cells, TT) (open) | r17, own check |
| DRC, LVS | clean | LVS clean at both levels; DRC clean on every window drawn: partition 100 of 196 windows over nine seeds (run r16, on the same layout), top 468 of 952 over five | r16, r17 |
| Mutants caught | 85% of 30, 70% of 20 | partition 27 of 30, 14 of 20; top 28 of 30, 17 of 20 | r17 |
| RTL coverage | 90% lines and branches | partition 100% and 100%, top 99.6% and 99.8% | r17 |

Power at each load, from the power check's runs on the final netlists of
run r17 (standard cells at TT; memories at the specification's figure of
4 mW a table SRAM and 1.5 mW a queue regfile at one access a cycle, scaled
by the enable duty of each run, so estimates):

| Load | Top cells, mW | Partition cells, mW (four) | Standard cells, mW | Share of full load | SRAMs, mW (16) | Regfiles, mW (2) |
|---|---|---|---|---|---|---|
| Full (workload) | 4.98 | 11.42 | 16.39 | 100% | 19.39 | 1.50 |
| Quarter | 2.18 | 4.50 | 6.68 | 40.7% | 6.22 | 0.38 |
| Quarter, updates at the full rate | 3.25 | 7.56 | 10.82 | 66.0% (not judged) | 12.37 | 1.50 |
| Idle | 0.66 | 2.11 | 2.77 | 16.9% | 2.01 | 0.00 |

The sign-off's own power figure (44.59 mW for the top with its partitions
at TT) takes each SRAM at the plan's enable duty of 0.41; the bench's
workload gives 0.30.

The project's own checks, run by `make signoff` on the same layouts, give
these results.

| Check | Result |
|---|---|
| Scan shift through every chain | pass: 36 chains of the top and its partitions, lengths 109 to 1,864 |
| Four-state reset | pass on the RTL and the routed netlist |
| Flat timing, both modes, SS and FF | pass: +33.1 ps setup, +15.3 ps hold in both modes |
| Port clock of the partition | pass: port register skew 28.9 ps (SS), top to partition 37.5 ps (SS) and 27.9 ps (FF) |
| SLVT and gating shares, utilization | pass |
| Power ratios | fail: idle 16.9%, quarter 40.7% |
| Hand-off views against one another | pass: 26 and 30 ports, 8 and 36 chains, one SPEF a level |
| Hand-off views timed alone in OpenSTA | pass: every port but the held scan_en and test_mode, and every endpoint constrained, in both modes at both levels |
| Placed netlists against the RTL | pass at both levels (CI, `make eq-placed`) |

Closed: the RTL and bench at both levels (throughput, latency, every review
finding with a named test or a stated reason), equivalence, crossings, setup
and hold in both modes at SS, TT and FF, flat timing, clocks and the port
budgets, electrical rules, placement, routing, the grid and the drop limit at
both levels, the outlines within their goals, coverage, mutants, gate-level
simulation, scan shift, the hand-off views, LVS at both levels, and DRC on
the windows drawn.

Open: the idle and quarter-load power ratios (signoff/pending), after four
attempts (runs r10, r11, r14 and r17). Run r14 splits the power by clock
tree and gives each consumer its budget; run r17 gives the clock
distributions tried and what limits the ratios now: the free-running trees
of both levels, 1.03 mW at every load.

CI (`.ci/run`) passed on a clean clone of commit `312403e` (release 1.1
with the clock scripts' shared helpers) with an empty HOME in 669 s, with
nothing else running on the machine, against the aim of 20 minutes.

Known weaknesses:

- The DRC deck ran on the windows that the command drew: in the partition
  100 of its 196 windows over nine seeds (the default and 2 to 9, run r16,
  on the layout that release 1.1 keeps), at the top 468 of its 952 windows
  over five seeds (the default and 2 to 5, run r17), all clean. The others
  were not checked.
- The planned top clock (plan, section 3.4) has five open findings of its
  review (design review, DR-29 to DR-31, DR-33 and DR-34): the chain's
  stopping rule accepts a lead one stage wide, the keep-out makes the south
  row of partitions 8 ps later than the north, the balancing runs move
  arrivals by up to 9 ps after the lead is set, the ECO's 30 ps output-port
  hold margin was set by trial, and the flat check times hold at FF only.
  The port clock and flat timing checks judge the layout as built.
- The monitor keep-out cuts the supply rail of the row along its north
  edge, so that row's cells draw from the rail's ends. The clock tree stage
  keeps clock buffers off that row, which brought the top's drop back to
  1.01%, but the grid itself is not mended and the row's other cells
  (about 8 uW at full load) still hang from the cut rail.
- The ECO stage's 30 ps output-port hold margin stands in for the flat
  design's later clock reference, which the top's own sessions cannot see.
  It is a repair margin, not a constraint, and the flat timing check judges
  what it leaves (DR-33).
- The clock tree builder's result moves far with small changes of its input
  (run r14): a 30 ps skew limit in the partition adds a level of buffers
  below the window's entry gates and a third to the free-running tree.
- The scan check shifts only: there is no capture test and no fault coverage.
- The project's equivalence rule covers the placed netlists in functional
  mode (scan_en held 0); the routed netlists rely on the sign-off's check.
- The power check's gate-level activity has no glitches, and the
  simulator's LVT and SLVT cell models are renamed RVT models. Memory power
  is an estimate from enable duty.
- The undriven check reads the synthesized netlists only. The netlists of
  the layout are not checked for undriven nets or clock gate enables.
- The pipeline model does not cover DR-21.
- The DR-25 check is reached only where the cases and expiry runs happen to
  switch the sweep off with a read due; no case aims at it.
- The lockstep bench (DR-28) compares outputs only, from one seed. An
  undriven enable that starts at 1 from random registers behaves as
  ungated, so only the runs from registers at zero catch it, and in four
  states the entry gate without its reset term passes.
- Mutants that survive within the bars have no test. In the partition
  (runs r16 and r17): the write-back's first flag, an admission case and two window
  reference terms change only when an entry retires or the readies fall at
  the window threshold, which the specification leaves free; the re-read
  flag in the sweep's blocked status and the lost reset of upd_ready change
  nothing at the ports; the keyed flag kept on retire is caught by the
  partition checks of `make bench` but not at the ports; and an entry's
  gate or the update lane's gate held open costs power only. At the top:
  the lost enable term of a dead update's base changes only counters that
  the new verdict does not use, which no port reads (a SAT miter of the
  update stage shows this; the command's proof did not end within its
  minute); the event buffer's data load is read only in the cycle after a
  push, whose edge the event gate always passes, so both forms hold the
  same value when it is read; the fabric reset's hold count runs the same
  eight steps with the stuck bit; the order queue term of the verdict
  return holds since no response comes with the queue empty; and an entry
  gate held open costs power only.
- The partition checks (a free window entry holds no flags, every SRAM
  access falls inside the bank gate's enable, a promoted sweep read waits
  at most 16 cycles in the DR-21 streams, the sweep gate stays closed
  while the sweep is off) reach inside the design. They run in `make bench`
  and `make bench-verilator`, but not in the sign-off's bench, mutant and
  gate-level runs, whose bench may not reach inside.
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
| `tb/` | self-checking testbench (`fvt_tb`, twelve runs), reference model, partition checks and forced faults, the lockstep bench of a gated and an ungated partition, scan shift and reset benches; macro and cell simulation models |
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
| `make ci` | the test command: lock, design, bench, mutants and coverage by the sign-off command at both levels, placement of both levels, equivalence of both placed netlists, the early constraint check of both levels, the floorplan check, the undriven check on both netlists, and the bad cases of the forced faults, the lockstep bench and the view checks |
| `make synth` | netlists of both levels in `build/synth/`; an undriven net or an open or constant clock gate enable fails the build |
| `make place` | both levels through scan stitching in `build/pnr/` |
| `make layout` | both levels to GDS, with the netlists, parasitics and the partition's LEF and Liberty views |
| `make checks` | the project's own checks on the final layouts, each first seen to fail its bad case |
| `make views` | hand-off views of both levels in `build/views/`, from the final layouts; `make check-views` holds them to one another and times each level and mode from them alone in OpenSTA, and [doc/integration.rst](doc/integration.rst) describes them |
| `make signoff` | every level rebuilt to GDS, the whole sign-off of the partition and then the top with `--record`, the project's own checks, and the hand-off views with their checks |
| `make model` | the protocol models (outside CI) |

A whole sign-off of the top must start after the partition's has ended,
since the top takes each partition's power from that run's report.
`build/` holds every result and is never committed; it may be a link to a
cache folder. Rules read committed files through stamps of their content in
`build/stamps/`, so a fresh checkout redoes no step whose inputs are
unchanged, and a changed file redoes the steps that read it and those after
them. `make -n` works on a copy of the stamps in `build/stamps.dry/`.
