Proof of the weight port's request rule
=======================================

Mutant 19 of the sign-off run leaves reader 2 of the weight port
(``u_linestore.u_port_b``) out of ``request_valid`` at line 40 of
``ife_port.sv``. Every other output of the port still sees reader 2, so the
mutant differs from the design only in an advancing cycle in which reader 2
asks and no other client does. Sign-off's own proof of the mutant gives up
after 20 seconds of CPU, and the earlier port-level PDR did not converge, so
the mutant stayed a survivor with no argument behind it.

Cause
-----

Reader 2 can ask alone only if reader 3, which reads the same row one
position later in the grant order, has missed the word that it needs. Proving
that reader 3 never falls behind is a bandwidth argument over the writer, the
four weight readers and the band reader of M2, with 8- to 12-bit counters in
each. The first harness held ``ife_linestore`` with the real clock gate, both
row plans, the tick sequencer and the output path under ``multiclock on``.

.. code-block:: none

   abc bmc3, 200 steps:  No output asserted in 200 frames.  Time = 507.63 sec
   abc pdr:              57 : ... ~239  262.09 sec  T/O = 0  PRV = 1   (stopped after 14 min)

The bound of 200 steps does not reach reader 2's first request, which needs
about 210 steps in that model. PDR was still undecided when it was stopped,
and so was a second PDR run that had some of the invariants below. With
``multiclock on``, each flop keeps its own sample of the gated clock, and
k-induction found unreachable start states in which flops of one clock saw
different edges.

Fix
---

``formal/ife_linestore_props.sv`` now runs on one clock. The store clock is
the core clock and the sequencer never stalls, which is safe because every
store flop and the port's request are gated by ``advance``, so a stall only
pauses the port. The plans are free inputs, and the lead plan is held to the
pairing that ``formal/ife_plan.sby`` proves. ``formal/ife_weight_read_props.sv``
adds the weight readers' own invariants: the lead tick 24 ahead, words and
lanes in step with the column, the prefetch filled within 13 ticks of the
fetch, every reader refilled within its word in grant order, and reader 3 at
most three words behind reader 2. With these, k-induction proves the rule at a
depth of 4.

.. code-block:: none

   SBY [ife_port_proof] summary: engine_0 (smtbmc z3) returned pass for basecase
   SBY [ife_port_proof] summary: engine_0 (smtbmc z3) returned pass for induction
   SBY [ife_port_proof] summary: successful proof by k-induction.

The unpaired task drops the pairing of readers 2 and 3. Its counterexample
sets the plan's ``w0_read[4]`` invalid in a frame 32 pixels wide, and reader 2
asks alone at lead tick 25 of the first weight row.

.. code-block:: none

   SBY [ife_port_unpaired] summary:   failed assertion ife_linestore_props._witness_.check_1424 at ife_port_props.sv:23.5-23.34 step 106

The mutant was applied to a scratch copy of the RTL by rewriting line 42 as
``request_valid = (i == 2) ? request_valid : 1'b1;``. A SAT check showed that
this port drives ``request_valid`` as ``advance`` and the OR of every want
except reader 2's, which is the mutant that sign-off describes. On that copy
the unpaired task fails both assertions in the same cycle.

.. code-block:: none

   SBY [ife_port_unpaired] summary:   failed assertion ife_linestore_props._witness_.check_1424 at ife_port_props.sv:23.5-23.34 step 106
   SBY [ife_port_unpaired] summary:   failed assertion ife_linestore_props._witness_.check_1428 at ife_port_props.sv:24.5-24.83 step 106

Results
-------

================================  ========================  ================================
Check                             Before                    After
================================  ========================  ================================
Mutant 19                         survivor, no proof        equivalent within the proof's scope
``proof``, smtbmc z3, k = 4                                 pass, 104 s
``proof``, smtbmc yices, k = 4                              pass, 12 s
``unpaired``, frozen RTL                                    first assertion fails at step 106
                                                            (abc bmc3, 4 min 1 s), second
                                                            holds (smtbmc yices, 8 min 6 s)
``unpaired``, mutant                                        both assertions fail at step 106
                                                            (smtbmc yices, 7 min 5 s)
``proof``, mutant                                           pass (smtbmc z3, 86 s)
``cover``, frozen RTL                                       both covers of reader 2's grant
                                                            reached at step 106 (smtbmc
                                                            yices, 20 min 33 s)
Port alone, free inputs                                     second assertion fails at step 0
                                                            on the mutant only
================================  ========================  ================================

The mutant passes the paired proof, as it must if it is equivalent. The
second assertion is what separates it from the frozen RTL, and it fails only
where reader 2 can ask alone. The cover shows that the paired environment
reaches reader 2's grants, with and without reader 3 asking, so the proof is
not vacuous. ``make formal`` now takes 1 min 55 s on one core, of which the
weight port proof takes 1 min 50 s. The cover and the unpaired task take about
25 minutes together and run in ``make formal-reach``, outside CI.

Not checked
-----------

Stalls, frame ends and changes of the frame size are left out of the proof.
The argument for stalls is given above. Frames end and sizes change only after
the weight readers have finished their last row, because the plan's weight
rows end at row H + 1 and the output rows at row H + 4. That argument is not
proved, so the proof covers one frame of any legal size after each core reset.
The proof ran at ``LEVELS = 2`` only. Sign-off still counts mutant 19 as a
survivor (29 of 30), since its own proof keeps the 20-second limit.
