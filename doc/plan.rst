Image fusion engine
===================

The image fusion engine merges the visible luminance and the near-infrared
(NIR) image of an RGB-IR camera into one luminance image, in the manner of
exposure fusion. Both inputs are decomposed into Laplacian pyramids. A visible
weight is computed for every pixel from local contrast and well-exposedness and
is smoothed down its own Gaussian pyramid. Each band is blended with its weight,
the blended pyramid is collapsed into the output luminance, and the visible
chroma is scaled by the ratio of output to input luminance.

The block is ``ife_top``. It runs on ``core_clk`` at 85 MHz in IHP SG13G2, takes
one pixel per clock in active lines, and holds its line stores in ten
``RM_IHPSG13_1P_2048x64_c2_bm_bist`` macros. The parameter ``LEVELS`` sets the
pyramid depth to 2 or 3. The block is built with ``LEVELS = 2``, the value
whose first synthesis came nearer the planned 32,000 cells. That synthesis
gave 67,752 logic cells at two levels and 105,727 at three, so the planned
size was corrected to about 68,000 logic cells at ``LEVELS = 2``.

The RTL was frozen at commit 17546f6, and the outline below was fixed from
it. A later change to the RTL needs a reason from
a report, a review or a failing test, and names it in its commit.

This document is the specification. The reference model in ``model/`` follows
it bit for bit, and the testbench checks every output pixel against the model.

Function
--------

Frame and pixel format
~~~~~~~~~~~~~~~~~~~~~~

A frame is ``W`` pixels wide and ``H`` rows high, as loaded from the
``FRAME_SIZE`` register. ``W`` is a multiple of 8 from 32 to 1280, and ``H`` is
a multiple of 4 from 16 to 1024. Each input pixel carries three samples:

========  ==========  =====  ============================================
Sample    Bits        Width  Meaning
========  ==========  =====  ============================================
``Y``     ``[9:0]``   10     visible luminance
``N``     ``[19:10]`` 10     NIR
``C``     ``[27:20]`` 8      chroma, 4:2:2: Cb on even columns, Cr on odd
========  ==========  =====  ============================================

The output pixel carries the fused luminance ``F`` in ``[9:0]`` and the scaled
chroma ``C'`` in ``[17:10]``. Bits ``[31:28]`` of the input are ignored and bits
``[23:18]`` of the output are zero.

Notation
~~~~~~~~

All arithmetic is on integers. ``a >> n`` is an arithmetic shift right, which
rounds towards minus infinity for negative values. ``clamp(a, lo, hi)`` limits
``a`` to ``[lo, hi]``.

Pixels outside an image are mirrored about its edge pixel without repeating
it. For an image of size ``n`` along one axis, index ``i`` reads
``mirror(i, n)``:

* ``-i`` for ``i < 0``,
* ``2(n - 1) - i`` for ``i > n - 1``,
* ``i`` otherwise.

Level ``l`` of a pyramid has ``W_l = W >> l`` columns and ``H_l = H >> l``
rows. The top level is ``T = LEVELS - 1``.

REDUCE and EXPAND
~~~~~~~~~~~~~~~~~

Both filters use the binomial taps ``w = (1, 4, 6, 4, 1)`` for
``m = -2 .. 2``, applied separably, so the taps of one output add up to 256.

REDUCE takes a fine image ``P`` of size ``n x m`` to a coarse image of size
``n/2 x m/2``. Its unnormalized sum is

.. code-block:: none

   S(i, j) = sum over a, b in -2..2 of  w[a] * w[b] * P(mirror(2i + a), mirror(2j + b))

where ``i`` is the coarse row and ``j`` the coarse column. The result is scaled
and rounded once, as given for each use below.

EXPAND takes a coarse image ``G`` of size ``n x m`` to a fine image of size
``2n x 2m``. Along one axis, fine index ``2k`` weighs coarse samples
``k - 1, k, k + 1`` by ``1, 6, 1`` and fine index ``2k + 1`` weighs ``k, k + 1``
by ``4, 4``, with coarse indices mirrored in the coarse size. The two axes
multiply, so the weights of one output add up to 64, and

.. code-block:: none

   EXPAND(G)(y, x) = (S_e(y, x) + 32) >> 6

where ``S_e`` is the weighted sum. EXPAND keeps the units of its input.

Gaussian pyramids
~~~~~~~~~~~~~~~~~

The level-0 images are the inputs ``Y`` and ``N``. Levels 1 and 2 carry 12-bit
unsigned values with two fraction bits:

* ``G1 = (S + 32) >> 6``, with ``S`` the REDUCE sum of the 10-bit level-0 image,
* ``G2 = (S + 128) >> 8``, with ``S`` the REDUCE sum of ``G1``.

The same rules build ``G1Y``, ``G2Y`` from ``Y`` and ``G1N``, ``G2N`` from
``N``.

Laplacian bands
~~~~~~~~~~~~~~~

Every band is in units of a quarter of an input step (two fraction bits) and is
13 bits signed. For each input ``P`` in ``Y, N``:

* ``L0 = 4 * P - EXPAND(G1)``,
* ``L1 = G1 - EXPAND(G2)``, only when ``LEVELS = 3``.

The top level ``T`` has no band: it is blended as a Gaussian level.

Weights
~~~~~~~

For each input ``P`` in ``Y, N`` at level 0:

* Local contrast: ``K = |4 P(y, x) - P(y, x - 1) - P(y, x + 1) - P(y - 1, x) - P(y + 1, x)|``,
  with mirrored borders. ``K`` is 12 bits (0 to 4092).
* Well-exposedness: ``d = P - 512`` and ``E = EXPOSURE[min(d * d >> 12, 63)]``,
  with the 8-bit table below.
* Saliency: ``s = ((K * E) >> 4) + 1``, 17 bits. The added LSB keeps the
  denominator of the weight above zero.

The visible weight is ``w0 = floor(256 * sY / (sY + sN))``, 8 bits from 0 to
255. Equal saliencies, zero contrast included, give 128.

``EXPOSURE[i] = floor(255 * exp(-(4096 i + 2048) / 83722) + 0.5)`` is a Gaussian
of the distance from mid-grey with a sigma of 0.2 of full scale, sampled at the
middle of each bin:

.. code-block:: none

   249 237 226 215 205 195 186 177 168 160 153 145 138 132 125 119
   114 108 103  98  94  89  85  81  77  73  70  66  63  60  57  55
    52  50  47  45  43  41  39  37  35  33  32  30  29  28  26  25
    24  23  22  21  20  19  18  17  16  15  15  14  13  13  12  11

The weight pyramid carries 10-bit unsigned weights in units of 1/1024:

* ``Wg1 = (S + 32) >> 6``, with ``S`` the REDUCE sum of ``w0``,
* ``Wg2 = (S + 128) >> 8``, with ``S`` the REDUCE sum of ``Wg1``.

Blending
~~~~~~~~

Each level blends the NIR band towards the visible band by its weight,
``B = N + w (Y - N)``:

* Level 0: ``B0 = (256 LN0 + w0 (LY0 - LN0) + 256) >> 9``. This rounds the band
  once, to 12 bits signed with one fraction bit, for its delay store.
* Level 1 below the top: ``B1 = (1024 LN1 + Wg1 (LY1 - LN1) + 512) >> 10``,
  13 bits signed with two fraction bits.
* Top level ``T``: ``BT = (1024 GTN + WgT (GTY - GTN) + 512) >> 10``, 12 bits
  unsigned with two fraction bits.

Reconstruction
~~~~~~~~~~~~~~

The blended pyramid is collapsed from the top:

* ``RT = BT``,
* ``R1 = B1 + EXPAND(R2)`` when ``LEVELS = 3``, 14 bits signed with two
  fraction bits. It is not clamped.
* ``F = clamp((2 B0 + EXPAND(R1) + 2) >> 2, 0, 1023)``, the 10-bit output.

Chroma
~~~~~~

Chroma is scaled by one gain for each 4:2:2 pair of columns ``2j, 2j + 1``, so
both samples of a pair see the same gain:

* ``Fs = F(2j) + F(2j + 1)`` and ``Ys = Y(2j) + Y(2j + 1)``, 11 bits each,
* ``g = min(floor(64 Fs / Ys), 255)``, and for a black input pair (``Ys = 0``)
  ``g = 64`` (unity) when ``Fs = 0`` and ``g = 255`` otherwise,
* ``g' = max(min(g, GAIN_MAX), GAIN_MIN)``, unsigned with six fraction bits,
* ``C' = clamp(128 + (((C - 128) g' + 32) >> 6), 0, 255)`` for both samples.

``GAIN_MIN`` and ``GAIN_MAX`` come from the ``CHROMA_GAIN`` register. When
``GAIN_MIN`` is above ``GAIN_MAX``, ``GAIN_MIN`` applies.

Pipeline and schedule
---------------------

