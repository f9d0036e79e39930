===========================================
Run r02: clock gates lost to reset exceptions
===========================================

The first synthesis of the top kept clock gates on only 2.2% of its flops,
against the 90% that the specification asks.

1. Cause
========

The functional SDC bounded ``core_rst_n`` with ``set_max_delay`` and a hold
false path from the port itself. Every load enable that includes the reset
then lay on an exception path, and synthesis gave such enables no gate.

2. Fix
======

The exceptions now end at the asynchronous pins of the reset synchronizers
(``all_registers -async_pins``), which is all that the crossing needs. The
top's synthesis also reads a timing model of the synthesized partition:
without it every enable that depends on a partition's ready looked late,
and the share fell to 54%.

============================  =========  =========
Figure                        Before     After
============================  =========  =========
Top flops behind gates        2.2%       96.3%
Partition flops behind gates  n/a        99.0%
============================  =========  =========
