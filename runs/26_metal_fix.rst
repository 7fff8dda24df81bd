Metal-only change of release 1.2
================================

Release 1.2 adds ``IRQ_STATUS[2]`` ``LINE_ERROR`` and ``IRQ_ENABLE[2]``
(Steppings, section Registers) to rev A and rev B in metal alone, as the
steppings rev A1 and rev B1. The RTL, bench and model changes are patches in
``eco/line_error``, and the layout change is the patch flow of ``eco/patch.mk``
and ``eco/stepping/`` on each revision's routed database.

Start
-----

The flow of this checkout rebuilt rev A and rev B (``make flow-gds eco``,
75 minutes on eight threads). ``make stepping-start`` compares them with the
digests of release 1.1's databases in ``eco/stepping/release_1_1.sha256``,
taken from run ``signoff-8``:

.. code-block:: none

   start: build/flow/synth.v equal to release 1.1, netlist without source paths
   start: build/flow/final.v equal to release 1.1, netlist without source paths
   start: build/flow/final.def equal to release 1.1, file
   start: build/flow/final.gds equal to release 1.1, GDS without header dates
   start: build/revb/final.v equal to release 1.1, netlist without source paths
   start: build/revb/final.def equal to release 1.1, file
   start: build/revb/final.gds equal to release 1.1, GDS without header dates
   start: PASS

The synthesized netlist differs from release 1.1's only in the source
attributes, which name the checkout's folder. ``make stepping-start-fault``
sees the comparison fail on a DEF with one coordinate changed.

Patch
-----

The patched copy was synthesized with the release's settings
(``build/stepping/synth``). ``eco/stepping/patch_cones.py`` compares the two
netlists register by register on 4,096 random patterns over the registers,
ports and macro outputs, and proves each match it uses with Z3:

.. code-block:: none

   cones: 13366 registers compared, 5 added, 2 data pins changed, 182 base registers not in the new netlist
   cones: added   u_axis_in.line_error$_DFF_PN0_ (sg13g2_dfrbpq_1)
   cones: added   u_regs.irq_enable[2]$_SDFF_PN0_ (sg13g2_dfrbpq_1)
   cones: added   u_regs.irq_status[2]$_SDFF_PN0_ (sg13g2_dfrbpq_1)
   cones: added   u_shadow.pulse[3]$_SDFF_PN0_ (sg13g2_dfrbpq_1)
   cones: added   u_shadow.pulse_first[3]$_SDFF_PN0_ (sg13g2_dfrbpq_1)
   cones: changed u_regs.irq$_DFF_PN0_/D
   cones: changed u_regs.read_data[2]$_DFFE_PN0P_/D
   cones: 29 cut nets, 44 patch gates before mapping, 6 candidates refuted by proof, 1 proved but at the fanout limit
   cones: 31 patch gates after mapping onto sg13g2_inv_1, sg13g2_nand2_1, sg13g2_nor2_1, sg13g2_a21oi_1, sg13g2_o21ai_1, sg13g2_xor2_1, sg13g2_mux2_1, sg13g2_buf_1
   cones: mapped patch against the new cones: proved

The 182 base registers are the spare flops. The cones are cut at base nets
proved equal to a cone's signal (a net at the fanout limit is passed over),
and Yosys and ABC map what lies between the cuts and the registers onto the
spare masters alone. The mapped patch is proved equal to the new netlist's
cones before it is used. With 256 patterns the same walk proved fewer cuts and
needed 33 gates.

The comparison on patterns only finds changes: a register whose change the
patterns missed would be taken as unchanged. After release 1.2 the patch flow
gained a proof of the rest. Every input pin of a register, clock gate or
macro that both netlists have, and every output port but the scan outputs
(which scan stitching drives in the layout and synthesis ties low), goes into
one combinational equivalence check of the two netlists over the same leaves
(``yosys-abc``, ``cec``), except the two data pins found changed. Run
``cones-proof-1`` (1855ddb, on the same base dumps and patched
netlist as ``signoff-9``, whose SHA-256 match) proved all of them equal on
both steppings, in 16 s of the check:

.. code-block:: none

   cones: proof: 43048 sinks in both netlists (2880 RM_IHPSG13_1P_2048x64_c2_bm_bist, 70 port, 40096 sequential), 2 found changed and left to the patch
   cones: proof: 43046 unchanged sinks proved equal (yosys-abc cec)

