HOG features
============

``trk_hog`` takes the pixel stream of a frame and turns it into histogram of
oriented gradient (HOG) features. The search window becomes 32 x 32 cells of
``C`` windowed 16-bit features, written to the F banks. Each of the 33 scale
patches becomes 4 x 4 cells of ``C`` unwindowed values, sent to ``trk_scale``.
A cell is 4 x 4 pixels. The reference model is ``trk_model.hog``, and every
rule below is taken from it.

Ports
-----

Besides ``clk``, ``rst`` and the engine handshake (``start``, ``abort``,
``busy``, ``done``):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``pix_tdata``, ``pix_tvalid``, ``pix_tuser``, ``pix_tlast``
     - in
     - 64, 1, 1, 1
     - Pixel stream, straight into registers
   * - ``pix_ready``
     - out
     - 1
     - Registered ready, gated with the reset in the top
   * - ``f_ce``, ``f_we``, ``f_addr``, ``f_wdata``
     - out
     - C, 1, 8, C x 128
     - F bank write bundle, one word per bank per write
   * - ``feat_or``
     - out
     - C x 16
     - OR of every window feature of each channel in this frame
   * - ``window_done``
     - out
     - 1
     - Pulse in the cycle after the last F write
   * - ``cell_valid``, ``cell_data``, ``cell_last``
     - out
     - 1, 16, 1
     - Patch cell values, one per cycle at most, no back-pressure
   * - ``stream_error``
     - out
     - 1
     - Pulse on the first framing error

Gradients and orientation
-------------------------

Every pixel gets central differences with the coordinates clamped to the
window or patch::

   gx = I(y, x+1) - I(y, x-1)
   gy = I(y+1, x) - I(y-1, x)

so ``gx`` and ``gy`` lie in -255..255. The magnitude is ``|gx| + |gy|``
(0..510).

The orientation is unsigned, 0 to 180 degrees in eight bins of 22.5 degrees,
and is found with comparisons only. We first fold the gradient into the upper
half-plane: if ``gy < 0``, or ``gy = 0`` and ``gx < 0``, both are negated.
Then:

* if ``gx > 0``, ``n = |gy|``, ``d = |gx|`` and the base bin is 0
* otherwise ``n = |gx|``, ``d = |gy|`` and the base bin is 4

and the bin is the base plus the number of true comparisons among
``12 n >= 5 d``, ``n >= d`` and ``5 n >= 12 d``. The ratios 5/12 and 12/5
put the outer edges at 22.62 and 67.38 degrees instead of 22.5 and 67.5,
which is close enough for HOG and needs only shift-and-add constants.
Swapping ``n`` and ``d`` on the left half keeps every tie in the upper bin,
so the bins stay half-open on both sides.

.. list-table:: Examples
   :header-rows: 1

   * - gx, gy
     - Angle
     - Bin
   * - 12, 5
     - 22.6
     - 1
   * - -3, 3
     - 135
     - 6
   * - 0, 7
     - 90
     - 4
   * - -5, 0
     - 0 (folded)
     - 0

A pixel with ``gx = gy = 0`` lands in bin 7 with magnitude 0, so it adds
nothing.

Channels
--------

A cell's channel value is the sum, over its 16 pixels, of the magnitudes of
the pixels whose bin belongs to that channel. The mapping is fixed per ``C``:

.. list-table::
   :header-rows: 1

   * - C
     - Channels in order
   * - 6
     - bins {0, 7}, 1, 2, {3, 4}, 5, 6
   * - 7
     - bins {0, 7}, 1, 2, 3, 4, 5, 6
   * - 8
     - bins 0 to 7
   * - 9
     - bins 0 to 7, then the total magnitude of the cell
   * - 10
     - bins 0 to 7, the total magnitude, then the sum of the cell's 16 pixels

Merged bins are neighbours around 0 and 90 degrees. Every channel value is at
most 16 x 510 = 8,160, so 13 bits hold it (the pixel sum is at most 4,080).

Window
------

