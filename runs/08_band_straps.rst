Metal5 band straps walled off the vertical routing
===================================================

The first global route of the placed design overflowed badly, whatever the
layer adjustments were. These trial routes ran on the placed database with
three extra rounds of rip-up:

.. code-block:: none

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          519397        186286           35.87%             0 /  8 / 32017
   Metal3         1039179        272526           26.23%             0 /  2 / 147
   Metal4         1265334         89809            7.10%             0 /  7 / 13310
   Total          4513557        648713           14.37%             0 / 18 / 45487

   violation type: Vertical congestion
           comment: capacity:0 usage:1 overflow:1
           bbox = (3448.8000, 1130.4000) - (3456.0000, 1137.6000) on Layer -

Cause
-----

Every overflowing gcell had no vertical capacity at all, and they lay in only
39 gcell rows across the band, 41.6 um apart. Those are the rows of the Metal5
band straps, which lay right over a rail of their own net and were joined to
it by ``add_pdn_connect`` Metal1 to Metal5. Since the strap and the rail are
parallel, ``pdngen`` put via stacks along their whole length, and each strap
became a wall on Metal2 to Metal4 from one end of the band to the other. No
vertical signal could cross it, so the overflow did not change with the layer
adjustments, nor with the placement density.

Fix
---

The band straps are gone. The rails still reach TopMetal1 through their via
stacks under every TopMetal1 strap, which was already their main feed, and the
Metal5 straps over the macros stay as they were. The placement was rebuilt from
the grid stage.

==========================================  ==============  ==============
Trial route, three extra rounds             Band straps     No band straps
==========================================  ==============  ==============
Overflow, adjustments 0.65 / 0.5 / 0.15     45,487          see 10_route
Overflow, adjustment 0.3 on every layer     45,406
Overflow, adjustment 0.05 on every layer    45,246
==========================================  ==============  ==============
