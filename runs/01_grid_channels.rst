Power grid: Metal5 straps in the band
=====================================

The first grid placed the Metal5 straps of the band midway between two rails,
90 um apart. ``pdngen`` could not connect the rails next to each strap:

.. code-block:: none

   [WARNING PDN-0178] Remaining channel (4.8000, 638.6000) - (4055.0400, 654.1600) on Metal1 for nets: VSS
   [WARNING PDN-0178] Remaining channel (4.8000, 683.9600) - (4055.0400, 699.5200) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

Cause
-----

Each rail reaches TopMetal1 through a via stack that passes Metal5. Beside a
VDD strap, the stack of a VSS rail has no room for its Metal5 landing, so every
VSS rail within about two rows of a VDD strap was left without a via over the
whole width of the band (and the other way round).

Fix
---

Each band strap now lies exactly over a rail of its own net and is joined to it
directly (``add_pdn_connect`` Metal1 to Metal5). VDD and VSS straps are 11 rows
(41.58 um) apart, an odd number of rows, so that each lands on its own net. The
pitch became 83.16 um. The rows outside the band were removed in the same step,
because rails in the pin channel and the end strips were not reached by any
strap either.

============================  ===========  ===========
Figure                        Before       After
============================  ===========  ===========
Channels left by ``pdngen``   36           0
``check_power_grid`` VDD      not run      passes
``check_power_grid`` VSS      not run      passes
Grid stage                    fails        40 s
============================  ===========  ===========

The drop itself has not been analysed yet.
