Repair and legalization of the placed design
============================================

These runs were made on a placeholder of ``ife_top`` while the RTL was being
written: the real ports, the ten macros in ``ife_sram`` with registered inputs
and outputs, ``ife_clock_gate`` and ``ife_reset_sync``, and pipelined filter
lanes, about 8,100 flops and 1.0 mm2 of cells. Their figures describe the flow,
not the engine.

The first placed database broke the transition limit by two orders of
magnitude:

.. code-block:: none

   u_linestore.u_lane_d1.middle[3][13]$_DFF_P_/SCE    1.20  284.29 -283.09 (VIOLATED)
   u_linestore.u_mem_y0.u_macro/A_BM[0]               0.38   94.46  -94.08 (VIOLATED)
   scan_out[6]                                        1.20    3.12   -1.92 (VIOLATED)

Causes and fixes
----------------

``repair_design`` leaves a net alone while case analysis holds it, so the
``scan_en`` net with its 8,148 scan enables was never buffered. The flow now
places and repairs against ``constraints/ife_flow.sdc``, the functional mode
with ``scan_en`` free. This also times the shift paths for hold.

Synthesis leaves one tie cell of each kind for the whole design, and
``remove_buffers`` joins all the tied pins on it (the 640 ``A_BM`` pins among
them). The floorplan now runs ``repair_tie_fanout``, which gives every tied pin
its own tie cell: 10,030 of them, most on the ``RESET_B`` of flops without a
reset, since every flop of the kit has one.

Cells that drive or load the south pins are pulled into the pin channel, which
has no rows, and the legalizer moved them up to 650 um. Repair buffers were
placed there too and moved the same way. The detailed placement stage now
legalizes first, buffers the ports, moves every cell outside the band to the
band's edge before each legalization, and repairs in between.

===============================  =============  =============
Figure                           Before         After
===============================  =============  =============
Worst slew (ns)                  284.29         within 1.2
Slew violations                  8,192          0
Largest legalization move (um)   652.9          25.1
Setup WNS, slow corner (ns)      +1.614         +1.612
Utilization                      55%            56.4%
===============================  =============  =============

The setup figures use ideal clocks. Hold at the SRAM inputs fails by up to
0.675 ns at the slow corner and 0.275 ns at the fast corner, as it must before
the SRAM branch of the clock tree gives the macros their advance of about
1.0 ns. That branch is not built yet.
