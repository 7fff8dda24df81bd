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
``flow-spares``        ``spares.odb``                  spare cell clusters
``flow-stitch``        ``stitched.odb``                eight scan chains
``flow-place``         ``placed.odb``                  repair and legalization
``flow-timing``        ``reports/placed_*.rpt``        timing at both corners
``flow-cts``           ``cts.odb``                     clock trees, SRAM branch,
                                                       timing repair
``flow-grt``           ``grt.odb``                     global route, repair,
                                                       antennas
``flow-route``         ``route.odb``                   detailed route, antennas
``flow-repair``        ``route_*.spef``,               extraction, then repair
                       ``repaired.odb``                on extracted wires
``flow-fill``          ``final.odb``, ``final.def``,   fill
                       ``final.v``
``flow-gds``           ``final.gds``                   KLayout stream-out
``power-sources``      ``signoff/ife.sources.toml``    IR drop feed points
``check-modes``                                        ``check_setup`` in each mode
``floorplan-check``                                    floorplan and scan targets
``early``                                              ``signoff run --early`` on
                                                       ``placed.odb``
``ci-flow``                                            all of the above
=====================  ==============================  ==========================

Every stage uses eight threads, so two runs of the same inputs give the same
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
Measured cell area     1.716 mm2    routed standard cells of run ``route-1``,
                                    fill left out
Macro area             4.916 mm2    ten macros
Core area              11.84 mm2    (1.716 + 4.916) / 0.56
Core height            2808.54 um   sqrt(11.84 mm2 / 1.5), rounded to 743 rows
                                    of 3.78 um
Core width             4216.80 um   11.84 mm2 / 2808.54 um, 8785 sites of 0.48 um
Band                   1555.14 um   2808.54 - 2 x 626.7
Placement band         1540.02 um   band less one halo of 7.56 um on each side
Die                    4226.40 x    core with 4.80 um (10 tracks) at the sides
                       2816.10 um   and 3.78 um (one row) at the top and bottom
Die area               11.90 mm2
=====================  ===========  =============================================

The outline was fixed at RTL freeze from the routed cell area at 56%
utilization and 1.5:1. The first outline of 4,050 x 2,861 um (1.42:1) had its
width set by the south row and its height by the placed cell area, and routed
at 57.2%.

The north row (R0, pins facing south) holds ``u_mem_y0``, ``u_mem_w0``,
``u_mem_b0a``, ``u_mem_d0`` and ``u_mem_d1`` from west to east, 10.08 um
apart and centred, which leaves strips of 127.04 um at the ends. The south row
(MX, pins facing north) holds ``u_mem_n0`` and ``u_mem_l1y``, the pin channel
of 80.16 um, and then ``u_mem_l1n``, ``u_mem_b0b`` and ``u_mem_d2``, with
strips of 91.68 and 92.32 um at the ends. Each row is flush with its core
edge. One hard placement blockage covers each macro row and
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
Metal5       2.0 um      20.0 um    across each macro, over its Metal4 pins
TopMetal1    6.0 um      90.0 um    over the whole core, the block's supply pins
===========  ==========  =========  ============================================

The rails reach TopMetal1 through via stacks two cuts wide under every strap,
which leaves most of Metal2 to Metal4 under the straps to signals. The band
has no Metal5 straps. A Metal5 strap over a rail of its own net is joined to
it along its whole length, and that wall of via stacks leaves no Metal2 to
Metal4 track for a signal that crosses it (see the run records). ``VDD!`` of a
macro covers only the 38.8 um next to its pin edge, so the macro straps are
20 um apart to cross it in either orientation. Nothing is drawn on TopMetal2.

The drop is sized for the worst feed. The block draws about 130 mA, so each
TopMetal1 strap carries about 3 mA. At 0.021 ohm per square, a 6 um strap over
the 2809 um core has 9.8 ohm, and fed from one end only it drops about 15 mV,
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

Spare cells
-----------

Spare cells are added after global placement, where the logic has found its
place, and before the scan chains are stitched. Sites are chosen greedily on
the centres of 20 um bins of cells, each site reaching the most cells still
out of reach, first over the control registers and then over every cell and a
grid of points on the rows. A site must reach every control register within
120 um, and every cell and row point within 170 um. That leaves 30 um of the
150 um and 200 um that ``make spare-cells`` checks on the final database for
the moves of legalization. The row points are there because the clock tree's
upper buffers are placed in the gaps between groups of cells, after the
spares. Control logic is found by name (``u_regs``, ``u_shadow``,
``u_sequencer``, ``u_plan``, ``u_lead_plan``, the port controllers
``u_linestore.u_mem_*``, ``u_chroma`` and ``u_axis_out``), because in the flat
netlist only registers and the tie cells of their reset pins keep the name of
their module. The stage takes both, since the ties stand beside their
registers. The final check counts the registers alone, because the SRAM clock
branch buffers, which are added later, carry the name of their port
controller too.

