Release 1.3
===========

Release 1.3 is one change to the RTL and its new layout. The video input
lowered ``s_axis_tready`` for a cycle after every cycle in which it was high
while only a frame's last beat remained, whether or not a beat was taken, so
a source with idle cycles before the last beat saw the ready read 1, 0, 1, 0
and a beat offered in a low cycle waited one cycle. That breaks the rule of
the interface description (Video input and Blanking) that a source with 64
idle cycles between rows is never stalled in active lines. The RTL also took
the line-length error of the release 1.2 steppings into the block itself, so
that one new layout of rev A, and rev B made from it by the ECO, carry both.

The mend
--------

The term of ``rtl/ife_axis_in.sv`` that keeps a beat past the frame's last
from being taken, ``ready_next = space & ~(final_next & s_axis_tready)`` in
the ``FRAME`` branch, now tests the handshake,
``s_axis_tvalid & s_axis_tready``. The port is registered, so a beat is
counted one cycle after it is taken, and the term must tell whether the last
beat is in flight, not whether the ready was high.

The only other use of ``s_axis_tready`` as a stand-in for a taken beat is the
in-flight slot of the input buffer's room,
``count_next + s_axis_tready + 1 <= 8``. It can lower the ready only when
seven beats wait in the buffer, which happens only while the engine pops
none: while the output is stalled or while the engine spends its 64 cycles at
the end of a row, two of the three cases in which the interface description
lets the ready be low. That follows from the schedule (a source that keeps
64 idle cycles between rows finds the buffer nearly empty at each row's
start) and was not proved. The term was left as it was. A trial with it changed to the
handshake as well passed every bench run, and the bench run on the RTL with
that term alone left unmended (below) passed too, so no bench run tells the
two apart.

The test
--------

The bench's ``features`` run now ends with the ``small`` case (32 x 16)
streamed three times with ``m_axis_tready`` high, 64 idle cycles between
rows, no gap inside a row, and 1, 2 and 5 idle cycles before the frame's last
beat. The source is strict: a beat that waits a cycle is an error, and so is
``s_axis_tready`` low in any of the idle cycles before the last beat.

``signoff run signoff/ife.toml --only lock,design,bench`` on the bench as
committed, with ``rtl/ife_axis_in.sv`` in three states (scratch clones, runs
``bench-bad-1`` and ``bench-bad-2``, and ``make function`` on the working
tree):

=========================================  ======================================================
RTL                                        Bench
=========================================  ======================================================
both terms as before the mend              ``features`` BENCH FAIL, 5 errors, 0 pixel
(``bench-bad-1``)                          mismatches; the other 15 items pass
the room term changed to the handshake     16 of 16 items pass (the trial above)
as well
the room term alone as before, that is     16 of 16 items pass
the mend (``bench-bad-2``)
=========================================  ======================================================

The failing run's log on the RTL before the mend:

.. code-block:: none

   ERROR [26334] source stalled at frame small#0 (x 31, y 15)
   ERROR [28370] s_axis_tready low in idle cycle 2 of 2 before the last beat of frame small#0
   ERROR [30406] s_axis_tready low in idle cycle 2 of 5 before the last beat of frame small#0
   ERROR [30408] s_axis_tready low in idle cycle 4 of 5 before the last beat of frame small#0
   ERROR [30410] source stalled at frame small#0 (x 31, y 15)
   [30946] features: 2 source stalls, 3 idle cycles with s_axis_tready low

With one idle cycle the beat is refused on the next edge, as the fault
report gives; with two, the ready is low in the second idle cycle and high
again when the beat is offered; with five it reads 1, 0, 1, 0, 1 and the beat
waits one cycle. On the mended RTL, ``make function`` (bench, coverage and
mutants) passed: 16 of 16 bench items, coverage 3 of 3 and mutants 2 of 2,
with the same survivor as before (mutant 19, ``rtl/ife_port.sv`` line 40).

The line-length error
---------------------

The patches of ``eco/line_error`` (RTL, model, bench) were applied to the
tree, and the ``line_error`` case was written by ``model/gen_cases.py`` with
the other cases, so the bench has twelve runs and ``make model-check``
covers the new case. The formal properties of the register file and the
shadows take the added event: ``make formal`` passed (register file, shadow,
row plan and weight port proofs). The steppings' make files are no longer
included, and CI holds rev B's constraints to its limits on the synthesized
netlist by itself.

