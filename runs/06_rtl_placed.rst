First placement of the RTL
==========================

This run took ``rtl/`` as it stood after the register file changed, at
``LEVELS`` = 2, through detailed placement. Clocks are ideal and parasitics are
estimated from placement, so the figures show where the design stands before
the clock tree, not what sign-off will read.

.. code-block:: none

   floorplan: removed 75236 synthesis buffers
   floorplan: 83041 instances, cells 1272987 um2, macros 4916336 um2, utilization 58.8%
   stitch: chain 0 has 1711 flops
   check: FAIL utilization 61.5% (cells 1565566 um2, macros 4916336 um2; target 56 +- 3)
   worst slack max 1.090

Findings
--------

The design is about half as large again as planned. Synthesis gives 68,900
cells without the mapper's buffers, 13,682 of them flops (9,000 were planned),
and only eight clock gates. After the scan swap, one tie cell for each flop
without a reset, port and repair buffers, the cells take 1.57 mm2 and the
utilization is 61.5%, outside the 53% to 59% that the floorplan check allows.
At 56% the same cells need a core of 11.58 mm2, which is 757 rows (2861.46 um)
at the present width.

Setup meets with 1.09 ns to spare at the slow corner. The worst paths are SRAM
reads: 9.464 ns from ``A_CLK`` to ``A_DOUT`` with the derate, then two
buffers to a capture register that placement put 0.5 ns away from its pin.
The SRAM clock advance of about 1.0 ns, still to be built, comes off this slack.

Hold fails at 628 of the 750 timed SRAM input pins, by up to 0.671 ns at the
slow corner and 0.273 ns at the fast corner (``A_DIN[28]`` of ``u_mem_l1y``),
as expected with ideal clocks. The advance must cover 0.97 ns of the macro's
hold requirement at the slow corner.

Three nets still exceed the 1.2 ns transition limit by up to 0.10 ns after
repair.

======================================  ================
Figure                                  Value
======================================  ================
Cells after synthesis, no buffers       68,928
Flops (all scan)                        13,682
Instances placed                        92,546
Cell area                               1.566 mm2
Utilization                             61.5%
Setup WNS / TNS, slow corner            +1.090 / 0 ns
Hold at SRAM inputs, slow / fast        -0.671 / -0.273 ns
Global placement overflow               0.099
Scan chains                             8 of 1,710 or 1,711
Flow run, synthesis to timing report    10 min 28 s
======================================  ================

Not run: clock tree, routing, parasitic extraction.
