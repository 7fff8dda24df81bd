Design review
=============

The plan of the engine was reviewed against the requirements before any design
work, by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Each finding below gives the failing case,
its severity, the fix that the specification now carries, and the test or run
that covers it. A second set of cases (S1 to S4) came from a later reading of
the plan, and the architecture change of the coarse levels (A1 to A7) got the same
treatment.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A delay store of D rows loses a pixel: a pixel waits D rows plus the
       horizontal lag, so pixel (40, 600) was overwritten by row 55 before it
       was read.
     - high
     - Each delay store keeps every row that is still waiting, the one being
       written included (see Memory map in the plan).
     - bench run ``workload`` on 1280-pixel lines, every output pixel checked
   * - R2
     - The band and reconstruction formats were too narrow: a dark dot at 700
       on a grey wall gives B0 = -638, and R1 reaches 1,500 or -155.
     - high
     - B0 is rounded once to 12 bits signed with one fraction bit. R1 is 14 bits
       signed and is not clamped.
     - model self-test and bench run ``features`` (point features of both
       signs at full contrast)
   * - R3
     - The SRAM clock advance of 0.8 ns does not cover ``A_DIN`` hold at the
       slow corner (-58 ps where the branch splits at the root).
     - high
     - The SRAM clock pins get their own branch, split near the macros, about
       1.0 ns ahead of the registers. The pack registers sit at the pins.
     - placement and clock-tree runs: hold at every SRAM input pin at both
       corners, in ``runs/``
   * - R4
     - The south row left 7.6 um for each halo with a 120 um channel.
     - high
     - The south channel is 80 um and macros stand about 10 um apart.
     - floorplan check in CI
   * - R5
     - The shadows loaded the next frame's settings under the tail of the
       current frame, and the tail waited through the vertical blanking.
     - high
     - The engine flushes its last rows by itself, and signals frame done only
       when the last output pixel is in the output buffer. The shadows load at
       the next accepted start of frame.
     - bench run ``update`` (back-to-back frames at the minimum vertical
       blanking with a change of size and gains)
   * - R6
     - Event toggles raised false interrupts after a reset of one domain, and
       two events within two core cycles cancelled.
     - high
     - Frame done crosses as a pulse two core cycles long from flops that are
       reset synchronously.
     - bench runs ``core_reset``, ``cfg_reset`` and ``both_resets``, checking
       ``irq``
   * - R7
     - ``cfg_rst_n`` asserted just before a start-of-frame edge changed the
       register outputs inside the shadows' setup and hold window.
     - high
     - The register data and ``COMMIT`` flops are reset synchronously, so they
       change only on a ``cfg_clk`` edge.
     - bench runs ``cfg_reset`` and ``both_resets``, and the four-state
       simulation after reset
   * - R8
     - ``LEVELS = 2`` kept the three-level latency and memory map.
     - high
     - The row delay D and every store's depth derive from ``LEVELS``, and
       stores that span macros interleave them word by word.
     - bench run of the frozen ``LEVELS``, and the model at both values
   * - R9
     - Cb and Cr of one 4:2:2 pair got different gains at a NIR edge, which
       shifts the hue.
     - medium
     - One gain for each pair, from the summed output and input luminance of
       its two pixels.
     - bench run ``features`` (a NIR-only edge inside one pair)
   * - R10
     - The visible weight was 0/0 in flat or clipped areas.
     - medium
     - One LSB is added to each saliency, so equal saliencies give one half.
     - model self-test and bench run ``features`` (flat and clipped regions)
   * - R11
     - A start of frame could split a two-register update.
     - low
     - A ``COMMIT`` bit: the shadows load at a start of frame only while it is
       set.
     - bench run ``update`` (writes in mid-frame and across a start of frame)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Software writes a second update while ``COMMIT`` is still pending, and
       a start of frame loads half of it. A ``COMMIT`` write on the edge of
       the engine's clear could also be lost.
     - high
     - While ``COMMIT`` is set, writes to shadowed registers are not performed
       and get ``SLVERR``. A ``COMMIT`` write on the clearing edge wins.
     - bench run ``registers``, and the formal proof of the register file
   * - S2
     - Sixteen delay rows interleaved row by row do not fit M5 to M7, since six
       rows of 374 words exceed one macro.
     - high
     - M5 to M7 are interleaved word by word.
     - bench run ``workload`` at full width
   * - S3
     - The plan gave two times for the shadow load (end of flush, start of
       frame), so the model and the RTL could disagree by a frame.
     - medium
     - The shadows load only when a start-of-frame beat is accepted while
       ``COMMIT`` is set, and apply to that frame.
     - bench run ``update`` (settings committed in the vertical blanking)
   * - S4
     - Sign-off allowed no skew between the ``core_clk`` and ``cfg_clk``
       ports, so a 150 ps late ``core_clk`` could split a shadow load.
     - high
     - The integration notes bound the skew between the two clock ports, and
       the constraints add that bound to the uncertainty of every path between
       the two clocks, in both modes.
     - sign-off timing in both modes

