Placement density 0.40
======================

At a target density of 0.62 the cells gathered in a few dense islands in the
band, which they fill to about a quarter (``runs/layout.png`` before this run).
The islands leave long empty stretches between the logic and many macro pin
edges, and they put the routing demand of the whole design into a small part
of the band. The placement was repeated from the same grid at 0.50 and 0.40,
and the placed databases of 0.62 and 0.40 were routed globally with the same
layer adjustments and three extra rounds of rip-up.

.. code-block:: none

   density 0.62: worst slack max 0.770 (global placement), 0.801 (global route)
   density 0.50: worst slack max 1.237 (global placement)
   density 0.40: worst slack max 1.567 (global placement), 1.545 (global route)

Both trial routes overflowed by the same amount, for a cause that has nothing
to do with the density (see ``08_band_straps.rst``), so the comparison rests on
timing, wire length and the distance from the capture and pack registers to
their macro pins.

======================================  ============  ============
Figure                                  0.62          0.40
======================================  ============  ============
Setup WNS, global placement             +0.770 ns     +1.567 ns
Setup WNS, trial global route           +0.801 ns     +1.545 ns
Global-route wire length                6.35 m        6.96 m
Register to macro pin, mean             47.7 um       59.9 um
Register to macro pin, over 200 um      13 of 1,808   16 of 1,820
Overflow (band straps still in place)   45,487        47,360
======================================  ============  ============

At 0.40 the cells spread into one connected region over the middle of the band,
and the slowest paths, which run between the islands at 0.62, gain 0.74 ns. The
capture and pack registers stay at their macros in both cases, about 50 um
from the pins on average. The wire length grows by 10%. The flow now places at
0.40. The figures were taken with ideal clocks and before the grid was changed,
so the routed figures of the flow (``10_clock_tree.rst`` and later) supersede
them.
