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
     - F bank write bundle, one word for each bank whose ``ce`` is set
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
``y * 8 + x / 4`` in F[c], imaginary part 0. The channels are written in
groups of ``G = ceil(C / 4)`` (2 at C = 6 and 8, 3 at C = 10). A write sets
``ce`` for one group only, so the eight words of a cell row are written
``ceil(C / G)`` times, once per group, and every word of every bank is written
exactly once per frame. ``feat_or`` is cleared at ``start`` and is final when
``window_done`` pulses.

Patches
-------

Patches use the same gradients (clamped at the patch border), bins and
channels, without the window. A patch gives 16 cells x ``C`` values, sent in
row-major cell order with each cell's values in channel order. ``cell_last``
marks the last value of each patch, and values are zero-extended to 16 bits.

Operation
---------

Each beat carries eight pixels. Every storage ring in the unit turns over
once a cycle and has no hold path, because a flop with an enable costs about
three and a half cells here against one for a plain flop. A ring entry
therefore comes back to the head every 16 cycles in the window and every
``P = 2 ceil(C/2)`` cycles in a patch, and each beat position of a row owns
one slot of that turn. A beat is only processed in the cycle its slot is at
the head.

.. list-table:: Storage at C channels
   :header-rows: 1

   * - Ring
     - Entries
     - Bits per entry
     - Contents
   * - Line buffers
     - 2 x 16
     - 64
     - The two rows above the incoming row
   * - Accumulation ring
     - 16
     - 2 x C x 13
     - Running sums of the two cells of each beat position
   * - Hold ring
     - 16
     - 2 x C x 13
     - Finished cell row, kept while the next one is summed

When a beat of row ``y + 1`` reaches its slot, the line buffer heads hold
beat ``j`` of rows ``y`` and ``y - 1``. We form the gradients of row ``y``
from them, write the new beat into the near ring and move the old near entry
into the far ring. The left and right neighbours come from the adjacent slots
of the same rings. After the last window beat the last row is run once more
with ``down`` clamped (16 flush beats), and likewise after each patch (2
flush beats).

Magnitudes and bins are added per cell over the four pixels of a beat half and
accumulated into the accumulation ring, starting from zero on the first row
of a cell row. On the last row the finished pair is written into the hold
ring instead. The first row of the next cell row then restarts the
accumulation ring, while the hold ring keeps the finished row for another 64
cycles.

Window features are made from the hold ring in ``ceil(C / G)`` turns. In each
turn every pair passes the head once, and ``2 G`` shared multipliers window
``G`` channels of both of its cells. Two further multipliers form the 16-bit
weights of the two cells, two cycles ahead of the pair. The even pair of a
word fills lanes 0 and 1 and the odd pair lanes 2 and 3, so a word is written
every second cycle of a turn. At C = 8 this takes 4 turns of 16 cycles, which
is exactly the time the next cell row takes at full rate. At C = 10 it also
takes 4 turns (groups of 3), and at C = 6 it takes 3.

In a patch the rings use their last ``P`` entries. Beat 0 of a patch row owns
slot 0 and beat 1 owns slot ``ceil(C/2)``. When the second pair of a patch cell
row is finished, the first pair is loaded from a fixed hold ring tap into a
shift register that sends one value a cycle. The second pair is loaded from a
second fixed tap ``2 C`` cycles later. A patch cell row takes ``4 P`` cycles
and sends ``4 C`` values, so the output keeps up without a queue.

With the window sent at full rate, ``window_done`` comes 2,122 cycles after
the first window beat at C = 6 and 2,138 cycles at C = 8 and 10. The patches start after
``window_done``, because the final turns of the hold ring still use window
timing. The bench measures 5,524, 6,671 and 7,802 cycles from the first
window beat to ``done`` at C = 6, 8 and 10 with no gaps.

Pixel stream
------------

Because ``pix_ready`` is a register, a beat is asked for one cycle ahead, and
only if it would arrive exactly in its slot. During the window ``pix_ready``
stays high, so a sender that keeps ``pix_tvalid`` high sees no bubble. It is
cleared as soon as the beats taken plus a beat that may be taken in the
current cycle reach 2,048.

A gap in the window costs a whole turn. If no beat comes in a slot, the next
beat has to wait 16 cycles for its slot to come round. The one beat that may
still be taken in the cycle after the gap waits in a single pending register,
and ``pix_ready`` is low until the cycle before its slot.

During the patches ``pix_ready`` is a one-cycle pulse two cycles before the
slot of the next beat, which gives exactly one beat every ``ceil(C/2)``
cycles while the sender keeps up. A missed pulse is repeated ``P`` cycles
later.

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
