Integration notes
=================

The image fusion engine is delivered as one hard block, ``ife_top``, which you
place flat in the SoC behind the demosaic of the RGB-IR sensor. It comes in two
revisions from one RTL. Rev A is the surveillance part. Rev B is the
automotive part, made from rev A's routed database by an ECO that resizes
cells and adds buffers to meet a larger hold uncertainty and a lower transition
limit. The ECO leaves the outline, pins, macros, flops and the clock tree's
topology as they are, so both revisions fit the same slot and the same
top-level wiring.

Both revisions are signed off as release 1.4 (run ``signoff-12``), which lays
out release 1.3's RTL again with an antenna diode beside every SRAM input and
every gate on an SRAM output. The views and the figures in these notes are
release 1.3's (commit c08f9aa, run ``signoff-11``): the views of release 1.4
were not built. Its outline, pins, macros and port names are those of release
1.3 (the stages up to the clock tree have the same inputs); its timing at the
pins was not compared with these views, and ``signoff-12``'s figures are in
the README. The block's RTL holds the ``LINE_ERROR`` status bit, and rev A
is laid out from it, so the metal-only steppings rev A1 and rev B1 of release
1.2, which added that bit to release 1.1's layouts, are not built any more
(Steppings). The views were built by ``make handoff`` from ``signoff-11``'s
databases and parasitics in its checkout (``handoff-11``), and the figures in
these notes come from those runs unless a figure names another run.

Placement
---------

===========================  ==================================================
Item                         Value
===========================  ==================================================
Die                          4,226.40 x 2,816.10 um (11.90 mm2)
Core                         4,216.80 x 2,808.54 um, 56% utilization
Macros                       ten ``RM_IHPSG13_1P_2048x64_c2_bm_bist``, in two
                             rows along the north and south edges
Signal layers                Metal1 to Metal5
Power grid                   Metal5 and TopMetal1
Left to the SoC              TopMetal2
===========================  ==================================================

==================================  ==============================================  ==================
Edge                                Ports                                           Pin layers
==================================  ==============================================  ==================
West                                ``s_axis_*`` (36 pins)                          Metal3
East                                ``m_axis_*`` (28 pins)                          Metal3
South, 80 um channel in the middle  ``s_axil_*``, ``irq``, clocks, resets, scan     Metal2, Metal4
                                    (121 pins)
North                               none
==================================  ==============================================  ==================

Every signal pin is a 0.20 x 0.72 um shape that touches the outline. Place the
demosaic west of the block, route the video output from the east edge to the
tone-mapping block, and leave a channel to the south for the register bus, the
clocks and the test signals.

The abstract obstructs Metal1 to Metal5 and TopMetal1 over the whole outline,
except a clearance of one minimum spacing around each pin. Your router reaches
the pins from outside the outline on their own layers, and can cross the block
on TopMetal2 only.

Clocks
------

=============  ==============  ================================================
Clock          Period          Source
=============  ==============  ================================================
``core_clk``   11.764 ns       85 MHz from the SoC's clock controller
``cfg_clk``    23.528 ns       the same source divided by two, with each rising
                               edge on every second ``core_clk`` rising edge
=============  ==============  ================================================

The two clocks are timed as synchronous, and no synchronizer stands between
them. The SoC brings them to the block on separate branches of its tree, and
the skew between the ``core_clk`` and ``cfg_clk`` pins must stay within 150 ps
in either direction, at every corner and in both modes. The block's
constraints add exactly this skew to the uncertainty of every path between the
two clocks, which gives 0.50 ns for setup in both revisions and 0.19 ns (rev A)
or 0.21 ns (rev B) for hold. Balance the two branches of your tree to it.

Port budgets count from the mean arrival of each clock at the block's
registers, not from its clock pin. Balance your tree to those registers, that
is, bring each clock pin early by the block's insertion delay. The timing
models give it as the rising-edge clock tree path of each clock pin.

The insertion delays of both revisions, and the worst arc of each port
group, are in ``doc/model_figures.rst``, which ``make handoff-figures``
writes from the functional-mode models (``scripts/model_figures.py``):

.. include:: model_figures.rst

