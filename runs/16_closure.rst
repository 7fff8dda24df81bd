Closure of rev A
================

``signoff-2`` left three classes open: hold at the fast corner, slew, and the
match with the RTL. Each was traced to its cause, and the fixes were judged
in two clean runs: ``signoff-3`` (b5d6a12) and ``signoff-4`` (eff5da7), which
signed off rev A.

Hold at the fast corner
-----------------------

The worst miss of ``signoff-2`` was a register-to-register path with no
logic, whose launch and capture branches were 0.33 ns apart:

.. code-block:: none

   1.2758 ^ u_reduce_wg1.value[9]$_DFFE_PP_/CLK          (branch of u_gate_weight)
   1.4442 v g_two_levels.u_blend_b1.weight_1[9]$_DFF_P_/D
   1.6089 ^ g_two_levels.u_blend_b1.weight_1[9]$_DFF_P_/CLK (branch of u_gate_level1)
   -0.0386   slack (VIOLATED)

The tree builder had balanced the gated branches, but with the platform's
clock wire values it estimated long clock nets up to 0.6 ns slower than they
routed. Branches built of long wires (``u_gate_weight``, ``u_gate_store``)
therefore came out early and branches built of delay buffers
(``u_gate_level1``) late. Mean latency of each branch at the slow corner, on
the same tree of ``signoff-2``:

=========================  =================  ==============  ==========
Branch                     platform estimate  Metal5 estimate  extracted
=========================  =================  ==============  ==========
``u_gate_weight``          3.809 ns           3.298 ns         3.173 ns
``u_gate_store``           3.821 ns           3.230 ns         3.192 ns
``u_gate_chroma``          3.792 ns           3.344 ns         3.217 ns
ungated                    3.859 ns           3.401 ns         3.295 ns
``u_gate_level0``          3.802 ns           3.469 ns         3.364 ns
``u_shadow``               3.854 ns           3.557 ns         3.512 ns
``u_gate_level1``          3.925 ns           3.651 ns         3.558 ns
=========================  =================  ==============  ==========

Metal3 and Metal4 values were tried on the same tree too and tracked the
extraction worse. The clock tree stage now estimates clock wires with
Metal5's values. A tree built that way on the placement of ``signoff-2`` and
routed (trial ``cts-5``) had its branch means within 0.24 ns of each other
against 0.39 ns, and a register skew of 0.39 ns against 0.54 ns at the slow
corner. In ``signoff-3`` the fast-corner hold was met before any repair on
extracted wires (+0.013 ns), with 371 hold cells against 992, and the skew of
``core_clk`` was 0.425 ns at the slow corner and 0.180 ns at the fast one.

The same tree left one register 765 um from its driver, on an upper net of
the store clock's tree, and ``signoff-3`` failed the clock slew limit there:

.. code-block:: none

   slew/func/typ_1p20V_25C  192.4 ps (at most 150), u_linestore.g_write_win.u_write_win.pack[72]$_DFFE_PP_/CLK; 1 of 13359 pins over

The clock tree stage now buffers every sink that lies more than the 200 um
buffer distance from its driver, half way along (21 sinks on that placement).

Slew
----

The six pins of ``signoff-2`` were two kinds of net. The outputs in the south
channel were driven by ``sg13g2_buf_1`` from the channel's mouth over 630 um
(1.227 ns), and a ``sg13g2_nor2_1`` drove an ``sg13g2_or4_1`` 336 um away
(1.306 ns). Outputs are now buffered with ``sg13g2_buf_4``, and the post-route
stage upsizes the driver of every net over 90% of the limit on extracted
wires. In ``signoff-3`` two nets were over the limit before that repair and
one after it:

.. code-block:: none

   place30902/A    1.200    1.272   -0.072 (VIOLATED)
   _143068_/Y      1.200    1.271   -0.071 (VIOLATED)

``_143068_`` is an ``sg13g2_a22oi_1``, which the kit has in one size only, and
it drove a buffer 381 um away. The stage now buffers such a net at its driver
with an ``sg13g2_buf_4``. On the routed database of ``signoff-3`` it then
left no pin over the limit (trial ``repair-t3``).

Match with the RTL
------------------

The 470 unproved points were read by class. Synthesis had removed reset-less
registers with constant inputs (single-reader tags, slot and select bits that
never count, sign bits beyond each value's range, the upper bits of the r1
store at ``LEVELS = 2``) and merged registers that always held equal values
(``s_axil_rdata[28]`` with bit 27, ``u_weight.distance`` with ``left``, the
band reader's slot with reader 3's, the delay store's row valid bits). The
RTL now states the constants and drops the copies. The pack registers at each
macro's pins are copies kept on purpose, since macros that share an address
sit in both rows, and a synthesis hook keeps them apart. The check then
proved all 13,478 registers, 2,880 macro inputs and 70 outputs, and
``signoff-3`` passed ``rtl`` and ``equiv``. Bench, coverage and mutants kept
their figures (15 of 15 runs, 99.7% and 99.0%, 29 of 30 mutants). Logic cells
fell from 68,906 to 65,086 and registers from 13,682 to 13,358.

Room for rev B
--------------

Rev B's limits were applied to the routed database of ``signoff-2`` with
sign-off's extraction (hold uncertainty 0.06 ns, 0.21 ns between the clocks,
0.75 ns transition):