The window is separable, ``w(y) w(x)``, from one 32-entry ROM with
``W(n) = round(65535 sin^2(pi (n + 0.5) / 32))``. It is symmetric, never zero
(``W(0) = 158``) and peaks at ``W(15) = W(16) = 65,377``. For cell ``(y, x)``
we first form the 2-D weight and then apply it to each channel value ``v``::

   weight  = (W(y) W(x) + 2^15) >> 16          (16 bits, at most 65,218)
   feature = (v weight + 2^12) >> 13           (16 bits)

Both roundings are half up. The largest feature is
``(8160 x 65218 + 4096) >> 13 = 64,963``, so the scaling (a gain of about 8)
uses the 16-bit range without overflow. For example, ``v = 1,000`` at cell
(15, 16) has weight 65,218 and gives feature 7,961.

A feature is written as the real part of lane ``x mod 4`` of word
``y * 8 + x / 4`` in F[c], imaginary part 0, all channels in the same cycle.
Words are written in address order 0 to 255, one every second cycle while a
cell row finishes. ``feat_or`` is cleared at ``start`` and is final when
``window_done`` pulses.

Patches
-------

Patches use the same gradients (clamped at the patch border), bins and
channels, without the window. A patch gives 16 cells x ``C`` values, sent in
row-major cell order with each cell's values in channel order. ``cell_last``
marks the last value of each patch, and values are zero-extended to 16 bits.

Operation
---------

Each beat carries eight pixels, and the datapath takes one beat a cycle. Two
line buffers of 16 beats each, in flops, hold the previous two rows, so the
gradients of row ``y`` are formed while row ``y + 1`` arrives. In patch mode
only the first two beats of each line buffer are used. After the last beat of
the window or a patch, the last row is run again from the line buffers with
``down`` clamped (16 flush beats for the window, 2 for a patch).

The cell sums live in a ring of 16 entries, one per beat position of a row,
each holding the two cells of a beat for all channels. The ring advances once
per processed beat, so the entry of beat ``j`` is back at the head when the
next row reaches beat ``j``. The first row of a cell row restarts the sums and
the fourth row hands the finished pair on. Window pairs are weighted two cells
a cycle and packed into F words. Patch pairs go into a two-pair queue that
sends one value a cycle.

From the input pins to the F write there are 14 register stages. With the
window sent at full rate, ``window_done`` comes 2,078 cycles after the first
window beat.

Pixel stream
------------

During the window ``pix_ready`` stays high, so a sender that keeps
``pix_tvalid`` high sees no bubble. Because ``pix_ready`` is a register, it
falls one beat early: it is cleared as soon as the beats taken plus a beat
that may be taken in the current cycle reach 2,048.

During the patches ``pix_ready`` is a one-cycle pulse, and after a taken beat
it stays low until ``ceil(C/2)`` cycles have passed. A beat that completes a
cell pair (rows 4, 8 and 12 of a patch, and the flush beats) also waits for a
free slot in the patch queue. Each patch therefore takes a little more than
``32 ceil(C/2)`` cycles. The bench measures 5,983, 7,014 and 8,045 cycles
from the first window beat to ``done`` at C = 6, 8 and 10 with no gaps.

The framing rules are those of the interface specification. The first window
beat must have ``pix_tuser`` = 1, no other beat may, and ``pix_tlast`` must
be 1 exactly on window beat 2,047 and on beat 31 of each patch. The check is
made in the cycle after the beat is registered. A bad beat is dropped,
``stream_error`` pulses in the next cycle, ``pix_ready`` is 0 from that cycle
on (at most one more beat can be taken, and it is ignored), every valid in the
pipeline is cleared and the engine is idle.

Handshake
---------

``busy`` rises in the cycle after ``start`` and falls with ``done`` or
``stream_error``. ``done`` pulses in the cycle after the last value of patch
32 leaves, not when its last beat is taken, so the gated clock keeps running
until every cell value is out. ``abort`` clears the control state at once and
drops ``f_ce``.
