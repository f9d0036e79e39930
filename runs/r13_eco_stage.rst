==============================================
Run r13: timing repair on the routed layouts
==============================================

The layout flow gained a stage, ``12_eco``, between detailed routing and
fill at both levels. It reads the routed database, extracts parasitics with
the platform's rules, repairs setup at SS and hold at FF with a hold margin
of 15 ps, legalizes only the new, resized or moved cells, routes the nets
whose pins changed again, extracts once more, and writes its figures to its
log and to ``reports/12_eco.rpt``. Both levels were rebuilt with it from
commit ``670eb23``, the partition first. The stages up to detailed routing
gave the same figures as the layouts of run r12.

1. Result
=========

The table gives the figures before and after the stage. The r12 columns
hold the layouts of run r12, which the stage found as its input. Slacks of
the stage are the router's, on its own extraction. Sign-off's figures come from its
slack and electrical checks alone, and flat timing over the top and its four
partition copies from the project's check.

======================================  ==============  ==============  ==============  ==============
Figure                                  fvt_part r12    fvt_part r13    fvt_top r12     fvt_top r13
======================================  ==============  ==============  ==============  ==============
setup WNS at SS, stage                  +39.4 ps        +39.4 ps        +33.3 ps        +33.3 ps
hold WNS at FF, stage                   +17.1 ps        +17.1 ps        +2.5 ps         +15.2 ps
TNS at SS and FF, stage                 0 and 0         0 and 0         0 and 0         0 and 0
setup slack at SS, sign-off             +50.2 ps        +50.2 ps        +37.6 ps        +37.6 ps
hold slack at FF, sign-off              +16.5 ps        +16.5 ps        +7.9 ps         +14.5 ps
flat setup at SS, top and partitions    ..              ..              +39.4 ps        +39.4 ps
flat hold at FF, top and partitions     ..              ..              +2.5 ps         +15.2 ps
cells added or changed by the stage     ..              0               ..              34 buffers
nets routed again                       ..              0               ..              70
design area                             9,828 um2       9,828 um2       75,260 um2      75,262 um2
stage run time, 4 threads               ..              11 s            ..              14 s
======================================  ==============  ==============  ==============  ==============

The partition had no end under the margin, so its stage kept the routes and
only reported. The top's stage routed its 70 nets without a violation or an
antenna fault, and the router's check after fill found no violations at
either level. The stage's summary lines::

  fvt_part  summary 12_eco cells: 0 new, resized or moved, 0 removed
            summary 12_eco nets: none touched, routes kept
            summary 12_eco hold fast: WNS 17.1 -> 17.1 ps, TNS 0.0 -> 0.0 ps
  fvt_top   summary 12_eco cells: 34 new, resized or moved, 0 removed
            summary 12_eco nets: 70 touched, 0 with wires left to remove
            summary 12_eco setup slow: WNS 33.3 -> 33.3 ps, TNS 0.0 -> 0.0 ps
            summary 12_eco hold fast: WNS 2.5 -> 15.2 ps, TNS 0.0 -> 0.0 ps

Sign-off passed both checks at both levels::

  fvt_part  PASS  electrical   13 of 13 items passed, 311 s
            PASS  slack        36 of 36 items passed, 312 s
  fvt_top   PASS  electrical   13 of 13 items passed, 353 s
            PASS  slack        42 of 42 items passed, 354 s

The top's worst hold item in the sign-off's report is again a scan hop::

  hold/func/FF  0.014493 ns (at least 0), u_upd_queue.g_lane[1].u_dispatch.main_data[14]$_SDFFE_PP0P_/QN
                to u_upd_queue.g_lane[3].u_dispatch.main_data[28]$_SDFFE_PP0P_/SI

2. Worst path classes
=====================

A class joins the paths whose startpoint and endpoint differ only in bit
indexes. The stage ranks the classes of the worst 200 endpoints of each
path group. At the partition both lists stayed as they were::

  class 12_eco setup slow 1: 39.4 ps, endpoints 5, u_upd_queue.slot_data[*][*]/QN -> u_lanes.p1_upd_src_idx[*]/D
  class 12_eco setup slow 2: 55.0 ps, endpoints 8, u_window.take_pointer[*]/QN -> u_writeback.held_row[*]/D
  class 12_eco setup slow 3: 57.8 ps, endpoints 1, u_req_queue.count[*]/QN -> u_lane_gate.enable/D
  class 12_eco hold fast 1: 17.1 ps, endpoints 1, scan_in[*] -> u_lanes.last_upd_state[*]/SI
  class 12_eco hold fast 2: 17.6 ps, endpoints 1, u_window.entry_sweep[*]/QN -> u_sweep.pointer[*]/SI
  class 12_eco hold fast 3: 17.8 ps, endpoints 1, u_window.entry_sweep[*]/QN -> u_lanes.p2_desc_valid/SI

