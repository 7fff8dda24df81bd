Interface
=========

This page gives what you see at the ports and registers of ``ife_top``. It is
written to verify from: every rule that the testbench checks is stated here
once.

Ports
-----

=================  =====  =========  ==============================================
Port               Dir    Clock      Function
=================  =====  =========  ==============================================
``core_clk``       in                engine clock, 85 MHz
``cfg_clk``        in                register clock, ``core_clk`` divided by two, rising edges aligned
``core_rst_n``     in                engine reset, asynchronous assertion, active low
``cfg_rst_n``      in                register reset, asynchronous assertion, active low
``s_axis_tdata``   in     core_clk   32 bits: ``Y`` ``[9:0]``, ``N`` ``[19:10]``, ``C`` ``[27:20]``
``s_axis_tvalid``  in     core_clk
``s_axis_tready``  out    core_clk
``s_axis_tuser``   in     core_clk   start of frame, on the first pixel
``s_axis_tlast``   in     core_clk   end of line, on column ``W - 1``
``m_axis_tdata``   out    core_clk   24 bits: ``F`` ``[9:0]``, ``C'`` ``[17:10]``, ``[23:18]`` zero
``m_axis_tvalid``  out    core_clk
``m_axis_tready``  in     core_clk
``m_axis_tuser``   out    core_clk   start of frame, on output pixel (0, 0)
``m_axis_tlast``   out    core_clk   end of line, on column ``W - 1``
``s_axil_*``       both   cfg_clk    AXI4-Lite slave, 8-bit address, 32-bit data
``irq``            out    cfg_clk    level, high while an enabled status bit is set
``scan_en``        in     core_clk   scan shift enable, 0 in functional mode
``test_mode``      in     core_clk   test mode, 0 in functional mode
``scan_in[7:0]``   in     core_clk   scan chain inputs
``scan_out[7:0]``  out    core_clk   scan chain outputs, not specified in functional mode
=================  =====  =========  ==============================================

Video input
-----------

The engine starts a frame on a beat with ``s_axis_tuser`` high. While it waits
for that beat, ``s_axis_tready`` is high and beats with ``s_axis_tuser`` low
are accepted and dropped. Each dropped beat sets ``FRAME_ERROR``.

Once a frame has started, the engine accepts exactly ``W x H`` beats, row by
row, with the ``W`` and ``H`` that were in effect at its first beat. It counts
the beats itself. A beat whose ``s_axis_tlast`` is not high exactly on column
``W - 1``, or a later beat with ``s_axis_tuser`` high, sets ``FRAME_ERROR`` and
is otherwise taken as an ordinary pixel. A wrong ``s_axis_tlast`` also sets
``LINE_ERROR`` (section Line errors).

``s_axis_tready`` can be low in a frame for three reasons:

* the output is stalled (``m_axis_tready`` low), which stops the whole engine,
* the engine spends 64 cycles at the end of each row before it takes the next
  row's first beat, so ``s_axis_tready`` is low for up to 64 cycles there
  (fewer when its input buffer has room),
* after the last beat of a frame, the engine is flushing the frame.

The engine flushes by itself. After the last input beat it produces the
remaining output rows, and when the frame's last output pixel has entered the
output buffer it signals frame done and raises ``s_axis_tready`` for the next
frame.

Blanking
~~~~~~~~

A source that keeps at least 64 idle cycles between rows is never stalled in
active lines, so the engine takes one pixel per clock there.

After a frame's last beat, the flush takes about ``D x (W + 64)`` cycles, where
``D`` is the row delay of the engine (13 at ``LEVELS = 3`` and 5 at
``LEVELS = 2``). A source whose vertical blanking is at least ``D + 1`` rows of
``W + 64`` cycles or more is never stalled at a frame start.

For 1280 x 800 at 60 frames/s, a line of 1,600 cycles and a frame of 1,416,667
cycles leave 85 lines of vertical blanking, far more than either limit.

Latency
~~~~~~~

Output row ``r`` leaves while input row ``r + D`` arrives. With no
back-pressure, no output pixel leaves more than 20 input line periods plus 40
cycles after its input pixel arrived.

Video output
------------

Output pixels leave in raster order, one frame of ``W x H`` for each input
frame. ``m_axis_tuser`` is high on pixel (0, 0) and ``m_axis_tlast`` on column
``W - 1`` of every row. ``m_axis_tdata`` holds its value while ``m_axis_tvalid``
is high and ``m_axis_tready`` is low.

``m_axis_tready`` may be low for any number of cycles. The engine then stops
and resumes without loss.

Registers
---------

The registers sit on ``cfg_clk``. Every register is 32 bits wide, and unused
bits read as zero.

