Scale filter (trk_scale)
========================

``trk_scale`` estimates the change of target size with a one-dimensional
DSST filter over 33 scales. It takes the patch cells from ``trk_hog`` while
the window is still being transformed, projects each patch to 28 numbers,
transforms those along the scale axis, and then either trains the model
(init frame) or finds the best scale and trains. The model is the numerator
As (28 x 17 complex bins) and the denominator Bs (17 bins), each with one
block exponent held in ``trk_scale``. The bit-exact definition is the
reference model ``trk_model.scale``, and this section explains it.

All exponents below are in the absolute units of the Microarchitecture
section Conventions. ``sr(v, n)`` is a shift right by n with round half up,
``(v + 2^(n-1)) >> n``, and a left shift for negative n. A floor shift is
written ``>>``. ``bitlen(m)`` is the number of bits of a non-negative m
(0 for 0), and ``mag(v)`` is v for v >= 0 and ``-v - 1`` otherwise, so that
``bitlen(mag(v)) + 1`` is the signed width of v.

Projection and window
---------------------

Value index i of a patch (0 to 16C - 1) belongs to cell ``i / C`` and
channel ``i mod C``. Dimension d (0 to 27) is split as ``d = 7 b + a`` and
uses the sign

``s(d, i) = (-1)^(popcount(U[a] & cell) + popcount(V[b] & channel))``

with ``U = (0, 2, 8, 10, 3, 12, 15)`` and ``V = (0, 1, 2, 4)``. The cell
masks are Walsh patterns over the 4 x 4 cells (cell = 4 y + x): halves,
quadrants and checkers. The channel masks contrast orientation groups. Rows
with different U are orthogonal for every C, and at C = 8 all 28 rows are.
We did not use ``(d + 1) & i`` because d + 1 < 32 only reaches the low five
bits of i, which at C = 8 would add up the four cell rows.

Each patch gives 28 sums ``h[d]`` of up to 160 unsigned 16-bit values, so
``|h| < 2^24``, so 25 bits are enough for every sum. At the end of the patch
the patch shift is found:

``p_s = max(0, bitlen(OR over d of mag(h[d])) - 15)``

so every ``h >> p_s`` fits 16 bits signed. The stored feature is

``x[s][d] = sr((h[d] >> p_s) * W[s], 15)``, exponent ``p_s``

where ``W[s] = round(32767 * 0.5 * (1 - cos(2 pi (s + 1) / 34)))`` is the
33-point Hann window (279 at both ends, 32767 at s = 16). Since
``|h >> p_s| <= 32768`` and ``W <= 32767``, ``|x| <= 32767``. The 33 shifts
p_s (0 to 9) are kept in a small register file next to the buffer.

Because the sign is a product of a cell part and a channel part, we do not
keep 28 adders busy on every value. Four channel sums
``g[b] = sum over channels of (-1)^popcount(V[b] & channel) * value`` are
accumulated for each cell (21 bits, since ``|g| <= 10 * 65535``), and at the
end of the cell they are added into the patch sums as
``h[7 b + a] += (-1)^popcount(U[a] & cell) * g[b]``. The 28 patch sums
circulate in five rings of registers (d = 0 to 23 in four rings of six,
d = 24 to 27 in a ring of four) with one adder per ring. The rings turn every
cycle and the add is enabled for the first six (or four) cycles after a cell
ends, so every sum passes its adder exactly once per cell. A cell takes at
least C >= 6 cycles, so the cell windows never overlap. The first cell of a
patch writes instead of adding.

The window of the last cell also copies every final sum into a shadow ring of
the same shape and ORs its magnitude into the patch magnitude. The next patch
can then start in the main rings while the shadow drains one dimension a
cycle through the shift and the window multiply. The drain starts when both
ring counters are at zero (at most 11 cycles of wait), so drain step n finds
dimension n at the end of its shadow ring. The shadow holds its values for at
least 96 cycles (one patch at C = 6), and the drain ends about 50 cycles after
the last value of the patch.

Forward DFT
-----------

The features are first brought to one exponent ``E = max p_s``:
``xa[s][d] = sr(x[s][d], E - p_s)``. A prepass over the buffer (231 reads,
four lanes at a time) finds

``L = max over d of (sum over s of |xa[s][d]|)``, ``t = bitlen(L)``.