The earliest ``core_clk`` sinks are the SRAM clock pins, which are clocked
about 1 ns ahead of the registers on a branch of their own. At the slow
corner the block's ``core_clk`` registers are reached at a mean of 3.63 ns in
rev A and 3.62 ns in rev B, with a spread of 0.37 ns, and the ``cfg_clk``
registers at 3.76 ns, in the flat timing of ``make model-compare`` on the
databases of ``signoff-11``, with the constraints' drivers (``model-5``). The
models' figures above differ from these: they carry no derate, give the
earliest and latest sink rather than the registers' mean, and start at an
ideal edge on the clock pin. The flat timing starts at the input of the
constraints' ``sg13g2_buf_4`` driver, whose delay into the port net and whose
edge put the registers about 0.23 ns later. Without that driver they are
reached at a mean of 3.40 ns (``core_clk``) and 3.47 ns (``cfg_clk``) at the
slow corner, below the models' latest sinks of 3.57 ns and 3.49 ns. These
insertion delays are about 0.5 ns longer than those of release 1.2's
layouts, so bring the clock pins that much earlier than for those.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low, asserted asynchronously and
released inside the block through a two-stage synchronizer on their own clock.
Hold each low for at least four cycles of its own clock, with that clock
running. Either reset may be asserted alone. The interface description gives
the effect of each reset and the outcome of a reset during a transfer.

Each reset pin clears both stages of its synchronizer directly. The
constraints bound the path from the pin to both stages to 5 ns and drop its
hold check, because an asynchronous input
cannot meet one. Drive the reset pins from your reset controller without a
timing relation to either clock. In scan shift, ``test_mode`` bypasses the
synchronizers, so the tester drives the resets directly and they are timed as
ordinary inputs of the test clock.

Port timing
-----------

The block's sign-off assumes these budgets outside it, counted from the mean
clock arrival at its registers. Every input is driven by ``sg13g2_buf_4`` and
every output loads 15 fF, in both modes.

============================  ==========  ======================  ======================
Ports                         Clock       Input delay, max        Output delay, max
============================  ==========  ======================  ======================
``s_axis_*``                  core_clk    4.7 ns                  4.7 ns
``m_axis_*``                  core_clk    5.9 ns                  5.9 ns
``s_axil_*``, ``irq``         cfg_clk     10.6 ns                 10.6 ns
``scan_in*``, ``scan_out*``   core_clk    2.353 ns (20%)          2.353 ns (20%)
all ports in shift            test clock  10 ns (20% of 50 ns)    10 ns (20% of 50 ns)
============================  ==========  ======================  ======================

The minimum input and output delays are 0 ns. Every port that switches in
functional mode is registered at the block's edge, and no combinational path
runs from an input to an output.

The functional models give the arcs of each port group, measured from the
clock pin, with the clock tree inside included, in the second table of
``doc/model_figures.rst`` above. A negative setup time lets the data arrive
after the clock edge at the pin. Each figure is the worst of its group, and
the clock-to-output time is read at 15 fF.

Scan
----

=================  =====  ====================================================
Port               Dir    Function
=================  =====  ====================================================
``scan_en``        in     shift enable, also the test enable of the clock gates
``test_mode``      in     bypasses the reset synchronizers and holds every
                          SRAM's memory enable off
``scan_in[7:0]``   in     chain inputs
``scan_out[7:0]``  out    chain outputs, not specified in functional mode
=================  =====  ====================================================

==========  ==============================  ==========================================
Mode        Settings                        Clocks
==========  ==============================  ==========================================
func        ``scan_en`` = 0,                ``core_clk`` 11.764 ns, ``cfg_clk``
            ``test_mode`` = 0               23.528 ns
shift       ``scan_en`` = 1,                one 50 ns (20 MHz) test clock on both
            ``test_mode`` = 1               clock pins
==========  ==============================  ==========================================

Tie ``scan_en`` and ``test_mode`` low in functional mode, since the functional
constraints hold them at 0 by case analysis. Chain ``n`` runs from
``scan_in[n]`` to ``scan_out[n]``. The eight chains are stitched by placement
and balanced to within one flop: chains 0 to 2 hold 1,671 flops and chains 3
to 7 hold 1,670, in both revisions (``signoff-11``). Chain 3 starts with the 92
``cfg_clk`` flops, so ``scan_in[3]`` is captured on the ``cfg_clk`` tree, and
then passes through a lockup latch to the ``core_clk`` tree. The 150 ps port
skew holds in shift too, because the shift constraints add it between the two
trees. The block's own scan shift simulation shifts every chain at 20 MHz, on each
revision's routed netlist (``signoff-11``).

