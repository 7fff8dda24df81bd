Scan ports in functional mode
=============================

The first early sign-off run of the placed design failed its ``sdc`` check on
the scan ports, which the functional SDC gave the tester's budget of 20% of
the period:

.. code-block:: none

   fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns
        (the SDC has [0, 2.353] ns as written at slow_1p08V_125C)

With the delays removed, the ``constrained`` check failed instead:

.. code-block:: none

   fail input_delay/func: 8 inputs have no set_input_delay: scan_in[0], scan_in[1], scan_in[2] ...
   fail output_delay/func: 8 outputs have no set_output_delay: scan_out[0], scan_out[1], scan_out[2] ...

Cause
-----

The specification's limits give the scan ports a budget in shift mode only. In
functional mode ``scan_out`` is driven by the last flop of each chain, so it
switches and must be constrained, but no limit says against what.

Fix
---

The functional SDC keeps the tester's budget on the scan ports (20% of the
``core_clk`` period, 2.353 ns in and out), and the sign-off configuration
states that budget for functional mode under ``[[timing.port]]``. The locked
limits are unchanged.

======================  =========================  =====================
Run                     Functional SDC             Early verdict
======================  =========================  =====================
1                       scan ports at 2.353 ns     FAIL (sdc)
2                       no scan port delays        FAIL (constrained)
3                       2.353 ns, budget stated    PARTIAL, 4 checks pass
======================  =========================  =====================

An early run leaves out slack, clocks, parasitics and the layout checks.
