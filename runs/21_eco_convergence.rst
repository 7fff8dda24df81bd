Rev B ECO convergence
=====================

Rev B is made from rev A's routed database by ``eco/ife_revb.tcl``. Up to
release 1.0 the ECO ran exactly three passes: repair on rev A's final database
and its extraction, trim on the repair's extraction, and finish on the trim's
extraction, followed by fill. A pass judges only what the routing before it
did, so the routing of the last pass was seen by sign-off alone. In
``signoff-5`` that routing took the unchanged net ``_042254_`` from 18.1 to
27.7 fF while it rerouted 24 changed nets beside it:

.. code-block:: none

   fail slew/func/slow_1p08V_125C: 3 pins over; worst _237155_/B 0.7678 ns (at most 0.75), ...

The third pass of release 1.0 moved that blind spot to its own routing.
Running the finishing pass again does not converge, because it starts from
the trim pass's database every time and makes the same changes. A pass that
starts from the filled final database has no room to legalize.

How the ECO ends
----------------

After the repair pass, each repeat reads the routed database of the pass
before it (``repair.odb``, then ``repeat_1.odb`` and so on, all without fill)
and that database's own extraction. It repairs, reroutes the nets whose pins
changed and writes ``repeat_N.odb``. The ECO's report then runs on the
repeat's extraction in both modes, and ``eco/ife_revb_figures.py stop`` reads
the setup WNS, hold WNS and worst transition at both corners. The worst
transition is the pin with the least slack against its own limit, as sign-off
reads it. The ECO stops when, in both modes at both corners:

- setup and hold WNS are at least the tolerance of 0.010 ns
- the worst transition is at least the tolerance below its limit (0.740 ns
  on the 0.75 ns limit, 0.370 ns on an SRAM address pin at the fast corner)

The repeat that meets the test is copied to ``route.odb``, and
``eco/ife_revb_fill.tcl`` fills it once into ``final.odb``, ``final.def`` and
``final.v``. The report's electrical count is not read, since its fanout part
counts antenna diodes as loads and never clears. A missing or unparsed line
stops the ECO with an error, and so do four repeats that do not meet the test.
You can change the cap and the tolerance with ``ECO_REPEATS`` and
``ECO_TOLERANCE``.

Cells named ``spare_*`` are spare cells and dont_touch. Each pass locks them
for its whole length, the clock and transition repairs skip them, and the pass
stops before it writes its database if one was removed, resized or moved.
The ECO uses neither ``remove_buffers`` nor ``repair_design`` nor any removal
of dead logic, and hold is repaired by ``repair_timing -hold`` alone. Rev A of
release 1.0 has no spare cell, so the check ran on an empty list.

Tolerance
---------

``make eco-correlation`` runs the ECO's report on sign-off's own parasitics of
rev B's final database and compares it with sign-off's ``report.json``. Run
it after ``make signoff``, or name another database and sign-off folder with
``ECO_CORRELATION_DB``, ``ECO_CORRELATION_PARASITICS`` and
``ECO_CORRELATION_REPORT``. It fails when a difference exceeds the
tolerance. On release 1.0 (``signoff-6``):

=============================  ==========  ==========  ==========
Figure (ns)                    Sign-off    ECO report  Difference
=============================  ==========  ==========  ==========
func, slow, setup WNS          1.9750      1.975       +0.0000
func, slow, hold WNS           0.1040      0.104       +0.0000
func, slow, worst transition   0.6744      0.674       -0.0004
func, fast, setup WNS          4.2207      4.221       +0.0003
func, fast, hold WNS           0.0222      0.022       -0.0002
func, fast, worst transition   0.1567      0.157       +0.0003
shift, slow, setup WNS         22.3498     22.350      +0.0002
shift, slow, hold WNS          0.2013      0.201       -0.0003
shift, slow, worst transition  0.6744      0.674       -0.0004
shift, fast, setup WNS         23.7241     23.724      -0.0001
shift, fast, hold WNS          0.0221      0.022       -0.0001
shift, fast, worst transition  0.1567      0.157       +0.0003
=============================  ==========  ==========  ==========

