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

**Not signed off.** Both levels reach GDS, and the whole sign-off has run to
its end at both levels, in both modes and at both corners (run r12): the
partition and the top each end `SIGNOFF PASS`. The design is still not
signed off, because the project's power check fails: idle power is 19.6% and
quarter-load power 44.3% of full load, against 15% and 40%. Clock gates per
enable, root gates at the top and a root gate for the SRAMs took the ratios
from 34.0% and 55.8% (run r09) to these figures, and the clock trees that run
in every cycle are most of what is left (see
[runs/r11_gating_per_enable.rst](runs/r11_gating_per_enable.rst)). Open items
stand in [signoff/pending](signoff/pending) with their figures.

**RTL freeze: commit `4aedd4a`.** The RTL of both levels has not changed
since that commit. A later RTL change needs a reason from a report, a review
or a failing test, written in its commit; the power ratios above are such a
reason, and a change made for them will cite the power check's report.

The figures below come from run r12 on the layouts built from commit
`d0625d1`, whose RTL is that of the freeze, except where the run column
names another. The bench changed after it only to reuse a helper, with
byte-identical run logs. Slacks are at SS with 5% OCV and extracted parasitics (setup)
and at FF (hold).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 941 ps, slack >= 0 | partition +50.2 ps, top +37.6 ps; flat across both levels +39.4 ps | r12 |
| Hold | slack >= 0 at FF | partition +16.5 ps, top +7.9 ps; flat +2.5 ps | r12 |
| Descriptor rate | >= 1000 per 1000 cycles | 1000 | r12, bench workload |
| Update rate | >= 500 per 1000 cycles | 500 | r12, bench workload |
| Descriptor-to-verdict latency | <= 9 cycles | 8 | r12, bench latency |
| Cells | about 96,000, partition about 21,000 | 96,252 in all; partition 20,649, top 13,656 of its own (synthesis 20,843 and 13,664) | r12 |
| SLVT share of cells | <= 28% | 6.1% (partition 6.9%, top 2.7%), routed netlists | r12, own check |
| Flops behind clock gates | >= 90% | 98.6% (partition 98.9%, top 98.0%), routed netlists | r12, own check |
| Partition utilization | 53% at the start | 53.0% at the floorplan, 57.0% routed | r12, own check |
| Top outline, channel | about 6:5, channel <= 12 um | 336.2 x 275.4 um (1.22), channel 9.7 um | r12 |
| Static IR drop | 3% per rail: partition <= 0.6%, top <= 1.8% | partition 0.48%, top 0.95% (VSS; VDD 0.82%) | r12 |
| Partition clock | skew at port registers | insertion 286 to 303 ps, port register skew 17.1 ps at SS; top to partition 33.6 ps flat | r12, own check |
| Full-load power | figure | partition 9.42 mW (6.56 mW in its SRAMs), top 45.4 mW with the partitions, SRAMs at their stated power (estimate) | r12 |
| Idle and quarter-load power | <= 15% and <= 40% of full load | idle 19.6%, quarter 44.3% (3.39, 7.64 and 17.24 mW, standard cells, TT) (open) | r12, own check |
| DRC, LVS | clean | clean at both levels, on the windows that the command drew: partition 40 of 196, top 191 of 952 | r12 |
| Mutants caught | 85% of 30, 70% of 20 | partition 26 of 30, 15 of 20; top 26 of 30, 15 of 20 | r12 |
| RTL coverage | 90% lines and branches | partition 100% and 100%, top 99.6% and 99.6% | r12 |

The project's own checks, run by `make checks` on the same layouts, give
these results.

| Check | Result |
|---|---|
| Scan shift through every chain | pass: 36 chains of the top and its partitions, lengths 109 to 1,863 |
| Four-state reset | pass on the RTL and the routed netlist |
| Flat timing, both modes, SS and FF | pass: +39.4 ps setup, +2.5 ps hold |
| Port clock of the partition | pass: port register skew 17.1 ps (SS), insertion 24.5 ps from the timing views, top to partition 33.6 ps |
| SLVT and gating shares, utilization | pass |
| Power ratios | fail: idle 19.6%, quarter 44.3% |
| Placed netlists against the RTL | pass at both levels |

