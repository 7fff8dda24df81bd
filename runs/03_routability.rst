Global placement without routability mode
=========================================

The first complete global placement used timing and routability modes at a
target density of 0.62. It took 5 min 42 s, most of it in routability rounds
that inflated cells, found no improvement and reverted:

.. code-block:: none

   [INFO GPL-0087] Routability end iteration: increase inflation and revert back to snapshot.
   [INFO GPL-0056] Minimum observed routing congestion: 1.0241
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [INFO GPL-1004] Minimum Feasible Density        0.1800 (cell_area / free_area)

Cause
-----

The band is 5.39 mm2 and holds about 0.97 mm2 of cells, 18% of its area. The
estimate never fell below 1.02, which the inflation of cells cannot change,
so the rounds only cost time. Where the estimate is high has not been
examined yet. The likely places are the pin edges of the macros and the mouth of
the pin channel, since nothing else in the band is dense.

Fix
---

Routability mode is off. Timing mode stays on. Routing at these places must be
checked once global routing runs.

==================================  ===============  ===============
Figure                              Before           After
==================================  ===============  ===============
Global placement stage              about 4 min 40 s 2 min 20 s
HPWL after global placement         2.16 m           2.20 m
Setup WNS at global placement       +1.622 ns        +1.621 ns
==================================  ===============  ===============
