=====================================
Run r01: first placement of both levels
=====================================

The first netlists of both levels (partition 20,893 cells, top 13,936 of its
own) were placed on the designed floorplan at SS with 5% OCV, 28 ps of
setup uncertainty, scan flops and clock gates, and ideal clocks.

1. Result
=========

The table below gives the placed timing before and after scan stitching.

=========  =================================  ==============================  ===========
Level      First global placement             After stitching and repair      Hold, ideal
=========  =================================  ==============================  ===========
fvt_part   WNS -5.6 ps, TNS -5.6 ps           WNS +44.4 ps, TNS 0             -6.4 ps
fvt_top    WNS +59.1 ps                       WNS +64.8 ps, TNS 0             -8.3 ps
=========  =================================  ==============================  ===========

The partition's one failing path ran from the request queue
(``u_req_queue.slot_data[0][40]``) into the address pins of ``u_bank0_a``.
After repair the five worst partition paths all start at
``u_window.owner[7]`` and end at ``u_lanes.s2d_row_state``, +44.4 to +46.2 ps.
The top's worst paths are the 48-bit counter carries, +64.8 to +71.9 ps.

2. Cause and fix
================

Stitching loaded every flop output with the next scan input and took the
partition from -2.7 ps to -61 ps. A ``repair_design`` and a setup repair
without pin swaps after stitching brought it to +44 ps; pin swaps stay off
so that the netlist remains easy to prove equal to the RTL.

A trial global route read 114% demand at the partition's tightest spot, with
one track over 115%, and 117% at the top's channel and spine crossing, with
29 tracks over. Both routed without overflow later (run r03).

Utilization of the partition was 53.0% at the floorplan and 54.0% placed.
