Model update (trk_update)
=========================

After the shift of the target is known, ``trk_update`` blends the new
feature spectrum Z into the translation model:

* A_l' = (1 - eta) A_l + eta conj(G_d) Z_l for every channel l and every
  half-plane bin (u, v),
* B' = (1 - eta) B + eta sum_l \|Z_l\|^2,

with eta = ETA / 65536. G_d is the Gaussian label moved to the measured shift
d = (dy, dx), so the model learns the target where it was actually found. An
init frame loads A_l' = conj(G) Z_l and B' = sum_l \|Z_l\|^2 through a select,
so old memory contents never reach the result.

The bit-exact definition is ``update()`` in the reference model. This page
explains it and the hardware that implements it.

Formats
-------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Mantissa
     - Exponent
   * - Z_l (from ``trk_fft``)
     - 16-bit complex, F[l], with headroom h_z[l]
     - e_z[l]
   * - A_l
     - 16-bit complex, N[l]
     - e_a[l], one per channel
   * - B
     - 24-bit unsigned, D (high 16 bits in words 0 to 67, low 8 bits in
       words 68 to 101)
     - e_b - 8, one for the block
   * - conj(G_d)
     - 16-bit complex, Q15
     - none (G(0, 0) is just below 1)
   * - eta
     - 16-bit unsigned, Q16
     - none

Exponents are absolute, as everywhere in the core. e_a and e_b are registers
of ``trk_update`` and change only at ``done``. e_b is the exponent of the
high 16 bits of B, so the LSB of the whole 24-bit B is worth 2^(e_b - 8).

The label
---------

The label is separable, G(u, v) = g(u) g(v). g is the 32-point DFT of a
periodic Gaussian with sigma = 1 cell, the usual choice for a target of 16
cells in a 32-cell window. We normalize it to 32767 at DC and round to the
nearest integer, which gives this table (index \|k\|, 0 to 16):

.. code-block:: text

   32767 32141 30335 27548 24071 20237 16370 12742 9543
    6877  4770  3187  2056  1292   813   553   471

With this scaling the spatial label peaks at 1 / (2 pi sigma^2), about 0.159,
at the target position. The absolute scale only sets the scale of the
response.

The phase uses a quarter-wave table of 129 entries,
Q[m] = round(32767 sin(2 pi m / 512)) for m = 0 to 128, so Q[128] = 32767.
For a 9-bit phase index k, the sine takes Q[k mod 128] in the first and third
quarter and Q[128 - k mod 128] in the second and fourth, negated when
k >= 256. The cosine of k is the sine of k + 128.

For a bin (u, v) with the signed frequencies u_s and v_s (u for u <= 16,
else u - 32):

1. G = round(g(\|u_s\|) g(\|v_s\|) / 2^15), at most 32766.
2. k = (u_s dy + v_s dx) mod 512, with dx and dy in 1/16 cell. One cell of
   shift turns frequency 1 by 16/512 of a turn, which is 2 pi / 32.
3. c = cos(k), s = sin(k) from the table. On row u = 16 and column v = 16,
   s is set to 0 so that the half-plane stays Hermitian.
4. conj(G_d) = (round(G c / 2^15), round(G s / 2^15)).

Every rounding in this unit is round half up, floor((x + 2^(n-1)) / 2^n),
on two's complement values. Because conj(G_d) = G exp(+j theta), the
imaginary part carries +sin.

Example: u = 1, v = 2, dx = 16 (one cell), dy = 0. Then G =
round(32141 x 30335 / 2^15) = 29755, k = 32, c = 30273, s = 12539, and
conj(G_d) = (27489, 11386). On row u = 16 the same shift gives (403, 0).

Exponents
---------

The new exponents are chosen before any bin is written, so that no sum can
overflow, and the old mantissas are renormalized so that precision does not
decay from frame to frame. They follow the top bits of the values actually
present, not the bound for a full-scale spectrum. The spectra of ``trk_fft``
often sit several bits below full scale, and a bound from e_z alone would
leave those bits of A and B empty.

The headroom of a set of 16-bit signed values is the number of leading zeros,
within 15 bits, of the OR of their one's complement magnitudes (x for
x >= 0, not x for x < 0). It is the left shift that every value of the set
survives. Three headrooms are used:

* h_z[l] of the half-plane spectrum Z_l, all 544 bins, real and imaginary
  parts. ``trk_fft`` forms it while it writes the spectrum and hands it over
  on ``z_headroom`` with e_z. It is 15 for an all-zero spectrum, and also for
  one whose only nonzero value is -1.
