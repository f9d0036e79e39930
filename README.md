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
its end at both levels, in both modes and at both corners (run r09): the
partition and the top each end `SIGNOFF PASS`. The design is still not
signed off, because the project's power check fails: idle power is 34% and
quarter-load power 56% of full load, against 15% and 40%, since the clock
trees above the leaf gates never stop (see
[runs/r07_grid_scan_power.rst](runs/r07_grid_scan_power.rst)). Open items
stand in [signoff/pending](signoff/pending) with their figures. The RTL is
not frozen, since the power ratios call for root gates at the top and
changes to the partitions' gating.

The figures below come from run r09 on the layouts built from commit
`a07f1ce` (bench of that commit; later commits change only the bench's
helpers, shared code of the own checks and the records), except where the run
column names another. Slacks are at SS with 5% OCV and extracted parasitics (setup) and
at FF (hold).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 941 ps, slack >= 0 | partition +44.1 ps, top +26.6 ps; flat across both levels +22.2 ps | r09 |
| Hold | slack >= 0 at FF | partition +12.1 ps, top +15.3 ps; flat +7.6 ps | r09 |
| Descriptor rate | >= 1000 per 1000 cycles | 1000 | r09, bench workload |
| Update rate | >= 500 per 1000 cycles | 500 | r09, bench workload |
| Descriptor-to-verdict latency | <= 9 cycles | 8 | r09, bench latency |
| Cells | about 96,000, partition about 21,000 | 97,690 in all; partition 20,932, top 14,006 of its own (first synthesis 20,893 and 13,936) | r09 |
| SLVT share of cells | <= 28% | 2.2% (partition 2.3%, top 1.8%), routed netlists | r09, own check |
| Flops behind clock gates | >= 90% | 98.3% (partition 98.8%, top 96.7%), routed netlists | r09, own check |
| Partition utilization | 53% at the start | 53.0% at the floorplan, 57.7% routed | r09 |
| Top outline, channel | about 6:5, channel <= 12 um | 337.0 x 277.6 um (1.21), channel 10.2 um | r09 |
| Static IR drop | 3% per rail: partition <= 0.6%, top <= 1.8% | partition 0.28%, top 1.35% | r09 |
| Partition clock | skew at port registers | insertion 263 ps, skew 23.1 ps, port skew 11.4 ps at SS | r09 |
| Full-load power | figure | partition 11.27 mW, top 54.6 mW with the partitions, SRAMs at their stated power (estimate) | r09 |
| Idle and quarter-load power | <= 15% and <= 40% of full load | idle 34.0%, quarter 55.8% (9.13, 15.01 and 26.89 mW, standard cells, TT) (open) | r09, own check |
| DRC, LVS | clean | clean at both levels (the top's DRC on 191 of its 952 windows, as the command drew them) | r09 |
| Mutants caught | 85% of 30, 70% of 20 | partition 26 of 30, 15 of 20; top 27 of 30, 15 of 20 | r09 |
| RTL coverage | 90% lines and branches | partition 100% and 100%, top 99.6% and 99.6% | r09 |

The project's own checks, run by `make checks` on the same layouts, give
these results.

| Check | Result |
|---|---|
| Scan shift through every chain | pass: 36 chains of the top and its partitions, lengths 109 to 1,862 |
| Four-state reset | pass on the RTL and the routed netlist |
| Flat timing, both modes, SS and FF | pass: +22.2 ps setup, +7.6 ps hold |
| Port clock of the partition | pass: port skew 21.9 ps (SS), insertion within 23 ps of the timing views |
| SLVT and gating shares, utilization | pass |
| Power ratios | fail: idle 34.0%, quarter 55.8% |
| Placed netlists against the RTL | pass at both levels |

Closed: the RTL and bench at both levels (throughput, latency, every review
finding with a named test, among them the sweep's starvation found by the
review of the changes made while building), equivalence, crossings, setup
and hold in both modes at SS and FF, flat timing, clocks, electrical rules,
placement, routing, the grid and the drop limit at both levels, coverage,
mutants, gate-level simulation, scan shift, and DRC and LVS at both levels.

Open: the idle and quarter-load power ratios, and the RTL freeze that waits
for their fix. A trial with root gates at the top and for each partition's
event buffer, kept on an unmerged branch, reached 24.6% and 53.2% (run r10).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | self-checking testbench (`fvt_tb`, twelve runs), reference model, scan shift and reset benches; macro simulation models |
| `designs/` | design descriptions of both levels for the sign-off command |
| `constraints/` | SDC of each level in the functional and scan shift modes |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing and GDS scripts, one per stage, and `flow.mk` |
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
| `make ci` | the test command: lock, design, bench, mutants and coverage by the sign-off command at both levels, placement of both levels, equivalence of both placed netlists, the early constraint check of both levels, and the floorplan check |
| `make synth` | netlists of both levels in `build/synth/` |
| `make place` | both levels through scan stitching in `build/pnr/` |
| `make layout` | both levels to GDS, with the netlists, parasitics and the partition's LEF and Liberty views |
| `make checks` | the project's own checks on the final layouts, each first seen to fail its bad case |
| `make signoff` | every level rebuilt to GDS, the whole sign-off of the partition and then the top, and the project's own checks |
| `make model` | the protocol models (outside CI) |

A whole sign-off of the top must start after the partition's has ended,
since the top takes each partition's power from that run's report.
`build/` holds every result and is never committed; it may be a link to a
cache folder.