Shift never writes a macro, because ``test_mode`` holds the memory enables off.
The macros' BIST pins are tied off inside the block, so the SoC cannot reach
them. The block is delivered with the two modes above, and no constraints for
a separate capture mode.

Power
-----

The block has one supply, ``VDD`` at 1.2 V nominal, and one ground, ``VSS``.
Its supply pins are vertical TopMetal1 straps, 6 um wide, over the whole core.

==========  ===============================  =================================
Net         TopMetal1 straps (centre x)      Feed points (y)
==========  ===============================  =================================
``VDD``     69.8 um + n x 90 um, 47 straps   13.6 um + n x 75.6 um
``VSS``     24.8 um + n x 90 um, 47 straps   51.4 um + n x 75.6 um
==========  ===============================  =================================

Coordinates count from the block's lower-left corner. Run your TopMetal2
supply straps horizontally across the block at a 75.6 um pitch, with ``VDD``
and ``VSS`` alternating half a pitch apart, and connect them with vias where
they cross the TopMetal1 straps of the same net. The block's IR drop analysis
feeds each rail at exactly these crossings (1,786 points on ``VDD`` and 1,739
on ``VSS``). If your straps lie elsewhere, the block's figure no longer
applies.

The static IR drop inside the block, from the crossings to the cells, is
0.21% (2.46 mV, on ``VSS``, in both revisions) at 142.2 mW (``signoff-11``), with the activity of the
testbench's sustained workload. The limit is 3% on each rail for the block and
the SoC together, because their drops add, so budget your grid above the
block for that sum.

Hand-off views
--------------

Run ``make handoff`` in the repository after ``make signoff``. It builds the
views of both revisions from their routed databases and from the parasitics
that sign-off extracted, and takes these inputs as they stand, so an edited
script does not start the flow again. ``make handoff-reva`` and ``make
handoff-revb`` build one revision, and ``make -j2 handoff`` builds both at
once. A revision whose database, GDS, netlist, parasitics or constraints are
missing makes the target fail with a list of the missing files.

=============================  ==========================================  ============================================
Variable                       Default                                     Meaning
=============================  ==========================================  ============================================
``HANDOFF_DIR``                ``build/handoff``                           output folder
``HANDOFF_THREADS``            8                                           threads of each OpenROAD run
``HANDOFF_BUILD_reva``         ``build/flow``                              rev A database, GDS and netlist
``HANDOFF_PARASITICS_reva``    ``build/signoff/ife/parasitics``            rev A parasitics from sign-off
``HANDOFF_SDC_reva_func``      ``constraints/ife_func.sdc``                rev A functional constraints
``HANDOFF_SDC_reva_shift``     ``constraints/ife_shift.sdc``               rev A shift constraints
``HANDOFF_BUILD_revb``         ``build/revb``                              rev B database, GDS and netlist
``HANDOFF_PARASITICS_revb``    ``build/signoff/ife_revb/parasitics``       rev B parasitics from sign-off
``HANDOFF_SDC_revb_func``      ``eco/ife_revb_func.sdc``                   rev B functional constraints
``HANDOFF_SDC_revb_shift``     ``eco/ife_revb_shift.sdc``                  rev B shift constraints
=============================  ==========================================  ============================================

Each revision's views are written to ``build/handoff/reva/`` and
``build/handoff/revb/``, under the same names, and the OpenROAD logs to
``build/handoff/logs/``.

============================  ====================================================================
File                          Contents
============================  ====================================================================
``ife_top.gds``               layout, with the standard cells and SRAM macros merged
``ife_top.lef``               abstract: outline, signal pins, supply pins on TopMetal1,
                              obstructions on Metal1 to Metal5 and TopMetal1
``ife_top.v``                 netlist without fill cells and supply pins
``ife_top_slow.spef``         parasitics at the slow corner (maximum RC)
``ife_top_typ.spef``          parasitics at the typical corner
``ife_top_fast.spef``         parasitics at the fast corner (minimum RC)
``ife_top_func_slow.lib``     timing model, functional mode, slow corner (1.08 V, 125 C)
``ife_top_func_fast.lib``     timing model, functional mode, fast corner (1.32 V, -40 C)
``ife_top_shift_slow.lib``    timing model, shift mode, slow corner
``ife_top_shift_fast.lib``    timing model, shift mode, fast corner
``ife_top_func.sdc``          functional constraints, as read on the routed block
``ife_top_shift.sdc``         shift constraints, as read on the routed block
``SHA256SUMS``                checksums of the files above
============================  ====================================================================