* h_a[l] of the A_l mantissas. We keep the OR while we write A_l and take
  its headroom at the next update.
* h_b, the number of leading zeros of the OR of the high 16 bits of every B
  within 16 bits. It is also the left shift that the full 24-bit B survives.

The reference model derives h_a and h_b from the stored A and B themselves,
which gives the same numbers. The spectrum of channel l has its top bit at
the exponent e_top[l] = e_z[l] - h_z[l]. B's exponent comes from the power
sums themselves. A first pass over every bin forms the sums S of step 5 below
and keeps the bit length t of the largest (at least 1), so the largest new
power lands in the top bit of the 24-bit B:

.. list-table::
   :header-rows: 1

   * - Exponent
     - Tracking frame
     - Init frame
   * - e_a'[l]
     - max(e_a[l] - h_a[l], e_top[l] + 1)
     - e_top[l] + 1
   * - e_b'
     - max(e_b - h_b, t - 16 + 2 max e_z)
     - t - 16 + 2 max e_z

A bound taken from the spectra alone would assume that every channel has its
largest value in the same bin. In practice only the intensity channel's
low-frequency bins come close, so at 10 channels such a bound left the top
five bits of B empty and the bins near lambda with two bits or fewer. The
results are stored in 8 bits. Because e_top lies between e_z - 15 and e_z,
and t between 1 and 35, they stay in range as long as the largest e_z of a
frame lies between -58 and 54 and no e_z is below -114.

In steady state with a fixed spectrum, e_a' settles at e_top + 1 and the
stored A mantissas keep one bit of headroom, so A holds 15 significant bits.
For example, take e_z = 3 and h_z = 2, so e_top = 1. With e_a = 4 and
h_a = 1 the old A has its top bit at 3, and e_a' = max(3, 2) = 3. A is
shifted left by one, and conj(G_d) Z is shifted right by 15 + (3 - 3) = 15.
An init frame with the same spectrum gives e_a' = 2, so z = -1 and
conj(G_d) Z is shifted right by 14.

Arithmetic per bin
------------------

For channel l the steps are, with the shifts a = e_a' - e_a,
z = e_a' - e_z, eta the ETA register and r a 16-bit dither value:

1. P = conj(G_d) Z as two 32-bit sums, P_re = L_re Z_re - L_im Z_im and
   P_im = L_re Z_im + L_im Z_re.
2. P' = round(P / 2^(15 + z)), per part. Since e_a' >= e_top + 1,
   z >= 1 - h_z[l] >= -14 and the shift is at least 1.
3. A'' = round(A / 2^a), per part. A negative a is a left shift, which is
   exact because a >= -h_a.
4. A' = A'' + floor((eta (P' - A'') + r) / 2^16), per part. For an init
   frame A' = P'.

The power sum for the bin is

5. S = sum_l round((Z_re^2 + Z_im^2) / 2^(2 (max e_z - e_z[l]))),
6. S' = min(round(S / 2^(e_b' - 8 - 2 max e_z)), 2^24 - 1), where a negative
   shift is an exact left shift,
7. B'' = round(B / 2^(e_b' - e_b)) on the 24-bit B, again a left shift
   when negative,
8. B' = B'' + floor((eta (S' - B'') + r) / 2^16). For an init frame B' = S'.

The shift of step 6 is at least t - 24, which is -23 when every sum is 0 or 1.