=====================  ===========  ===========  ===========  ===========
Figure                 func, slow   func, fast   shift, slow  shift, fast
=====================  ===========  ===========  ===========  ===========
Hold endpoints failing 25           316          1            309
Worst hold             -0.062 ns    -0.078 ns    -0.001 ns    -0.078 ns
Pins over 0.75 ns      660          0            660          0
=====================  ===========  ===========  ===========  ===========

No clock pin was over 0.75 ns on that database (worst 0.630 ns), but see
``signoff-4`` below. Rev B may add 4% and move 2%
of rev A's instances, about 3,800 and 1,900. Hold needs one cell per failing
endpoint at most and slew one buffer or a resize per net, so the repair fits
with room to spare, and rev A's stages were left as they are. The ECO on the
database of ``signoff-3`` (trial ``eco-t1``) added 119 cells, resized 141 and
moved 53 in its first pass, 0.13%, 0.15% and 0.06% of 94,951 instances. In
``signoff-3`` the worst clock-tree slew at the slow corner was 0.723 ns, at
the input of the first buffer after the ``u_shadow`` clock gate, which the
kit has in one size only.

Clean runs
----------

``signoff-3`` ran ``make signoff`` from a clean checkout of b5d6a12 (before
the rev B rules existed) and ended in SIGNOFF FAIL with 26 checks passed and
two failed: ``electrical`` (the two pins above) and ``clocks`` (the clock slew
above). ``rtl``, ``equiv``, ``slack``, DRC, LVS and IR drop passed, and so
did every project check: xcheck, scan-shift, utilization (55.47%),
clock-report (SRAM clock pins 1.167 ns ahead of the registers) and
hold-share (0.37%). Setup WNS was +2.029 ns at the slow corner, hold WNS
+0.013 ns at the slow corner and +0.013 ns at the fast one.

``signoff-4`` ran ``make signoff SIGNOFF_ARGS=--record`` from a clean
checkout of eff5da7, which builds both revisions, and gave rev A:

.. code-block:: none

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  rtl          6 of 6 items passed
   SIGNOFF PASS ife: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   signoff: every project check passed, and the sign-off verdict is above

=================================  ==================  ==================  ==================
Figure                             ``signoff-2``       ``signoff-3``       ``signoff-4``
=================================  ==================  ==================  ==================
Verdict                            OPEN                FAIL                PASS
Setup WNS, slow                    +1.741 ns           +2.029 ns           +1.964 ns
Hold WNS, slow                     +0.002 ns           +0.013 ns           +0.072 ns
Hold WNS, fast                     -0.039 ns           +0.013 ns           +0.013 ns
Worst slew, slow                   1.306 ns            1.272 ns            1.054 ns
Worst clock slew at a sink, typ    below 150 ps        192 ps              94 ps
``core_clk`` skew, slow / fast     0.543 / 0.269 ns    0.425 / 0.180 ns    0.514 / 0.250 ns
SRAM clock advance, slow           0.953 ns            1.167 ns            1.189 ns
Hold cells                         992 (0.94%)         371 (0.37%)         429 (0.42%)
Unproved RTL points                470                 0                   0
Logic cells                        68,906              65,086              65,086
Utilization                        56.03%              55.47%              55.48%
=================================  ==================  ==================  ==================

The post-route stage of ``signoff-4`` upsized 4 drivers, buffered 2 nets,
added 4 hold buffers and routed 24 nets again (6 cells added, 4 resized).
Before it, the extraction showed two nets over the slew limit (worst
1.315 ns) and hold at -0.067 ns on two scan paths into ``u_shadow`` at the
slow corner.

The skew of ``signoff-4`` is larger than that of ``signoff-3``, since the
buffers of the far sinks add a stage to 20 sinks, and the SRAM advance of
1.189 ns lies 11 ps inside the window of the clock report. Both are
weaknesses to work on, and neither fails a limit.

The worst clock-tree pin at the slow corner is the input of the first buffer
after the ``u_shadow`` clock gate, 0.831 ns in ``signoff-4``. The gate, an
``sg13g2_slgcp_1`` that comes in one size, drives that buffer 513 um away.
This is within rev A's 1.2 ns, but over rev B's 0.75 ns, and rev B may not
add a cell to the clock tree. Rev A's clock tree stage has to place the first
buffer of each gated branch next to its gate to leave rev B that room.
