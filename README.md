# Rigel-FVT

Rigel-FVT is the per-flow verdict table of a firewall ASIC. It caches one
verdict per flow (allow, drop, bypass, trusted, or inspect the next N bytes)
and enforces it on every packet descriptor of one 400G pipeline, at one
descriptor per cycle and one verdict update every second cycle. It is built in
ASAP7 at 941 ps (1.0625 GHz, SS, 0.63 V, 100 C) as a top level, `fvt_top`,
with four copies of one hardened partition, `fvt_part`, each a 4-way table of
2,048 entries in four 256x128 SRAMs, and two 64x64 queue memories at the top.

![Top level, routed](doc/images/fvt_top.png)

The specification is [doc/interface.rst](doc/interface.rst) (ports, formats,
registers, rules) and [doc/plan.rst](doc/plan.rst) (design, floorplan,
clocking and budgets); [doc/design_review.rst](doc/design_review.rst) keeps
the review findings and the tests that cover them.

## Status

**Not signed off.** Both levels reach GDS with the ECO stage, and the whole
sign-off ends `SIGNOFF PASS` at both levels, in both modes and at SS, TT
and FF (run r15, on the layouts of commit `8a23d55` with the bench of commit
`4bb6c98`; the bench changed after it only to share the sweep's switching
in one task, with byte-identical run logs). The design is still not signed off, because the project's power
check fails: idle power is 17.0% and quarter-load power 40.9% of full load,
against 15% and 40%, after the third attempt at these ratios (run r14). The
free-running clock trees of both levels are most of what is left. Open items
stand in [signoff/pending](signoff/pending) with their figures and causes.

**RTL.** The RTL was frozen at commit `4aedd4a` and changed after it only for
the power ratios and the findings of the review of the clock gating changes
(design review, section 7), each change citing the power check's report or
the review in its commit: a clock gate per window entry, counters that load
only when they move, a gate for each lane, the verdict return's order queue
and return buffers behind gates of their own, and the sweep's enable bounded
by SWEEP_EN.

The figures below come from run r15 on the layouts built from commit
`8a23d55`, except where the run column names another. Slacks are at SS
with 5% OCV and extracted parasitics (setup) and at FF (hold).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 941 ps, slack >= 0 | partition +37.7 ps, top +42.8 ps; flat across both levels +33.1 ps | r15 |
| Hold | slack >= 0 at FF | partition +16.3 ps, top +13.9 ps (shift mode +5.5 ps); flat +15.1 ps | r15 |
| Descriptor rate | >= 1000 per 1000 cycles | 1000 | r15, bench workload |
| Update rate | >= 500 per 1000 cycles | 500 | r15, bench workload |
| Descriptor-to-verdict latency | <= 9 cycles | 8 | r15, bench latency |
| Cells | about 96,000, partition about 21,000 | 95,785 in all; partition 20,556, top 13,561 of its own | r15 |
| SLVT share of cells | <= 28% | 4.2% (partition 4.7%, top 1.9%), routed netlists | r15, own check |
| Flops behind clock gates | >= 90% | 98.9% (partition 99.3%, top 97.9%), routed netlists | r15, own check |
| Partition utilization | 53% at the start | 53.0% at the floorplan, 57.4% routed | r15, own check |
| Outlines | top at most 92,600 um2, partition at most 17,700 um2 | top 335.880 x 275.400 um (92,501 um2, 1.22), channel 9.7 um; partition 132.948 x 132.840 um (17,661 um2) | r15 |
| Static IR drop | 3% per rail: partition <= 0.6%, top <= 1.8% | partition 0.39%, top 1.03% (VSS; VDD 0.77%) | r15 |
| Partition clock | port budgets of 50 ps | insertion 279 to 308 ps at SS, port register skew 28.9 ps; top to partition 48.1 ps flat | r15, own check |
| Idle and quarter-load power | <= 15% and <= 40% of full load | idle 17.0%, quarter 40.9% (2.81, 6.74 and 16.49 mW, standard cells, TT) (open) | r15, own check |
| DRC, LVS | clean | clean at both levels, on the windows that the command drew: partition 40 of 196 in each run, and 92 of 196 over six seeds; top 191 of 952 | r15 |
| Mutants caught | 85% of 30, 70% of 20 | partition 27 of 30, 14 of 20; top 27 of 30, 15 of 20 | r15 |
| RTL coverage | 90% lines and branches | partition 100% and 100%, top 99.6% and 99.6% | r15 |

Power at each load, from the power check's runs on the final netlists
(standard cells at TT; memories at the specification's figure of 4 mW a
table SRAM and 1.5 mW a queue regfile at one access a cycle, scaled by the
enable duty of each run, so estimates):

| Load | Top cells, mW | Partition cells, mW (four) | Standard cells, mW | Share of full load | SRAMs, mW (16) | Regfiles, mW (2) |
|---|---|---|---|---|---|---|
| Full (workload) | 5.07 | 11.42 | 16.49 | 100% | 19.39 | 1.50 |
| Quarter | 2.24 | 4.50 | 6.74 | 40.9% | 6.22 | 0.38 |
| Quarter, updates at the full rate | 3.35 | 7.57 | 10.91 | 66.2% (not judged) | 12.37 | 1.50 |
| Idle | 0.70 | 2.11 | 2.81 | 17.0% | 2.01 | 0.00 |

The sign-off's own power figure (44.67 mW for the top with its partitions
at TT) takes each SRAM at the plan's enable duty of 0.41; the bench's
workload gives 0.30.

The project's own checks, run by `make checks` on the same layouts, give
these results.