The cut nets, the mapped patch and ``cones.json`` came out byte for byte as
in ``signoff-9``'s patch flow on both steppings, so the patch and the
databases after it stay those of release 1.2. ``make cones-proof-fault``
gives one register's data an XOR with the AND of 24 other registers' outputs,
a change that one pattern in 2^24 shows: the patterns pass it, and the proof
names it and stops the flow:

.. code-block:: none

   cones-proof-fault: faulted u_linestore.g_read_win_2.u_read_win_2.holding[144]$_DFFE_PP_/D
   cones: proof: differs: u_linestore.g_read_win_2.u_read_win_2.holding[144]$_DFFE_PP_/D
   cones-proof-fault: the patterns missed the fault and the proof found it, as it must

The proof covers a register's clock pin too: the clock tree's buffers of the
layout and the direct clock nets of the synthesized netlist give equal
functions. A change to a clock gate's enable, to a macro's input or to an
output port stops the flow, since the patch flow patches only registers' data
and reset pins.

A second form was tried and left out: writing each changed register's data as
its old data OR a small term. Counterexample patterns found a proved six-input
term for ``irq``, but the mapped patch grew from 31 to 35 gates, and no term of
twelve inputs or fewer was found for ``read_data[2]``.

Placement and routing
---------------------

``eco/stepping/patch_apply.py`` puts the added registers on spare flops near
the registers of the same unit, each with a spare MUX2 on ``scan_en``, and
splices each into a chain of its own clock beside a flop on an ungated leaf
of that clock, whose leaf it takes. The gates take free spares by a greedy
choice and then moves and swaps while the weighted wire length falls. Rev B1
takes rev A1's record and uses the same spares. ``eco/route_patch.tcl`` routes
the patch nets alone with every other net held as special wiring. Each trial
below ran both revisions, unless it says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Trial
     - Change
     - Result
   * - patch-1
     - First route, 115 patch nets, rev A only
     - Stopped after 30 iterations with 8 Metal2 shorts, each where a held
       wire of another net crosses the output pin of a used spare. A spare's
       unconnected output kept no access point free in the base routing.
   * - patch-2
     - Spares whose every access point lies under another net's Metal2 left
       out, and the nets over the used spares' access points released
       (3 nets)
     - 0 DRC markers, DEF comparison PASS. Rev A missed hold by 0.089 ns
       (fast) on the scan path from ``line_error`` to its chain neighbour,
       which sat on another clock leaf. One base net had 9 loads, one had an
       antenna violation (Metal3, ratio 289 against 200), and the worst patch
       transition was 1.142 ns.
   * - patch-3
     - Chain neighbour on the added flop's own clock leaf, cut nets at the
       fanout limit passed over, long spare-driven nets buffered in their
       own cluster, and jumpers for antennas
     - Rev A met every limit (setup +1.941 ns, hold +0.117/+0.030 ns, worst
       patch transition 1.003 ns). Rev B's 0.75 ns limit would fail on
       branches of base nets with weak drivers.
   * - patch-4
     - Base-net branches over 100 um start at a spare buffer or two spare
       inverters beside the base net
     - Rev A1 met every limit. Rev B1: 25 pins on 6 nets over 0.75 ns,
       worst 0.973 ns (``_042441_``, a NOR2 with a 245 um branch).
   * - patch-5
     - Branch length weighted two and three times in the choice of spares
     - Weight 2: rev A1 failed (1.403 ns). Weight 3: rev B1 worst 0.887 ns,
       20 pins over, and one antenna violation.
   * - patch-6
     - Spare gates as buffer stages (NAND2, NOR2 and OR-AND as inverters,
       MUX2 and XOR2 as buffers), gates whose output a clock wire crosses
       left out, and output buffers up to 250 um from their driver
     - Rev A1 met every limit. Rev B1 worst 1.053 ns, 11 pins over, where
       weak drivers now drove a long wire to a distant buffer.
   * - patch-7
     - Each spare's drive reach by master in the choice of spares and of
       output buffers, weight 3, branch buffers up to 140 um from the net,
       and the added flop of the input stage placed near a copy of the
       engine reset tree with a free load
     - Rev A1 met every limit. Rev B1: 3 pins on one net over, worst
       0.766 ns. Kept (Results).
   * - patch-8
     - As patch-7 with weight 4
     - Rev B1 worst 0.826 ns, 5 pins over. Not kept.
   * - patch-9
     - As patch-7, with the branch of ``_097664_`` weighted 20 times, a
       trial by hand of the repair that the next step would automate
     - That branch became short, but the gates it pulled along left another
       base-net branch long: rev B1 worst 0.927 ns (``spare_162_nor2_1_3/A``),
       18 electrical violations. Not kept.
   * - patch-10
     - As patch-7, with the register file's two added flops and their scan
       muxes kept out of ``spare_032`` and ``spare_087``, a trial by hand
     - Every base-net branch got a buffer, but the flops moved 185 to 296 um
       from their homes and their outputs and an OR-AND's output ran long:
       rev B1 worst 0.962 ns (``spare_087_o21ai_1_5/B1``), 19 electrical
       violations. Not kept.
   * - patch-11
     - As patch-7, and a branch with no clear spare in reach may take a
       covered one for its buffer stage, the nets whose Metal2 crosses its
       output released and routed again
     - ``_097664_``'s branch starts at ``spare_032_buf_1_8``, 41 um from the
       net. But ``net32497``'s branch took ``spare_032_inv_1_0`` and then
       ``spare_032_o21ai_1_5`` as its driving inverter, whose reach is
       140 um: rev A1 1.161 ns and rev B1 1.135 ns at
       ``spare_033_nand2_1_2/A``. Not kept.
   * - patch-12
     - As patch-11, and a stage's last cell must reach the branch that it
       drives: of two inverters, the one with the longer reach goes second
     - 0 DRC markers and DEF comparison PASS on both. Rev A1 met every limit
       (worst 1.096 ns, 0.771 ns at a patch pin). Rev B1 worst 0.720 ns at
       ``_237153_/B`` against 0.75 ns. Kept.

