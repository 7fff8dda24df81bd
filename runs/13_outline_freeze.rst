Outline at RTL freeze
=====================

The RTL was frozen at 17546f6, and the outline was derived from the routed
cell area of ``route-1``: 1.716 mm2 of standard cells and 4.916 mm2 of macros
at 56% need a core of 11.84 mm2, which at 1.5:1 is 743 rows (2808.54 um) by
4216.80 um. The die is 4226.40 x 2816.10 um (11.90 mm2). Both macro rows are
centred, so the north row has strips of 127 um at its ends and the south row
strips of 92 um. The IR feed points were written again for the new straps.

The flow ran from synthesis of a clean checkout (8260cb9 and c226003, runs
``place-4`` to ``route-2``). The wider core eased the routing a little, with
Metal2 at 33.5% against 35.6%.

.. code-block:: none

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          650928        218093           33.50%             0 /  0 /  0
   Metal3         1085643        321549           29.62%             0 /  0 /  0
   Metal4         1585465         95130            6.00%             0 /  0 /  0
   Metal5         1850711         69072            3.73%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 6933715 um

=================================  ==================  ==================
Figure                             ``grt-2`` (old)     ``grt-3`` (frozen)
=================================  ==================  ==================
Core                               4050.24 x 2861.46   4216.80 x 2808.54
Setup WNS, slow, after the tree    +1.338 ns           +1.205 ns
Setup WNS, slow, global route      +1.307 ns           +1.473 ns
Hold, after global-route repair    met                 met
Overflow                           0                   0
SRAM advance, slow                 0.935 to 1.114 ns   0.927 to 1.086 ns
Router markers after routing       0                   0
Utilization at global route        57.2%               56.0%
=================================  ==================  ==================

Repair on extracted wires
-------------------------

A stage after detailed routing was tried on the routed database of
``route-1``. It extracted the wires with the kit's OpenRCX rules, scaled the
capacitance by 1.12 and 0.88 for the slow and fast RC corners, and repaired
slew and hold. Its extraction gave the sign-off misses of ``signoff-1`` within
2 ps:

.. code-block:: none

   u_expand_r1.step_delay[1]$_DFF_PN0_/SCD  slow  -0.001 (VIOLATED)
   u_regs.s_axil_bvalid$_DFFE_PN0P_/SCD      fast  -0.050 (VIOLATED)
   tns min -0.161

The repair added 15 slew buffers and 55 hold buffers and resized 15 cells, and
163 nets lost their wires. The detailed router then stopped with DRT-1010
(non-orthogonal wire) on 71 nets that end on SRAM pins, none of them touched by
the repair. Their wires were destroyed and routed again, and the router
rejected 69 of them once more, twice. The stage was withdrawn. Hold and slew
on extracted wires stay open, and so does any ECO that reroutes on the routed
database, until the jogs onto the off-grid SRAM pins are understood.