==========  ===============  =======  ===========================================
Address     Name             Access   Fields
==========  ===============  =======  ===========================================
``0x00``    ``CONTROL``      RW       ``[0]`` ``COMMIT``: write 1 to request a shadow load; reads 1 while pending
``0x04``    ``FRAME_SIZE``   RW, S    ``[10:0]`` ``WIDTH``, ``[26:16]`` ``HEIGHT``
``0x08``    ``CHROMA_GAIN``  RW, S    ``[7:0]`` ``GAIN_MIN``, ``[15:8]`` ``GAIN_MAX``, six fraction bits
``0x0C``    ``IRQ_STATUS``   RW1C     ``[0]`` ``FRAME_DONE``, ``[1]`` ``FRAME_ERROR``, ``[2]`` ``LINE_ERROR``
``0x10``    ``IRQ_ENABLE``   RW       ``[0]`` ``FRAME_DONE``, ``[1]`` ``FRAME_ERROR``, ``[2]`` ``LINE_ERROR``
``0x14``    ``FRAME_COUNT``  RO       ``[15:0]`` frames completed since the register reset, wrapping
``0x18``    ``INFO``         RO       ``[3:0]`` ``LEVELS``, ``[11:8]`` ``D`` low 4 bits, ``[31:16]`` 0x1FE0
==========  ===============  =======  ===========================================

Reset values: ``WIDTH`` 1280, ``HEIGHT`` 800, ``GAIN_MIN`` 0x20 (0.5),
``GAIN_MAX`` 0x80 (2.0), all other fields 0.

``WIDTH`` is stored rounded down to a multiple of 8 and limited to 32 to 1280.
``HEIGHT`` is stored rounded down to a multiple of 4 and limited to 16 to 1024.
Only the field bits of the written word are used, so a ``WIDTH`` of 2,080 is
taken as 32. A read returns the stored value.

Registers marked S are shadowed. The engine works from its own shadow copies,
which it loads only when it accepts a start-of-frame beat while ``COMMIT`` is
set. That load clears ``COMMIT``, and the loaded values apply to that frame. A
frame therefore never sees part of an update.

The shadows load on the ``core_clk`` edge that follows the edge accepting the
start-of-frame beat, and take the register values as they stand between those
two edges, ``COMMIT`` included. A register write whose handshake is on the
accepting edge is therefore in the frame, and so is a ``COMMIT`` written on
that edge, which loads that frame. ``COMMIT`` clears on the first ``cfg_clk``
edge after the load, whatever was written to it before that edge, and until
then a write to a shadowed register is still refused.

While ``COMMIT`` is set, a write to a shadowed register is not performed and is
answered with ``SLVERR``. This keeps a second update from mixing with a pending
one. Wait for ``COMMIT`` to read 0 before the next update. Writing 0 to
``COMMIT`` has no effect, so a pending load cannot be withdrawn.

The first start-of-frame beat after an engine reset loads the shadows whether or
not ``COMMIT`` is set, and clears ``COMMIT``. A write whose handshake is
after the edge that accepts that beat is not in the frame, and applies only
after a later commit or engine reset. Because this load does not wait for
``COMMIT``, a first frame that starts between two writes of one update sees
the first write only. Hold the video input, or finish the update and commit it,
before the first frame after an engine reset.

Transfers
~~~~~~~~~

Each transfer on the register port is answered with ``OKAY``, except a write to
a shadowed register while ``COMMIT`` is set and any access to an address that
is not in the table, which get ``SLVERR``. A read answered with ``SLVERR``
returns zero data, and a write answered with ``SLVERR`` changes nothing. A
write to a read-only register is answered with ``OKAY`` and has no effect.
Address bits ``[1:0]`` are ignored.

Byte strobes are honoured on every writable register. A byte whose strobe is
low keeps its stored value. ``WIDTH`` and ``HEIGHT`` are rounded and limited
after the written bytes are merged with the stored ones. ``IRQ_STATUS`` clears
the bits that are written as 1, and only when ``wstrb[0]`` is high. ``COMMIT``
is set only when ``wstrb[0]`` is high.

A write takes effect on the ``cfg_clk`` edge of its handshake. The ``COMMIT``
test uses the value before that edge, so a shadowed write on the edge on which
``COMMIT`` clears still gets ``SLVERR``. A read returns the register values as
they stand before the edge of its address handshake.

The write address and write data channels are accepted together. Every output
of the port is a register, so each response starts in the cycle after the edge
that causes it:

==========================================  ===================================================
Output                                      Behaviour
==========================================  ===================================================
``awready``, ``wready``                     Rise together after an edge that samples ``awvalid``
                                            and ``wvalid`` high while ``bvalid`` and ``awready``
                                            are low. They are high for exactly one cycle, so the
                                            handshake is on the next edge.
``bvalid``, ``bresp``                       Rise in the cycle after the write handshake and hold
                                            until an edge samples ``bready`` high.
``arready``                                 Rises after an edge that samples ``arvalid`` high
                                            while ``rvalid`` and ``arready`` are low. It is high
                                            for exactly one cycle.
``rvalid``, ``rresp``, ``rdata``            Rise in the cycle after the read handshake and hold
                                            until an edge samples ``rready`` high.
==========================================  ===================================================

