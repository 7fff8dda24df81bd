SRAM Liberty from the kit
=========================

Timing-driven global placement stopped in its first repair:

.. code-block:: none

   [ERROR RSZ-0169] Max cap for driver u_linestore.u_mem_y0.u_macro/A_DOUT[9] of type
   RM_IHPSG13_1P_2048x64_c2_bm_bist is unreasonably small 0.000pF.

Cause
-----

The platform's copy of ``RM_IHPSG13_1P_2048x64_c2_bm_bist`` Liberty (all three
corners) gives the outputs' limit as ``max_capacitance : "6.4e-14"``, a string
in farads in a library whose unit is the picofarad. The kit's own files in
``libs.ref/sg13g2_sram/lib`` give ``0.064`` and differ in nothing else. The
LEF files are the same.

Fix
---

Synthesis, every stage and the timing reports read the SRAM LEF and Liberty
from ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram``. Sign-off must be given the
same views under ``[[macro]]``, or it reads the platform's copy and every
output of every macro fails its capacitance limit.

=======================  ===============  ==============
Figure                   Before           After
=======================  ===============  ==============
``A_DOUT`` limit read    0.000 pF         0.064 pF
Global placement         stops            completes
=======================  ===============  ==============
