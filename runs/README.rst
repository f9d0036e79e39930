====
Runs
====

Each run that decided something has a record beside this file. The table
gives the stage that each reached and its main figures; slacks are in ps,
setup at SS and hold at FF, and area is the layout's design area with macros.

=====  =========  ============================  =======  ======  ======  ==========  =====  ==========
Run    Level      Stage reached                 WNS      TNS     Hold    Overflow    DRC    Area um2
=====  =========  ============================  =======  ======  ======  ==========  =====  ==========
r01    fvt_part   placed, stitched              +44.4    0       -6.4    none est.   n/a    9,472
r01    fvt_top    placed, stitched              +64.8    0       -8.3    none est.   n/a    75,253
r02    fvt_top    synthesis                     n/a      n/a     n/a     n/a         n/a    n/a
r03    fvt_part   routed, GDS                   +36.8    0       +18.7   0           0      10,003
r03    fvt_top    routed, GDS                   +43.1    0       +10.0   0           0      75,989
r04    fvt_part   whole sign-off (FAIL)         +45.6    0       +14.1   0           0      10,003
r05    fvt_part   routed, GDS                   +31.4    0       +10.5   0           0      9,987
r05    fvt_top    routed, GDS                   +74.3    0       +11.5   0           0      75,823
r06    fvt_part   whole sign-off (FAIL)         +33.5    0       +12.7   0           0      9,987
r06    fvt_top    whole sign-off (partial)      passed   0       passed  0           n/a    75,823
r07    fvt_part   routed, GDS                   +41.2    0       +12.3   0           0      9,961
r07    fvt_top    routed, GDS                   +38.4    0       +12.2   0           0      75,892
r08    fvt_part   whole sign-off (OPEN)         +44.1    0       +12.1   0           0      9,961
r08    fvt_top    whole sign-off (FAIL)         +39.3    0       +12.6   0           21833  75,892
r09    fvt_part   whole sign-off (PASS)         +44.1    0       +12.1   0           0      9,961
r09    fvt_top    whole sign-off (PASS)         +26.6    0       +15.3   0           0      76,173
r10    both       routed, power (trial)         +35.5    0       +12.8   0           n/a    n/a
r11    both       routed, power (ten trials)    n/a      n/a     n/a     n/a         n/a    n/a
r12    fvt_part   first whole sign-off (FAIL)   +37.7    0       +16.0   0           0      9,855
r12    fvt_part   whole sign-off (PASS)         +50.2    0       +16.5   0           0      9,828
r12    fvt_top    whole sign-off (PASS)         +37.6    0       +7.9    1 edge      0      75,260
r13    fvt_part   ECO, slack and electrical     +50.2    0       +16.5   0           0      9,828
r13    fvt_top    ECO, slack and electrical     +37.6    0       +14.5   1 edge      0      75,262
r14    both       routed, power (8 layouts)     +33.0    0       +15.1   0           n/a    n/a
r15    fvt_part   first whole sign-off (FAIL)   +37.7    0       +16.3   0           0      9,806
r15    fvt_top    first whole sign-off (FAIL)   +42.8    0       +5.5    0           0      75,055
r15    fvt_part   whole sign-off (PASS)         +37.7    0       +16.3   0           0      9,806
r15    fvt_top    whole sign-off (PASS)         +42.8    0       +5.5    0           0      75,055
r16    fvt_part   release 1.0 sign-off (PASS)   +37.7    0       +16.3   0           0      9,889
r16    fvt_top    release 1.0 sign-off (PASS)   +43.5    0       +13.9   0           0      75,164
r17    both       placed, routed (14 trials)    n/a      n/a     n/a     n/a         n/a    n/a
r17    fvt_part   sign-off of layout L (PASS)   +37.7    0       +16.3   0           0      9,889
r17    fvt_top    sign-off of L (drop 1.56%)    +53.0    0       +14.1   0           0      n/a
r17    fvt_part   release 1.1 sign-off (PASS)   +37.7    0       +16.3   0           0      9,889
r17    fvt_top    release 1.1 sign-off (PASS)   +46.6    0       +14.4   0           0      75,142
r18    both       routed, power (7 trials)      n/a      n/a     n/a     n/a         n/a    n/a
r18    fvt_part   release 1.2 sign-off (PASS)   +51.2    0       +16.2   0           0      9,973
r18    fvt_top    release 1.2 sign-off (PASS)   +58.0    0       +13.3   0           0      75,223
r19    fvt_top    ECO 1 stage, first placement  -15.8    -15.8   +15.8   0           0      75,285
r19    fvt_top    ECO 1, first sign-off (FAIL)  +49.6    0       +9.9    0           0      n/a
r19    fvt_part   first 1.3 sign-off (PASS)     +51.2    0       +16.2   0           0      9,973
r19    fvt_top    first 1.3 sign-off (PASS)     +28.4    0       +13.3   0           0      75,282
r20    fvt_part   release 1.3 sign-off (PASS)   +51.2    0       +16.2   0           0      9,973
r20    fvt_top    release 1.3 sign-off (PASS)   +31.8    0       +13.3   0           0      75,282
r21    both       routed, power (6 trials)      n/a      n/a     n/a     n/a         n/a    n/a
r21    fvt_top    routed, port clock (3 tries)  n/a      n/a     n/a     n/a         n/a    n/a
r21    fvt_part   release 1.4 sign-off (PASS)   +17.5    0       +16.2   0           0      9,878
r21    fvt_top    first 1.4 sign-off (FAIL)     +39.2    0       +14.5   0           0      75,257
r21    fvt_top    release 1.4 sign-off (PASS)   +39.2    0       +14.5   0           0      75,257
r22    both       routed, power, 4 tree limits  n/a      n/a     n/a     n/a         n/a    n/a
r22    fvt_part   release 1.5 sign-off (FAIL)   +30.6    0       +17.1   0           0      10,177
r22    fvt_top    release 1.5 sign-off (FAIL)   +69.8    0       +15.5   0           0      76,969
r23    fvt_part   first 1.6 sign-off (FAIL)     +37.8    0       +18.3   0           0      9,856
r23    fvt_top    first 1.6 sign-off (FAIL)     +51.7    0       +17.4   0           0      n/a
r23    fvt_part   release 1.6 sign-off (PASS)   +37.8    0       +18.3   0           0      9,856
r23    fvt_top    release 1.6 sign-off (PASS)   +41.1    0       +16.1   0           0      74,424
r24    fvt_part   first function checks (FAIL)  n/a      n/a     n/a     n/a         n/a    n/a
r24    fvt_top    function checks, stopped      n/a      n/a     n/a     n/a         n/a    n/a
r24    fvt_part   function checks, passed       n/a      n/a     n/a     n/a         n/a    n/a
r24    fvt_top    function checks, passed       n/a      n/a     n/a     n/a         n/a    n/a
=====  =========  ============================  =======  ======  ======  ==========  =====  ==========

