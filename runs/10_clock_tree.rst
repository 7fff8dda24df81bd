Clock trees and the SRAM branch
===============================

The first clock tree stage ran on the placed design at a density of 0.62, and
the stage was rebuilt three times before it ran on the design that is routed
now.

Tree depth
----------

With a buffer every 100 um, the tree from the root in the middle of the band
to the registers at the band's corners had about 30 buffers, and the mean
``core_clk`` latency was 4.42 ns at the slow corner:

.. code-block:: none

   0.36    1.00 ^ core_clk_root/X (sg13g2_buf_16)
   0.13    2.07 ^ clkbuf_1_1_1_core_clk_root_regs/X (sg13g2_buf_16)
   ...
   0.14    4.64 ^ clkbuf_leaf_823_core_clk_root_regs/X (sg13g2_buf_16)

A buffer every 200 um took it to 3.87 ns. The band is 4,050 um wide, so about
1 ns of the latency is wire from the root to the far ends, and the rest is the
port wire and the balancing of the five gated trees.

The cfg_clk tree
----------------

``cfg_clk`` has 91 registers at the mouth of the pin channel, and its own tree
reached them 2.5 ns before ``core_clk`` reached its registers. Every path
between the clocks would then have needed up to 2.5 ns of hold repair, so
buffers are added ahead of the ``cfg_clk`` root until the means agree at the
slow corner. In the first version the added buffers lay on top of each other
while they were counted. Legalization then spread them, and ``cfg_clk`` ended
0.75 ns after ``core_clk`` (4.60 against 3.85 ns). They are now placed one row
apart and timed with estimated wires while they are counted.

The SRAM branch
---------------

The macros' clock pins are taken off ``core_clk`` before the tree is built and
hung on a branch afterwards. A first version tapped, for each macro, the tree
net whose arrival came closest to the register mean less 1.0 ns, with one
buffer. The nets that arrive early enough lie near the root, so the choice
between distance and arrival went wrong for the east macros:

.. code-block:: none

   clock: u_linestore.u_mem_d2.u_macro branch from clknet_leaf_669_core_clk_root_regs at 3.964 ns, 29 um away
   clock: u_linestore.u_mem_d2.u_macro advance -0.200 ns at the slow corner

The branch is now a chain of buffers at most 400 um apart from a tree net that
is early enough, and buffers are added at the macro until the advance is
within 0.06 ns of its target. Against the registers that drive each macro's
inputs, which its hold depends on, the first complete run gave 0.98 to
1.02 ns. Against the mean of all ``core_clk`` registers, which the clock
report judges, ``u_mem_d2`` had only 0.896 ns, below the report's 0.9 ns. The
advance now counts from the earlier of the two means, and its target is
1.05 ns.

Results
-------

The figures use wires estimated from placement.

=========================================  ================  ================
Figure                                     Target 1.0 ns,    Target 1.05 ns,
                                           own registers     earlier mean
=========================================  ================  ================
core_clk mean latency, slow / fast         3.707 / 1.988 ns  3.709 / 1.990 ns
cfg_clk mean latency, slow / fast          3.763 / 1.672 ns  3.764 / 1.672 ns
Setup WNS, slow corner                     +1.323 ns         +1.327 ns
Hold WNS, both corners                     +0.040 ns         +0.040 ns
Hold buffers                               729               737
SRAM advance on all registers, slow        0.896 to 1.024    0.967 to 1.098
SRAM advance on all registers, fast        0.478 to 0.558    0.526 to 0.607
SRAM input hold, slow                      +0.060 to +0.251  +0.125 to +0.306
SRAM input hold, fast                      +0.169 to +0.236  +0.170 to +0.283
Hold buffers at SRAM inputs                none              none
=========================================  ================  ================

.. code-block:: none

   sram: u_linestore.u_mem_d1.u_macro   slow advance  0.977 ns ( 1.019 ns on its input registers), hold   0.125 ns at A_DIN[2] over 78 pins
   sram: u_linestore.u_mem_d1.u_macro   fast advance  0.533 ns ( 0.587 ns on its input registers), hold   0.170 ns at A_DIN[2] over 78 pins

Global routing then took 0.02 to 0.16 ns off every advance, since the routed
layers are faster than the estimate for the tree and slower for the long
branch wires:

.. code-block:: none

   sram: u_linestore.u_mem_d1.u_macro   slow advance  0.826 ns ( 0.855 ns on its input registers), hold   0.063 ns at A_DIN[34] over 78 pins
   sram: u_linestore.u_mem_l1n.u_macro  slow advance  0.877 ns ( 0.867 ns on its input registers), hold   0.067 ns at A_DIN[50] over 70 pins

Four macros fell below the clock report's 0.9 ns, and the hold repair at
global route brought their inputs to its margin. The target was raised to
1.15 ns, and the stages from the clock tree on were run again (see
``11_route.rst``).

The branches leave the tree 1.7 to 2.3 ns after the port, 500 to 2,300 um from
their macros, since nets that early lie near the root. So 1.4 to 1.9 ns of the
register path and 0.4 to 1.0 ns of the branch are derated against each other
(about 0.1 ns at 5%), which the advance covers with 0.125 ns of hold to spare
at the worst pin. The hold margin of the repair (0.06 ns) and this spare leave
room for rev B's 0.06 ns hold uncertainty. Not checked at this stage: clock
slew and skew with extracted parasitics, which the sign-off run and the clock
report judge.