Then, for k = 0..16 (outer), d = 0..27 and s = 0..32 (inner), one MAC per
cycle with the table ``c[m], s[m]`` (cos and sin of 2 pi m / 33 in Q15,
taken as entries 16 m of the phase table below) and ``m = k s mod 33``:

``Xr = sr(sum xa * c[m], t)``, ``Xi = sr(-sum xa * s[m], t)``

The sums stay below ``33 * 2^30`` (38-bit accumulators), and because
``|sum| <= L * 32767 < 2^t * 32767`` the rounded result is within +-32767.
The exponent of X is ``e_X = E - 15 + t``. X[d][k] is written to bin
``n = 17 d + k`` of the scale numerator bank by read-modify-write of its
word, because the k-outer order does not fill a word at a time.

While each bin completes, the old ``As[d][k]`` is read and one small
multiplier accumulates, over d,

``Y[k] = sum conj(As) X`` (38 bits, below 28 * 2^31) and
``P[k] = sum (Xr^2 + Xi^2)`` (below 2^36).

The DFT takes 17 x 28 x 33 = 15,708 cycles.

Detection
---------

Detection is skipped for init frames. For each k, as soon as its last d is
done and in the background of the DFT:

1. ``q_k = bitlen(mag(Yr) OR mag(Yi)) - 15`` and ``Ym = Y >> q_k``
   (floor, a left shift when negative), so both parts fit 16 bits.
2. The denominator and regularizer are aligned to
   ``e_max = max(e_B, e_lambda)`` and added:
   ``D = sr(Bs[k], e_max - e_B) + sr(lambda_m, e_max - e_lambda)``, raised to
   at least 1. With ``r = bitlen(D) - 1`` (0 to 16) the mantissa
   ``D_m = D << (15 - r)`` (or ``D >> 1`` for r = 16) has bit 15 set.
3. ``R = reciprocal(D_m)`` from ``trk_recip`` port B, close to 2^31 / D_m.
4. ``Yn = sr(Ym * R, 16)`` for both parts. Since ``|Ym| <= 2^15`` and
   ``R <= 2^16``, Yn fits 16 bits. Its relative exponent is
   ``f_k = q_k + 15 - r`` (-16 to 36).

The records are aligned to ``F = max f_k`` with ``sr(Yn, F - f_k)`` and the
inverse real DFT is

``y[s] = sr(Re(Y_0) + 2 * sum over k = 1..16 of (Yr[k] c[ks] - Yi[k] s[ks]), 15)``

with the sum below ``33 * 2^31``, so ``|y| < 2^22``. The peak s* is the
first strict maximum in s order. The step f is 0 when s* is 0 or 32 or when
``den = 2 y[s*] - y[s*-1] - y[s*+1]`` is not positive, and otherwise

``f = floor((16 (y[s*+1] - y[s*-1]) + 17 den) / (2 den)) - 8``

which is ``8 (y[s*+1] - y[s*-1]) / den`` rounded half up. Because y[s*] is a
maximum, ``|y[s*+1] - y[s*-1]| <= den`` and f stays within +-8 (the clamp to
[-8, 8] never acts). The numerator equals ``32 (y[s*] - y[s*-1]) + den``,
which is below 33 den, and the quotient comes from a 5-step restoring
division by 2 den with two cycles a step: the low 16 bits and their borrow
in the first, the upper bits with that borrow, registered, in the second. A
half flag selects the cycle and is cleared when a division starts, so a
division that an abort stops after a low half leaves nothing for the next
one. The output is ``scale = 16 (s* - 16) + f`` with
``detect_done``. For example, y[15..17] = (100, 120, 110) gives den = 30 and
``floor((160 + 510) / 60) - 8 = 3``, so scale = 3 (about 0.19 step up).

Update
------

The update uses ``rate = eta`` (SCALE_ETA, Q16) and ``keep = 65536 - rate``.
An init frame uses ``rate = 65536`` and replaces every old-model term by 0
through a select, so the old memories are never read.

The label is precomputed for the 17 bins into spare words of the
scale-feature buffer:

``Q[k] = sr(conj(G[k]) * (cos, sin)(2 pi k scale / 528), 15)``,
``H[k] = sr(rate * Q[k], h)``, ``h = max(bitlen(rate) - 1, 0)``