Architecture change of the coarse levels
----------------------------------------

Levels 1 and 2 got a datapath each in place of one shared coarse datapath,
and every unit now advances on one tick of a common row schedule. The row
delay D fell from 15 to 13 rows at three levels and from 7 to 5 at two. The
change was reviewed in the same way, with the schedule worked row by row at
both ``LEVELS``, at the edges of a 32 x 16 and a 1280-pixel frame, and the
memory map recounted. The schedule held, and D is the least that the row
dependencies allow. These faults were found:

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - A read word is returned for one cycle, three cycles after its request,
       while the advance enable is known one cycle ahead. A stall that starts
       in between would drop the word, and the filter would use the previous
       one.
     - high
     - Read data is received in ungated registers, steered by its tag, and
       moves into the gated datapath only on an advance.
     - bench runs with back-pressure (``random``, ``backpressure``)
   * - A2
     - The luminance and NIR windows keep four rows, so row y is written over
       row y - 4 while the band of row y - 4 still needs it. A second read
       would also take the two macros above 85% busy.
     - medium
     - Row y - 4 is read once, for the filter and the band together, and its
       pixels are delayed to the band in flops.
     - bench run ``workload``
   * - A3
     - The shadow load was not tied to the port handshake, and ``COMMIT``
       clears a cycle or two after the load, so "the same edge" was not one
       edge.
     - medium
     - The load happens on the ``core_clk`` edge after the one that accepts the
       start-of-frame beat at the port, so a stall never moves it.
       ``COMMIT`` clears on the first ``cfg_clk`` edge after the load, and the
       same-edge rules name those edges.
     - bench runs ``update`` and ``registers``, and the formal proof
   * - A4
     - The first frame after an engine reset loads the shadows without
       ``COMMIT``, so it can see half of an update that is under way.
     - low
     - The interface states the case and how to avoid it.
     - none (documented behaviour)
   * - A5
     - The synchronously reset register bits took their reset from a signal
       that falls asynchronously, so two bits could reset on different edges
       and a start of frame in between could load a mixed width.
     - low
     - A reset copy, one flop on each clock, that moves only on a clock edge.
     - formal proof of the register file and shadows
   * - A6
     - ``s_axis_tready`` is low for fewer than the stated 64 cycles at the end
       of a row while the input buffer has room.
     - low
     - The interface says "up to 64 cycles".
     - bench run ``workload`` (throughput figure)
   * - A7
     - The specification had no schedule, memory map or floorplan yet.
     - low
     - The plan carries the sections Pipeline and schedule, Memory map and
       Floorplan.
     - none (documentation)

Closure of rev A
----------------

