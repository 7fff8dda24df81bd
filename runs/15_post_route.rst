Rerouting a saved routed database
=================================

A repair on the routed database needs the detailed router to run again on
the saved design. Until now it stopped with DRT-1010 on about 70 nets that end
on SRAM pins, and the repair stage was withdrawn (``repair-t1``). The same
failure came back on the routed database of ``signoff-2``:

.. code-block:: none

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(112.415, 630.35) end=(112.32, 630.84), layer Metal2 on net net1144
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(207.945, 630.35) end=(207.84, 630.84), layer Metal2 on net net1131
   ...
   46 such lines, then: Error: post_route.tcl, 128 DRT-1010

Diagnosis
---------

The saved database itself is readable. Read back in a new session and routed
again with no change, ``route.odb`` of ``signoff-2`` went through a full pass of
the detailed router with no error and no marker, in 1 min 22 s on eight
threads. The failure needs the extraction that the repair runs first.

The wire of ``net1144`` (a BIST input of ``u_mem_n0`` tied low) was decoded
from the database with ``odb.dbWireDecoder``, before and after
``extract_parasitics`` in one session:

.. code-block:: none

   saved by the router     PATH Metal2  POINT_EXT (112415 630350 0)  POINT (112415 630840)
                           PATH Metal2  POINT (112320 630840)  POINT (112415 630840)
                           PATH Metal2  POINT (112320 630840)  POINT (112320 639660)
                           PATH Metal2  POINT (111840 639660)  POINT (112320 639660)
                           PATH Metal1  POINT (111840 639660)  TECH_VIA Via1_XY
   after extraction        PATH Metal1  POINT (111840 639660)  ITERM  TECH_VIA Via1_XY
                           POINT (112320 639660)  POINT (112320 630840)
                           POINT (112415 630840)  POINT_EXT (112415 630350 0)  ITERM

The router writes every segment as a path of its own. The extractor orders
each net's wire into one connected path, and on the SRAM pins that path ends
with a short jog (112320 to 112415, the pin's offset from the Metal2 track)
followed by a turn into a point with a zero extension, where the wire stops
flush with the pin. When the router reads a wire back, it closes a segment at
a turn only when the next item is a plain point, so the turn into the
extended point is missed, and the jog's start and the pin end form one
diagonal segment, exactly the one in the message. The jogs are genuine,
because the SRAM's pin centres fall 0 to 0.47 um off the 0.48 um Metal2
track grid.

Fix
---

Extraction now runs in a session of its own (``flow/extract.tcl``), which
writes the SPEF of each RC corner and does not save the database. The
post-route stage (``flow/post_route.tcl``) reads the routed database as the
router saved it, reads those SPEFs, repairs slew, capacitance and hold,
legalizes the new and resized cells with every other cell locked, unroutes
the nets whose pins changed, and routes them with the incremental global
router and the detailed router. It extracts its own result only after the
database is saved.

The first runs of the stage repaired slew and capacitance with
``repair_design`` on the extracted wires. Its fanout repair counted the
antenna diodes of routing as loads, and split the scan-enable tree at a
``sg13g2_buf_4`` with an inserted ``sg13g2_buf_1``, which once routed drove
2.5 mm of wire (2.79 ns of slew, 0.45 pF):

.. code-block:: none

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0034] Found 13 slew violations.
   [INFO RSZ-0035] Found 11 fanout violations.
   fanout43857/A      1.200    2.795   -1.595 (VIOLATED)
   fanout44892/X      0.300    0.449   -0.149 (VIOLATED)   max capacitance

The resizer had built the new net on wire-load models, and a design-wide
``set_max_fanout`` did not stop the fanout repair. The stage now upsizes the
driver of every net over 90% of the slew limit instead (``sg13g2_nor2_1`` to
``sg13g2_nor2_2``, ``sg13g2_buf_1`` to ``sg13g2_buf_2``), which leaves every
wire as routed, and repairs hold with ``repair_timing``.

Result on the routed database of ``signoff-2``
----------------------------------------------

The extraction of the stage matched the sign-off run's figures to the
picosecond (setup +1.741 ns, hold -0.039 ns at the fast corner, slew 1.306 ns
at ``_161868_/C``).

The stage was run on that database from ``flow/extract.tcl`` and
``flow/post_route.tcl`` of this commit (run ``repair-t2``). Its own
extraction after the repair gives:

=================================  ====================  ====================
Figure                             before                after
=================================  ====================  ====================
Setup WNS, slow                    +1.741 ns             +1.741 ns
Hold WNS, slow                     +0.002 ns             +0.016 ns
Hold WNS, fast                     -0.039 ns (13 ends)   +0.011 ns
Pins over 1.2 ns, slow             6 (worst 1.306 ns)    none
Drivers upsized                                          10
Cells added                                              19 (14 hold buffers)
Nets routed again                                        60
Router markers, antennas                                 0, 0
=================================  ====================  ====================

The detailed router read every saved wire, with no DRT-1010.

Not run here: sign-off on the repaired database. The stage runs in the flow
from the next clean build on, and that run's record gives its figures.
