==================================
Run r16: release 1.0
==================================

Release 1.0 is commit ``6ff632f``. It was built from a clean checkout of
that commit with an empty build folder by ``make signoff THREADS=10``,
which synthesized and laid out both levels to GDS with the ECO stage, ran
the whole sign-off of the partition and then the top with ``--record``,
the project's own checks and the hand-off views with their checks. The
command's release bars (``signoff run --release``) then ran once at each
level, each in its own folder. The design is not signed off, because the
idle and quarter-load power ratios of the project's power check miss
(signoff/pending).

1. Changes before the release run
=================================

The ECO stage now times the shift mode beside the functional one, each at
SS and FF, and repairs hold in both with its 15 ps margin. The functional
constraints hold ``scan_en`` and ``test_mode`` at 0, so the reset pins'
bypass of their synchronizers was never repaired; in run r15 the top's
shift-mode hold was +5.5 ps at FF on the core reset pin's path. The stage's
figures on the release layouts are below. Slacks are the router's, on its
own extraction; the scan paths into ``SI`` pins are timed in both modes, so
the two modes start from the same worst hold.

==================================  =================  =================  =================  =================
Figure                              fvt_part before    fvt_part after     fvt_top before     fvt_top after
==================================  =================  =================  =================  =================
func setup WNS, SS                  +33.0 ps           +33.0 ps           +42.8 ps           +42.8 ps
func hold WNS, FF                   +7.4 ps            +15.1 ps           +0.4 ps            +15.0 ps
shift setup WNS, SS                 +6499.4 ps         +6499.4 ps         +755.9 ps          +755.9 ps
shift hold WNS, FF                  +7.4 ps            +15.1 ps           +0.4 ps            +15.0 ps
TNS, every mode and corner          0                  0                  0                  0
cells new, resized or moved         ..                 1                  ..                 147
nets routed again                   ..                 4                  ..                 295
==================================  =================  =================  =================  =================

The top's worst hold before the stage was a scan hop from the verdict
return's response registers into its order queue (``SI``), and after it
the scan hops of the update queue's dispatch lanes at the margin. The
shift-mode setup of the top is bound by the AHB handshake's 941 ps limit,
not by the 10 ns shift period.

The other changes of this release touch the bench and the views, not the
layouts:

* The hand-off SDC of the shift mode is timed from the views alone: the
  written constraints set the ``SE`` pin of every clock gate that
  ``scan_en`` holds open to 0, since OpenSTA 3.1 passes no rising edge
  through the kit's gate view held open by ``SE``, and without it every
  port and every register behind a gate went untimed. ``make check-views``
  runs a plain OpenSTA session of each level and mode from the views and
  fails on an unconstrained port or endpoint. Each level hands off one
  SPEF, which serves every corner.
* DR-25 gets a partition check that the sweep group's gate stays closed
  while the sweep is off, caught on the forced fault ``sweep_gate``.
  DR-28 gets a lockstep bench of a gated and an ungated partition in two
  states, in ``make bench``, whose bad cases differ by cycle 275.