The patch sits at the mouth of the south channel, where the register file's
read mux and decodes are, and only two clusters (``spare_032`` and
``spare_087``) lie within 60 um of them. Their 22 cells cannot hold the
register file's share of the logic together with the buffers that branches
of its weak base nets need, so rev B1's transition limit binds there.
Patch-11 and patch-12 let a branch that finds no clear spare in reach take a
covered one for its buffer stage, as the used spares' outputs are already
released, and hold each stage's last cell to the reach of the branch that it
drives. Three free spares of ``spare_032`` that sat under other nets' Metal2
then buffer the two long branches from the register file's weak drivers.

Results
-------

The kept patch is patch-12, built by ``make stepping-a1 stepping-b1`` at
commit de007d0 in this checkout; the figures below come from that build.
Both steppings use the same 55 spares in 12 clusters:

==================  =====  ==========================================
Master              Used   Role
==================  =====  ==========================================
``sg13g2_dfrbp_1``  5      the added registers
``sg13g2_mux2_1``   5      their scan muxes
``sg13g2_nand2_1``  6      patch logic
``sg13g2_nor2_1``   8      patch logic
``sg13g2_inv_1``    8      patch logic (7), second inverter of a branch stage
``sg13g2_a21oi_1``  6      patch logic
``sg13g2_o21ai_1``  5      patch logic (4), first inverter of a branch stage
``sg13g2_xor2_1``   1      buffer of a branch, its other input tied low
``sg13g2_buf_4``    8      buffers of long nets and branches
``sg13g2_buf_1``    3      buffers of branches
==================  =====  ==========================================

The patch adds 55 nets. With the base nets that gain or lose a pin and the
nets released from the used spares' outputs (29 in rev A1, 30 in rev B1), 153
nets are routed again in rev A1 and 154 in rev B1. The sign-off's frozen check
counts the nets whose wiring changed (``patch_nets_rerouted`` in
``runs/signoff.csv``). Seven pins of base
cells move: the data pins of ``irq`` and ``read_data[2]`` and the scan inputs
of the five flops that now follow an added register. No cell was added,
removed, moved or resized.

======================================  ==================================  ==================================
Register                                Spare flop, clock leaf              Chain position
======================================  ==================================  ==================================
``u_axis_in.line_error``                ``spare_039``, core_clk leaf 116    between ``u_plan.next[354]`` and
                                                                            ``[353]``
``u_shadow.pulse[3]``                   ``spare_040``, core_clk leaf 877    between ``u_shadow.pulse[2]`` and
                                                                            ``pulse_first[2]``
``u_shadow.pulse_first[3]``             ``spare_132``, core_clk leaf 876    between two line-store holding
                                                                            flops
``u_regs.irq_status[2]``                ``spare_087``, cfg_clk leaf 4_11    between ``reg_width[4]`` and
                                                                            ``irq_status[0]``
``u_regs.irq_enable[2]``                ``spare_032``, cfg_clk leaf 4_8     between ``u_cfg_reset.stage[1]``
                                                                            and ``read_data[1]``
======================================  ==================================  ==================================