The records:

* r01_first_placement.rst: first placement of both levels
* r02_synthesis_gating.rst: clock gates lost to reset exceptions
* r03_first_route.rst: first route of both levels
* r04_partition_signoff.rst: first whole sign-off of the partition
* r05_second_layout.rst: second layout, after the RTL fixes and top checks
* r06_whole_signoff.rst: whole sign-off of both levels
* r07_grid_scan_power.rst: memory power, top grid, clock gates in shift, power ratios
* r08_whole_signoff.rst: whole sign-off of the r07 layouts
* r09_whole_signoff.rst: whole sign-off after the top's via and hold fixes
* r10_power_gating_trial.rst: root gates for idle power, on an unmerged branch
* r11_gating_per_enable.rst: clock gates per enable and ten trial layouts for idle power
* r12_whole_signoff.rst: whole sign-off of the clock gating changes
* r13_eco_stage.rst: timing repair on the routed layouts, cause of the top's weak hold
* r14_power_closure.rst: idle and quarter-load power by clock tree, budgets and changes
* r15_whole_signoff.rst: whole sign-off of the power closure layouts
* r16_release.rst: release 1.0, with hold repaired in both modes
* r17_clock_plan.rst: the top's planned clock, the trials for the power ratios, and release 1.1
* r18_sweep_look.rst: power by clock-gate group, the sweep look, the layouts tried, and release 1.2
* r19_eco1.rst: ECO 1, counter 7 on release 1.2's routed top, and its first clean build (port clock missed)
* r20_release.rst: the partitions' clock branch kept clear of the ECO's wires, and release 1.3
* r21_release.rst: the sweep's tick hold mended in the RTL, counter 7 in the RTL, the layouts tried, and release 1.4
* r22_release.rst: claimed ways judged by their newest state, the prescaler's restart, the outline and idle power misses, and release 1.5
* r23_release.rst: only a write claims a way, one count field in the window, the outlines and idle power met, and release 1.6
* r24_ways.rst: the way choice bench, and the function checks of both levels with it as a further bench

``signoff.csv`` holds the figures that the sign-off command writes with
``--record``; it is not edited by hand. Its rows are those of run r23.