The parasitics are sign-off's own extraction. The constraints are written out
by the timer after it has read the block's SDC on the routed database at both
corners. Each port budget then names the register whose clock arrival is
nearest the mean at both corners (``-reference_pin``), so the file reads
without the procedures that the block's own SDC sources. Use it with the
netlist and parasitics for block-level or flat timing. In ``signoff-2``, read
in OpenSTA one corner at a time, rev A's views of that run gave the worst
slacks that its sign-off reported; that comparison was not repeated on the
later views.

Each timing model is written by an OpenROAD run of its own, with one corner
loaded, because with several corners loaded the fast model gets the slow
clock-to-output. The models are written without the constraints' input driver,
since the model would otherwise count the driver's delay into every input arc.
Your own drivers are timed through the models' input capacitance. Each Liberty
library is named after the revision, mode and corner
(``ife_top_reva_func_slow``), and the cell is ``ife_top`` in every one.

Before the timing models are written, the abstract is read back and compared
with the routed database. The target fails unless the outline and every pin
match the database, every signal pin lies on Metal2 to Metal5 and touches its
edge, the supply pins lie on TopMetal1 only, the obstructions neither overlap
each other nor lie over a pin, they leave open no more than the clearance
around the pins, and nothing is drawn on TopMetal2.

What a timing model leaves out
------------------------------

A timing model describes the block from its ports, so some effects are fixed
or absent in it. Note the following when you time the SoC with it.

* Internal paths, the SRAM read paths among them, are not in the model. They
  are covered by the block's own sign-off.
* The clock tree inside is a fixed insertion delay in every arc. It does not
  follow your on-chip variation, and no clock reconvergence pessimism removal
  is possible between your tree and the block's.
* The model carries no derate. The block's sign-off applies 5% early and
  late derates on cells and nets, and you must apply your own to the model's
  arcs.
* Clock uncertainty, including the 150 ps port skew, is not in the model.
  Set it in your constraints.
* Setup and hold times are single values. They do not vary with the slew at
  the input pin.
* The clock arcs are characterized with an ideal edge at the clock pin, and
  have no input slew index. Your clock tree's edge at ``core_clk`` and
  ``cfg_clk`` therefore does not reach the tree inside the block.
* Crosstalk delay and noise are not analysed, in the models or in the block's
  sign-off. The timer takes the coupling capacitance of the parasitics to
  ground.
* Each model holds for its own mode. The functional models assume
  ``scan_en`` and ``test_mode`` at 0, and the shift models at 1.

The models were read back against the flat block, with the derates removed and
without input drivers, as they were made (``make model-compare``, run record
``runs/20_model_readback.rst``). On the views of release 1.3 (``model-5``)
every setup, hold and clock-to-output arc of both revisions matches the flat
block within 4 ps. The clock-to-output arcs of release 1.0 were late by 14 to 24 ps at the
slow corner, because the 15 fF output load was counted twice when the models
were written, so do not mix views of the two releases.

The models' clock arcs start at an ideal edge on the clock pin and have no
input slew index. With a ``sg13g2_buf_4`` driving each clock pin, as the
block's own constraints assume, the flat block's port arcs differ from the
models by up to 94 ps at the slow corner (``s_axil_*`` outputs and ``irq``)
and 14 ps at the fast corner (``model-5``). Where that matters, time the block's ports
with the netlist and parasitics, or add the difference to your margins.

Figures that rest on the SRAM views
-----------------------------------

The SRAM timing comes from the kit's Liberty views of
``RM_IHPSG13_1P_2048x64_c2_bm_bist`` at the slow, typical and fast corners, and
was not characterized by this project. The SRAM read paths' setup slack, the
SRAM clock advance, the hold at the SRAM pins, and the power figure rest on
those views. The block's setup slack (+1.281 ns in rev A and +1.217 ns in rev
B in ``signoff-11``) is set by a logic path from the sequencer's tick counter
to the level-0 window, and the SRAM read paths have more. The port
arcs of the timing models do not, because every port is registered at the
block's edge and no port path reaches a macro.

