Gated branches of the clock tree
================================

Trial ``cts-6`` (b60cc69) moved the first buffer of each gated branch to its
clock gate once the tree was built, so that no one-size gate drives a long
wire, but the ``core_clk`` register skew grew from 0.514 ns (``signoff-4``) to
0.717 ns at the slow corner. This record finds the cause and the fix, trial
``cts-7`` (aa58ddf).

Cause
-----

``scripts/clock_branches.tcl`` groups the ``core_clk`` registers by the clock
gate nearest above them and prints each group's arrival at the slow corner.
It was run on three databases: ``signoff-4``'s final database with sign-off's
slow parasitics, and the routed databases of ``cts-6`` and ``cts-7`` with the
flow's own slow extraction. All three come from the placement of
``signoff-4``. Figures in ns; registers in brackets.

==============================  =====================  =====================  =====================
Group (registers)               ``signoff-4`` mean     ``cts-6`` mean         ``cts-7`` mean
                                (earliest, latest)     (earliest, latest)     (earliest, latest)
==============================  =====================  =====================  =====================
ungated (7,306)                 3.096 (2.944, 3.181)   3.153 (3.017, 3.224)   3.044 (2.909, 3.108)
``u_gate_chroma`` (582)         3.153 (3.016, 3.211)   2.884 (2.744, 2.938)   3.039 (2.901, 3.095)
``u_gate_level0`` (1,396)       3.209 (3.082, 3.261)   2.948 (2.818, 2.999)   2.975 (2.842, 3.029)
``u_gate_level1`` (89)          3.183 (3.171, 3.339)   2.961 (2.947, 3.103)   2.984 (2.969, 3.133)
``u_gate_store`` (2,912)        3.308 (3.130, 3.432)   3.229 (3.053, 3.355)   3.139 (2.964, 3.272)
``u_gate_weight`` (950)         3.091 (2.960, 3.147)   2.763 (2.638, 2.809)   3.055 (2.929, 3.106)
``u_shadow`` gate (33)          3.453 (3.446, 3.458)   2.883 (2.871, 2.892)   3.041 (3.030, 3.050)
==============================  =====================  =====================  =====================

The tree builder balances each gated branch while its gate, an
``sg13g2_slgcp_1``, drives the wire to the branch's first buffer. Moving that
buffer to the gate takes the slow gate off the long wire, and each moved
branch came 0.19 to 0.57 ns earlier than the builder had balanced it. In
``cts-6`` the earliest registers (the ``u_gate_weight`` branch, 2.638 ns) were
0.39 ns before the ungated mean. The ``u_gate_store`` branch, whose gate
drives more than one buffer, was not moved and stayed late.

Fix
---

The clock tree stage now balances the gated branches after the move
(``flow/clock_tree.tcl``): it measures each branch's mean arrival against the
ungated registers' mean at the slow corner, on placement parasitics with the
clock wires estimated on Metal5, and adds ``sg13g2_buf_4`` buffers ahead of
each early gate's clock pin, all but one at once and then one a round, until
the branch is within half a stage (0.0625 ns) of the ungated mean. A late
branch is left as it is. The buffers come before the gate, so the gate keeps
its short output net and rev B's transition limit. In ``cts-7`` the stage
added 9 buffers: the branches measured -0.306 to +0.055 ns from the ungated
mean before, and -0.051 to +0.058 ns after.

Result
------

``cts-7`` ran the clock tree stage, global and detailed routing and the
flow's extraction on ``signoff-4``'s placement, and then the clock report
(``scripts/clock_report``) with rev B's constraints:

=================================  ==================  ==================  ==================
Figure                             ``signoff-4``       ``cts-6``           ``cts-7``
=================================  ==================  ==================  ==================
``core_clk`` skew, slow            0.514 ns            0.717 ns            0.430 ns
``core_clk`` skew, fast            0.250 ns            0.312 ns            0.201 ns
SRAM clock advance, slow           1.189 ns            1.037 ns            1.036 ns
Worst clock-tree pin slew, slow    0.831 ns            0.342 ns            0.306 ns
Hold buffers at the tree stage                         245                 152
Hold buffers at global route                           176                 280
Setup WNS at global route                              +1.631 ns           +1.439 ns
Router violations at the end                           0                   0
=================================  ==================  ==================  ==================

The skew at the slow corner is now 0.430 ns, the lowest of the three, and
the branch means lie within 0.164 ns of each other; most of what is left is
the spread inside each branch. The SRAM advance keeps 164 ps to the end of
its window for rev B's ECO. More hold buffers were added at global route
than in ``cts-6``, and setup at global route is 0.19 ns lower; neither is
near a limit. The clock tree stage is deterministic at a fixed thread count:
the clean run ``signoff-5`` of aa58ddf printed the same branch and SRAM
figures at its clock tree stage as ``cts-7``.