* The cases run gained ``case_stale_source`` and ``case_sweep_promotion``,
  which catch the top's survivors 101 and 105 (the read-owner terms) and
  10 (the sweep's aging constant) of run r15.

2. Sign-off
===========

The run took 85 minutes: synthesis and both layouts to GDS 5, the
partition's sign-off 22 and the top's 39 at ten threads, the own checks 13
and the views 6. Both levels passed, with the figures written to
``signoff.csv``::

  SIGNOFF PASS fvt_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS fvt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Lines of the reports (slacks in ns)::

  fvt_part setup/func/SS    0.037713 ns, u_bank1_b.u_mem/rd_out[91] to u_lanes.p2_upd_better[5]$_DFFE_PP_/D
  fvt_part hold/shift/FF    0.01634 ns, u_lanes.last_upd_state[42]$_DFFE_PP_/QN to u_lanes.last_desc_way[1]$_DFFE_PP_/SI
  fvt_top  setup/func/SS    0.04349 ns, upd_data[57] to u_upd_queue.u_skid.main_data[57]$_SDFFE_PP0P_/D
  fvt_top  hold/func/FF     0.013929 ns, u_upd_queue.g_lane[2].u_dispatch.main_data[44]$_SDFFE_PP0P_/QN to ...
  fvt_top  hold/shift/FF    0.013929 ns, the same path
  fvt_top  setup/shift/SS   0.75889 ns, u_ahb_slave.payload_address[0]$_DFFE_PP_/QN to u_regs.command_address[0]$_DFFE_PP_/D
  fvt_top  mutants all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
  fvt_top  mutants control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The figures against run r15 are below. The layouts up to detailed routing
are those of run r15; only the ECO stage differs.

============================  ================  ================  ================  ================
Figure                        fvt_part r15      fvt_part r16      fvt_top r15       fvt_top r16
============================  ================  ================  ================  ================
setup, func, SS               +37.7 ps          +37.7 ps          +42.8 ps          +43.5 ps
hold, func, FF                +16.3 ps          +16.3 ps          +13.9 ps          +13.9 ps
hold, shift, FF               +16.3 ps          +16.3 ps          +5.5 ps           +13.9 ps
setup, shift, SS              +6.50 ns          +6.50 ns          +0.76 ns          +0.76 ns
port register skew, SS        26.8 ps           26.8 ps           15.7 ps           15.7 ps
static drop, worst rail       0.39% (VSS)       0.39% (VSS)       1.03% (VSS)       1.03% (VSS)
power, TT, with memories      9.26 mW           9.26 mW           44.67 mW          44.67 mW
cells                         20,556            20,556            95,785 in all     95,785 in all
mutants, all and control      27/30, 14/20      27/30, 14/20      27/30, 15/20      28/30, 17/20
lines and branches covered    100%, 100%        100%, 100%        99.6%, 99.6%      99.6%, 99.8%
DRC windows drawn             40 of 196         40 of 196         191 of 952        191 of 952
============================  ================  ================  ================  ================

The partition's sign-off slacks did not move: its stage added one buffer on
a scan input, which sign-off's worst paths do not cross. At the top the
worst shift-mode hold path of run r15, from the core reset pin, is no
longer among the worst; both modes now share the functional worst hold.
The top's counts rose by the three survivors of run r15 that the new
cases aim at (10, 101 and 105, which the draw kept, all caught by the
cases run).

3. Release bars
===============

After ``make signoff``, ``signoff run --release`` ran once at each level,
the partition and then the top, at ten threads, each into its own folder
(``build/signoff/LEVEL.release``). Both passed the release bars, with no
check left out or failed::

  SIGNOFF PASS fvt_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fvt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The items that the runs name are below, as passed of listed. The record
check, which ``make signoff`` left out as it wrote the figures, compared
them with ``signoff.csv`` and passed.

===========================  ==========  ==========
Check                        fvt_part    fvt_top
===========================  ==========  ==========
lock                         2 of 2      2 of 2
design                       14 of 14    14 of 14
bench                        15 of 15    16 of 16
coverage                     3 of 3      3 of 3
mutants                      2 of 2      2 of 2
gatesim                      24 of 24    24 of 24
size                         2 of 2      2 of 2
equiv                        6 of 6      6 of 6
rtl                          7 of 7      6 of 6
structure                    7 of 7      7 of 7
crossings                    2 of 2      9 of 9
placement                    4 of 4      4 of 4
macros                       7 of 7      11 of 11
grid                         7 of 7      7 of 7
routing                      6 of 6      6 of 6
power                        3 of 3      4 of 4
ir                           2 of 2      2 of 2
drc                          3 of 3      3 of 3
lvs                          7 of 7      7 of 7
corners                      11 of 11    11 of 11
parasitics                   3 of 3      3 of 3
slack                        36 of 36    42 of 42
clocks                       10 of 10    16 of 16
electrical                   13 of 13    13 of 13
sdc                          20 of 20    21 of 21
constrained                  19 of 19    19 of 19
exceptions                   3 of 3      3 of 3
levels                       n/a         1 of 1
goals                        1 of 1      4 of 4
record                       23 of 23    24 of 24
frozen, antenna, rebuilt,    n/a         n/a
faults
===========================  ==========  ==========

The not-applicable checks are those that the configurations do not use:
nothing is frozen, the kit has no antenna rules, no committed view is
rebuilt, and the project lists no faults of its own. The release bars
judge the command's checks only. The power ratios are the project's own
check, which the command does not run, so they stay open in
signoff/pending and the design is not signed off, although both release
runs pass. The partition's release run took 24 minutes and the top's 42.

4. Own checks and views
=======================

``make signoff`` ran every own check on the release layouts. All passed
but the power ratios::

  check-scan fvt_top: PASS, 36 chains, lengths 109 to 1864, 2120 core and 365 fabric shift cycles, 51078 bits checked (26 s)
  check-reset netlist: PASS, 1562 core and 734 fabric cycles checked, ready 272 and 273 cycles after the core pin
  flat timing PASS: func setup +33.1 ps (crossing +58.7, inside +33.1); func hold +15.1 ps (crossing +62.9, inside +16.7);
                    shift setup +755.9 ps (crossing +6417.7, inside +9092.1); shift hold +15.1 ps (crossing +62.9, inside +16.7)
  port clock PASS: slow: partition skew 28.9 ps, insertion 279.3 to 308.2 ps, view 293.3 ps; slow flat: top to partition skew 48.1 ps at worst
  shares PASS: fvt_top SLVT 1.9% gated 97.9%; fvt_part SLVT 4.7% gated 99.3%; chip SLVT 4.2% gated 98.9%
  FAIL idle/full: 17.0% (2.811 of 16.488 mW), limit 15%
  FAIL quarter/full: 40.9% (6.738 of 16.488 mW), limit 40%
  NOTE quarter_updates/full: 66.2% (10.912 of 16.488 mW), not judged

Flat shift hold rose from +6.9 ps in run r15 to +15.1 ps. The power
figures equal those of run r14 to the last digit shown. The views were
built and held together, and each level and mode was timed from them alone
in OpenSTA::

  fvt_part shift: 294 ports timed, 2 held by the mode (scan_en, test_mode), 0 inputs that drive no cell
  fvt_part shift: worst setup slack 6643.5, hold 25.9
  fvt_top shift: 391 ports timed, 2 held by the mode (scan_en, test_mode), 1 inputs that drive no cell
  fvt_top shift: worst setup slack 819.5, hold 21.0
  fvt_top: 30 ports compared in the netlist, the LEF, the SPEF and 3 Liberty files
  fvt_top: 36 chains of 23487 flops walked in the netlist

5. DRC windows
==============

The sign-off drew 40 of the partition's 196 windows and 191 of the
top's 952 with its default seed. Further seeds ran the command's drc check
alone (``--only drc --seed N``, each into its own folder) on a second
build of commit ``d4a0cb4``, whose flow and RTL equal the release's: its
final DEFs are byte-identical to the release run's, and its GDS files have
the same cells and shapes (KLayout's layout comparison), differing only in
their dates. A window is counted once, by its clip box in the GDS that the
command writes for it.

=========  ===========================  ================  ================
Level      Seeds                        Windows drawn     Time a seed
=========  ===========================  ================  ================
fvt_part   default, 2 to 9              100 of 196        15 to 19 min, 3 or 4 threads
fvt_top    default, 2 to 5              465 of 952        33 min at 8 threads, 60 to 64 at 4
=========  ===========================  ================  ================

Every seed passed with no marker in a judged rule. The seeds overlap
widely: at the partition the last four added 5, 3, 1 and 4 windows, at the
top the last 46. The windows never drawn, 96 in the partition and 487 at
the top, were not checked.

6. Not run or not checked
=========================

* DRC ran only on the windows that the command drew (section 5); the
  others were not checked at either level.
* The power ratios fail (signoff/pending): idle 17.0% and quarter load
  40.9% of full load, against 15% and 40%.
* The views' OpenSTA sessions check that every port and endpoint is
  constrained, at TT only, and not their slack against the sign-off's.
* The placed netlists' equivalence with the RTL (``make eq-placed``) is not
  part of ``make signoff``; CI runs it on the same commit.
* The ECO stage's figures are the router's; the sign-off gives the worst
  shift-mode hold of the top at +13.9 ps, against the stage's +15.0 ps.
