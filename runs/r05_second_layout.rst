======================================================
Run r05: second layout, after the RTL fixes and top checks
======================================================

Both levels were laid out again from the netlists that followed four RTL
fixes (X sources removed, the partition's reset registered at its port, the
sweep's blocked flag widened, the reset synchronizer's bypass built from kit
cells) and three flow fixes found by the sign-off runs.

1. Problems found and their fixes
=================================

* The top's crossing check failed on the raw resets. Synthesis had mapped the
  test-mode bypass of each reset synchronizer into an ``OA222`` whose
  redundant consensus term ``rst_in_n | ~held_n`` stays live with test_mode
  at 0, so ``core_rst_n`` reached 2,363 loads of ``core_reset_n`` and
  ``fabric_rst_n`` reached 56 AHB payload registers by structure::

    fail reset/fabric_rst_n: fabric_rst_n to u_ahb_slave.phase_address[0]:
         stage 1 of 2 (u_ahb_slave.phase_address[0]) must feed one flip-flop ...

  Keeping the module's borders was not enough, since the term lies inside
  it. The bypass is now an ``AO22`` and an inverter instantiated from the kit,
  whose test_mode input case analysis can hold.
* The top's LVS stopped with ``fvt_part is not drawn as in its library``. The
  top's DEF and the partition's GDS both named a via ``VIA_VIA45_1_2_58_58``
  with other shapes, and reading the partition into the top merged them
  (40,308 M4 shapes against 10,003). The GDS merge now renames the top's
  own via before reading a block.
* The drop analysis of the top stopped on a feed point past the end of its
  strap, since the bump array is centred on a die that follows the
  partition's size. The feed points are now written from the top's grid by
  ``scripts/power_sources.py``, which fails when a bump has no strap of its
  net.
* Two partition scan outputs met their chain's last flop with no buffer
  (``electrical``: port_buffers), since stitching reconnects the port after
  the ports were buffered. Each scan output now gets its own buffer.

2. Result
=========

The table below gives the routed figures of the last build of this run (from
commit ``1bd6aeb``), with slacks in ps at SS (setup) and FF (hold) from the
router's own extraction. An earlier build of the same run, before the
reset bypass and the scan-output buffers, read +34.3 and +60.0 ps of setup.

=========  =======  ====  ======  ========  ===  ============
Level      WNS      TNS   Hold    Overflow  DRC  Design area
=========  =======  ====  ======  ========  ===  ============
fvt_part   +31.4    0     +10.5   0         0    9,987 um2
fvt_top    +74.3    0     +11.5   0         0    75,823 um2
=========  =======  ====  ======  ========  ===  ============