Closed: the RTL and bench at both levels (throughput, latency, every review
finding with a named test, among them the sweep's starvation found by the
review of the changes made while building), equivalence, crossings, setup
and hold in both modes at SS and FF, flat timing, clocks, electrical rules,
placement, routing, the grid and the drop limit at both levels, coverage,
mutants, gate-level simulation, scan shift, and DRC and LVS at both levels
on the windows that the sign-off command drew.

Open: the idle and quarter-load power ratios (signoff/pending). Run r11
gives what was tried and what the figures point to next: the top's
free-running tree, which balances the top's own registers against the
partitions' insertion delay through long buffer chains, and the return
buffers at the top, whose gate is open in most cycles at quarter load.

Known weaknesses:

- The DRC deck ran on the windows that the command drew (40 of 196 in the
  partition, 191 of 952 at the top); the others were not checked.
- Flat hold slack is 2.5 ps, at the top's own registers.
- The scan check shifts only: there is no capture test and no fault coverage.
- The project's equivalence rule covers the placed netlists in functional
  mode (scan_en held 0); the routed netlists rely on the sign-off's check.
- The power check's quarter run cuts updates to a quarter as well as
  descriptors, gate-level activity has no glitches, and the simulator's LVT
  and SLVT cell models are renamed RVT models.
- The undriven check reads the synthesized netlists only. The netlists of
  the layout are not checked for undriven nets or clock gate enables.
- The pipeline model does not cover DR-21.
- On the RTL with the per-entry window gates, the sign-off's mutant check
  catches 26 of 30 and 13 of 20 in the partition, below the bar of 14 for
  the control group, and 27 of 30 and 15 of 20 at the top. The cases run
  catches a write-back that loses an entry's busy mark, from an install in
  the highest entry and from a hit in entry 4. The partition's survivor of
  the same kind sits at entry 19, which a write reaches only with 19
  entries busy below it, and has no test. In the partition, five survivors
  change nothing at the ports: the held write's wait count (cleared
  whenever a write is taken, and read only while one is held), the
  re-read flag in the sweep's blocked status (a re-read always leaves the
  pointer behind the front, which sets the status anyway), the lost reset
  of upd_ready (the reset lasts at least 8 cycles and clear_done clears it
  within two), the keyed flag kept on retire (only a resolve sets owner,
  and it writes keyed too), and the update lane's gate held open (its
  registers reload the values they hold). Two reference terms let an
  entry retire up to two cycles early, after the younger operation has
  read it, and a third holds entry 28 longer. These, the write-back's
  first flag and one admission case change only the timing at the window
  threshold, which the specification leaves free. At the top, the
  update's counter base (counters that the new verdict does not use), the
  fabric reset's hold count (the stuck bit runs it through the same eight
  steps), an entry gate held open, the event buffer's data load (read only
  in the cycle after a push) and the order FIFO term of the verdict return
  (no response arrives with the FIFO empty) change nothing at the ports.
  The read-owner terms of two partitions and the sweep's aging constant
  (one cycle of tick hold) have no test.
- The partition checks (a free window entry holds no flags, every SRAM
  access falls inside the bank gate's enable, a promoted sweep read waits
  at most 16 cycles in the DR-21 streams) reach inside the design. They run
  in `make bench` and `make bench-verilator`, but not in the sign-off's
  bench, mutant and gate-level runs, whose bench may not reach inside.
- CI takes about 21 minutes (1,279 s on a clean clone), against an aim of 20.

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
| `scripts/` | the project's own checks (floorplan and scan targets, scan chains, flat timing, port clock, shares, power) and generators (bump feed points, memory views) |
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
