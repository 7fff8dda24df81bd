Integration notes
=================

The image fusion engine is delivered as one hard block, ``ife_top``, placed
flat in the SoC behind the demosaic of the RGB-IR sensor. This page lists what
you need to place it, feed it and time it at the top.

Placement
---------

Video input pins lie on the west edge and video output pins on the east edge.
The register port, interrupt, clocks, resets and scan pins lie in the 80 um
channel at the middle of the south edge. The north edge has no pins. Place the
demosaic west of the block and leave a channel to the south for the register
bus.

Signals use Metal1 to Metal5 only. TopMetal1 carries the block's supply straps,
which are its power pins. TopMetal2 is free for the SoC. Route your TopMetal2
supply straps across the block so that they cross the TopMetal1 straps, and
connect them there with vias. The block's IR budget assumes feed points where
the straps cross.

Clocks
------

=============  ==============  ==============================================
Clock          Period          Requirement
=============  ==============  ==============================================
``core_clk``   11.764 ns       85 MHz from the SoC's clock controller
``cfg_clk``    23.528 ns       ``core_clk`` divided by two, rising edges aligned with every second
                               ``core_clk`` rising edge
=============  ==============  ==============================================

The two clocks are timed as synchronous, and no synchronizer stands between
them. The skew between the ``core_clk`` and ``cfg_clk`` pins of the block must
stay within 150 ps at every corner, because the block's constraints allow
exactly that much on every path between the two clocks. Balance the two
branches of your tree to it.

In scan shift, drive both clock pins from one 20 MHz test clock, with
``scan_en`` and ``test_mode`` high.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are asserted asynchronously and released
inside the block through two-stage synchronizers. Hold each low for at least
four cycles of its own clock, with that clock running. Either reset may be
asserted alone. ``test_mode`` bypasses the synchronizers.

Port timing
-----------

The block was signed off with these budgets outside it, counted from the mean
clock arrival at its registers. Every input is driven by ``sg13g2_buf_4`` and
every output loads 15 fF.

==========================  ==========  ================  =================
Ports                       Clock       Input delay, max  Output delay, max
==========================  ==========  ================  =================
``s_axis_*``                core_clk    4.7 ns            4.7 ns
``m_axis_*``                core_clk    5.9 ns            5.9 ns
``s_axil_*``, ``irq``       cfg_clk     10.6 ns           10.6 ns
all ports in shift          test clock  20% of 50 ns      20% of 50 ns
==========================  ==========  ================  =================

Every port that switches in functional mode is registered at the block's edge,
and no combinational path runs from an input to an output.

Power
-----

The block has one supply, ``VDD`` at 1.2 V nominal, and one ground, ``VSS``.
The block's static IR drop, from the TopMetal1 straps to the cells, is held
within 3% of the supply, with the straps fed where the SoC's TopMetal2 straps
cross them. The SoC's own drop down to those crossings adds to it, so budget
your grid above the block for that sum.