The routed design of ``signoff-2`` was read against the sign-off report, and
each open class was traced to its cause. These findings changed the flow or
the RTL after freeze.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A repair on the saved routed database stopped the detailed router with
       DRT-1010 on 46 nets that end on SRAM pins. Extraction in the same
       session had reordered each wire into one path, and the router reads a
       turn into the flush end of a pin jog as one diagonal segment.
     - high
     - Extraction runs in a session of its own, and the post-route stage reads
       the router's own wires and the SPEFs.
     - ``repair-t2``, ``signoff-4``
   * - C2
     - Hold missed by 0.039 ns from ``u_reduce_wg1.value[9]`` to
       ``u_blend_b1.weight_1[9]``, whose clock branches were 0.33 ns apart at
       the fast corner. The tree builder had estimated long clock nets up to
       0.6 ns slower than they routed, so the branches that it balanced drifted
       apart by up to 0.39 ns.
     - medium
     - Clock wires are estimated with Metal5's resistance and capacitance.
     - ``signoff-4``
   * - C3
     - Six pins over the 1.2 ns slew limit: outputs in the south channel
       driven by ``sg13g2_buf_1`` over 630 um, and a ``sg13g2_nor2_1`` placed
       336 um from its load.
     - medium
     - Outputs are buffered with ``sg13g2_buf_4``, and the post-route stage
       upsizes or buffers the drivers of nets over 90% of the limit on
       extracted wires.
     - ``repair-t2``, ``signoff-4``
   * - C4
     - The resizer's fanout repair after routing counted antenna diodes as
       loads and split the scan-enable tree with a ``sg13g2_buf_1``, which then
       drove 2.5 mm at 2.8 ns.
     - medium
     - After routing, slew is repaired by drivers only, never by
       ``repair_design``, in rev A's post-route stage and in the rev B ECO.
     - ``repair-t2``
   * - C5
     - 470 points of the RTL match were unproved. Synthesis had merged
       registers that always held equal values and removed reset-less
       registers with constant inputs.
     - medium
     - The RTL states those registers as constants or drops the copies, and
       the pack registers at each macro's pins are kept by a synthesis hook.
     - ``signoff-3``, ``signoff-4`` (rtl)

Hand-off of release 1.0
-----------------------

Release 1.0 was read as a new user would take it over: the README, the run
records, the flow, the ECO, the sign-off configurations, the pictures and the
timing models, and one ``make signoff`` from a clean checkout, which gave
SIGNOFF PASS for both levels with the figures of ``signoff-6``. The findings
below were fixed for release 1.1. The traps that they hid are named in the
fix column. Findings M1 to M4, E1 and the weight port assertion follow in
sections of their own.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - No spare cells, so no functional fix could be made in metal alone once
       the masks are cut.
     - high
     - A flow stage after global placement adds 182 clusters of eleven gates
       and a flop with their own ties, dont_touch except the flop, which
       would stop the clock tree builder. Trap: a spare flop's clock pin is
       tied, so ``check-modes`` reports it as unclocked and ``make test``
       fails. The mode check leaves out the spare cells by name, the scan
       check counts spare flops apart from any stray flop without scan, and
       hold share leaves the spare area out of its cell area.
     - ``make spare-cells`` on both revisions, trial ``spare-1``,
       ``signoff-7``, ``signoff-8`` (``runs/23_spare_cells.rst``)
   * - H2
     - The release bars needed two ``signoff`` commands typed by hand, and a
       ``make signoff`` with ``--record --release`` stops, because
       ``signoff`` refuses the two together.
     - low
     - ``make release`` runs the release bars on both levels, one after the
       other, each with its own output folder.
     - ``signoff-8`` (``runs/25_release.rst``)
   * - H3
     - The extra DRC decks were never run on a released GDS. Trap:
       ``signoff/ife.toml`` sets ``extra_rules = false``, and a file that
       includes it cannot set it back, so ``--only drc`` on it runs the main
       deck alone.
     - medium
     - ``signoff/ife_decks.toml`` and ``signoff/ife_revb_decks.toml`` include
       only the limits and the sources, name their revision's GDS and leave
       the extra rules on. ``make decks`` runs them with a patience of 12.
     - ``decks-1`` to ``decks-3`` (``runs/24_full_decks.rst``)
   * - H4
     - The cell-count row called the design twice its planned size, although
       the plan's size had been corrected after the first synthesis.
     - low
     - The README gives the first synthesis at ``LEVELS = 2`` (67,752 logic
       cells) and the corrected plan of about 68,000 beside the measured
       figure.
     - ``runs/synthesis.rst``

