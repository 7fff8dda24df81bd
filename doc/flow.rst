Physical flow
=============

The engine is implemented flat. OpenROAD-flow-scripts synthesizes it, and the
project's own OpenROAD scripts in ``flow/`` then build the floorplan, swap the
scan flops, build the power grid, place the cells, stitch the scan chains and
legalize. Each stage reads the database of the stage before it and writes its
own under ``build/flow/``, so ``make`` restarts a stage when only its own
inputs have changed.

Running the flow
----------------

=====================  ==============================  ==========================
Target                 Writes                          Stage
=====================  ==============================  ==========================
``flow-synth``         ``synth.v``                     Yosys, flat, slow corner
``flow-floorplan``     ``floorplan.odb``               die, macros, rows, pins
``flow-scan``          ``scan.odb``                    scan flop swap
``flow-grid``          ``grid.odb``                    power grid
``flow-global``        ``global.odb``                  global placement
``flow-stitch``        ``stitched.odb``                eight scan chains
``flow-place``         ``placed.odb``                  repair and legalization
``flow-timing``        ``reports/placed_*.rpt``        timing at both corners
``check-modes``                                        ``check_setup`` in each mode
``floorplan-check``                                    floorplan and scan targets
``early``                                              ``signoff run --early`` on
                                                       ``placed.odb``
``ci-flow``                                            all of the above
=====================  ==============================  ==========================

Every stage uses six threads, so two runs of the same inputs give the same
database. Logs are written to ``build/flow/logs/``. ``FLOW_RTL_DIR`` and
``FLOW_LEVELS`` select the sources and the pyramid depth.

Synthesis
---------

Yosys maps the design once, against the slow Liberty, with the area script of
ABC, which maps for delay and sizes the cells. Its early generic ABC pass is
skipped. The buffers that ABC inserts (about one for every logic cell) are
removed at the floorplan, and the nets are buffered again after placement. Cell
counts and areas in the run records are taken without them.

Floorplan
---------

The outline follows the macros. Each ``RM_IHPSG13_1P_2048x64_c2_bm_bist`` is
784.48 x 626.7 um with its pins on one long edge, which faces south in R0.

=====================  ===========  =============================================
Size                   Value        Derivation
=====================  ===========  =============================================
Core width             4050.24 um   south row: 5 x 784.48 + 3 x 10.08 + 80.16,
                                    with strips of 8.64 and 8.80 um, 8438 sites
Core height            2861.46 um   757 rows of 3.78 um
Band                   1608.06 um   2861.46 - 2 x 626.7
Placement band         1592.94 um   band less one halo of 7.56 um on each side
Core area              11.59 mm2
Macro area             4.916 mm2    ten macros
Cell area at 56%       1.574 mm2    0.56 x 11.59 - 4.916
Die                    4059.84 x    core with 4.80 um (10 tracks) at the sides
                       2869.02 um   and 3.78 um (one row) at the top and bottom
=====================  ===========  =============================================

The height comes from the placed cell area. The plan's first outline of 4,050 x
2,600 um assumed about 1 mm2 of cells. The first placement of the RTL at
``LEVELS = 2`` had 1.566 mm2 and filled 61.5% of that core, so the height was
raised to ``(4.916 mm2 + 1.566 mm2) / 0.56 / 4050.24 um``, rounded up to whole
rows, which gives 1.42:1. Since the macro rows set the width, only the height
moves. The outline is fixed at RTL freeze from the measured cell area in the
same way.

The north row (R0, pins facing south) holds ``u_mem_y0``, ``u_mem_w0``,
``u_mem_b0a``, ``u_mem_d0`` and ``u_mem_d1`` from west to east, 10.08 um
apart and centred, which leaves strips of 43.76 um at the ends. The south row
(MX, pins facing north) holds ``u_mem_n0`` and ``u_mem_l1y``, the pin channel
of 80.16 um, and then ``u_mem_l1n``, ``u_mem_b0b`` and ``u_mem_d2``, each row
flush with its core edge. One hard placement blockage covers each macro row and
reaches one halo (7.56 um, two rows) into the band. It covers the gaps, the
end strips, the channel and the halos. Rows exist only in the band, and IHP
needs no well taps.

Pins
----

=====================  =========  ============  ===================================
Ports                  Edge       Layer         Place
=====================  =========  ============  ===================================
``s_axis_*`` (36)      west       Metal3        within the placement band
``m_axis_*`` (28)      east       Metal3        within the placement band
all others (121)       south      Metal2,       in the channel, 5.04 um from each
                                  Metal4        macro, two tracks apart
=====================  =========  ============  ===================================

The channel offers 70.08 um on two layers at 0.96 um, 146 places for 121 pins.

Tracks
------

Metal1 to Metal5 carry tracks 0.48 um apart across and 0.42 um apart upwards,
so that every cell pin lies on a track. The platform's own pitches miss the
cell grid.

Power grid
----------

===========  ==========  =========  ============================================
Layer        Width       Pitch      Use
===========  ==========  =========  ============================================
Metal1       0.44 um     3.78 um    rails of the rows
Metal5       2.0 um      83.16 um   across the band, each over a rail of its
                                    own net (VDD and VSS 11 rows apart)
Metal5       2.0 um      20.0 um    across each macro, over its Metal4 pins
TopMetal1    6.0 um      90.0 um    over the whole core, the block's supply pins
===========  ==========  =========  ============================================

A Metal5 strap next to a rail of the other net blocks that rail's via stack
to TopMetal1, so the band straps lie exactly over a rail of their own net. The
rails reach TopMetal1 through via stacks two cuts wide, which leaves most of
Metal2 to Metal4 under the straps to signals. ``VDD!`` of a macro covers only
the 38.8 um next to its pin edge, so the macro straps are 20 um apart to cross
it in either orientation. Nothing is drawn on TopMetal2.

The drop is sized for the worst feed. The block draws about 130 mA, so each
TopMetal1 strap carries about 3 mA. At 0.021 ohm per square, a 6 um strap over
the 2861 um core has 10.0 ohm, and fed from one end only it drops about 15 mV,
against the 3% (36 mV) that each rail may lose. The rails between two straps
drop well under 1 mV.

Scan
----

``scan_replace`` swaps every flop for its scan twin before the grid is built,
since it crashes on a database that has one, and every scan enable is tied to
``scan_en`` at once. After global placement, the flops are cut into eight
chains by location, west to east, balanced to within one flop, each ordered in
strips of 20 um from south to north. The ``cfg_clk`` flops lead the chain whose
slice holds their mean position, followed by one ``sg13g2_dllrq_1`` lockup
latch on ``cfg_clk``, so that chain crosses between the clock trees once. No
chain ends on the first stage of a synchronizer.

Constraints
-----------

``constraints/ife_func.sdc`` and ``constraints/ife_shift.sdc`` hold the two
modes. The flow places and repairs against ``constraints/ife_flow.sdc``, which
is the functional mode with ``scan_en`` left free, so that its net is buffered
and the shift paths are timed for hold. Every stage stops when an SDC reads
with a warning, and ``check-modes`` stops on an unconstrained endpoint, an
unclocked register or a port without a delay in either mode.