The whole engine moves on one registered enable, ``advance``. One advance is a
tick. A tick row is ``T = W + 64`` ticks long, and a frame takes ``H + D`` tick
rows, with ``D = 13`` at ``LEVELS = 3`` and ``D = 5`` at ``LEVELS = 2``. Tick
``(x, y)`` with ``x < W`` and ``y < H`` consumes input pixel ``(x, y)``. Every
other tick needs no input. The sequencer raises ``advance`` for the next cycle
only when the input buffer will hold the pixel that the tick needs and the
output buffer has room for one more pixel, and it decides this from registered
state alone. A stall therefore freezes every datapath flop through its clock
gate, and nothing is lost or repeated.

Tick ``(0, 0)`` starts four cycles after the edge that accepts the
start-of-frame beat, and an output pixel leaves four cycles after its tick.
After the last input beat the
engine keeps ticking through the ``D`` flush rows until the last output pixel
has entered the output buffer, then pulses frame done and waits for the next
start of frame.

Row schedule
~~~~~~~~~~~~

Each stage works on one row in each tick row, in tick order. The table gives
the row that each stage handles in tick row ``y``. A stage whose row falls
outside its image is skipped. ``k`` is a level-1 row and ``m`` a level-2 row.

=====================================  ===========================  ============================
Stage                                  ``LEVELS = 3``               ``LEVELS = 2``
=====================================  ===========================  ============================
Input to the Y, N and Y, C stores      row ``y``                    row ``y``
``G1Y``, ``G1N`` (REDUCE)              ``k = (y - 2) / 2``, y even  same
``w0`` (weight unit)                   row ``y - 1``                row ``y - 1``
``Wg1`` (REDUCE of ``w0``)             ``k = (y - 3) / 2``, y odd   same
``L0``, ``B0``                         row ``y - 4``                row ``y - 4``
``G2Y``, ``G2N``                       ``m = (y - 6) / 4``          none
``Wg2``, ``B2 = R2``                   ``m = (y - 7) / 4``          none
``L1``, ``B1``                         ``k = (y - 10) / 2``         none
``R1``                                 ``k = (y - 11) / 2``         ``k = (y - 3) / 2`` (top)
``F``, chroma, output                  row ``y - 13``               row ``y - 5``
=====================================  ===========================  ============================

Every entry meets the two dependency rules: REDUCE to coarse row ``i`` needs
fine rows up to ``2i + 2``, and EXPAND to fine row ``r`` needs coarse rows up to
``floor(r / 2) + 1``. The newest row of each window is taken live from the stage
that produces it in the same tick row, and the older rows are read from the
stores. Note that for an odd row ``r = y - 4`` the EXPAND of ``G1`` reads all of
its coarse rows from the store, and the mirror at the bottom edge can select
row ``k - 1``, so three ``G1`` rows are read in those tick rows.

Horizontal lag
~~~~~~~~~~~~~~

Level-0 column ``x`` of a row is handled at tick ``x + s``, level-1 column ``j``
at ``2j + s`` and level-2 column ``i`` at ``4i + s``, where ``s`` is the stage
start below. Each start follows from the one before it and the lookahead of
its filter (REDUCE needs two fine columns ahead, EXPAND one coarse column).

============================  ===============  ===============
Value, first column valid     ``LEVELS = 3``   ``LEVELS = 2``
============================  ===============  ===============
Window rows                   1                1
``G1``                        8                8
``w0``                        18               18
``EXPAND(G1)``, ``L0``        14, 15           14, 15
``B0``                        18               18
``Wg1``                       26               26
``G2``                        18
``EXPAND(G2)``, ``L1``        26, 27
``B1``                        30
``Wg2``                       36
``R2``                        39
``EXPAND(R2)``                47
``R1``                        48               29
``EXPAND(R1)``                54               35
``F``                         55               36
Output buffer                 69               50
============================  ===============  ===============

The horizontal lag ``h`` of the output is therefore 69 ticks at ``LEVELS = 3``
and 50 at ``LEVELS = 2``. Every stage start is below 96, the shortest tick row
(``W = 32``), so each stage opens its row inside the tick row that it belongs
to. The last columns of a row spill at most ``h - 64`` ticks into the next tick
row, which is why the delay stores keep one spare slot.

Store reads are fetched 24 ticks ahead of their first pixel, so a reader whose
stage starts before tick 24 fetches during the padding of the previous tick
row. A second row counter runs 24 ticks ahead of the main one for this purpose.

Latency and blanking
~~~~~~~~~~~~~~~~~~~~

Output pixel ``(x, r)`` enters the output buffer at tick ``x + h`` of tick row
``r + D``. Without back-pressure the latency is:

* with lines of ``L > T`` cycles, tick rows wait for the input, and output
  pixel ``(x, r)`` is taken ``h + 4`` cycles after input pixel ``(x, r + D)``:
  ``D L + h + 4``, that is ``13 L + 73`` at ``LEVELS = 3`` and ``5 L + 54`` at
  ``LEVELS = 2``;
* with lines of exactly ``T`` cycles, the four cycles of the frame start stay
  in every row: ``D T + h + 8``, that is ``13 T + 77`` at ``LEVELS = 3`` and
  ``5 T + 58`` at ``LEVELS = 2``. At ``LEVELS = 2``, ``W = 64`` gives 698
  cycles and ``W = 1280`` (``L = T = 1344``) 6,778 cycles.

Both are within the required ``20 L + 40`` for every line period.

A source that leaves at least 64 idle cycles between rows is never stalled in
active lines. The flush, from a frame's last beat to ``s_axis_tready`` high,
takes up to ``D T + h + 8`` cycles (``D T + h + 4`` when ``L > T``), so a
vertical blanking of ``D + 1`` rows of ``T`` cycles is never stalled at the next
start of frame.

Memory map
----------

Each store is a circular buffer of row slots. The slot of a row is its index
modulo the slot count, and only whole words are written. Macros that are always
accessed together share one port controller and one address, each taking its
64-bit share of the word. Slots are sized for ``W = 1280``.

======================  ====================  ================  =====  =========  ==================
Macros                  Store                 Pixel             Word   Per row    Slots (3 / 2)
======================  ====================  ================  =====  =========  ==================
M0, M1                  level-0 window        ``Y``, ``N``      6      214        5 / 5
M2                      ``w0`` rows           8 b               8      160        5 / 5
M3, M4                  ``B0`` delay          12 b              10     128        11 / 3
M3, M4                  ``R1`` rows           14 b              9      72         4 / 4
M3, M4                  ``G2Y``, ``G2N``      12 b + 12 b       5      64         4 / none
M5, M6, M7              ``Y``, ``C`` delay    10 b + 8 b        10     128        15 / 7
M8, M9                  ``G1Y``, ``G1N``      12 b + 12 b       5      128        5 / 4
M8, M9                  ``Wg1`` rows          10 b              12     54         5 / none
M8, M9                  ``R2`` rows           12 b              10     32         4 / none
M8, M9                  ``B1`` delay          13 b              9      72         2 / none
======================  ====================  ================  =====  =========  ==================

The words used in each macro are 1,070 (M0, M1), 800 (M2), 1,952 (M3, M4),
1,920 (M5 to M7) and 1,182 (M8, M9) at ``LEVELS = 3``, and 1,070, 800, 672, 896
and 512 at ``LEVELS = 2``, of 2,048. Every macro holds a share at both values.

Each port controller grants one request a tick, writers first and then readers
in a fixed order. A writer holds one full word while the next fills. A reader
keeps up to three words (two for level 1 and level 2) fetched ahead of its
consumer, and a returned word is steered to it by the read tag. The testbench
stops on a reader that runs dry or on a read that returns to an unknown tag.

The table gives the busy share of each macro, the accesses in the busiest tick
row over ``T = 1344`` ticks at ``W = 1280``.

==============  =========================  ===============  ===============
Macros          Busiest tick row           ``LEVELS = 3``   ``LEVELS = 2``
==============  =========================  ===============  ===============
M0, M1          every row                  79.6 %           79.6 %
M2              odd rows                   71.4 %           71.4 %
M3, M4          ``y`` a multiple of 2      44.0 %           35.1 %
M5, M6, M7      every row                  19.0 %           19.0 %
M8, M9          ``y = 4m + 2``             66.5 %           38.1 %
==============  =========================  ===============  ===============

Memory contents are never reset. A reader fetches only rows that were written
in the current frame, and the mirrored taps at the right edge never select the
unused lanes of a row's last word.

Clocking
--------

``core_clk`` runs at 85 MHz (11.764 ns). ``cfg_clk`` is made by the SoC's clock
controller by dividing the same source by two, and its rising edges coincide
with every second rising edge of ``core_clk``. The constraints declare it at
23.528 ns with aligned edges, so every path between the two clocks is timed as
synchronous, and no synchronizer stands between them.

The two clocks reach the block on separate branches of the SoC's tree. The skew
between the ``core_clk`` and ``cfg_clk`` ports must stay within 150 ps, and the
constraints add that amount to the setup and hold uncertainty of every path
between the two clocks, in every mode.

Values cross between the clocks in three ways:

* The register file's outputs (the shadowed fields and ``COMMIT``) are read
  by the core. They change only on ``cfg_clk`` edges, and the core samples
  them only on the edge after the one that accepts a start-of-frame beat.
* Core events (frame done, frame error, line error, shadow load) cross as pulses exactly
  two ``core_clk`` cycles long. A one-cycle pulse can fall between two
  ``cfg_clk`` edges, and a two-cycle pulse holds exactly one of them.
* Every flop whose output crosses to the other clock is reset synchronously on
  its own clock, so a reset of one domain never changes a value inside the
  other domain's setup and hold window.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer on its own clock, behind the wrapper ``ife_reset_sync``.
``test_mode`` bypasses the synchronizers so that scan controls the resets. The
effect of each reset alone, its minimum length of four cycles of its own clock,
and the outcome of a reset during a transfer are given in the interface
description. While ``core_rst_n`` is in effect, no video beat is accepted and
no output beat is offered. While ``cfg_rst_n`` is in effect, no register
transfer is accepted, and the engine finishes its frame with its shadow copies.

Modes
-----

======  ==============================================  ==================================
Mode    Settings                                        Clocks
======  ==============================================  ==================================
func    ``scan_en`` = 0, ``test_mode`` = 0              ``core_clk`` 11.764 ns, ``cfg_clk`` 23.528 ns
shift   ``scan_en`` = 1, ``test_mode`` = 1              one 50 ns test clock on both ports
======  ==============================================  ==================================

In shift mode eight scan chains, stitched by placement and balanced to within
one flop, run from ``scan_in[7:0]`` to ``scan_out[7:0]``. A chain crosses
between the two clock trees at most once, through a lockup latch. Clock gates
are ``sg13g2_slgcp_1`` behind the wrapper ``ife_clock_gate``, with their test
enable on ``scan_en``. While ``test_mode`` is 1, every SRAM's memory enable is
held off, so shift never writes a macro.

Gated groups are each pyramid level's datapath, the weight unit, the chroma
stage, the pack and capture registers of the line stores, and the register
file's write groups.

Floorplan
---------

The data flows from west to east, and the floorplan follows it. Two rows of
five macros lie flush with the north and south core edges, with their pin edges
facing a central band in which all logic is placed:

.. code-block:: none

                       north: no pins
     +--------+--------+--------+--------+--------+
     | M0 y0  | M2 w0  | M3 b0a | M5 d0  | M6 d1  |   R0, pins face south
     +--------+--------+--------+--------+--------+
   W   input, level-0 windows,   coarse level,      E
   video in  weights, blend      reconstruction,    video out
                                 chroma, output
     +--------+--------+    +--------+--------+--------+
     | M1 n0  | M8 l1y |    | M9 l1n | M4 b0b | M7 d2  |   MX, pins face north
     +--------+--------+----+--------+--------+--------+
           south: registers, clocks, resets, irq and scan in an 80 um channel

Neighbouring macros stand about 10 um apart. The gaps, the strips at the row
ends, the channel and one halo into the band are blocked for placement. Video
input pins lie on the west edge, video output pins on the east edge, and every
other pin in the south channel, whose mouth holds the register file.

Utilization is the standard-cell area plus the macro area, over the core area,
as the placement figures count it. The outline is fixed at RTL freeze from
the routed cell area at 56% and 1.5:1.

==========  ===================  ===================  ==========
Outline     Width                Height               Area
==========  ===================  ===================  ==========
Core        4,216.80 um          2,808.54 um          11.84 mm2
Die         4,226.40 um          2,816.10 um          11.90 mm2
==========  ===================  ===================  ==========

The routed design of the frozen RTL had 1.716 mm2 of standard cells and
4.916 mm2 of macros, and the band between the macro rows is 1,555 um high. The
physical flow guide derives every size, pin place and strap.

Signals use Metal1 to Metal5, and over the macros only Metal5 is free. The grid
is Metal1 rails, Metal5 straps across each macro's Metal4 supply pins, and
TopMetal1 straps over the whole core, which are the block's supply pins. The
band has no Metal5 straps, so that signals cross it on Metal2 to Metal4. TopMetal2 is left to the SoC.

``core_clk`` enters in the south channel and its tree is rooted in the middle
of the band. The SRAM clock pins hang on their own branch, split close to the
macros, which reaches them about 1.0 ns before the registers at the slow
corner. The advance pays the read path (about 9.5 ns of clock-to-output with
the derate) and meets the macros' address and data hold (about 1.0 ns at the
slow corner) without delay chains, while their setup keeps about 9 ns. The
pack registers sit at the pins so that the data edges stay sharp.