G is the DFT over the 33 scales of a Gaussian of sigma = sqrt(33) / 4
centred at s = 16, in Q12 (|G| < 14,746). Dividing by 2^h instead of 2^16
keeps about 15 bits in H for small rates. The exponent of H is ``h - 28``.
The phase table holds ``round(32767 cos(2 pi m / 528))`` for m = 0..132,
and the other quadrants follow by symmetry.

Both models are computed twice at full width. The first pass only ORs the
magnitudes to find the new exponent and the second pass writes, which makes
the exponent rule exact and leaves no headroom to decay.

Numerator, per bin, with ``e_old = e_A - 16`` and ``e_new = h - 28 + e_X``:

``N = sr(keep * As, c - e_old) + sr(H * X, c - e_new)``,
``c = max(e_old, e_new)`` (``c = e_new`` for init)

Each term is below 2^31 in magnitude, so N fits 34 bits. With
``b = bitlen(OR of mag(Nr), mag(Ni) over all bins)``, the shift is
``z = b - 15`` (0 if b = 0), raised to at least ``-128 - c``. Then
``As' = sat16(floor((N + d) / 2^z))`` for each part, with the dither d
described below, and ``e_A' = c + z``. The saturation only catches the one
value that rounds up to 2^15.

Denominator, per k, with ``P[k]`` stored as ``P_m = P >> P_e``,
``P_e = max(0, bitlen(P) - 16)``, ``e_P[k] = 2 e_X + P_e - 16`` and
``e_old = e_B - 16``:

``S = sr(keep * Bs, c - e_old) + sr(rate * P_m, c - e_P[k])``,
``c = max(e_old, max_k e_P[k])``

With ``b = bitlen(max S)``, ``z = b - 16`` (0 if b = 0, at least
``-128 - c``), ``Bs' = min(floor((S + d) / 2^z), 65535)`` and
``e_B' = c + z``.

The final roundings add a dither rather than a half. In steady state z is
16, because ``keep * As`` carries 16 bits below As, so with a fixed half the
blend's step would be 0 whenever eta times the difference is below half an
LSB. At SCALE_ETA 0x028F that is any difference below 50 LSB, and the weak
bins would stop following the data. With r uniform over 0 to 65535 the
expected result equals ``N / 2^z`` for ``z <= 16`` (and is within 2^-16 LSB
of it for larger z), so the model follows the floating-point recursion on
average at any eta. For a 16-bit dither value r

``d = floor(r * 2^z / 2^16)``

which is ``r >> (16 - z)`` for ``0 < z <= 16`` and ``r << (z - 16)`` for
``z > 16``. For ``z <= 0`` the shift is an exact left shift and takes no
dither.

The values of r come from two 32-bit xorshift generators,
``x ^= x << 13``, ``x ^= x >> 17``, ``x ^= x << 5``. An init frame seeds
the numerator generator with 0x6C078965 and the denominator generator with
0x5851F42D when its update starts (state PREPARE), so an init frame that is
abandoned before its update, by a malformed stream or a fabric reset, leaves
both states as they were. Both step in every frame, init frames included,
and keep their state from one frame to the next. The numerator generator
steps once for every value of the writing pass, in the order in which the
words and their lanes are written, which is bin order ``n = 17 d + k``.
After the step its low 16 bits are r for the real part and its high 16 bits
r for the imaginary part. The denominator generator steps once for every k
of the writing pass, in k order, and its low 16 bits are r. ``ScaleModel``
in the reference model keeps both states next to the exponents.

The hardware shifts ``N * 2^16`` (or ``S * 2^16``) right by z and adds r to
the 16 bits below the point. The carry of that add is the rounding increment,
which gives the result above for every z.

The exponents are only replaced at the end of the update. The -128 floor
keeps e_A and e_B in 8 bits when the input stays dark for thousands of
frames. The upper end is bounded by the data (``|X| < 2^30`` units, so
``e_A < 20`` and ``e_B < 52``). Alignment shifts above 40 give 0 and are
clamped in hardware.

Multipliers
-----------

Six multipliers serve the whole frame, because the phases that need them
never overlap. The denominator starts only when the label is written, which
costs about 30 cycles. Every phase loads its operands into registers in front
of the multipliers, and each multiplier has four register stages.