The worst pins are the same on both sides (``_176148_/A1`` at the slow
corner, ``u_linestore.u_mem_b0b.u_macro/A_ADDR[1]`` at the fast corner). Every
difference is the rounding of the report's three digits. The stop test reads
the ECO's own extraction of the last repeat, not sign-off's of the filled
database, so two more terms were measured. The ECO's extraction of release
1.0's ``final.odb`` is line for line equal to sign-off's parasitics at both
corners, the four header lines aside. Fill adds no wire, and in trial
``eco-t3`` the report on the filled database equals the report on the last
repeat (below). The error to cover is therefore under 0.5 ps.

The tolerance is 0.010 ns. It covers that error twenty times over, for
databases whose wires the router has just changed, which the comparison on a
finished database can't show. It must also stay below the ECO's own repair
margins, or no repeat could meet it: hold is repaired to 0.02 ns and
transitions to 0.675 ns, 0.075 ns under the limit.

Trial ``eco-t3``
----------------

Trial ``eco-t3`` ran ``make eco`` of this version with eight threads on a copy
of rev A's ``final.odb`` from ``signoff-6``. The repair pass and the first
repeat made the same changes as the repair and trim passes of ``signoff-6``.
The first repeat's routing again lengthened ``_042254_``, and its report
stopped nothing:

.. code-block:: none

   revb: repeat_1 func: slow transition 0.768 ns at _237155_/B, limit 0.750 ns, slack -0.018 ns, 3 pins over
   eco-stop: func slow transition 0.768 ns at _237155_/B, at most 0.740 ns: not met
   eco-stop: not met (func slow transition, shift slow transition), so another repeat is needed

==========  ================  ===========  ========  =========  ============  ==================  =========  =======
Pass        Reads             Added,       Nets      Setup WNS  Hold WNS,     Worst transition,   Stop test  Time
                              resized,     rerouted  slow       slow / fast   slow (pins over)
                              moved
==========  ================  ===========  ========  =========  ============  ==================  =========  =======
repair      ``start.odb``     121, 148,    603       1.975 ns   0.104 /       0.817 ns (22)       not run    18 min
            (rev A)           53                                0.018 ns
repeat 1    ``repair.odb``    9, 4, 2      24        1.975 ns   0.104 /       0.768 ns (3)        not met    19 min
                                                                0.022 ns
repeat 2    ``repeat_1.odb``  0, 1, 1      4         1.975 ns   0.104 /       0.674 ns (0)        met        11 min
                                                                0.022 ns
fill        ``route.odb``                            1.975 ns   0.104 /       0.674 ns (0)                   1 min
                                                                0.022 ns
==========  ================  ===========  ========  =========  ============  ==================  =========  =======

The figures are from the ECO's report in functional mode on each pass's own
extraction. Shift mode gave the same transitions and fast-corner hold. The
counts are the ECO's, against the database that each pass reads. The repair
pass is not judged by the stop test, and its report was run afterwards for
this table. The report on the filled database equals the one on the second
repeat in every line, and the two extractions hold the same nets with the
same capacitance (only the fill cells' names are added).

The whole ECO took 59 minutes, extractions, reports and the GDS included.
Other jobs shared the machine, and the same passes took 13, 11 and 6 minutes
in ``signoff-6``. Each repeat adds about 3 minutes of extraction and reports
to its pass. The trial's ``final.v`` and ``final.def`` are those of release
1.0 once the names of the later passes' buffers are mapped (``eco_trim_*`` to
``eco_repeat_1_*``), and so is its extraction.

Before and after
----------------

"Before" is release 1.0's ECO of ``signoff-6`` and "after" is trial
``eco-t3``, both from the same rev A database and both judged by the ECO's
report on their own extraction of the final database.

