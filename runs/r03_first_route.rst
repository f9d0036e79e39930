===================================
Run r03: first route of both levels
===================================

Both levels were taken from the stitched placement through the clock tree,
repair at SS and FF, global and detailed routing, fill and GDS, from the
netlists of the partition (21,170 cells) and the top as synthesized then.

1. Result
=========

The table below gives each stage's figures, with slacks in ps.

=========  ==========================  =======  ======  ======  ========  ===  ======
Level      Stage                       WNS      TNS     Hold    Overflow  DRC  Cells
=========  ==========================  =======  ======  ======  ========  ===  ======
fvt_part   placed, ideal clock         +45.5    0       +8.6    n/a       n/a  24,022
fvt_part   clock tree, SS              -52.9    -111.3  -40.7   n/a       n/a  24,887
fvt_part   repair at SS and FF         +13.5    0       +20.0   n/a       n/a  29,053
fvt_part   global route                +32.5    0       +20.0   0         n/a  29,267
fvt_part   routed, extracted           +36.8    0       +18.7   n/a       0    29,267
fvt_top    placed, ideal clock         +49.1    0       +1.7    n/a       n/a  16,443
fvt_top    clock tree, SS              +1.9     0       -69.9   n/a       n/a  17,382
fvt_top    repair at SS and FF         +36.2    0       +15.0   n/a       n/a  21,232
fvt_top    global route                +40.8    0       +14.7   0         n/a  24,049
fvt_top    routed, extracted           +43.1    0       +10.0   n/a       0    24,049
=========  ==========================  =======  ======  ======  ========  ===  ======

Hold repair added about 4,430 buffers in the partition and 5,050 at the top.
The partition's clock tree has 244.8 to 317.9 ps of insertion at SS and 15 ps
of skew by the tree builder; the top's core tree 158.8 to 463.3 ps.

2. Problems and fixes
=====================

* Taking the SRAM clock pins off the tree and joining them to the nearest
  ungated register net clocked the SRAMs at 414 to 535 ps, 57 to 132 um
  away, and the read paths missed by 89 ps. The stock tree clocks them at
  296 to 314 ps, inside the registers' range, and is kept.
* SRAM pins off the M4 tracks stopped detailed routing (DRT-0073, 1,068
  pins). Each macro is now lowered by less than one track pitch.
* Three north pins of the top were shut in under M7 straps and shorted on M5
  to the grid's via stacks. North and south pins are now on M5, clear of
  every M7 strap pair.
* The scan-enable tree reached 380 ps of slew against 320 ps, since case
  analysis hid it from repair. Repair at global route now runs with scan_en
  and test_mode free and a 15% margin.
* Sign-off found 95 partition inputs and 3 top outputs with no buffer;
  placement now buffers every port.
* Extraction left 1.7 ps of hold in the partition, so the hold margin is 20
  ps there and 15 ps at the top.

The sign-off groups slack, electrical, clocks, placement and routing then
passed at the partition. At the top only slack failed, on removal into the
reset synchronizer in shift mode (-61 ps at SS), which the shift SDC now
leaves unchecked because test_mode bypasses that synchronizer.
