Release 1.1
===========

Release 1.1 is commit 8308218. Its sign-off run ``signoff-8`` was one
``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of that commit,
on eight threads, followed by ``make release`` in the same checkout. The
checkout lay beside the project's lock, so the ``lock`` check was judged.

Verdicts
--------

==================================  ==============================  ==============================
Item                                Rev A (``ife``)                 Rev B (``ife_revb``)
==================================  ==============================  ==============================
``make signoff``                    SIGNOFF PASS, 29 passed         SIGNOFF PASS, 30 passed
Not applicable                      frozen, rebuilt, levels,        rebuilt, levels, faults,
                                    faults, record                  record
Project checks                      all passed                      all passed
``make release``                    SIGNOFF PASS, 30 passed         SIGNOFF PASS, 31 passed
==================================  ==============================  ==============================

The project checks are the four-state simulation of the routed netlist,
the scan shift, utilization, the clock report, hold share, the spare cells
and, for rev B, the ECO's correlation with sign-off. ``make signoff`` took
158 minutes and ended with exit 0, and ``make release``
53 minutes, also with exit 0:

.. code-block:: none

   SIGNOFF PASS ife: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ife_revb: 31 passed; not applicable: rebuilt, levels, faults
   release: both levels passed the release bars

Figures
-------

======================================  ==============================  ==============================
Figure                                  Rev A                           Rev B
======================================  ==============================  ==============================
Setup WNS, slow corner                  +1.942 ns                       +1.942 ns
Hold WNS, slow and fast corner          +0.117 ns, +0.030 ns            +0.096 ns, +0.022 ns
Worst transition (limit)                1.073 ns (1.2 ns)               0.675 ns (0.75 ns)
Clock slew at register pins, typical    90 ps                           91 ps
``core_clk`` register skew, slow        0.416 ns                        0.416 ns
SRAM clock advance, slow                1.035 ns                        1.035 ns
Static IR drop                          0.15% (1.76 mV) at 141.8 mW     0.15% (1.77 mV) at 141.8 mW
Utilization, fill left out              55.74%                          55.76%
Hold cells                              442, 0.44% of the cell area     95 added, 0.08%
Cells added, moved, resized by the ECO                                  95 (0.10%), 60 (0.06%), 149
Spare cells                             182 clusters, 31,371 um2,       unchanged
                                        1.86% of the cell area
======================================  ==============================  ==============================

Against ``signoff-6`` (release 1.0), setup lost 33 ps. The worst path is
still an SRAM read path (``u_mem_n0``'s ``A_DOUT[9]`` to its capture
register), and the loss was not traced further. Hold at the fast corner
gained 15 ps in rev A, and rev B's ECO added 95 cells where release 1.0's
added 112. Utilization rose by 0.26 points, the spare cells' area.

``signoff-7``, the same command on d68085b, had the same figures to the last
digit, save the run time of one simulation, and the same ``final.def``,
``final.v`` and parasitics (the SPEF files differ only in their date line).
Its project checks failed on the spare check's count of control registers,
which 8308218 corrected (``runs/23_spare_cells.rst``).

What was built from the release
-------------------------------

* ``make handoff`` built the views of both revisions from ``signoff-7``'s
  databases, and both LEF checks passed. ``doc/model_figures.rst`` comes from
  those views (``make handoff-figures HANDOFF_RUN=signoff-7``).
* ``make -j4 model-compare`` on those views passed within 3 ps, after the
  fix of the models' output arcs (``runs/20_model_readback.rst``).
* ``make decks`` ran every deck to its end on rev A's GDS without a marker.
  On rev B's GDS the main deck and extra decks 1 to 5 were clean, and extra
  deck 0 was not run (``runs/24_full_decks.rst``).
* The layout and density pictures in ``runs/`` were drawn from
  ``signoff-8``'s rev A, with the spare clusters marked.

Not done
--------

The hand-off and the decks were not made again from ``signoff-8``'s own
databases, since they would have repeated ``signoff-7``'s. Extra deck 0 was
not run on rev B. No metal-only fix was tried on the spare cells.