A cluster is eleven cells in two rows: the gates in one, the flop and the
three tie cells in the other. Each tie cell drives at most eight inputs, the
kit's fanout limit. The supplies are connected before the spares are made
dont_touch, since ``global_connect`` skips dont_touch instances. The flop is
left free, because a dont_touch flop stops the clock tree builder. It is
not a scan flop, so the stitching does not take it, and with its clock tied
low the tree builder does not see it. ``check-modes`` leaves the spare flops'
clock pins out of its unclocked list, and the scan check counts them apart
from any other flop without scan.

A metal-only patch puts spares to use. A spare is in use once one of its pins
is on a net that no tie cell of its own cluster drives, or once its output
drives a load. ``make spare-cells`` then counts the spares used and left for
each master, lists the spares used in each cluster, and requires every input
of a spare in use to be driven instead of tied. The gates stay dont_touch.
Check a patched database against its base with ``make patch-guard
PATCH_BASE=... PATCH_DB=... PATCH_RECORD=...``, where the record is the
``patch.json`` that the patch writes beside the database. The guard fails
when an instance is added, removed, moved, resized or changes its placement
status (fill, taps and macros included), when a port or a pin of a cell that
is not a spare changes its net without being listed as rewired, when a spare
in use is missing from the record, and when any other spare has lost one of
its base connections. An added register is a plain flop with a spare MUX2 on
its D pin, scan data on A1 and the select on the ``scan_en`` tree, and the
scan check traces it as one more flop of its chain. The chains' scan flops must
still be balanced within one flop. A ``cfg_clk`` cell belongs in front of the
lockup latch. Placed after it, the cell leaves the crossing to ``core_clk``
without a latch, and the check fails.

Three targets show these checks failing on bad inputs made from a copy of
rev A's routed database (``FAULT_BASE``, by default ``build/flow/final.odb``).
``make spare-patch-test`` builds an artificial patch (one scan cell spliced
into a ``core_clk`` chain, one register's D pin cut onto a spare gate and
buffer), passes it through the spare check, the guard and the scan shift, and
requires the scan shift to fail when the mux's select is left on its tie.
``make patch-guard-fault`` rewires an idle spare outside the record and moves
one cell, and requires the guard and the spare check to fail.
``make eco-spare-guard-fault`` resizes, moves and removes a spare between the
rev B ECO's hold and release of the spares (``eco/spare_hold.tcl``), and
requires the release to stop with its error.

Clock trees
-----------

``core_clk`` enters in the pin channel, and a ``sg13g2_buf_16`` in the middle
of the band roots its tree. ``cfg_clk`` is rooted at the centre of its 91
registers, at the mouth of the channel. Clock wires are estimated with Metal5's resistance and capacitance. With the
platform's clock wire values, long clock nets routed up to 0.6 ns faster than
the tree builder had estimated, so branches that it balanced ended up to
0.39 ns apart, and the widest gap set the worst hold miss of ``signoff-2``.
With Metal5's values the estimate of the same tree gave each branch's
extracted mean within 0.13 ns, and the differences between branches within
0.06 ns. The tree builder clusters at most 8
sinks and puts a buffer at least every 200 um, since the kit's fanout limit of
8 binds the clock nets too. Any tree buffer that still drives more than 8
sinks gets copies on the same input net. The mean latency of ``core_clk`` is
about 3.2 ns at the slow corner, and buffers ahead of the ``cfg_clk`` root
bring that tree to the same mean, so that paths between the two clocks need
little hold repair.

The macros' clock pins are taken off ``core_clk`` before the trees are built,
and each is then driven by a branch of its own: a chain of ``sg13g2_buf_8``
at most 400 um apart from a net of the ungated ``core_clk`` tree. The branch
reaches the macro 0.95 ns before the earlier of two means, that of the
registers that drive the macro's inputs and that of all ``core_clk``
registers, within 0.06 ns, with wires estimated from placement. Buffers are
added at the macro end until it does. The target is 0.1 ns below the middle of
the 0.9 to 1.2 ns window of the clock report, since a target at the middle
(1.05 ns) gave 1.189 ns after routing (``flow/settings.tcl``).
The advance pays the read path and the macros' address and data hold without
delay cells at their inputs. The branch leaves the tree where the arrival is
early enough, which is 500 to 2,300 um from the macros because such nets lie
near the root, so about 2 ns of clock path is derated against the registers.