All five land in chain 3, which grows from 1,670 to 1,675 flops. The
``cfg_clk`` flops stand among the ``cfg_clk`` flops at the start of chain 3,
ahead of its lockup latch. The plan said "after the lockup latch", but chain 3
starts with its ``cfg_clk`` flops and reaches ``core_clk`` through the latch,
and the scan check fails a ``cfg_clk`` cell placed behind it.

The masks that changed, from the GDS comparison of ``make stepping-a1``
(``build/a1/reports/masks.rpt``), are Metal1, Via1, Metal2, Via2, Metal3,
Via3, Metal4, Via4 and Metal5. Active, poly, contacts, wells, TopVia1,
TopMetal1, TopVia2 and TopMetal2 are unchanged, and every difference lies
within (1412, 0) to (2110, 1419) um. Rev B1 changes the same nine masks.

Timing on each database's own extraction (``eco/stepping/report.tcl``,
functional mode):

======================================  ===============  ===============  ===============  ===============
Figure                                  Rev A            Rev A1           Rev B            Rev B1
======================================  ===============  ===============  ===============  ===============
Setup WNS, slow corner                  +1.942 ns        +1.942 ns        +1.942 ns        +1.942 ns
Hold WNS, slow corner                   +0.117 ns        +0.117 ns        +0.096 ns        +0.096 ns
Hold WNS, fast corner                   +0.030 ns        +0.030 ns        +0.022 ns        +0.022 ns
Setup through the patch, slow                            +4.378 ns                         +4.353 ns
Hold through the patch, fast                             +0.238 ns                         +0.217 ns
Worst transition, slow corner           1.073 ns         1.096 ns         0.675 ns         0.720 ns
Worst transition at a patch pin                          0.771 ns                          0.720 ns
Transition limit                        1.2 ns           1.2 ns           0.75 ns          0.75 ns
======================================  ===============  ===============  ===============  ===============

Rev A1's worst transition is a base net released from a used spare's output
and routed again (``place33621/A``). Rev B1's worst is 0.720 ns at
``_237153_/B``, on base net ``_042252_``, a NAND2's output that now also
feeds two patch gates, 30 ps inside its 0.75 ns limit. ``_097664_``'s branch, 0.766 ns
in patch-7, now starts at ``spare_032_buf_1_8``.

Sign-off
--------

Runs ``signoff-a1-1`` and ``signoff-b1-1`` judged patch-7: ``ife_a1``
SIGNOFF PASS (30 checks passed) and ``ife_b1`` SIGNOFF OPEN (29 passed,
``electrical`` open on 3 pins at 0.766 ns against 0.75 ns).

The kept patch-12 was signed off in run ``signoff-9``: one
``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of commit de007d0,
which built rev A, rev B, rev A1 and rev B1 and signed off the four levels one
after the other in 242 minutes on eight threads, with exit 0. The steppings'
DEF and netlists came out equal to those of this checkout's build. The
machine's peak memory in use was 47.2 GB, with two full-deck runs beside it
(below).

.. code-block:: none

   SIGNOFF PASS ife: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ife_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ife_a1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ife_b1: 30 passed; not applicable: rebuilt, levels, faults, record
   ife_a1 slew/func/slow_1p08V_125C: 0 pins over; worst place33621/A 1.096 ns (at most 1.2)
   ife_b1 slew/func/slow_1p08V_125C: 0 pins over; worst _237153_/B 0.7205 ns (at most 0.75)
   ife_b1 hold/func/slow_1p08V_125C 0.096117 ns; hold/func/fast_1p32V_m40C 0.022417 ns
   ife_a1, ife_b1: cells_added 0, cells_moved 0, cells_resized 0 (at most 0)

``make release`` in the same checkout applied the release bars to the four
levels in run ``release-9`` (108 minutes, exit 0): ``ife`` SIGNOFF PASS with
30 checks passed, ``ife_revb``, ``ife_a1`` and ``ife_b1`` SIGNOFF PASS with 31
each.

The frozen check held base layers, ports, pins, pin order, outline and
TopVia1, TopMetal1, TopVia2 and TopMetal2 with 0 changes on both steppings,
and counted 150 nets with changed wiring in rev A1 and 151 in rev B1
(``patch_nets_rerouted``), against 153 and 154 nets that the patch route took
up; the three nets between the two counts were not traced one by one. Every project check passed on the four
levels: four-state simulation, scan shift (chain 3 with 1,675 flops, 5 with
a scan mux, on both steppings), utilization, clock report, hold share (rev B1:
106 hold cells, 0.09% of the standard cell area), spare cells
(``runs/spare_cells_a1.rpt``, ``runs/spare_cells_b1.rpt``) and the patch
guard (``runs/patch_guard_a1.rpt``, ``runs/patch_guard_b1.rpt``). The patch
records are in ``runs/patch_a1.rpt`` and ``runs/patch_b1.rpt``.

