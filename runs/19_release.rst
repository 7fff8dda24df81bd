Release 1.0
===========

Release 1.0 is run ``signoff-6``, in one clean checkout of e43f5f0. It was
preceded by ``signoff-5``, the first clean run with the balanced clock tree
(``runs/18_clock_balance.rst``).

``signoff-5``: rev A signed off, rev B three pins over
------------------------------------------------------

``signoff-5`` (a clean checkout of aa58ddf, 158 minutes for both revisions)
gave SIGNOFF PASS for rev A (28 passed) and every project check passed. A
release run of rev A in the same checkout afterwards
(``signoff run signoff/ife.toml --release``) gave SIGNOFF PASS too (29
passed). Rev B passed the frozen clock tree this time, since no gate drives a
long wire any more, and its clock report passed with an SRAM advance of
1.037 ns. It failed one check:

.. code-block:: none

   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 3 pins over; worst _237155_/B 0.7678 ns (at most 0.75), ...
   SIGNOFF FAIL ife_revb (not signed off): 28 passed; failed: electrical

The net is ``_042254_``, driven by an ``sg13g2_nor3_1`` with two loads. Its
pins and cells are the same in rev A, after the ECO's first pass and in rev
B's final database, but its slow-corner capacitance in the flow's extraction
grew from 18.1 fF after the first pass to 27.7 fF after the second, and its
slew from 0.573 to 0.768 ns. The second pass had not changed the net: its
router took it on a longer path while it rerouted 24 changed nets beside it,
and the second pass was the last, so nothing looked at the net again. The
ECO's own final report showed the same three pins.

The ECO now has a third pass (e43f5f0). The second pass no longer fills; the
third repeats the repair on the second pass's extraction, routes what it
changed, and fills. Trial ``eco-t2`` ran that pass on ``signoff-5``'s second
pass database with eight threads: one driver was over 90% of the limit
(upsized), four nets were rerouted, no hold buffer was needed, and the ECO's
final report showed no pin over 0.75 ns. A sign-off run of
``ife_revb`` on that trial's database (without ``--record``) passed every
check but ``record``, 29 in all: the worst slow-corner transition was
0.674 ns, and cells added and moved were 0.12% and 0.06% of rev A's
instances. ``record`` compares the figures with ``runs/signoff.csv``, which
held ``signoff-4``'s rev B figures at the time; three of them had moved more
than 2%.

``signoff-6``
-------------

``signoff-6`` worked in one clean checkout of e43f5f0:

1. ``make signoff SIGNOFF_ARGS="--record --release"`` built rev A to GDS in
   45 minutes and then stopped at its sign-off step with ``SIGNOFF ERROR: CI
   and releases compare figures with the record; write it in a run of your
   own``: ``signoff`` refuses the two flags together. The run was stopped
   there.
2. ``make signoff-flow SIGNOFF_ARGS=--record`` found rev A's flow up to date
   and ran its sign-off and project checks (35 minutes). Alongside it,
   ``make eco`` built rev B from rev A's final database (35 minutes).
3. ``make signoff-revb SIGNOFF_ARGS=--record`` found the ECO up to date and
   ran rev B's sign-off and project checks (37 minutes).
4. ``signoff run signoff/ife.toml --release`` and ``signoff run
   signoff/ife_revb.toml --release``, each with its own ``--out``, applied the
   release bars to the recorded figures.

Steps 2 and 3 are the two halves of ``make signoff``. Rev A's netlist
(``final.v``) and DEF are byte for byte those of ``signoff-5``, whose
``make signoff`` ran complete from a clean checkout of aa58ddf; e43f5f0
changes only the ECO.

=========================  =============================================  =============================================
Level                      Sign-off (``--record``)                        Release bars (``--release``)
=========================  =============================================  =============================================
``ife`` (rev A)            SIGNOFF PASS, 28 passed                        SIGNOFF PASS, 29 passed
``ife_revb`` (rev B)       SIGNOFF PASS, 29 passed                        SIGNOFF PASS, 30 passed
=========================  =============================================  =============================================

Project checks: the four-state simulation of each
netlist, the scan shift simulation, utilization (rev A 55.48%, rev B
55.50%), the clock report (SRAM advance 1.037 ns on both, no clock pin over
0.75 ns, worst 0.284 ns at the slow corner) and the hold share (rev A 432
cells, 0.43%; rev B 112 cells, 0.10%) passed on both revisions.

Rev B ECO, before and after
---------------------------

"Before" is rev A's final database judged at rev B's limits by the ECO's
report (``make eco-before``, run in the same checkout during step 3, on the
flow's own extraction, functional mode); "after" is rev B's sign-off, or the
ECO's own counts and report where the row says so. Shares are of rev A's
95,023 instances, fill left out. The ECO's report also lists 15 or 16 fanout
items before and after, which count antenna diodes as loads; sign-off counts
diodes as capacitance only, and passed fanout on both revisions.

=================================  =======================  =======================
Figure                             Rev A at rev B limits    Rev B
=================================  =======================  =======================
Setup WNS, slow                    +1.975 ns                +1.975 ns
Hold WNS, slow / fast              +0.104 / -0.005 ns       +0.104 / +0.022 ns
Hold endpoints failing, fast       1                        0
Pins over 0.75 ns, slow            548 (worst 1.080 ns)     0 (worst 0.674 ns)
Worst clock pin slew, ECO report   0.180 ns                 0.180 ns
Cells added                                                 112 (0.12%)
Cells moved                                                 56 (0.06%)
Resizings, ECO counts                                       148, 4, 1
Hold cells (hold-share check)                               112, 0.10% of the cell area
Nets rerouted, ECO counts                                   603, 24, 4
Router markers, antennas                                    0, 0
SRAM clock advance, slow           1.037 ns (rev A)         1.037 ns
``core_clk`` skew, slow            0.428 ns (rev A)         0.426 ns
Static IR drop                     0.146% (rev A)           0.146%
=================================  =======================  =======================


Hand-off views
--------------

``make handoff-reva`` and ``make handoff-revb`` ran in the same checkout after
each revision's sign-off had extracted its parasitics, with four threads
each. Both built GDS, LEF, netlist, SPEF of the three RC corners, SDC of both
modes and the timing models of both modes at the slow and fast corners, each
model in an OpenROAD run of its own, and the check of each LEF against its
database passed. ``make handoff-figures HANDOFF_RUN=signoff-6`` wrote
``doc/model_figures.rst`` from the functional models. The timing models were
not read back into a top-level timing run here.