A write therefore completes its handshake on the second edge after you present
it, and the next write is accepted no earlier than the second edge after the
edge that takes the response. Reads behave in the same way. The read and write
channels are independent. When both handshakes fall on the same edge, the read
returns the values before the write, and ``rvalid`` and ``bvalid`` rise together.

Frame done and interrupt
~~~~~~~~~~~~~~~~~~~~~~~~

``FRAME_DONE`` is set when a frame's last output pixel has entered the output
buffer. The frame-done pulse starts on the ``core_clk`` edge after the one on
which the last output pixel enters the output buffer. Without back-pressure,
that is the edge from which the pixel is offered on ``m_axis_tdata``.
``FRAME_ERROR`` is set by the input errors above, and ``LINE_ERROR`` by the
line errors below. ``irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not
zero. ``irq`` is a register that changes on
the same ``cfg_clk`` edge as the status or enable bit that causes the change.

The engine passes each event to the register file as a pulse two ``core_clk``
cycles long, which exactly one ``cfg_clk`` edge samples, the first one after the
pulse starts. The status bit is set and ``FRAME_COUNT`` counts on that edge. An
event that occurs one or two ``core_clk`` cycles after the event that started a
pulse of the same kind is merged into that pulse and counted once. In practice
this merges runs of ``FRAME_ERROR`` or ``LINE_ERROR`` events only, since two
frames cannot complete so close together.

When the engine sets a status bit on the same ``cfg_clk`` edge on which
software clears it, the bit stays set.

When software writes ``COMMIT`` as 1 on the ``cfg_clk`` edge on which a load
clears it, ``COMMIT`` stays set, and the next frame loads the shadows again.

Line errors
-----------

The engine counts the beats of a frame itself, from the start-of-frame beat
at column 0 of line 0, with the ``W`` and ``H`` of that frame. Every beat of a
frame, the start-of-frame beat included, whose ``s_axis_tlast`` is not high
exactly on column ``W - 1`` sets ``LINE_ERROR``. Each such beat also sets
``FRAME_ERROR``.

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

Software
~~~~~~~~

``LINE_ERROR`` means that the sensor's line length and the ``WIDTH`` in
``FRAME_SIZE`` disagree. The engine still takes ``W x H`` beats for the
frame, so its output is not a usable image. When you see the bit, either write
the sensor's width to ``FRAME_SIZE`` and set ``COMMIT``, which applies from the
next start of frame, or reprogram the sensor's timing when its width is not a
legal ``WIDTH``. Then clear the bit and check the next frame.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer on its own clock. ``test_mode`` bypasses both synchronizers. A
reset is in effect from its assertion until the second rising edge of its clock
after the port is released.

=================  ======================================================================
Reset              Effect
=================  ======================================================================
``core_rst_n``     Any frame in progress is abandoned, and its output is not completed.
                   ``s_axis_tready`` and ``m_axis_tvalid`` are low while the port is low
                   and up to the third ``core_clk`` rising edge after the port rises.
                   Registers keep their values, ``IRQ_STATUS`` and ``IRQ_ENABLE``
                   included, and the shadows return to the register reset values. Output
                   pixels still held in the output buffer are dropped, even where
                   ``FRAME_DONE`` is already set and ``FRAME_COUNT`` has counted their
                   frame. Beats that the source goes on sending are dropped until the
                   next start of frame, so they set ``FRAME_ERROR`` but not
                   ``LINE_ERROR``. The engine then waits for a start-of-frame beat, which
                   loads the shadows.
``cfg_rst_n``      Every register returns to its reset value. ``s_axil_awready``,
                   ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid``,
                   ``s_axil_rvalid`` and ``irq`` are low while the reset is in effect. The
                   readies can rise no earlier than the third ``cfg_clk`` rising edge
                   after the release. The engine finishes its frame with its shadow copies
                   and goes on checking it, so later line errors set ``LINE_ERROR`` again.
=================  ======================================================================

Each reset must be held low for at least four cycles of its own clock, with that
clock running. This covers both synchronizer stages and the registers that are
reset synchronously. The register data, ``COMMIT`` and the event pulses are
reset synchronously, so a reset of one domain changes them only on an edge of
its own clock. The register data and ``COMMIT`` take their reset values on the
second ``cfg_clk`` rising edge after ``cfg_rst_n`` falls, so a start of frame
accepted before that edge loads the values from before the reset.

A ``cfg_rst_n`` assertion drops a transfer under way. A response that is
waiting is withdrawn at once and never given, so a bus master that is not reset
with the block must not wait for it. A request that is still presented when the
reset ends is served as a new transfer.

An event that reaches the register file while ``cfg_rst_n`` is in effect is
lost. A frame-done event that the engine raises in the cycle in which
``core_rst_n`` is asserted may be seen or lost, and so may a ``FRAME_ERROR`` or
``LINE_ERROR`` of a beat accepted less than two ``core_clk`` cycles before the
``core_rst_n`` assertion. Either outcome is correct. In the
same way, a ``core_rst_n`` assertion within two ``core_clk`` cycles after a
shadow load may leave ``COMMIT`` set. The first frame after the reset then loads
the shadows again and clears it.