Timing models read back
-----------------------

The hand-off timing models were read back against the flat design of each
revision, mode and corner (``make model-compare``, run record
``runs/20_model_readback.rst``). Three cases showed that a model and the flat
design cannot be timed alike without care, and a fourth is a fault of the
models themselves.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The block's port budgets count from the mean register arrival, through
       a reference register. Around a Liberty cell no such pin exists, so a
       wrapper that sets the same budgets on the clock port shifts every port
       path by the insertion delay (2.80 ns at the slow corner).
     - medium
     - The wrapper moves each budget to a virtual copy of its clock with a
       source latency equal to the mean register arrival that the flat run
       measures.
     - ``make model-compare``
   * - M2
     - The models carry no derate, because ``write_timing_model`` sets the
       derates aside, while sign-off applies 5% early and late. A flat run
       with the derates left in moves a port path by up to 5% of the
       insertion delay, about 0.15 ns at the slow corner, on the clock alone.
     - medium
     - The flat run and the wrapper remove the derates after reading the
       constraints, as the models were made.
     - ``make model-compare``
   * - M3
     - The models are written without the input drivers, so their clock arcs
       start at an ideal edge on the pin and have no input slew index. With
       the SDC's ``sg13g2_buf_4`` on ``core_clk`` (a 0.25 ns edge into a
       151.6 fF port net) the flat design's port arcs move by up to 90 ps
       more than the models follow at the slow corner, and 20 ps at the fast
       corner. The models with the same driver differ from it by up to 73 ps
       and 19 ps.
     - medium
     - The judged comparison skips ``set_driving_cell`` in both runs, as
       ``flow/handoff.tcl`` does, and the comparison with the drivers is
       printed for the integration notes. Writing the models with the
       drivers' slew at the inputs overshot to 55 ps the other way, so the
       models stay as they are.
     - ``make model-compare`` (second table)
   * - M4
     - The clock-to-output arcs count the 15 fF output load twice.
       ``flow/handoff.tcl`` builds each model on port nets that the timer
       reduced with the SDC's loads in place, and ``write_timing_model`` adds
       the load again from the driver's table. Every output of release 1.0 is
       14 to 24 ps late at the slow corner (6 to 9 ps at the fast corner), so
       ``m_axis_*`` misses the 20 ps tolerance by 2 ps and the SoC's hold
       check at an output is optimistic by up to 20 ps.
     - high
     - ``flow/handoff.tcl`` reads the parasitics again after the SDC. On
       the views of release 1.1 every port group of both revisions matches
       the flat design within 3 ps.
     - ``make model-compare``: ``model-1`` fails on release 1.0,
       ``model-2`` passes

Rev B ECO
---------

The rev B ECO was read again after ``signoff-5`` for the finishing pass that
repeats itself. A fixed number of passes leaves the routing of the last pass
to sign-off, whatever that number is. Repeating the last pass does not help,
because it starts again from the same database and makes the same changes,
and a start from the filled final database leaves no room to legalize.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - In ``signoff-5`` the last pass rerouted 24 changed nets and took the
       unchanged net ``_042254_`` on a longer path (18.1 to 27.7 fF). Its
       driver reached 0.768 ns against 0.75 ns, and nothing in the ECO acted
       on it. The third pass of release 1.0 only moved the same blind spot to
       its own routing.
     - high
     - After the repair pass, each repeat starts from the routed database of
       the one before it and that database's own extraction. The ECO stops
       when its report of both modes at both corners meets the limits less a
       tolerance of 0.010 ns, and fails after four repeats. Fill is placed
       once, after the last repeat.
     - trial ``eco-t3``, the correlation with ``signoff-6``, and
       ``signoff-8``, whose ECO stopped after one repeat
       (``runs/21_eco_convergence.rst``)

An assertion that the testbench cannot hold
-------------------------------------------

