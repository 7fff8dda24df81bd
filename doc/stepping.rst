Steppings rev A1 and rev B1
===========================

Rev A1 and rev B1 are metal-only steppings of rev A and rev B of release 1.1.
Each is made from its revision's routed database by changing metal and via
layers alone, with the spare cells taking the new logic, so the base layers,
outline, pins and pin order of each stepping are those of its revision. Rev B1
keeps the hold uncertainty and transition limit of rev B.

The function is that of release 1.1, as the interface description (Interface)
gives it, with one added status bit, ``LINE_ERROR``, which tells you that a
line arrived with the wrong length. Pixel outputs, latency, throughput,
the other registers and the resets are unchanged.

==========  ==================================  ===========  ==========================
Stepping    Made from                           Level        Part
==========  ==================================  ===========  ==========================
Rev A1      rev A's routed database             ``ife_a1``   surveillance
Rev B1      rev B's routed database             ``ife_b1``   automotive, aging guard
==========  ==================================  ===========  ==========================

Registers
---------

Two registers gain bit 2. The other rows of the register table in Interface,
section Registers, are unchanged.

==========  ===============  =======  ==========================================================
Address     Name             Access   Fields
==========  ===============  =======  ==========================================================
``0x0C``    ``IRQ_STATUS``   RW1C     ``[0]`` ``FRAME_DONE``, ``[1]`` ``FRAME_ERROR``,
                                      ``[2]`` ``LINE_ERROR``
``0x10``    ``IRQ_ENABLE``   RW       ``[0]`` ``FRAME_DONE``, ``[1]`` ``FRAME_ERROR``,
                                      ``[2]`` ``LINE_ERROR``
==========  ===============  =======  ==========================================================

Both new bits reset to 0 with the register reset, and bits ``[31:3]`` read as
zero. Bit 2 follows the rules of bits 0 and 1. A write clears the status bits
that are written as 1, and only when ``wstrb[0]`` is high. An event that sets
the bit on the same ``cfg_clk`` edge as a clear wins, so the bit stays set.
``irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero, bit 2 included,
and changes on the same ``cfg_clk`` edge as the status or enable bit that
causes the change.

``INFO`` reads the same as on rev A and rev B. To tell a stepping from its
base, write 1 to ``IRQ_ENABLE[2]``, read it back and restore the register.
Rev A and rev B return 0 in bit 2.

Line errors
-----------

The engine counts the beats of a frame itself, from the start-of-frame beat
at column 0 of line 0, with the ``W`` and ``H`` of that frame. Every beat of a
frame, the start-of-frame beat included, whose ``s_axis_tlast`` is not high
exactly on column ``W - 1`` sets ``LINE_ERROR``. Each such beat also sets
``FRAME_ERROR``, as on rev A and rev B.

=====================================================  ==================  ===============  ===============
Beat                                                   ``s_axis_tlast``    ``LINE_ERROR``   ``FRAME_ERROR``
=====================================================  ==================  ===============  ===============
Column ``W - 1`` of a line                             high                no               no
Column ``W - 1`` of a line                             low                 set              set
Any other column, the start-of-frame beat included     high                set              set
Any other column                                       low                 no               no
Later beat of the frame with ``s_axis_tuser`` high     right               no               set
Later beat of the frame with ``s_axis_tuser`` high     wrong               set              set
Dropped while waiting for a start of frame             any                 no               set
=====================================================  ==================  ===============  ===============

A wrong ``s_axis_tlast`` does not move the count, so every later line is still
judged from the start of frame, and the frame is still taken as exactly
``W x H`` beats. The cases below apply alike to the first line (line 0) and to
later lines. Line ``r`` is the line in error, and ``c`` a column below
``W - 1``.

=============================================  ===================================
Source behaviour                               Beats that set ``LINE_ERROR``
=============================================  ===================================
Line ends early, with no tlast on column       ``(r, c)`` and ``(r, W - 1)``
``W - 1`` and a tlast on ``(r, c)``
Extra tlast on ``(r, c)``, and a tlast on      ``(r, c)``
column ``W - 1``
Line ends late, with no tlast on column        ``(r, W - 1)`` and ``(r + 1, c)``
``W - 1`` and a tlast on ``(r + 1, c)``
No tlast in line ``r``                         ``(r, W - 1)``
No tlast on the last beat of the frame         ``(H - 1, W - 1)``
tlast on the start-of-frame beat               ``(0, 0)``
=============================================  ===================================