| Check | Result |
|---|---|
| Scan shift through every chain | pass: 36 chains of the top and its partitions, lengths 109 to 1,864 |
| Four-state reset | pass on the RTL and the routed netlist |
| Flat timing, both modes, SS and FF | pass: +33.1 ps setup, +15.1 ps hold (shift +6.9 ps) |
| Port clock of the partition | pass: port register skew 28.9 ps (SS), top to partition 48.1 ps |
| SLVT and gating shares, utilization | pass |
| Power ratios | fail: idle 17.0%, quarter 40.9% |
| Placed netlists against the RTL | pass at both levels |
| Hand-off views against one another | pass: 26 and 30 ports, 8 and 36 chains |

Closed: the RTL and bench at both levels (throughput, latency, every review
finding with a named test or a stated reason), equivalence, crossings, setup
and hold in both modes at SS, TT and FF, flat timing, clocks and the port
budgets, electrical rules, placement, routing, the grid and the drop limit at
both levels, the outlines within their goals, coverage, mutants, gate-level
simulation, scan shift, the hand-off views, and DRC and LVS at both levels on
the windows that the sign-off command drew.

Open: the idle and quarter-load power ratios (signoff/pending), after three
attempts (runs r10, r11 and r14). Run r14 splits the power by clock tree,
gives each consumer its budget and names what is left: the free-running
trees of both levels, 1.10 mW at idle against a budget of 0.70 mW. With
the ratios open there is no release: `signoff run --release` needs nothing
open, and was not run.

Known weaknesses:

- The DRC deck ran on the windows that the command drew: in the partition 92 of its 196 windows over six seeds (the default and 2 to 6), all clean, and at the top 191 of its 952 windows in one seed. The
  others were not checked.
- Hold in shift mode at the top is +5.5 ps at FF, on the core reset pin's
  path into its first register; the ECO stage repairs the functional mode
  only.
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
- The pipeline model does not cover DR-21, and DR-25 (the sweep switched off
  while a read is due) has no test. No bench run compares a gated copy of
  the design with an ungated one in two states (DR-28).
- Mutants that survive within the bars have no test. In the partition
  (run r15): the write-back's first flag, an admission case and two window
  reference terms change only when an entry retires or the readies fall at
  the window threshold, which the specification leaves free; the re-read
  flag in the sweep's blocked status and the lost reset of upd_ready change
  nothing at the ports; the keyed flag kept on retire is caught by the
  partition checks of `make bench` but not at the ports; and an entry's
  gate or the update lane's gate held open costs power only. At the top:
  the lost enable term of a dead update's base and the sweep's aging
  constant (one cycle of tick hold) have no test; the fabric reset's hold
  count runs the same eight steps with the stuck bit; two read-owner terms
  need a stale source at a given entry as an evicting install claims its
  way; the event buffer's data load is read only in the cycle after a push;
  the order queue term of the verdict return holds since no response comes
  with the queue empty; and an entry gate held open costs power only.
- The partition checks (a free window entry holds no flags, every SRAM
  access falls inside the bank gate's enable, a promoted sweep read waits
  at most 16 cycles in the DR-21 streams) reach inside the design. They run
  in `make bench` and `make bench-verilator`, but not in the sign-off's
  bench, mutant and gate-level runs, whose bench may not reach inside.
- In the hand-off views, the shift-mode SDC leaves the scan ports' paths
  untimed in a plain OpenSTA session, the top's timing model leaves out
  exceptions with -to (the reset ports' bounds are stated from the port
  alone), and the three SPEF corners are equal, since ASAP7 has one set of
  extraction rules.
- CI passed on a clean clone in 1,280 s, measured while the whole sign-off
  of the top ran beside it; its time on an otherwise idle machine, against
  the aim of 20 minutes, was not measured after the function checks of the
  two levels were put side by side.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | self-checking testbench (`fvt_tb`, twelve runs), reference model, partition checks and forced faults, scan shift and reset benches; macro simulation models |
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
OpenROAD and KLayout for pictures and the GDS merge, Python 3, and the
machine's `signoff` command, which is the project's sign-off. The ASAP7
platform is read from `$FLOW_HOME/platforms/asap7`.

| Command | Result |
|---|---|
| `make bench` | every run of the testbench in the simulator, with the partition checks bound in |
| `make bench-faults` | each forced fault of `tests/cases/bench_faults/`, which must fail its run with its check's message |
| `make bench-verilator` | every run and every forced fault in Verilator, the sign-off's simulator |
| `make ci` | the test command: lock, design, bench, mutants and coverage by the sign-off command at both levels, placement of both levels, equivalence of both placed netlists, the early constraint check of both levels, the floorplan check, and the undriven check on both netlists |
| `make synth` | netlists of both levels in `build/synth/`; an undriven net or an open or constant clock gate enable fails the build |
| `make place` | both levels through scan stitching in `build/pnr/` |
| `make layout` | both levels to GDS, with the netlists, parasitics and the partition's LEF and Liberty views |
| `make checks` | the project's own checks on the final layouts, each first seen to fail its bad case |
| `make views` | hand-off views of both levels in `build/views/`, from the final layouts; `make check-views` holds them to one another, and [doc/integration.rst](doc/integration.rst) describes them |
| `make signoff` | every level rebuilt to GDS, the whole sign-off of the partition and then the top, and the project's own checks |
| `make model` | the protocol models (outside CI) |

A whole sign-off of the top must start after the partition's has ended,
since the top takes each partition's power from that run's report.
`build/` holds every result and is never committed; it may be a link to a
cache folder. Rules read committed files through stamps of their content in
`build/stamps/`, so a fresh checkout redoes no step whose inputs are
unchanged, and a changed file redoes the steps that read it and those after
them. `make -n` works on a copy of the stamps in `build/stamps.dry/`.