The constraints are then read again with the tree built, so that every port
delay counts from the registers' mean arrival, and setup and hold are repaired
with both corners loaded. Hold is repaired with a margin of 0.06 ns, which
leaves room for the larger hold uncertainty of rev B. ``reports/cts_sram_hold_*``
list the hold at every SRAM input pin, and the log gives each macro's advance
at both corners.

Routing
-------

Before global routing, every SRAM input that is neither the clock pin nor
tied, and every gate that an SRAM output drives, gets an ``sg13g2_antennanp``
diode beside it (``flow/macro_diodes.tcl``): at the pin's x on the nearest row
of the band for an SRAM input, at the gate for a gate, then legalized. The
SRAMs' LEF gives each input's gate area and the pin's own metal, but
``check_antennas`` does not count the metal and the gates inside the macro,
and in the GDS a driver protects a gate only from the layer on which the net
joins it. A net that reaches an SRAM input on Metal3 and its driver over
Metal4 can then break the kit's antenna rule while ``check_antennas`` passes,
and any new route moves such a fault to another net, so every such pin gets a
diode and not only those that a check finds. The clock pin is left out, since
it is a leaf of the balanced SRAM branch, whose buffer stands beside the
macro, and so are tied inputs, whose own tie cell stands beside the pin. The
fill stage checks that every such load still shares its net with a diode, and
the ECO of rev B gives a diode to each load that its repair moves onto a new
net.

Signals are routed on Metal2 to Metal5, with Metal1 for pin access. The global
router keeps 65% of Metal2, 50% of Metal3 and 15% of Metal4 and Metal5 in
reserve, since the detailed router runs much faster when the lower layers are
not filled. After global routing the design is repaired once more with the
global-route parasitics, slew and capacitance with a margin of 20%, and
antennas are repaired with ``sg13g2_antennanp`` diodes. The detailed router then routes every net, and antennas that its wires make
are repaired in up to three more rounds.

The rows are then filled with ``sg13g2_fill_*`` cells in a stage of its own.
Decap cells are not used, because beside routed Metal1 they break the spacing
rule M1.b.

Slew, capacitance and hold are then repaired on extracted wires. The routed
database is extracted in a session of its own with the kit's rules, and the
capacitance is scaled by 1.12 and 0.88 for the slow and fast RC corners. These
figures matched sign-off's to the picosecond on the routed design of
``signoff-2``. The extraction is kept out of the repair session because it
reorders each net's wire into long paths, and where such a path turns into the
flush end of a jog onto an SRAM pin, the detailed router reads the two legs as
one diagonal segment and stops with DRT-1010. The repair session reads the
router's own wires and the SPEFs, repairs with margins of 10% and 0.01 ns,
legalizes only the new and resized cells, unroutes the nets whose pins
changed and routes them again. ``test_mode`` stays under case analysis there,
as in both sign-off modes. The extraction can leave a branch of a whole wire
out of a net's resistor network, which sign-off fails as partial parasitics
(one net of 94,800 in ``signoff-10``), so ``scripts/spef_opens.py`` lists the
nets whose network does not join all their pins, the repair session routes
them again with the changed nets, and the repaired extraction must list none
before fill.

The GDS is streamed by KLayout from ``final.def`` with the platform's layer
map, the cell GDS of the kit and the macro's GDS from ``sg13g2_sram``. The
LEF files are named with their whole paths, because a technology file that
looks for them next to the DEF drops every via it cannot find with only a
warning. The stream stops when a cell has no layout, when no via is found or
when a DEF pin has no label.

Sign-off
--------

``make signoff`` builds the design to GDS, remaking only the stages whose
inputs changed, and runs ``signoff run signoff/ife.toml`` with every check, followed by the project's
own checks on the final database: ``xcheck`` on ``final.v``, ``scan-shift``,
``utilization``, ``clock-report`` with the sign-off parasitics and
``hold-share`` and ``spare-cells``, and ``antenna-strict`` on the GDS, which
runs beside sign-off. It fails when any of them fails.

