Routing to GDS
==============

This run took the clock tree with the SRAM advance target of 1.15 ns
(``cts-3``) through global and detailed routing, fill and the GDS. With the
band straps gone, the global route had no overflow on the first pass:

.. code-block:: none

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          625690        222817           35.61%             0 /  0 /  0
   Metal3         1042979        318097           30.50%             0 /  0 /  0
   Metal4         1525248        101400            6.65%             0 /  0 /  0
   Metal5         1779854         60957            3.42%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 6962220 um

The repair with global-route parasitics added 3 buffers for slew and 109 hold
buffers, and the antenna repair took 280 violations to none. The detailed
router needed five passes and 6 min 54 s on eight threads:

.. code-block:: none

   [INFO DRT-0199]   Number of violations = 17975.
   [INFO DRT-0199]   Number of violations = 2068.
   [INFO DRT-0199]   Number of violations = 1171.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 0.

Its wires broke the antenna rule on 18 nets. Two rounds of diode repair and
rerouting cleared them (18, then 1, then none), in about 3 min each.

The GDS holds every cell's layout, 777,417 via instances and a label for each
of the 187 DEF pins.

====================================  ================  ================
Figure                                Global route      Routed
====================================  ================  ================
Overflow                              0                 
Router DRC markers                                      0
Antenna violations                    0 (280 repaired)  0 (18 repaired)
Setup WNS, slow corner                +1.307 ns         see sign-off
Hold WNS, slow / fast                 +0.087 / +0.060   see sign-off
SRAM advance, slow                    0.935 to 1.114 ns see clock report
SRAM input hold, slow / fast          +0.087 / +0.081   see sign-off
Cell area                             1.716 mm2         1.716 mm2
Antenna diodes                                          306
====================================  ================  ================

Not checked in the flow itself: timing with extracted parasitics, DRC and LVS
of the GDS, and the static drop. The sign-off run judges them.