Reader 2 of the weight port (``u_linestore.u_port_b``, which reads the plan's
``w0_read[3]`` row) must never be the only client that asks in a cycle where
the port advances. The design works either way, but the surviving mutant of
the sign-off run (``ife_port.sv``, line 40, reader 2 left out of
``request_valid``) differs from the design only in such a cycle, so no test
can catch it. The testbench sees only the ports of ``ife_top`` and may not
reach inside the design. The rule is therefore an assertion in
``formal/ife_port_props.sv``, bound to that port instance, and ``make formal``
proves it by induction on the line stores and the tick sequencer.

The proof takes the pairing of the weight rows from the row plan proof as an
assumption. It leaves out stalls, because the store clock and the port's
request are both gated by ``advance``, so a stall only pauses the port. It
also leaves out frame ends and changes of the frame size, because the weight
readers finish their last row several rows before a frame ends. Neither
argument is proved, so you should read the proof as covering one frame of any
legal size after each core reset. ``make formal-reach``, which runs outside CI,
shows that reader 2's requests are reached and that the assertion fails once
reader 3 may skip a row that reader 2 reads.

Review of the release 1.2 plan
------------------------------

The plan of the metal-only change (steppings rev A1 and rev B1) was read
against the requirements and the implementation of release 1.1, working the
added registers, their resets, their scan and the routing of the patch through
by hand. Each finding changed the plan before the patch flow was written.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - Every added spare flop had its reset pin on its domain's synchronised
       reset, but the stretch's and the register file's flops reset
       synchronously, so their synthesized registers have a tied reset pin.
       ``equiv`` and ``rtl`` would fail on four of the five, and an engine
       reset would clear a crossing pulse inside a ``cfg_clk`` window.
     - high
     - Each added flop keeps its register's reset as the patched netlist
       has it. The four synchronously reset flops have their reset pin on a
       tie-high of their cluster and the reset in their data cone, and only
       the input stage's flop takes a copy of the engine reset tree.
     - ``equiv`` and ``rtl`` of ``ife_a1`` and ``ife_b1``; the register
       table of ``runs/26_metal_fix.rst``
   * - Q2
     - An incremental route of the patch nets moves neighbouring wires and
       clock trunks whatever their wire type, so every mask and rev B1's
       clock arrivals would change.
     - high
     - ``eco/route_patch.tcl`` routes the patch nets alone, in a session
       from the DEF in which every other net is held as special wiring, and
       ``eco/splice_def.py`` puts their wiring into the patched DEF.
       ``eco/compare_def.py`` shows that no other net changed. A spare whose
       output pin a clock wire crosses is not used, since clock wires are
       never released to the router.
     - ``compare.rpt`` of both steppings; ``make route-patch-bad``, which
       sees the comparison fail on a moved wire and a moved cell
   * - Q3
     - The flow mends antennas with diodes, which are new cells, and the
       patch nets are long.
     - medium
     - No diode: antennas are mended by jumpers in the patch route
       (``repair_antennas -jumper_only``), and long nets and long branches
       of base nets start at spare buffers. Antennas are checked on every
       patch net before the GDS is written.
     - ``route_patch.rpt`` of both steppings; ``antenna`` of ``ife_a1`` and
       ``ife_b1``
   * - Q4
     - With the levels' shared design description, the bench, gate
       simulation, coverage and mutants would judge the stepping against the
       unpatched RTL and never run the line-error test.
     - high
     - ``designs/ife_a1.json`` and ``designs/ife_b1.json`` name the patched
       copy of the RTL, bench and model, which ``make stepping-src`` builds
       under ``build/stepping`` from the patches in ``eco/line_error``.
     - ``make stepping-function`` (12 bench runs, coverage and mutants);
       ``bench`` and ``gatesim`` of both steppings
   * - Q5
     - Five flops without scan would leave the line-error cone and the bit-2
       terms of ``irq`` and the read data untested in capture.
     - medium
     - Each added flop takes a spare MUX2 on ``scan_en`` and is spliced into
       a chain of its own clock, beside a flop on the same ungated clock leaf,
       the ``cfg_clk`` ones between two ``cfg_clk`` flops of the one chain
       that changes clock at the lockup latch.
     - ``make scan-shift`` on both steppings, with the chain lengths in the
       integration notes
