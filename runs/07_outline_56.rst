Outline raised to 56% utilization
=================================

The first placement of the RTL filled 61.5% of the plan's 4,050 x 2,600 um
core, and the floorplan check failed on it:

.. code-block:: none

   check: FAIL utilization 61.5% (cells 1565566 um2, macros 4916336 um2; target 56 +- 3)

Cause
-----

At ``LEVELS = 2`` the placed cells take 1.566 mm2, against about 1 mm2 in the
plan, because the design has 13,682 flops where the plan counted 9,000 (see
the synthesis record). The plan sized the core for the smaller figure.

Fix
---

The macro rows set the width, so only the height moved: 757 rows, 2,861.46 um,
from ``(4.916 + 1.566) / 0.56 / 4,050.24``. The band between the macro rows
grew from 1,347 to 1,608 um. Everything else stayed as it was.

======================================  ===============  ===============
Figure                                  4,050 x 2,601    4,050 x 2,861
======================================  ===============  ===============
Utilization (cells and macros / core)   61.5%            55.9%
Setup WNS / TNS, slow corner, ideal     +1.090 / 0 ns    +1.090 / 0 ns
Hold at SRAM inputs, slow corner        -0.671 ns        -0.671 ns
Global placement overflow               0.099            0.099
Floorplan check                         FAIL             PASS
Early sign-off (constraints)            not run          PARTIAL, no fail
======================================  ===============  ===============

The hold misses at the SRAM inputs are expected with ideal clocks: the SRAM
branch of the clock tree, about 1.0 ns ahead of the registers, is not built
yet. The outline is 1.42:1, and it is fixed again at RTL freeze from the
measured cell area.

Not run: clock tree, routing, extraction.
