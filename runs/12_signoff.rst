First full sign-off run
=======================

The routed design of ``11_route.rst`` went through ``signoff run
signoff/ife.toml`` with every check, and through the project's own checks on
``final.odb`` and ``final.v``. The first attempt stopped at once:

.. code-block:: none

   ERROR: Cannot add cell `\cfg_clk_delay_0' because a signal with the same name was already created

The clock tree stage gave its root, delay and branch buffers the names of the
nets that they drive, which a Verilog netlist cannot hold. The 69 buffers were
renamed in the routed database, the DEF, netlist and GDS were written again,
and ``flow/clock_tree.tcl`` now names them ``*_buffer``. A rebuild from
synthesis with the changed script gave the same clock tree figures.

Results
-------

.. code-block:: none

   PASS  lock design size bench equiv crossings placement coverage antenna grid parasitics
         corners macros exceptions clocks constrained sdc power gatesim routing mutants ir lvs
   FAIL  structure    3 of 6 items passed
   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 29 pins over; worst _252913_/A1 1.341 ns (at most 1.2)
   FAIL  slack        38 of 42 items passed
           fail hold/func/fast_1p32V_m40C: -0.048167 ns (at least 0), u_shadow.pulse[1]$_SDFF_PN0_/Q
                to u_regs.irq_status[1]$_SDFF_PN0_/D; 7 of 28112 endpoints miss, by 0.1337 ns in all
   FAIL  rtl          2 of 6 items passed
           fail registers: 218 of 14059 registers' next states differ from the RTL

=========================  ============================================  =========
Check                      Figure                                        Result
=========================  ============================================  =========
setup, every mode, corner  met                                           pass
hold, func, fast           -0.048 ns, 7 endpoints                        fail
hold, func, slow           -0.0015 ns, 1 endpoint                        fail
slew                       1.341 ns at worst, 29 pins over 1.2 ns        fail
clocks                     clock slew and port register skew             pass
IR drop                    0.14% VDD, 0.13% VSS                          pass
LVS                        10 items                                      pass
routing, antenna           no marker, no violation                       pass
scan-shift                 every chain                                   pass
utilization                57.23% against 56 +- 3                        pass
hold-share                 849 hold cells, 0.81% of the cell area        pass
xcheck                     scan_out unknown after reset                  fail
=========================  ============================================  =========

Causes
------

The slew misses lie on nets that the global-route estimate kept just under
1.2 ns: a ``sg13g2_nand3_1`` that drives four loads, the ``s_axil_rdata``
outputs that run 630 um down the pin channel, and the ``A_MEN`` pin of
``u_mem_d0``, whose own limit is 0.595 ns. The repair at global route now uses
a margin of 20% on slew and capacitance.

The hold misses are paths from ``core_clk`` to ``cfg_clk`` at the fast corner,
where the flow saw +0.065 ns with global-route parasitics, and one scan path at
the slow corner. They need a hold repair on the extracted parasitics after
routing, which the flow does not have yet.

``structure`` wants the lockup latch and the constant outputs and unread inputs
that the interface defines (``m_axis_tdata[23:18]``, address bits ``[1:0]``)
listed under ``[[allow]]``. ``rtl`` finds the synthesized netlist, and so the
final one, different from the RTL in 218 registers. ``equiv`` proves the final
netlist equal to the synthesized one, and synthesis from the current RTL gives
the same netlist again, so the difference lies before the layout. Its cause
has not been found. ``xcheck`` failed on ``scan_out``, which the interface
leaves unspecified in functional mode. The check then left ``scan_out`` out
and passed on the same routed netlist.

Not run or not finished: DRC was still running after an hour and the run
ended there without a verdict (see ``signoff/pending``), so the clock report,
which follows it, was not run either. The
run was not recorded (``--record``), so ``record`` fails.