The first sign-off run
----------------------

``signoff-10`` was ``make signoff SIGNOFF_ARGS=--record`` in a clean
checkout of c1ed36d. Synthesis gave 65,061 logic cells and 13,363 registers
(65,086 and 13,358 before). Global routing had no overflow, and detailed
routing ended with 0 violations. Rev A failed one check: ``parasitics``
found 1 of 94,800 loaded nets with partial parasitics at all three corners,
``spare_080_high0``, the tie-high net of spare cluster 80. Every other check
passed (28), routing, DRC and LVS among them, so the wire is whole. The
flow's own extraction of ``route.odb`` leaves the same branch apart from
the driver's network: the branch that climbs from the trunk on Metal2 to
Metal3 and runs 8.6 um to ``spare_080_nand2_1_2`` has no resistor joining it
to the rest, at a point where two Metal2 segments of the trunk meet end to
end under a Via1 and a Via2. Why the extractor leaves that element out was
not traced.
Routing that net afresh on ``route.odb`` (run ``reroute-1``: the wire
destroyed, incremental global route, detailed route on four threads) gave 0
router markers and an extraction in which every pin of every net is joined.
The run was stopped during rev B's ECO.

The flow now lists the nets whose extracted network leaves a pin apart
(``scripts/spef_opens.py`` on ``route.spef``), the post-route stage routes
them again with the nets whose pins changed, and the repaired design's
extraction must list none before fill. ``make spef-opens-test`` shows the
check fail on a net with a pin apart and on a file without nets (c08f9aa).

The release run
---------------

``signoff-11`` is ``make signoff SIGNOFF_ARGS=--record`` in the same
checkout, brought forward to c08f9aa, followed by ``make release``. Commit
c08f9aa changes none of the inputs of the stages up to detailed routing, so
make kept synthesis, floorplan, placement, clock tree, global and detailed
route and the routed extraction of ``signoff-10`` and remade the post-route
repair and every stage after it. The post-route stage routed
``spare_080_high0`` again with 36 other nets (15 cells added and 3 resized
by the slew and hold repair), and the repaired extraction listed no net
with a pin apart.

Verdicts
~~~~~~~~

==================================  ==============================  ==============================
Item                                Rev A (``ife``)                 Rev B (``ife_revb``)
==================================  ==============================  ==============================
``make signoff``                    SIGNOFF PASS, 29 passed         SIGNOFF PASS, 30 passed
Not applicable                      frozen, rebuilt, levels,        rebuilt, levels, faults,
                                    faults, record                  record
Project checks                      all passed                      all passed, the ECO's
                                                                    correlation within 0.4 ps
``make release``                    SIGNOFF PASS, 30 passed         SIGNOFF PASS, 31 passed
==================================  ==============================  ==============================

``make signoff`` took 151 minutes 49 seconds with exit 0, and its peak
memory in use was 42.4 GB, with ``make decks-ife`` (below) beside it from
rev A's GDS on.

.. code-block:: none

   SIGNOFF PASS ife: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ife_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff-exit 0 Sat Dec 26 23:56:23 UTC 2026
   measure: 151 min 49 s
   measure: peak memory in use 42.4 GB, 0.6 GB before the start

Figures
~~~~~~~

======================================  ==============================  ==============================
Figure                                  Rev A                           Rev B
======================================  ==============================  ==============================
Setup WNS, slow corner                  +1.281 ns                       +1.217 ns
Hold WNS, slow and fast corner          +0.046 ns, +0.011 ns            +0.025 ns, +0.021 ns
Worst transition (limit)                1.078 ns (1.2 ns)               0.675 ns (0.75 ns)
Clock slew at register pins, typical    71 ps                           71 ps
``core_clk`` register skew, slow        0.369 ns                        0.368 ns
SRAM clock advance, slow                1.072 ns                        1.072 ns
Static IR drop                          0.21% (2.46 mV) at 142.2 mW     0.21% (2.46 mV) at 142.2 mW
Utilization, fill left out              55.76%                          55.79%
Hold cells                              566, 0.56% of the cell area     717, 0.69%: rev A's 566 and
                                                                        151 added by the ECO (0.13%)
