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

**Not signed off.** Both levels reach GDS. A whole sign-off ran to its end
at the partition; at the top it was stopped before DRC, LVS, mutants and the
levels check finished (run r06). The checks that still fail are listed in
[signoff/pending](signoff/pending) with their figures. The RTL is not frozen.

The figures below come from run r06, the whole sign-off of both levels on
the layouts built from commit `1bd6aeb` (the bench then stood between
`5cdd043` and `620a2be`), except where the run column names another. Slacks are at SS with 5% OCV and
extracted parasitics (setup) and at FF (hold).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 941 ps, slack >= 0 | partition +33.5 ps; top +74.3 ps by the router's extraction, and the sign-off's slack check passed | r06, r05 |
| Hold | slack >= 0 at FF | partition +12.7 ps; top +11.5 ps by the router's extraction | r06, r05 |
| Descriptor rate | >= 1000 per 1000 cycles | 1000 | r06, bench workload |
| Update rate | >= 500 per 1000 cycles | 500 | r06, bench workload |
| Descriptor-to-verdict latency | <= 9 cycles | 8 | r06, bench latency |
| Partition cells | about 21,000 | 20,838 synthesized, WINDOW_DEPTH 32 (first synthesis 20,893) | r06 |
| Top cells of its own | about 12,000 | 13,985 synthesized (first synthesis 13,936) | r05 |
| SLVT share of cells | <= 28% | 4.8% partition, 1.9% top, at synthesis only | r05 |
| Flops behind clock gates | >= 90% | 99.0% partition, 96.3% top, at synthesis only | r02, r05 |
| Partition utilization | 53% at the start | 53.0% at the floorplan, 57.9% routed | r05, r06 |
| Top outline, channel | about 6:5, channel <= 12 um | 337.1 x 277.6 um (1.21), channel 10.7 um | r05 |
| Static IR drop | partition <= 0.6%, top <= 1.8% | partition 0.45%; top 3.70% VSS, 2.30% VDD at a queue macro (open) | r06 |
| Partition clock | skew at port registers | insertion 260 ps, skew 22.5 ps, port skew 10.3 ps | r06 |
| Full-load power | figure | partition 23.3 mW with its SRAMs at their stated power (estimate) | r06 |
| Idle and quarter-load power | <= 15% and <= 40% of full load | not measured | none |
| DRC, LVS, antennas | clean | partition clean; top not yet read | r06 |
| Mutants caught | 85% of 30, 70% of 20 | partition 25 of 30 (open), 17 of 20; top 27 of 30, 14 of 20 | r06 |
| RTL coverage | 90% lines and branches | met at both levels | r06 |

Closed: the RTL and bench at both levels (throughput, latency, every review
finding with a named test), equivalence, crossings, setup and hold in both
modes at SS and FF, clocks, electrical rules, placement, routing, the grid,
coverage and gate-level simulation at both levels, and DRC, LVS and the drop
limit of the partition.

Open: the partition's mutant bar (25 of 30 against 26), the top's drop at a
queue macro (3.70% against 1.8%), the top's DRC, LVS and mutants in a whole
run, the event-slot race that the pipeline model found (see the review
table, DR-17), and the project's own checks for power ratios, flat timing,
scan shift and final Vt and gating shares.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | self-checking testbench (`fvt_tb`, twelve runs) and reference model; macro simulation models |
| `designs/` | design descriptions of both levels for the sign-off command |
| `constraints/` | SDC of each level in the functional and scan shift modes |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing and GDS scripts, one per stage, and `flow.mk` |
| `signoff/` | sign-off configurations, the locked limits, and the pending list |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see [tools/README.rst](tools/README.rst) |
| `scripts/` | the project's own checks (floorplan and scan targets, bump feed points) |
| `model/` | protocol models of the window's ordering rules |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs that the project's own checks must reject |

## Building

The tools that the project needs are the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD and KLayout for pictures and the GDS merge, Python 3, and the
machine's `signoff` command, which is the project's sign-off. The ASAP7
platform is read from `$FLOW_HOME/platforms/asap7`.

| Command | Result |
|---|---|
| `make ci` | the test command: function checks and mutants by the sign-off command at both levels, synthesis, equivalence of the partition, placement of both levels, the early constraint check of both levels, and the floorplan check |
| `make synth` | netlists of both levels in `build/synth/` |
| `make place` | both levels through scan stitching in `build/pnr/` |
| `make layout` | both levels to GDS, with the partition's LEF and Liberty views |
| `make signoff` | every level rebuilt to GDS, then the whole sign-off of the partition and the top |
| `make model` | the protocol models (outside CI) |

`build/` holds every result and is never committed; it may be a link to a
cache folder.