A first sign-off of rev A1 failed ``frozen`` on the outline and the project's
utilization check: a database read back from a DEF takes its core area from
the rows, which leave out the macro rows. The patch guard failed too, because
the macros' LOCKED placement reads back as FIRM. ``eco/stepping/load_def.tcl``
now restores both from the base, and the second run passed.

What failed or went unchecked
-----------------------------

- Rev B1 meets its 0.75 ns transition limit by 29.5 ps (0.7205 ns on
  ``_237153_/B``). Two branches of base nets from weak drivers stay without
  a buffer, since no free spare lies within reach of them: ``_042268_``
  (183 um, a NOR2) and ``_043200_`` (171 um, a NAND2). Rev A1's 1.2 ns limit
  leaves 104 ps (1.096 ns on ``place33621/A``, a released base net).
- A covered spare now serves as a branch buffer, and the nets over its output
  are routed again. Patch-12 took three of them, all in ``spare_032``, and
  the route had 0 DRC markers, but an earlier trial that used covered spares
  for every purpose left 2 markers in rev A1 (patch flow development, not
  recorded as a trial), so the fallback stays limited to buffer stages.
- Full DRC decks on patch-12: run ``decks-5`` ran the main deck and all six
  extra decks on this checkout's rev B1 GDS (SHA-256 dc8869fb...eec0) with
  0 markers in every deck, 131 minutes, ``drc`` PASS. That file equals the
  rev B1 GDS of ``signoff-9`` (SHA-256 4fb80e5c...c543) but for its header
  dates (the GDS digest of ``eco/stepping/compare_start.py``, 5ea934af...8c67,
  is the same for both), but it is not the same file. In the clean checkout
  of ``signoff-9``, ``decks-6`` on rev A1's GDS (SHA-256 df4542a5...5e31) and
  ``decks-7`` on rev B1's ran beside the sign-off with their processes marked
  to be the first that the kernel ends when memory runs out; it ended several
  of their deck processes, so ``decks-6`` failed after 74 minutes and
  ``decks-7`` was stopped. ``decks-8`` then ran the main deck and all six
  extra decks on ``signoff-9``'s rev A1 GDS (SHA-256 df4542a5...5e31), beside
  ``make release`` with its processes again marked first for the kernel:
  0 markers in every deck, 138 minutes, ``drc`` PASS. After release 1.2 was
  committed, ``decks-9`` ran them on ``signoff-9``'s own rev B1 file (SHA-256
  4fb80e5c...c543) in its checkout, with no sign-off beside it: 0 markers in
  every deck, 136 minutes, ``drc`` PASS.
- Nine masks change. After release 1.2, trial ``m4-1`` (4e3ea98) routed
  patch-12's nets of both steppings again with the patch kept to Metal2 to
  Metal4 (``PATCH_SIGNAL_LAYERS=Metal2-Metal4``), outside the release flow. The
  route had 0 markers, the DEF comparison passed and the patch added no
  Metal5 or Via4 shape, but both masks still change, because shapes are
  removed:

  .. code-block:: none

     rev A1  masks: 66/0 Via4.drawing: 3 polygons differ, within (1418.79 881.90) (2109.70 882.51) um
     rev A1  masks: 67/0 Metal5.drawing: 7 polygons differ, within (1418.74 881.90) (2109.74 882.52) um
     rev B1  masks: 66/0 Via4.drawing: 9 polygons differ, within (1418.79 881.90) (2347.30 1291.17) um
     rev B1  masks: 67/0 Metal5.drawing: 22 polygons differ, within (1418.74 881.90) (2347.35 1291.18) um

  A base net that gains a patch load is routed again in full, and two of
  them had Metal5 in the base: ``net31838`` (both steppings, 719 um, a
  placement buffer's net that feeds ``_153534_``) and ``net22167`` (rev B1, a
  fanout buffer's net). Their old Metal5 trunks go with their old wires. A
  patch that keeps those wires and routes only the new branch, or takes the
  signal from an equal net without Metal5, would leave Via4 and Metal5 alone.
  Neither was tried, and the trial's timing was not reported. The trial also
  showed that the patch route's read-back (``make route-patch-check``), which
  the stepping flow does not run, failed on the five patch nets left with one
  pin and no wire. It now accepts such a net, and ``make
  route-patch-check-bad`` shows it fail on a patch net whose wiring is
  removed (b905a98).
