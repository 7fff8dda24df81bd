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
which catches what the new and rerouted nets break, and fills.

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

Not run in the trial: sign-off of rev B. ``make signoff`` now builds and signs
off rev B after rev A, and that run's figures go in the README.
