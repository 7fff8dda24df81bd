Spare cells
===========

Release 1.0 had no spare cells, so a functional fix after tape-out would have
needed new base layers. Release 1.1 adds them as a flow stage after global
placement (``flow/spare_cells.tcl``, settings under "Spare cells" in
``flow/settings.tcl``), and ``make spare-cells`` checks every cluster on the
final database of each revision.

Each cluster holds two inverters, a NAND2, a NOR2, an AND-OR (``a21oi``), an
OR-AND (``o21ai``), an XOR2, a two-input mux, buffers of two strengths
(``buf_1``, ``buf_4``) and a plain flop with reset (``dfrbp_1``), with one
tie-high and two tie-low cells of its own. The inputs of the NAND, AND-OR and
OR-AND gates are tied high and all others low, and the flop is held in reset.
Every spare but the flop is dont_touch. The flop is left free, because a
dont_touch flop stops the clock tree builder.

Trial spare-1
-------------

The first version tiled the band: a cluster site in every tile of 250 um that
held cells (190 um over the control registers), pulled into the box of those
cells. With 171 clusters on commit 3b5eccc, rev A signed off with every check
but ``record`` passing, which failed only because a trial without ``--record``
reads its figures against release 1.0's. Every project check passed but the
spare check itself:

.. code-block:: none

   spare_cells: FAIL every standard cell within 201.0 um of a cluster, farthest at (228.7, 1978.8) (limit 200 um)
   spare_cells: ok   every one of 6841 control registers within 141.9 um of a cluster, farthest at (2879.3, 1880.5) (limit 150 um)
   spare_cells: ok   spare cells 31957 um2, 1.90% of 1683825 um2 of standard cells (1% to 2% wanted)

The cell at (228.7, 1978.8) is ``clkbuf_8_85__f_core_clk_root_regs``, a
``sg13g2_buf_16`` of the clock tree. The tree builder places its upper buffers
in the gaps between groups of sinks, where the placement that the sites were
chosen from had no cells. A tighter tiling over the cells alone would have
needed 187 clusters (2.1% of the final cell area) and still left the gaps
open.

The stage now chooses sites greedily on the centres of 20 um bins, each site
reaching the most points still out of reach, first over the control registers
(120 um) and then over every cell and a grid of points on the rows (170 um).
That gives 182 clusters. Measured from the clusters of the new stage after
legalization to the final cells of spare-1, the farthest cell lies 170.2 um
away, and the clock buffer above 156.7 um.

Two errors were caught by the spare check on the way, and each is seen to
fail it once: a flop clock pin that the stage had left open (the clock pin's
signal type is CLOCK, not SIGNAL), and spare supply pins that
``global_connect`` had skipped because the spares were already dont_touch.

=========================================  ==================  ==================
Figure                                     spare-1 (rev A)     signoff-8 (rev A)
=========================================  ==================  ==================
Clusters                                   171                 182
Cells a cluster                            12 and 4 ties       11 and 3 ties
Farthest cell from a cluster               201.0 um            170.2 um
Farthest control register from a cluster   141.9 um            120.3 um
Spare area, share of cell area             31,957 um2, 1.90%   31,371 um2, 1.86%
Utilization                                55.74%              55.74%
Setup WNS, slow corner                     +2.009 ns           +1.942 ns
Hold WNS, fast corner                      +0.028 ns           +0.030 ns
=========================================  ==================  ==================

Release run
-----------

Run ``signoff-7``, a clean ``make signoff`` of d68085b, signed off both
levels, and every project check passed but the spare check, on both
revisions:

.. code-block:: none

   spare_cells: FAIL every one of 6841 control registers within 158.4 um of a cluster, farthest at (1517.5, 1668.9) (limit 150 um)

The cell at (1517.5, 1668.9) is ``u_linestore.u_mem_w0.u_macro_clock_1_buffer``,
one of 60 buffers of the SRAM clock branches, which the clock tree stage names
after their port controller. The check had taken every instance with a
control module's name, and so took these clock cells for control registers.
It now counts the registers (flops and latches) alone, 2,423 of them, and
holds every other cell, the branch buffers among them, to the 200 um reach.
The flow itself was not changed. Run ``signoff-8``, a clean ``make signoff``
of 8308218, built the same databases (``final.def`` and ``final.v`` byte for
byte those of ``signoff-7``) and passed every check on both revisions. The
report of each revision is kept as ``runs/spare_cells_reva.rpt`` and
``runs/spare_cells_revb.rpt`` (written by ``scripts/spare_cells``).

Rev B's ECO locked the spares for each pass and reported ``spare cells 2548,
none changed`` after the repair pass and the repeat, and the spare check on
rev B's final database passed with the same figures as rev A. The layout and
density pictures in ``runs/`` mark each cluster.

The checks that were taught about the spares were each seen to fail on a
placed database with one unclocked flop that is not a spare (``stray_flop``)
beside one spare flop. ``check-modes`` left out the spare's clock pin and
failed on the other:

.. code-block:: none

   check: 1 spare cell pins left out
   Warning: There are 2 unclocked register/latch pins.
     stray_flop/CLK
   Error: check_mode.tcl, 51 func mode: check_setup found the items above

and the scan check counted the spare apart and failed on the stray flop:

.. code-block:: none

   scan_shift: 13358 scan flops, 1 spare flops and 1 other flops without scan
   scan_shift: FAIL 1 flops without scan besides the spares

Not checked: the reach is measured between the centres of the cluster and of
the cell, and the control logic is found by the names of its registers, so
combinational control cells are held only to the 200 um reach. No metal-only
fix was tried on the spares.