At the top the setup classes stayed, led by the descriptor valid into the
root gate's enable register (+33.3 ps), the update valid into its clock
gate (+39.0 ps) and the update data into the skid register (+43.9 ps, 64
endpoints). Every hold class is a scan hop, a register's QN into the next
one's SI. Before and after::

  class 12_eco.before hold fast 1: 2.5 ps, endpoints 1, part_reset_stage/QN -> u_upd_queue.g_lane[*].u_dispatch.spare_data[*]/SI
  class 12_eco.before hold fast 2: 4.5 ps, endpoints 1, u_vrd_return.u_output.spare_valid/QN -> u_vrd_return.g_buffer[*].u_buffer.entry[*][*]/SI
  class 12_eco.before hold fast 3: 6.4 ps, endpoints 5, u_regs.read_data_q[*]/QN -> u_counters.count[*][*]/SI
  class 12_eco hold fast 1: 15.2 ps, endpoints 2, u_vrd_return.response_data[*][*]/QN -> u_vrd_return.u_order.entry[*][*]/SI
  class 12_eco hold fast 2: 15.7 ps, endpoints 12, u_desc_in.data_q[*][*]/QN -> u_desc_in.data_q[*][*]/SI
  class 12_eco hold fast 3: 15.7 ps, endpoints 1, u_regs.sweep_interval_q[*]/QN -> u_counters.high_q[*][*]/SI

3. Cause of the top's weak hold
===============================

The worst hop launches from ``part_reset_stage``, a free-running register
at the end of twelve plain clock buffers, and captures at a register behind
the update root gate and a leaf gate. At global route the two clocks
arrived within 3 ps of each other (318.0 and 320.7 ps at FF) and the hop
had +31.9 ps, so no repair padded it. Extracted, the launch clock came
63 ps earlier and the capture clock 37 ps earlier, a skew of 29 ps, and the
hop kept +2.5 ps on the flop's clock-to-QN alone.

The tree's upper nets carry a non-default rule of double spacing, 375 nets
at the top among them all 42 trunk nets of the free-running tree. The global
route's estimate prices them with the layers' default values, and
extraction finds 0.82 of that capacitance and 0.79 of that resistance on
them, against 0.91 and 0.89 on the other clock nets and 0.99 and 0.93 on
signal nets. The net of the first buffer below the root, for one, was
estimated at 35.8 fF and extracted at 27.4 fF. A plain buffer stage of the
trunk is therefore about a quarter faster once routed, and a clock gate
stage little faster. The table gives the early clock arrival at the top's
registers at FF, grouped by the clock gates on their path.

=====================  =========  ==============  ==============  ==============  ===================
Clock path             Registers  Buffers, mean   Global route    Extracted       Change, range
=====================  =========  ==============  ==============  ==============  ===================
no gate                53         12.2            300.8 ps        255.0 ps        -64.2 to -31.3 ps
one gate               1,033      11.5            293.5 ps        253.5 ps        -55.1 to -30.8 ps
two gates              4,504      9.3             280.9 ps        247.2 ps        -40.4 to -30.4 ps
=====================  =========  ==============  ==============  ==============  ===================

A tree balanced on the estimate thus reaches its free-running and singly
gated registers up to about 30 ps early against the doubly gated ones, and
scan hops between them lose that much hold. Only extracted wires show it,
so the ECO stage is the first that can repair it. The cause itself lies in
the clock tree stage. A clock wire setting for the tree builder (0.8 of
M5's values) changed nothing, since the estimates price clock nets by their
layers. A tree built without the non-default rule did remove most of the
skew, as the trial below shows.

The pre-route hold margin of the top (25 ps) cannot cover the skew either.
It puts nearly every scan hop under the margin (5,962 ends in the repair
stage, 4,300 at global route), so both hold repairs stopped at their buffer
limit, a fifth of the cell count, after 3,941 and 5,044 buffers, and global
route ended at +14.2 ps against its 25. Two trial tops were built with the
ECO stage, each in a scratch copy, and neither was kept: one with a
pre-route hold margin of 10 ps, and one with the tree built without the
non-default rule.

=====================================  =================  =================  =================
Figure                                 built              margin 10          no tree rule
=====================================  =================  =================  =================
hold buffers, repair stage             3,941 (limit)      3,530              3,941 (limit)
hold buffers, global route stage       5,044 (limit)      2,086              5,046 (limit)
hold at FF, global route               +14.2 ps           +9.9 ps            +18.4 ps
hold at FF before the ECO stage        +2.5 ps            +6.7 ps            +4.2 ps
hold buffers, ECO stage                34                 618                4
hold at FF after the ECO stage         +15.2 ps           +15.0 ps           +15.6 ps
setup at SS after the ECO stage        +33.3 ps           +30.8 ps           +45.0 ps
design area                            75,262 um2         75,035 um2         75,258 um2
=====================================  =================  =================  =================

The lower margin saves about 2,800 hold buffers and 227 um2 for 2.5 ps of
setup, with hold unchanged after the ECO stage. Without the rule only the
worst hop of section 2 stayed under 13 ps before the ECO stage (+4.2 ps),
and setup gained 11.7 ps, but the trunks then run at single spacing, and
their coupling to neighbours was not judged here.

4. Not checked
==============

Only the slack and electrical checks of the sign-off ran, with the
project's flat timing and power checks. The power check failed on its
ratios as in run r12, with the same figures (idle 3.387, quarter 7.645 and
full load 17.244 mW, standard cells at TT), so the 34 buffers did not move
it. The whole sign-off (DRC, LVS, power, drop and the rest) and the other
checks of ``make checks`` did not run on these layouts. Neither trial of
section 3 had a sign-off run.