Spare cells and metal-only fixes
--------------------------------

Both revisions carry 183 clusters of spare cells, placed with the logic so that
a functional fix after tape-out can be made in the metal layers alone. Every
standard cell lies within 200 um of a cluster, and every register of the
register file, shadow registers, sequencer, row plans, line-store port
controllers, chroma stage and output stage within 150 um. The clusters are
listed with their places in ``runs/spare_cells_reva.rpt`` and
``runs/spare_cells_revb.rpt``, which ``make spare-cells`` writes from each
revision's final database. Rev B's ECO keeps every spare where rev A put it.

Each cluster holds these cells, with one tie-high and two tie-low cells of its
own:

===================  =====  ======================  =================================
Cell                 Count  Inputs tied             Typical use
===================  =====  ======================  =================================
``sg13g2_inv_1``     2      low                     invert a control signal
``sg13g2_nand2_1``   1      high                    gate or qualify a signal
``sg13g2_nor2_1``    1      low                     gate or qualify a signal
``sg13g2_a21oi_1``   1      high                    AND-OR term, enable logic
``sg13g2_o21ai_1``   1      high                    OR-AND term, enable logic
``sg13g2_xor2_1``    1      low                     comparator bit, polarity fix
``sg13g2_mux2_1``    1      low                     data path select, hold a bit
``sg13g2_buf_1``     1      low                     delay or isolate a short net
``sg13g2_buf_4``     1      low                     drive a long or heavy net
``sg13g2_dfrbp_1``   1      low, held in reset      a register bit (with the mux
                                                    as its enable)
===================  =====  ======================  =================================

The spares are named ``spare_NNN_MASTER_K`` after their cluster, and their ties
``spare_NNN_tie_high_0`` and ``spare_NNN_tie_low_J``. Every spare except the
flop is dont_touch, so the resizer leaves it alone, and no spare output drives
anything. The spare flops are plain flops, not scan flops, so they are on no
scan chain and need no test coverage, and their clock pins are tied low, so
they are on no clock tree.

Release 1.2 made one such fix, the steppings rev A1 and rev B1 on release
1.1's layouts, and its flow (``eco/patch.mk``, outside the build, which runs at
commit 5ea0166) is the starting point for the next one. It finds the changed
and added registers by comparing the netlists, cuts their cones at nets of the
routed design that it proves equal, maps the rest onto the spare masters,
takes spares near the logic and splices each added flop into a scan chain with
a spare MUX2. It then routes the changed nets alone, with every other net held
in place, splices their wiring into the DEF and checks by a DEF comparison that
nothing else moved. Each spare flop takes a leaf net of its own clock and so
joins the tree as one more sink: check its hold, the leaf's fanout (at most 8)
and the clock slew before you accept a fix.

Rev A and rev B
---------------

=================================  ==================================  ==================================
Item                               Rev A                               Rev B
=================================  ==================================  ==================================
Part                               surveillance                        automotive, with an aging guard
Database                           the flow's (``build/flow``)         ECO on rev A's routed database
                                                                       (``build/revb``)
Sign-off configuration             ``signoff/ife.toml``                ``signoff/ife_revb.toml``
Constraints                        ``constraints/ife_func.sdc``,       ``eco/ife_revb_func.sdc``,
                                   ``constraints/ife_shift.sdc``       ``eco/ife_revb_shift.sdc``
Hold uncertainty                   0.04 ns                             0.06 ns
Hold uncertainty between clocks    0.19 ns                             0.21 ns
Setup uncertainty                  0.35 ns (0.50 ns between clocks)    0.35 ns (0.50 ns between clocks)
Maximum transition                 1.2 ns                              0.75 ns, clock paths included
Outline, pins, macros, flops       as built                            unchanged from rev A
Clock tree                         as built                            same topology, buffers may be
                                                                       resized
Cells                              as built                            at most 4% added and 2% moved,
                                                                       hold buffers under 8% of the
                                                                       cell area
Hand-off folder                    ``build/handoff/reva``              ``build/handoff/revb``
Sign-off                           ``signoff-11``, PASS                ``signoff-11``, PASS
=================================  ==================================  ==================================

The abstracts of the two revisions have the same outline and pins. Their GDS,
netlists, parasitics and timing models differ, so use each revision's own set
of views, and time rev B with its own models and constraints.
