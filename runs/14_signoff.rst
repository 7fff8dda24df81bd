Sign-off of the frozen outline
==============================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean checkout. The flow was
built from synthesis to detailed routing at 8260cb9. Its repair stage after
routing failed (see the previous record), and the target was run again at
c226003, which made fill a stage of its own. The earlier stages were kept,
because the only change to their inputs was the removal of the repair
settings, which they do not read. The sign-off run itself used the pending
list of 64a788e. A first attempt of the
same run was stopped after its timing checks, because the pending list still
held rows of ``signoff-1`` under which nothing failed any more (hold at the
slow corner, DRC and the record), and the list is read when a run starts.

Results
-------

.. code-block:: none

   PASS  design size structure bench antenna equiv crossings placement coverage parasitics
         corners grid macros exceptions constrained clocks sdc gatesim routing power mutants
   OPEN  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 6 pins over; worst _161868_/C 1.306 ns (at most 1.2)
   OPEN  slack        40 of 42 items passed
           fail hold/func/fast_1p32V_m40C: -0.038569 ns (at least 0),
                u_reduce_wg1.value[9]$_DFFE_PP_/Q to g_two_levels.u_blend_b1.weight_1[9]$_DFF_P_/D;
                13 of 28112 endpoints miss, by 0.318 ns in all
   OPEN  rtl          2 of 6 items passed
           fail registers: 218 of 14059 registers' next states differ from the RTL

=========================  ========================  ========================
Figure                     ``signoff-1`` (old)       ``signoff-2`` (frozen)
=========================  ========================  ========================
Core                       4050.24 x 2861.46 um      4216.80 x 2808.54 um
Hold, fast corner          -0.048 ns, 7 endpoints    -0.039 ns, 13 endpoints
Hold, slow corner          -0.0015 ns, 1 endpoint    met
Slew over 1.2 ns           29 pins, worst 1.341 ns   6 pins, worst 1.306 ns
Structure                  3 items open              pass
=========================  ========================  ========================

The slew margin of 20% at global route took the slew misses from 29 pins to 6,
and the hold miss at the slow corner is gone. The remaining hold misses at the
fast corner lie between ``core_clk`` registers. Both need a repair on
extracted wires, which is blocked by DRT-1010 (see the previous record).

The rtl check fails as in ``signoff-1``. The synthesized netlist already
differs from the RTL. Synthesis merges equal flops (``s_axil_rdata[27]`` also
drives ``s_axil_rdata[28]``, and the pack registers of macros that share an
address) and removes flops without a reset whose input is constant (plan and
select bits, the read tags of ports with one reader). The check pairs neither.
Making the out-of-range row selects total did not reduce the unproved points,
so it was not kept.

The mutant survivor is still number 19 (``ife_port.sv``, line 40).

The run ended in ``SIGNOFF OPEN ife (not signed off): 25 passed; open: rtl,
slack, electrical``. DRC ran the main and well decks with no marker (the extra
decks were left out), LVS passed its 10 items, and the static drop was 0.16%
(1.9 mV) at 144 mW of workload power. The record check wrote 17 figures to
``runs/signoff.csv``, and lock is not applicable in a checkout that stands
alone.

=======================  ====================================================  ======
Project check            Figure                                                Result
=======================  ====================================================  ======
xcheck                   no control output unknown after reset, ``final.v``    pass
scan-shift               8 chains of 1,710 or 1,711 flops shifted at 20 MHz    pass
utilization              56.03% against 56 +- 3                                pass
clock-report             ``core_clk`` skew 0.543 ns, mean 3.268 ns (slow);     pass
                         port registers within 0.093 ns of the mean; SRAM
                         clock pins 0.953 ns ahead (slow), 0.439 ns (fast)
hold-share               992 hold cells, 0.94% of the cell area                pass
=======================  ====================================================  ======

=========================  ==========
Sign-off figure            Value
=========================  ==========
Setup WNS, slow, func      +1.741 ns
Hold WNS, fast, func       -0.039 ns
Hold WNS, slow, func       +0.002 ns
Power, workload            144.3 mW
Logic cells                68,906
Registers                  13,682
Wire length                5.20 m
=========================  ==========