Event timing
~~~~~~~~~~~~

``LINE_ERROR`` reaches the register file in the same way as ``FRAME_ERROR``,
with the same latency. A beat that the port accepts on ``core_clk`` edge ``k``
starts a pulse two ``core_clk`` cycles long on edge ``k + 2``, and the first
``cfg_clk`` edge after that, edge ``k + 3`` or ``k + 4``, sets the status bit
(and raises ``irq`` if bit 2 is enabled). A beat that sets ``LINE_ERROR`` one
or two cycles after the beat that started a pulse is merged into that pulse,
so an early tlast on column ``W - 2`` gives one event. Each kind of event has
a pulse of its own, so ``FRAME_ERROR`` events are merged in the same way but
never with ``LINE_ERROR`` ones.

Resets
~~~~~~

=================  ====================================================================
Reset              Effect on ``LINE_ERROR``
=================  ====================================================================
``core_rst_n``     ``IRQ_STATUS[2]``, ``IRQ_ENABLE[2]`` and ``irq`` keep their values.
                   The frame in progress is abandoned, and beats that the source
                   goes on sending are dropped until the next start of frame, so they
                   set ``FRAME_ERROR`` but not ``LINE_ERROR``. A line error on a beat
                   accepted less than two ``core_clk`` cycles before the assertion
                   may be seen or lost. Either outcome is correct.
``cfg_rst_n``      ``IRQ_STATUS[2]`` and ``IRQ_ENABLE[2]`` return to 0. An event that
                   reaches the register file while the reset is in effect is lost. The
                   engine goes on checking its frame, and later line errors set the bit
                   again.
=================  ====================================================================

Software
--------

``LINE_ERROR`` means that the sensor's line length and the ``WIDTH`` in
``FRAME_SIZE`` disagree. The engine still takes ``W x H`` beats for the
frame, so its output is not a usable image. When you see the bit, either write
the sensor's width to ``FRAME_SIZE`` and set ``COMMIT``, which applies from the
next start of frame, or reprogram the sensor's timing when its width is not a
legal ``WIDTH``. Then clear the bit and check the next frame.

A driver written for rev A or rev B runs unchanged if it masks
``IRQ_STATUS`` with 0x3 wherever it compares the whole word. Note that a
driver that writes all ones to ``IRQ_ENABLE`` now also enables ``irq`` on line
errors.

Test
----

The stepping adds five flops, all of which become scan cells. Each takes a
spare flop with a spare ``sg13g2_mux2_1`` selected by ``scan_en``, and is
spliced into a chain of its own clock between two neighbouring flops.

========================================  =================  ==========  ============================
Flop                                      Module             Clock       Reset
========================================  =================  ==========  ============================
``line_error``                            ``ife_axis_in``    core_clk    engine reset, asynchronous
``pulse[3]``, ``pulse_first[3]``          ``ife_shadow``     core_clk    engine reset, synchronous
``irq_status[2]``, ``irq_enable[2]``      ``ife_regs``       cfg_clk     register reset, synchronous
========================================  =================  ==========  ============================

The five flops all join chain 3, the one chain that changes clock, so only
its length changes. The two ``cfg_clk`` flops stand among the ``cfg_clk``
flops at its start, ahead of the lockup latch.

=========  ==================  ==================  ==================
Chain      Rev A and rev B     Rev A1              Rev B1
=========  ==================  ==================  ==================
0 to 2     1,670               1,670               1,670
3          1,670               1,675               1,675
4, 5       1,670               1,670               1,670
6, 7       1,669               1,669               1,669
=========  ==================  ==================  ==================

Chain ``n`` still runs from ``scan_in[n]`` to ``scan_out[n]``, and the shift
mode and its constraints are unchanged. The scan shift simulation must pass on
each stepping's routed netlist, with every chain at its new length.

Verification
------------

The reference model gives, for a stream of accepted beats, which beats are
pixels and which set ``LINE_ERROR`` and ``FRAME_ERROR``. The testbench's
``line_error`` run drives streams of small frames with the faults in the
tables above, enables one status bit alone, and checks that ``irq`` rises on
the expected ``cfg_clk`` edge of every event that the model gives and on no
other, and falls on the edge of each clear. It also checks the reads,
write-one clears and enable of bit 2 beside bits 0 and 1, a reset of each
domain alone in mid-frame, and every output pixel against the model.
