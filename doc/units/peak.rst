Peak search (trk_peak)
======================

``trk_peak`` finds the largest sample of the real response map and refines
its position to 1/16 cell with a parabola through the neighbours on each
axis. It listens to the response stream of ``trk_fft`` twice: the INV stream
gives the whole map, and the ROWS3 stream repeats the three rows around the
peak so that we can pick up the neighbours without storing the map.

Operation
---------

After ``start`` we take the INV stream, rows *y* = 0 to 31, each row in the
order ``x = bitrev5(k)``, *k* = 0 to 31, at up to one sample per cycle with
no back-pressure. We keep the running maximum (``resp_data`` is signed). A
later sample replaces it only if it is strictly larger, so ties go to the
first sample in emission order. We count the samples, and two cycles after
the 1,024th one we pulse ``scan_done`` with ``peak_row`` = *py*.

The ROWS3 stream then brings rows *py* - 1, *py* and *py* + 1 (mod 32). We
recognize the four neighbours by ``resp_y`` and ``resp_x``, so their order
within the stream does not matter:

.. list-table::
   :header-rows: 1

   * - Name
     - Sample
   * - *a* (x axis)
     - r(*py*, *px* - 1 mod 32)
   * - *b* (x axis)
     - r(*py*, *px* + 1 mod 32)
   * - *a* (y axis)
     - r(*py* - 1 mod 32, *px*)
   * - *b* (y axis)
     - r(*py* + 1 mod 32, *px*)
   * - *c*
     - r(*py*, *px*), the maximum kept from the INV stream

The centre comes from the INV stream. ROWS3 recomputes the same values, so
taking it again would change nothing. After the 96th ROWS3 sample we compute
both fractions and pulse ``done`` 14 cycles after that sample arrived, with
``dx``, ``dy``, ``peak`` and ``peak_exp`` valid from then on. ``peak`` is *c*
and ``peak_exp`` is the ``resp_exp`` of the peak sample.

Subpixel fraction
-----------------

For each axis the parabola through (-1, *a*), (0, *c*) and (1, *b*) has its
vertex at ``(b - a) / (2 (2c - a - b))``. We use

* ``num = b - a`` (17 bits signed) and ``den = 2 (2c - a - b)`` (20 bits
  signed),
* ``f = 0`` when ``den <= 0``,
* otherwise ``q = floor((32 |num| + den) / (2 den))``, ``q = min(q, 8)`` and
  ``f = -q`` when ``num < 0``, else ``f = q``.

This is ``16 num / den`` rounded half away from zero, in 1/16 cell. Because
*c* is the maximum of the map, ``|b - a| <= den / 2`` and ``|f| <= 8`` holds
without the clamp. The clamp only matters if the ROWS3 values ever differ
from the INV values. The dividend is at most 2,359,260 and the divisor at
most 524,280, which fits the 23-bit restoring divider. It takes two cycles
per quotient bit: the first bit decides the clamp at 8, then three bits give
*q*.

Note that the sign gives the direction of the vertex. With ``num = a - b``
the fraction would point away from the larger neighbour.

As an example, take *a* = 600, *c* = 1,000 and *b* = 900 on the x axis. Then
``num = 300``, ``den = 1,000`` and ``q = floor(10,600 / 2,000) = 5``, so
``f = 5`` (the exact vertex is 0.3 cell, 4.8/16).

Position
--------

The integer position wraps so that shifts to the left and up are negative:
``px' = px`` for *px* < 16, else ``px - 32``, and the same for *py*. Then

``dx = 16 px' + fx`` and ``dy = 16 py' + fy``,

both signed 12-bit. The range is -264 to 248, so nothing overflows. A flat
map (all samples equal) gives *px* = *py* = 0, ``den = 0`` on both axes and
``dx = dy = 0``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``start``, ``abort``
     - in
     - 1
     - Engine handshake. ``abort`` returns to idle at once.
   * - ``busy``, ``done``
     - out
     - 1
     - ``busy`` from the cycle after ``start`` up to the ``done`` pulse
   * - ``resp_valid``, ``resp_data``, ``resp_y``, ``resp_x``, ``resp_exp``
     - in
     - 1, 16, 5, 5, 8
     - Response stream, registered on entry
   * - ``scan_done``, ``peak_row``
     - out
     - 1, 5
     - End of the INV scan and the peak row, for the ROWS3 command
   * - ``dx``, ``dy``
     - out
     - 12, 12
     - Peak position in 1/16 cell, signed
   * - ``peak``, ``peak_exp``
     - out
     - 16, 8
     - Peak value and its exponent