Steps 4 and 8 round with a dither rather than at the half. With a fixed
0x8000 the step would be 0 whenever abs(P' - A'') < 2^15 / eta, which is 50
LSB at ETA = 0x028F. The weak bins of every channel hold few significant
bits, so they would stop following the data and the peak would drift low
over hundreds of frames. With r uniform over 0 to 65535 the expected step is
exactly eta (P' - A'') / 2^16, and A and B follow the floating-point
recursion on average at any ETA. The dither comes from two 32-bit xorshift
generators, x ^= x << 13, x ^= x >> 17, x ^= x << 5, which an init frame
seeds with 0x2545F491 (numerator) and 0x9E3779B9 (denominator). They keep
their state from one update to the next. The numerator generator steps once
for every (bin, channel) pair, in the order of the schedule below: word by
word, channel by channel, and within a word the bins in lane order. After
the step, its low 16 bits are r for the real part and its high 16 bits r
for the imaginary part. The denominator generator steps once for every bin,
word by word and in lane order, and its low 16 bits are r. Both step in an
init frame as well, where r does not change the result. ``update()`` in the
reference model carries the two states from one call to the next.

The high 16 bits of B' are written to words 0 to 67 and the low 8 bits to
words 68 to 101. The low bits matter for small bins at small eta. Take a bin
at 36 LSB of the high part (B = 9,216) whose power rises to 54 LSB
(S' = 13,821) at ETA = 0x0666. Step 8 gives
B' = 9,216 + floor((1,638 x 4,605 + r) / 2^16), which is 9,331, or 9,332
for r of 59,186 or more, and B follows the power at the rate eta. With a
16-bit B the same update would add floor((1,638 x 18 + r) / 2^16), which is
1 for r of 36,052 or more and 0 otherwise: B would follow the power only on
average, in steps of a whole high-part LSB.

Shifts beyond the width of the value give 0 (or the rounded carry), exactly
as the formulas say, so the hardware clamps them to the first shift that does.

.. list-table::
   :header-rows: 1

   * - Shift
     - Range of the formula
     - Hardware
   * - a (A to A'')
     - -h_a[l] upward
     - -16 to 16
   * - 15 + z (P to P')
     - 1 upward
     - 1 to 32
   * - 2 (max e_z - e_z[l]) (power terms)
     - 0 upward
     - 0 to 33
   * - e_b' - 8 - 2 max e_z (S to S')
     - -23 + ceil(log2 C) upward
     - -23 to 36
   * - e_b' - e_b (B to B'')
     - -h_b upward
     - -16 to 25

S enters one right shifter 24 bits up, so the same shifter also makes the left
shifts of step 6. It stops one bit short, the rounding adds that bit, and any
result of 2^25 or more before the rounding saturates.

Bounds
~~~~~~

\|conj(G_d)\| is at most 32767.4 / 2^15 after rounding, and \|Z_l\| at most
2^(15 - h_z[l]) sqrt(2), so \|P_re\| and \|P_im\| stay below 1.52 x 10^9,
inside 32 bits. Since 15 + z >= 16 - h_z[l], \|P'\| <= 23171. After the
renormalization \|A''\| fits 16 bits. A' lies between A'' and P' (see below),
so A' always fits 16 bits and never saturates.

Each power term is at most 2^31, so S < C 2^31 < 2^35. Every S is below
2^t, so S' <= 2^24, and S' reaches 2^24 only when the rounding carries out of
the largest sum, which then saturates to 2^24 - 1. B' lies between B'' and
S' and fits 24 bits. The dithered steps keep both results between the old
and the new value, because 0 <= r < 2^16 and eta < 2^16 make
floor((eta d + r) / 2^16) lie between 0 and d for any difference d.

Schedule
--------

The update makes two passes over the 256 words w = p 8 + j of the half-plane
layout, each word by word and within a word channel by channel. The word's
bins are the lanes with q = 4j + lane even or q = 1: lanes 0 and 2, plus
lane 1 when j = 0 (three bins).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Activity
   * - 0 to C + 7
     - Preamble: e_a', the shifts of A, P and the power terms; label of
       word 0
   * - C + 8 to 545 C + 6
     - First pass: F alone, power sums of every bin
   * - 545 C + 7 to 545 C + 26
     - The last sums reach the OR, then t, e_b' and the shifts of S and B
   * - 545 C + 27 to 1121 C + 25
     - Main pass: blend of A, power sums to the B engine
   * - 1121 C + 26 onwards
     - The B engine finishes the last word, then ``done``

The first pass exists only to find t. Each slot reads F[l] at w, and the
word's bins go through the same pipeline as in the main pass, so S is formed
with the same rounding of each term. When the last channel has added its
term, the bin's sum is ORed into a 36-bit register, which has the same bit
length as the largest sum. The slots are as long as the word has bins, three
cycles when j = 0 and two otherwise, which makes 544 C cycles. The pass
reads neither N nor D, writes nothing and leaves the dither generators
alone. The blend half of the pipeline runs on whatever ``n_word`` holds, and
its results are dropped. The exponent of B and the two shifts that depend on
it are then set in four registered steps.

In the main pass each (word, channel) pair is a slot of two cycles, or three
when j = 0 or 1. Word 0 needs three-cycle slots for its three bins. Word 1
gets them only for the B engine, as explained below.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Activity
   * - slot start
     - Read F[l] and N[l] at w (``rd_chan`` = l). N is not read in an init
       frame
   * - + 3
     - ``f_word`` and ``n_word`` are held; one bin a cycle enters the blend
       pipeline (11 stages)
   * - last bin + 11
     - The N[l] word is complete and written in the next cycle that has no
       read. Lanes 1 and 3 outside the half-plane are written as 0

Every multiply is a radix-4 Booth multiplier (``trk_update_mul``). Its
Booth rows carry the sign bit inverted, so a single constant row replaces
every sign extension, and a 3:2 compressor tree takes all rows down to two
in the first stage. The second stage adds the two rows, and the third only
holds the result. P_re, P_im and Z_re^2 + Z_im^2 are each one tree over the
rows of both products (the subtraction in P_re flips the sign of the Booth
digits of Z_im). They hold the result for two cycles, so each sum is ready
four cycles after its operands. The blend products use 17 x 18 bits, and the label
products 16 x 16 bits because both gains and G stay below 2^15.

The dither is folded into the final add by placing r below A'' (and below
B''). The numerator generator steps when a bin leaves stage 9 of the blend
pipeline, so the add in stage 10 takes r straight from its state register.
The bins leave in the order in which they entered, which is the order of
the model. The denominator generator steps one cycle before the B engine's
add in the same way. Only an init frame (or reset) loads the seeds. An init
frame goes through the same blend with the weight 65536 in place of ETA and
with A'' (and B'') forced to 0, which gives exactly A' = P' and B' = S'
without a separate result path, because r stays below 2^16.

The rounding of each power term is not a separate increment. We keep the
term shifted by one bit less than needed and feed its low bit as the carry
into the power sum. The running sum of the bin's lane is picked one stage
before the add, which is safe because two consecutive bins never share a
lane.

Reads keep a fixed rhythm. A finished word waits in a one-word buffer for the
first cycle without a read, at most two cycles, which is always before the
next word finishes. The label for word w + 1 is computed while word w runs
and kept in a double buffer.

B is updated by a separate engine. When the last channel of a word has added
its power terms, the sums of the word's 2 or 3 bins are handed over. The
engine takes one bin per round of six cycles, and every cycle of the round
is a D access. Counted from the cycle t in which the engine takes a bin,
the accesses are:

.. list-table::
   :header-rows: 1

   * - Request cycle
     - Access
     - D word
   * - t
     - First read, high part
     - v 4 + p / 8, 16-bit lane p mod 8
   * - t + 1
     - First read, low part
     - 68 + v 2 + p / 16, 8-bit lane p mod 16
   * - t + 9, t + 11
     - Second read and write, high part
     - as above
   * - t + 14, t + 16
     - Second read and write, low part
     - as above

The new B is ready at t + 11. Rounds start only in one cycle of a free-running
count to six, so the accesses of the three bins in flight fall in different
cycles of the round. We read each word a second time just before writing it
so that no 128-bit word has to be held through the pipeline. The words of a
bin are touched again only eight words (17 bins) later, so the two reads
always see the same contents.

The sums of a word must all be taken before the next word hands over its
own. At C = 6 the engine needs exactly the 2 C cycles of a two-bin word, but
word 0 brings three bins (18 cycles) and the next word used to hand over 11
cycles after it. Three-cycle slots on word 1 give the engine the time it
needs. This costs 32 C cycles per update.

In an init frame the first reads are skipped. The second read of a high
word is skipped for p mod 8 = 0 and that of a low word for p mod 16 = 0, and
the other lanes are then written as 0. Every D word is therefore written
before it is read, and old contents are never read.

The measured cycle count from ``start`` to ``done`` is 1,122 C + 56 at 6, 8
and 10 channels. The reads of the two passes take 544 C and 576 C cycles,
and the preamble, the exponent steps and the final drain take 2 C + 56
together. The unit test holds every update to 1,122 C + 64, so that one
cycle more per slot or per word fails it:

.. list-table::
   :header-rows: 1

   * - C
     - Cycles
     - Limit 1,122 C + 64
   * - 6
     - 6,788
     - 6,796
   * - 8
     - 9,032
     - 9,040
   * - 10
     - 11,276
     - 11,284

The first pass and the exponent steps take 544 C + 19 cycles, 4,371 at
C = 8, which leaves a track-and-update far below its limit of 130,000
cycles.

Interface
---------

The ports are those of the Module ports section of the Microarchitecture
document, with these details.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Notes
   * - ``init``, ``eta``, ``dx``, ``dy``, ``e_z``
     - in
     - Sampled with ``start``; d = 0 for an init frame
   * - ``z_headroom[C*4-1:0]``
     - in
     - h_z of each channel from ``trk_fft``, 4 bits a channel, sampled with
       ``start``
   * - ``f_ce[C-1:0]``, ``f_addr[7:0]``
     - out
     - F read bundle; the update never writes F, so it has no ``we`` or
       ``wdata``
   * - ``n_ce[C-1:0]``, ``n_we``, ``n_addr[7:0]``, ``n_wdata[127:0]``
     - out
     - One channel at a time, read or write
   * - ``d_ce``, ``d_we``, ``d_addr[7:0]``, ``d_wdata[127:0]``
     - out
     - D words 0 to 101 only
   * - ``rd_chan[3:0]``, ``rd_lane[1:0]``
     - out
     - ``rd_lane`` is always 0; only the words are used
   * - ``f_word``, ``n_word``, ``d_rdata``
     - in
     - ``f_bin`` and ``n_bin`` are present but unused
   * - ``e_a[C*8-1:0]``, ``e_b[7:0]``
     - out
     - Registers, updated in the cycle ``done`` rises

``busy`` rises in the cycle after ``start`` and falls in the cycle after
``done``. ``abort`` returns the unit to idle in the next cycle with every
``ce`` at 0. N and D are then partly updated while e_a and e_b still hold
their old values, so the model must be treated as invalid. The dither
generators stop part way as well, and the next init frame reseeds them.

Verification
------------

The unit test runs frame sequences at 6, 8 and 10 channels against the
model. Each sequence has init frames, tracking frames with eta of 0, 1,
0x0666, 0x8000, 0xFFFF and random values, shifts up to the 12-bit limits,
exponent spreads that reach the shift clamps, a channel with Z = 0 and
spectra full of -32768 and 32767. Quiet frames hold spectra 1 to 15 bits
below full scale, with one channel at 0 and one whose only nonzero value is
-1, so the P' shift goes down to 1. Floor frames hold (-1, -1) in one common
bin of every channel at equal e_z. In a single frame the only nonzero value
is one -1 in channel 0, so every sum is 0 or 1 and the S shift takes its
lowest value, -23. In a carry frame one bin holds (32767, 32767) in channel 0
and (362, 5) in channel 1 at equal e_z, so S = 2^31 - 1 rounds to 2^24 and
saturates, in an init frame and in the tracking frame after it.

The bench drives ``z_headroom`` with h_z computed from each frame's Z by the
model's rule. It compares every half-plane lane of N, all of D, e_a and e_b
after each frame, and checks that an init frame never reads N or an
unwritten D word, that N gets C x 256 writes and D 1,088 (two per bin), that
D words above 101 are left alone, that no word's power sums are handed to
the B engine before the last word's are taken, and that the cycle count
stays within 1,122 C + 64. Two frames are aborted to check the return to
idle, one 200 to 3,000 cycles after ``start``, in the first pass, and one
545 C cycles later, in the main pass. The bench checks from the count of F
reads that each abort falls in its pass.

For the first pass, the bench counts the F reads of each update, which must
be 2 C x 256, and flags any N or D access, read or write, before the first F
read of the main pass (read number C x 256 + 1). A tracking frame must read
N exactly C x 256 times. The dither generators are not visible at the ports,
so the bit-exact compare of N and D checks them. The sequences contain up to
seven tracking frames in a row after an init frame, so a generator that is
reseeded by a tracking frame, skips a step in an init frame, or hands its
values to the bins in another order changes A or B in that frame or the next
one with a nonzero eta.

Denominator step
~~~~~~~~~~~~~~~~

After the random sequences, one bin's power steps from about 36 to about
54 LSB of the high 16 bits and stays there, while a strong DC bin holds the
exponent. After 200 updates at ETA = 0x0666 and 500 at ETA = 0x028F, the
whole 24-bit B of that bin, read from its high and low words, must lie within
one LSB of the high part (256 LSB of B) of the exact value
B_n = P_1 + (P_0 - P_1) (1 - eta)^n, which is 53.86 to 53.88 LSB. The RTL
reads 53.859 after the run at ETA = 0x0666 and 53.871 after the one at
0x028F, at 6 and at 8 channels, and 53.863 and 53.875 at 10. The whole D
image must still match the model. ``make step`` checks the model
alone against the same figures, and ``make step-bad`` passes only if that
check fails on the model with a 16-bit B (commit 2246a61), where B stays
at 36.