.. list-table::
   :header-rows: 1

   * - Multiplier
     - DFT
     - Inverse DFT
     - Label
     - Denominator
     - Numerator
   * - ``mult_cos``
     - xa c[m]
     - Yr c
     - Gr cos
     - idle
     - Hr Xi
   * - ``mult_sin``
     - xa s[m]
     - Yi s
     - Gi sin
     - idle
     - Hi Xr
   * - ``mult_detect``
     - conj(As) X, P
     - idle
     - Gr sin
     - idle
     - Hr Xr
   * - ``mult_divide``
     - Ym R
     - idle
     - Gi cos
     - idle
     - Hi Xi
   * - ``mult_old_denominator``
     - idle
     - idle
     - rate Qr
     - keep Bs
     - keep Asr
   * - ``mult_energy``
     - idle
     - idle
     - rate Qi
     - rate P_m
     - keep Asi

Memory use
----------

The layouts of the Microarchitecture section, scale memories, are followed.
The remaining words hold frame scratch data that is never part of the model.

.. list-table::
   :header-rows: 1

   * - Bank
     - Words
     - Contents
   * - scale numerator
     - 243 + k / 2
     - Record of bin k in bits ``64 (k mod 2) + 63 : 64 (k mod 2)``:
       [15:0] Yn real, [31:16] Yn imaginary, [39:32] f_k, [55:40] P_m,
       [61:56] P_e
   * - scale feature
     - 231 + k
     - H[k]: [15:0] real, [31:16] imaginary

Word 242 holds Bs[16] in lane 0 and zeros in lanes 1 to 7.

Pipelining
----------

The unit is synthesized with ripple-carry adders, so we keep every stage to
one adder of at most about 25 bits, or a wider one split in halves with the
carry registered in between.

.. list-table::
   :header-rows: 1

   * - Structure
     - Used for
     - Stages
   * - Multiplier
     - All six, and the window multiply of the projection
     - Products with five 3-bit slices of B and its remaining top bits,
       then three pair sums, then the low four slices, then the final sum
   * - Split accumulator
     - DFT sums, Y, P and the inverse DFT sum
     - 19-bit halves, the upper half one cycle behind, so the sum is complete
       two cycles after the last addend
   * - Two-stage adder
     - Inverse DFT term, label rotation, new numerator terms, numerator and
       denominator sums, subpixel numerator
     - Low half and its carry, then the high half
   * - Phase table
     - Label
     - Quadrant and offsets, then the table, then the sign
   * - Shifter with a signed amount
     - Final numerator and denominator shifts
     - The left and the right amounts are registered apart, so no amount is
       negated in the data path
   * - Dithered rounding
     - Final numerator and denominator values
     - The 16-bit add of r below the point, then the increment of the upper
       16 bits in front of the word register, where a carry into 0x7FFF
       (0xFFFF for Bs) is dropped

The inverse DFT sum starts from 2^14 instead of 0, so y is rounded without
an extra adder. The rounding of two shifted terms enters the two-stage adder
as its two carries.

Timing
------

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles at C = 8
   * - Drain of the last patch
     - about 60
   * - Prepass
     - about 245
   * - DFT, including the last division
     - about 15,750
   * - Inverse DFT, peak and step
     - about 600
   * - Label, then denominator
     - about 150
   * - Numerator, two passes of 119 words
     - about 990

The unit bench measures at most 17,827 cycles from the last cell to ``done``
for a tracking frame (with port A of ``trk_recip`` busy at random) and
17,207 for an init frame. With the 4,224 cycles of patch input that gives
about 22,050 cycles after the last window beat. The DFT
pauses at the start of bin k if the division of bin k - 2 is still waiting
for the reciprocal port, which can only happen when port A is held for more
than about 900 cycles.

``abort`` returns every part to idle at once. The exponents are only written
at ``done``, so an aborted update leaves the old exponents with partly
written memories, and the model-valid flag of ``trk_seq`` must then be
cleared.

Ports
-----

The ports are those of the Microarchitecture section. ``sn_*`` and ``sf_*``
are registered, so read data returns two cycles after the internal request.
``b_valid`` is held until ``b_ready``, and one reciprocal is in flight at a
time. The result is taken on ``b_out_valid``, so the latency of
``trk_recip`` may be anything.
