Rev B ECO
=========

Rev B is made from rev A's routed and filled database by ``eco/ife_revb.tcl``,
with rev B's constraints (``eco/ife_revb_func.sdc``, ``eco/ife_revb_shift.sdc``):
hold uncertainty 0.06 ns in each clock and 0.21 ns between them, and a 0.75 ns
transition limit on every net. The script runs twice, each time on wires
extracted in a session of their own. The first pass upsizes clock buffers
whose nets break the limit, repairs transitions by their drivers, repairs
hold at both corners, legalizes only the changed cells and reroutes the
changed nets. The second pass repeats this on the first pass's extraction,
which catches what the new and rerouted nets break, and fills. Since e43f5f0
a third pass repeats it once more on the second pass's extraction and fills
instead (``runs/19_release.rst``).

An earlier version repaired transitions with ``repair_design``. Its fanout
repair split the scan-enable tree with an ``sg13g2_buf_1``, which once routed
drove 2.5 mm at 2.64 ns, and it left an SRAM address pin at 1.711 ns against
the macro's 0.595 ns. Transitions are now repaired by upsizing each driver,
or by a ``sg13g2_buf_4`` at the driver where the kit has one size of the cell
or the driver is a register (registers keep their masters).

Trial on the database of ``signoff-3``
--------------------------------------

Trial ``eco-t1`` ran ``make eco`` of cae52f1 on rev A's final database of
``signoff-3``. The figures are from the flow's own extraction with rev B's
constraints, in functional mode.

=================================  =====================  ====================
Figure                             rev A at rev B limits  rev B
=================================  =====================  ====================
Setup WNS, slow                    +2.029 ns              +2.037 ns
Hold WNS, slow / fast              -0.007 ns / -0.007 ns  +0.054 / +0.021 ns
Pins over 0.75 ns, slow            558 (worst 1.272 ns)   none
Worst clock-tree pin slew          0.602 ns               0.602 ns
Cells added                                               126 (0.13%)
Cells resized                                             147 (0.15%)
Cells moved                                               58 (0.06%)
Hold buffers                                              15, 0.01% of the cell area
Router markers, antennas                                  0, 0
=================================  =====================  ====================

The shares are of rev A's 94,951 instances, fill left out, and lie well
inside the 4% added and 2% moved that rev B allows. No clock buffer needed a
larger size. In the first pass 241 drivers were over 90% of the limit: 141 were upsized
and 101 nets buffered, and 14 hold buffers were added. On the first pass's
extraction the second pass found 12 drivers still over 90% of the limit
(6 upsized, 6 nets buffered) and added one hold buffer. The buffered nets
keep their old extracted wire until they are rerouted, so each pass visits
them once.

Sign-off in ``signoff-4``
-------------------------

``signoff-4`` (a clean checkout of eff5da7) built rev B from its own rev A
and signed it off. Rev B failed two items, both set by rev A's clock tree:

.. code-block:: none

   FAIL  frozen       5 of 6 items passed
         fail clock_tree: 2 changes: clkbuf_0_u_shadow.shadow_clk (was sg13g2_buf_16 on
         u_shadow.u_shadow_gate.u_cell.GCLK ..., is sg13g2_buf_16 on eco_repair_slew_2740930.X ...),
         eco_repair_slew_2740930 (added)
   SIGNOFF FAIL ife_revb (not signed off): 28 passed; failed: frozen
   clock_report: func slow: FAIL SRAM clock pins 1.968 ns, spread 0.153 ns, 1.204 ns ahead of
         the core_clk registers, window 0.9 to 1.2 ns

The ``u_shadow`` clock gate, an ``sg13g2_slgcp_1`` that comes in one size,
drives its first buffer 513 um away at 0.824 ns. The ECO's transition repair
buffered that net at the gate, which met 0.75 ns but changed the clock tree,
and rev B must keep rev A's tree. Rev A's SRAM advance of 1.189 ns left
11 ps to the end of the clock report's window, and the ECO's changes took
rev B 4 ps past it. Both are fixed in rev A's clock tree stage: the first
buffer of each gated branch goes next to its gate, and the SRAM advance
target comes down from 1.05 ns. Neither is done yet.

=================================  ==================  ==================
Figure                             rev A               rev B
=================================  ==================  ==================
Setup WNS, slow                    +1.964 ns           +2.020 ns
Hold WNS, slow / fast              +0.072 / +0.013 ns  +0.108 / +0.021 ns
Hold uncertainty                   0.04 ns             0.06 ns
Worst slew, slow                   1.054 ns            0.675 ns
Clock slew at sinks, typical       94 ps               94 ps
Cells added / resized / moved                          122 / 148 / 59
Shares of rev A's instances                            0.13% / 0.06%
Hold cells (hold-share check)      429, 0.42%          122, 0.11%
Nets rerouted                                          731
SRAM advance, slow                 1.189 ns            1.204 ns
Static IR drop                     0.163%              0.164%
Verdict                            PASS                FAIL (frozen)
=================================  ==================  ==================

Every other sign-off check of rev B passed, among them ``slack``,
``electrical``, ``equiv``, ``rtl``, DRC, LVS and the goals on cells added and
moved, and so did its xcheck, scan-shift, utilization (55.50%) and
hold-share. The ECO's own final report showed the buffered ``u_shadow`` net
still at 0.824 ns, against 0.675 ns worst in sign-off's extraction, so that
report reads at least one rerouted net wrongly. This is not understood yet.

``make handoff`` in the same checkout, after the run, built the views of both
revisions in ``build/handoff/reva`` and ``build/handoff/revb`` (GDS, LEF,
netlist, SPEF of three RC corners, SDC and timing models of both modes at the
slow and fast corners), and the check of each LEF against its database
passed. Rev B's views are of a design that is not signed off.

Rev A's clock tree after ``signoff-4``
--------------------------------------

The clock tree stage now moves the first buffer of each gated branch to its
gate once the tree is built (8 branches), and aims the SRAM advance at 0.95 ns
instead of 1.05 ns. Trial ``cts-6`` ran the clock tree, global and detailed
route and extraction of this version on the placement of ``signoff-4``, and
the clock report with rev B's constraints:

=================================  ==================  ==================
Figure, slow corner                ``signoff-4``       ``cts-6``
=================================  ==================  ==================
Worst clock-tree pin slew          0.831 ns            0.342 ns
SRAM clock advance                 1.189 ns            1.037 ns
``core_clk`` register skew         0.514 ns            0.717 ns
Setup WNS at global route          +1.560 ns           +1.631 ns
=================================  ==================  ==================

Both of rev B's blockers are gone in the trial, but the register skew grew,
because the branches whose gate drove a long wire are now earlier than the
tree builder balanced them. Hold was met at global route with 421 hold
buffers. No sign-off has run on this version, so rev A's sign-off stands at
eff5da7, and the next clean run of both revisions judges it. Balancing the
moved branches (moving the buffer before the tree is balanced) is the next
step.