==================================  ========================  ========================
Figure                              Release 1.0 (signoff-6)   ``eco-t3``
==================================  ========================  ========================
Passes                              repair, trim, finish      repair and two repeats
What ends the ECO                   the third pass            the stop test
Report lines read to stop           none                      12 for each repeat
Setup WNS, slow                     +1.975 ns                 +1.975 ns
Hold WNS, slow / fast               +0.104 / +0.022 ns        +0.104 / +0.022 ns
Worst transition, slow              0.674 ns                  0.674 ns
Pins over 0.75 ns                   0                         0
Resizings, ECO counts               148, 4, 1                 148, 4, 1
Nets rerouted, ECO counts           603, 24, 4                603, 24, 4
Time of the ECO                     35 min                    59 min (shared machine)
==================================  ========================  ========================

On this rev A the new ECO makes exactly the changes of release 1.0, so the
fix changes how the ECO ends, not what it builds. Where the second repeat's
routing had broken a limit again, a third repeat would have run instead of
the release going to sign-off with it.

The ``signoff-4`` difference
----------------------------

In ``signoff-4`` the ECO read the ``u_shadow`` clock net, which it had
buffered at the gate, at 0.824 ns, while sign-off's worst transition was
0.675 ns. The logs of that run are not kept, and release 1.0 no longer
buffers clock nets or has the long gate net, so it was not reproduced. Two
things are known now. The report and sign-off agree to 0.5 ps on the same
parasitics, and the ECO's extraction equals sign-off's, so the difference
does not come from the report's session of two corners, its constraints or
the extraction. Inside a pass, a buffer inserted at a driver leaves the old
routed wire on the driver's side until the net is rerouted and extracted
again, and the pass's own report after repair reads the old slew at the new
buffer's input:

.. code-block:: none

   eco: after repair, new wires estimated, transition and capacitance
   eco_repeat_1_slew_141006/A              0.750    0.817   -0.067 (VIOLATED)

On the first repeat's own extraction the same pin reads 0.171 ns, and the
other six new buffers' inputs read 0.073 to 0.192 ns.

A 0.824 ns reading of the buffered ``u_shadow`` net fits that in-pass report,
not the report on the final extraction. This is the likely cause. It
assumes that the figure was read from a pass's log rather than from the
final report, as ``runs/17_revb_eco.rst`` has it, and it could not be
checked on ``signoff-4``'s logs.

Not run
-------

Sign-off was not run on the trial's rev B, so its figures are the ECO's own.
Rev B's project checks (four-state simulation, scan shift, utilization, clock
report, hold share) were not run either, and the trial's GDS was streamed but
not checked. Its netlist and DEF differ from release 1.0's only in buffer
names, and the figures above rest on that.
The spare cell check ran on a design without spare cells and was not seen to
fail. The stop test was seen to fail on the first repeat above, and, by hand,
on reports with a missing line, an unparsed line, hold at 0.008 ns and a
transition at 0.745 ns.

Release 1.1
-----------

In ``signoff-8`` the ECO ran on rev A of release 1.1, which carries 182 spare
clusters. The repair pass and one repeat were enough, and the stop test was
met on the first repeat's own extraction:

.. code-block:: none

   eco-stop: func slow transition 0.675 ns at output37864/A, at most 0.740 ns: met
   eco-stop: func fast hold WNS 0.022 ns, at least 0.010 ns: met
   eco-stop: met with a tolerance of 0.010 ns
   eco: repeat 1 written as build/revb/route.odb

=====================  ========================  ==============  ==============  ==============
Pass                   Added, resized, moved     Nets rerouted   Worst           Hold WNS, fast
                       (ECO's own count)                         transition      corner
=====================  ========================  ==============  ==============  ==============
repair                 112, 144, 58              572             not reported    not reported
repeat 1               2, 5, 2                   21              0.675 ns        +0.022 ns
=====================  ========================  ==============  ==============  ==============

Sign-off's frozen check counts 95 cells added, 60 moved and 149 resized
against rev A, 0.10% and 0.06% of rev A's instances. Each pass reported
``spare cells 2548, none changed``, and the spare check on rev B's final
database passed. ``make eco-correlation`` ran inside ``make signoff`` on
sign-off's parasitics of rev B and passed with a largest difference of
0.6 ps, within the 0.010 ns tolerance. The spare check in the ECO was thus
seen to hold on a design with spares, but still not seen to fail.