``make antenna-strict`` runs the kit's antenna deck in a strict form, made
from the kit's deck at run time by ``scripts/antenna_strict``: a diode or a
driver protects a gate only from the layer on which the net joins it, and
every gate is held to rule Ant.b, 200 for the cumulative metal over the gate
area. The kit's own deck counts any diffusion on the net as protection on
every layer, even where only a higher metal joins it, so it passes such
faults, and sign-off's ``antenna`` check reads the flow's ``check_antennas``,
which does not see the metal and the gates inside the macros. Since the
strict form sets each protection aside below the layer that joins it, which
the kit's rule does not ask, a marker of Ant.b with a ratio up to 220 stands
and is listed (``ANTENNA_ALLOW``). Any other marker of any antenna rule fails
the check, and so does a missing rule category, a marker without a readable
place or ratio, or a deck that stops. ``build/checks/antenna/NAME/antenna.rpt``
names each marker's rule, place, instance and ratio. ``make
antenna-strict-test`` (in ``make test``) builds four small layouts from the
kit's inverter and diode: 20 um of Metal2 on the input passes, 170 um of
Metal2 (a ratio of 211.0) stands and is listed, 400 um of Metal2 fails Ant.b
on Metal2, and 400 um of Metal3 whose diode joins it only through Metal4
fails Ant.b on Metal3 (the kit's own deck, run on that layout by hand, found
no marker). A release run starts from a
clean checkout, and ``make signoff SIGNOFF_ARGS=--record`` renews
``runs/signoff.csv``. Power comes from the
testbench's ``workload`` run. For the static drop, the supplies are fed where
the SoC's TopMetal2 straps would cross the block's TopMetal1 straps:
``flow/power_sources.tcl`` takes a TopMetal2 pitch of 75.6 um (the platform's),
with VDD and VSS alternating and the first VDD strap at 13.6 um, and writes the
crossing points into ``signoff/ife.sources.toml``. Run ``make power-sources``
again when the grid changes, and commit its output.

DRC in ``make signoff`` runs the kit's main and well decks. The extra decks
are left out there, as they are at a release of over 10,000 cells, because two
of them run past an hour on this die. ``make decks`` runs the main and extra
decks on each revision's GDS, through ``signoff/ife_decks.toml`` and
``signoff/ife_revb_decks.toml``. These include the locked limits and the
sources but not ``signoff/ife.toml``, whose ``extra_rules = false`` an
including file cannot turn back on. The target writes each GDS's SHA-256 and
the wall time beside the report in ``build/signoff/``.

``make release``, after ``make signoff`` in the same checkout, applies the
release bars to both levels, one after the other, each with its own output
folder (``build/signoff/ife_release`` and ``build/signoff/ife_revb_release``).
Two sign-off runs side by side at their DRC and LVS steps can exceed 47 GB, so
``make signoff`` runs the levels ``ife`` and ``ife_revb`` one after the other
and writes the run's time and peak memory to ``build/signoff/run.txt``.

Metal-only change
-----------------

The steppings rev A1 and rev B1 of release 1.2 were built by ``eco/patch.mk``
from the routed databases of rev A and rev B of release 1.1, in these steps:

=====================  ==========================================================
Target or file         Step
=====================  ==========================================================
``stepping-start``     compare the rebuilt databases with release 1.1's digests
``stepping-src``       copy the RTL, bench and model and apply ``eco/line_error``
``stepping-synth``     synthesize the copy with the release's settings
``cones/cones.json``   compare registers, cut cones at proved base nets, map the
                       rest onto the spare masters and prove the mapped patch
``patch/patched.def``  take spares, connect them, splice the added flops into
                       scan chains and buffer long nets and branches
``route-patch``        route the patch nets alone, splice them into the DEF and
                       compare it with the base DEF
``final.odb``          read the spliced DEF back with dont_touch and the core
                       area of the base
``reports/masks.rpt``  compare the GDS with the base layer by layer
``reports/*.rpt``      timing of the base and the stepping on their own
                       extraction
=====================  ==========================================================

The RTL now holds the change, so these make files are no longer included and
run at commit 5ea0166 (``make stepping-a1``, ``make stepping-b1``,
``make signoff-a1`` and ``make signoff-b1`` there). Rev B1 read rev A1's
record and took the same spares. For a later metal-only fix on rev A or rev B
as built now, the flow serves as the starting point: its patches and its check
of the rebuilt databases name release 1.1's files.

The patch route reads the DEF, not the database, because the router crashes on
a database whose nets were made special. Every net that the patch does not
change is held as special wiring, and the spares' output pins need care: an
unused spare's output had no access point to keep free, so the base routing
may run Metal2 across it. Nets whose Metal2 crosses a used spare's output are
released and routed again with the patch, clock nets never, so a spare gate
whose output a clock wire crosses is not used. Antennas are mended by jumpers,
since a diode would be a new cell.

Constraints
-----------

``constraints/ife_func.sdc`` and ``constraints/ife_shift.sdc`` hold the two
modes. The flow places and repairs against ``constraints/ife_flow.sdc``, which
is the functional mode with ``scan_en`` left free, so that its net is buffered
and the shift paths are timed for hold. Every stage stops when an SDC reads
with a warning, and ``check-modes`` stops on an unconstrained endpoint, an
unclocked register or a port without a delay in either mode.