Cells added, moved, resized by the ECO                                  151 (0.15%), 66 (0.07%), 165
Spare cells                             183 clusters, 31,543 um2,       unchanged
                                        1.87% of the cell area
Scan chains                             0 to 2: 1,671; 3 to 7: 1,670    unchanged
Logic cells, registers                  65,061, 13,363                  the same and the ECO's cells
======================================  ==============================  ==============================

Against release 1.2's rev A (``signoff-9``), setup lost 0.661 ns. The worst
path no longer starts at a macro: it runs from ``u_sequencer.tick[10]`` to
``window_luma[24]``, and the worst SRAM read path lies outside the 20 paths
of the report. Why that logic path lost slack in the new placement was not
traced, since every limit is met. Hold at the
fast corner is 19 ps lower in rev A with 124 more delay cells (566 against
442), and the ECO added 151 cells where release 1.1's added 95, 135 of them
buffers for the 0.75 ns transition limit.

The ECO ran its repair pass and one repeat. The repair pass added 154 cells,
resized 159 and moved 64, the repeat added 5, resized 6 and moved 2, and the
ECO left 0 router markers and every spare cell in place. Rev B's hold-share
check, which now counts rev A's delay cells with the ECO's cells, reported:

.. code-block:: none

   hold_share: 582 sg13g2_dlygate4sd3_1
   hold_share: 135 sg13g2_buf_4
   hold_share: 717 hold cells, 11463 of 1659225 um2 of standard cells, 0.69% (limit under 8.0%)
   hold_share: of them 151 buffers and delay cells that the earlier database lacks, 2221 um2, 0.13%
   hold_share: PASS

Release bars, decks and views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` (``handoff-11``) built both revisions' views from
``signoff-11``'s databases and parasitics in its checkout, on four threads:
LEF read-back PASS on both, and GDS SHA-256 462371d2...4a86 (rev A) and
b9412a98...3d64 (rev B), those of sign-off. ``make -j2 model-compare``
(``model-5``) read the timing models back: PASS, every arc of the 8 cases
within 4 ps of the flat design without drivers (worst 4 ps at the slow
corner, 2 ps at the fast), and up to 94 ps (slow) and 14 ps (fast) with the
constraints' drivers, which the models' clock arcs cannot follow.
``make handoff-figures HANDOFF_RUN=signoff-11`` wrote ``doc/model_figures.rst``.

The clock insertion delay grew: at the slow corner ``core_clk`` reaches its
sinks 2.272 to 3.567 ns after the pin in rev A (1.723 to 3.041 ns in release
1.2's views) and ``cfg_clk`` 3.461 to 3.485 ns (2.815 to 2.862 ns). Without
drivers, the flat timing reaches the ``core_clk`` registers at a mean of
3.40 ns. The port budgets count from the registers' mean, so every port
still meets its budget, but the SoC's tree must bring the clock pins about
0.5 ns earlier than for release 1.2. Why the new tree is longer was not
traced.

``make hold-share-fault`` on ``signoff-11``'s databases (``hold-share-fault-1``)
ran rev B's hold-share check under a 0.2% limit, between the ECO's own share
(0.13%) and the total (0.69%): the check failed, as it must, so it counts rev
A's delay cells.

``make release`` (``release-10``) applied the release bars to both levels
in the same checkout, one after the other, in 57 minutes with exit 0:

.. code-block:: none

   SIGNOFF PASS ife: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ife_revb: 31 passed; not applicable: rebuilt, levels, faults
   release: every level passed the release bars
   release-exit 0 Sun Dec 27 00:53:44 UTC 2026

``make decks-ife`` on rev A's GDS (``decks-12``, SHA-256 462371d2...4a86)
started beside the sign-off with its OOM score raised, so that the kernel
would end it first, and ran on through the release bars. It found 0 markers
in the main deck and all six extra decks (862 rules; the macros are black
boxes, density not checked) and ended with drc PASS in 188 minutes. The
machine's memory in use peaked at 42.6 GB with the sign-off beside it. The
extra decks were not run on rev B's GDS (b9412a98...3d64).
