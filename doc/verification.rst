Verification
============

The top-level testbench (``tb/wesel_trk_tb.sv``, module ``wesel_trk_tb``)
drives ``wesel_trk`` through its ports only, the way the SoC will. It is
written from ``doc/interface.rst`` and checks every result beat against the
reference model's cases in ``tests/cases``. The sign-off bench builds it with
Verilator (``--binary --timing``) and runs it once per plusargs entry from
the repository root, with ``+period_ns=0.8417`` appended.

How the bench works
-------------------

``core_clk`` runs at ``+period_ns`` and ``fabric_clk`` at 2.5 ns. The fabric
clock starts at an offset between 0.3 and 1.2 ns taken from the seed, so the
two clocks meet at a different phase in every seed. Both resets are asserted
from time 0 and released at their minimum lengths (16 core cycles for
``core_rst_n``, 4 fabric cycles for ``fabric_rst_n``). The ID register is
read in the first fabric cycle after the release, and bits 7:0 select the
case folder ``tests/cases/c<N>/``.

For every frame the bench writes ETA, LAMBDA, SCALE_ETA and SCALE_LAMBDA from
``frames.hex``, then CTRL with START (and INIT for an init frame), and
streams the frame from ``stream.hex``. ``pix_tuser`` and ``pix_tlast`` are
made from the framing rules, since the files hold only ``pix_tdata``. The
frame ends when ``irq`` rises with DONE_EN set. STATUS must then read exactly
DONE, the expected CODE and MODEL_VALID with BUSY clear, and it is read again
after DONE is cleared. Each tracking frame queues its line of
``expected.hex``, and the result checker compares every accepted beat bit for
bit. The ``seq`` field is compared with the bench's own count of beats since
the last core reset, so runs that repeat frames after a reset still check
it. In runs that play a case in order, the file's ``seq`` must agree with
that count as well.

The learning cases are 151 frames long, too long to store whole, so their
``stream.hex`` holds only the two end frames of a fading texture (a and b).
The bench mixes frame k pixel by pixel as (a (80 - w) + b w + 40) / 80, with
the weight w taken from the case's ``mix.hex``, and compares a Fletcher sum
of the frame's 3,104 beats (both sums modulo 2^64) with the one that the
generator took from the model's own frame. A frame whose sum differs fails.

A run may name several tests, as in ``+test=peak,learning_slow``. They run
in turn, with an idle core reset between two tests, so that each case starts
from its own result count.

The case files are checked before use: line counts against the frame count,
one result line per tracking frame, and an init frame first. In the peak
and learning tests ``peak.hex`` must hold one positive peak per result
beat. A learning case must have exactly two frames in ``stream.hex`` and
one line per frame in ``mix.hex``, with no weight above 80. A missing or
short file fails the run. All random choices come from ``$urandom`` seeded by
``+seed``, so a run repeats exactly.

The bench is built with the define ``TRK_SYNC_JITTER``, which turns on a
metastability model in every ``trk_sync``, the core reset synchronizer
included. A first stage that samples a change keeps the old value for one
more receiver cycle whenever its LFSR says so, never twice in a row. Two
synchronizers in the same direction therefore differ by a cycle now and
then, as they can in silicon, and the crossings must still order
correctly. The model is simulation only (see Crossings in the control
unit section).

Runs
----

These are the entries of ``bench.plusargs`` in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Plusargs
     - Drives and checks
     - Findings
   * - ``+test=workload``
     - Case ``workload`` at full rate (``pix_tvalid`` and ``res_tready``
       held at 1). Every beat compared. Prints ``track_cycles`` per tracking
       frame and fails above 130,000. Prints the power markers and idles
       20.5 us with both clocks running.
     - OP-2, OP-3
   * - ``+test=stalls +seed=1``, ``+test=stalls +seed=2``
     - Case ``motion`` with random gaps on ``pix_tvalid`` (random data while
       invalid), random ``res_tready`` with long stalls, and random idle
       AHB cycles. One tracking frame's beat is held back until the next
       frame has streamed and run for as long as the held frame took to
       finish. That frame must not end before the beat is taken.
     - OP-2, OP-3
   * - ``+test=ahb +seed=1``
     - Reset values, RW registers written and read back to back, RO and WO
       registers, sizes 0, 1, 3 to 7, misaligned and unmapped addresses,
       IDLE, BUSY, SEQ and deselected transfers, a burst with an ERROR in
       the middle. An init frame with a DONE clear in every fabric cycle
       around its end (one of them meets the outcome). START followed at
       once by an ETA write, then every locked register and CTRL written
       while busy. IRQ_EN masking of both sources, ``irq`` level, and W1C.
       Frames 1 and 2 must still match.
     - LM-4, OP-3
   * - ``+test=core_reset +seed=1``
     - Core reset in the window, in processing, in the update, right after
       two successive START writes (toggle at 0 and at 1), and a START
       while CORE_RESET reads 1. ABORTED with MODEL_VALID 0 each time,
       NO_MODEL after the reset, then an init and a tracking frame. 16
       rounds of a NO_MODEL outcome (done toggle at 1) followed by a core
       reset while an init frame waits for pixels: ABORTED, never the old
       NO_MODEL. Three rounds with frame 2's beat held and frame 3's window
       streaming when ``core_rst_n`` falls at a random point in the cycle;
       the controller takes the beat up 0, 1 or 2 to 5 edges after the
       fall. One more core reset while idle with ``scan_mode`` at 1, which
       bypasses the synchronizer: CORE_RESET must still rise and fall with
       ``core_rst_n``.
     - LM-1, LM-2, LM-3, OP-3
   * - ``+test=fabric_reset +seed=1``
     - Fabric reset in the window (the model stays valid and frame 2 tracks
       on), in the update (NO_MODEL follows), and right after two successive
       START writes. A write inside the reset must have no effect, and the
       first transfer after the release must be served. Fabric reset in the
       window, in processing and in the update of frame 2, with the
       registers and START with INIT of frame 0 as the first transfers after
       the release: all OKAY, no outcome before the new stream is in,
       INITIALIZED, then frame 1 must match. Eight rounds of an init frame
       (command toggle at 1, model valid, core idle) followed by a fabric
       reset alone: no frame may start, then frame 1 must match.
     - LM-1, LM-3
   * - ``+test=both_reset +seed=1``
     - Both resets together in the window, in processing and right after
       START, then NO_MODEL and an init and a tracking frame.
     - LM-1, LM-2
   * - ``+test=random_start +seed=3 +verilator+rand+reset+2 +verilator+seed+3``
     - Every register and memory starts random. Reset values are checked,
       then frames 0 to 2 of ``workload`` must match.
     - LM-2, OP-3
   * - ``+test=malformed +seed=1``
     - NO_MODEL after power-up. Before each good tracking frame, a corrupted
       copy of it: early ``pix_tlast``, missing ``pix_tlast``, ``pix_tuser``
       inside the frame, no ``pix_tuser`` on the first beat. STREAM_ERROR
       with MODEL_VALID kept, no result beat, then the good frame must match.
       A stream that stops early must leave BUSY set until a core reset.
     - OP-3
   * - ``+test=scenes,reinit,subpixel_reset +seed=1`` (first test)
     - Cases ``flat``, ``edge`` (peak at the window edge), ``lowcontrast``
       (low-contrast target, then a scene change) and ``zoom`` (a zooming
       target whose scale offsets lie next to a rounding boundary, see
       `Mutants`_) in turn, with light random stalls on both streams.
       Between two cases an idle core reset must clear MODEL_VALID, leave
       CODE as it was and set neither DONE nor BUSY, and the result count
       starts again at 0.
     - OP-1, OP-3
   * - ``+test=scenes,reinit,subpixel_reset +seed=1`` (second test, after an idle core reset)
     - Case ``reinit``, a texture of 40 grey levels RMS that fills the
       window, zoomed by powers of 1.04 and moved by up to 2 pixels. Frames
       0 to 3 train the model, then a copy of frame 0 with INIT ends early,
       three ways with a core reset between them: ``pix_tlast`` missing on
       the frame's last beat (STREAM_ERROR with MODEL_VALID kept), a fabric
       reset after 2,112 to 3,000 beats, and a fabric reset right after
       START. Frames 4 to 6 must then match, which they do only if the
       abandoned init frame left both models and the scale unit's dither
       generators as they were. The RTL of 30700a4, which seeded the scale
       generators at START, fails each way at 6, 8 and 10 channels by one
       LSB of the scale offset (frame 5 at 6 channels, frame 6 at 8 and 10).
     - OP-3
   * - ``+test=scenes,reinit,subpixel_reset +seed=1`` (third test, after an idle core reset)
     - Case ``subpixel``, an init frame and a tracking frame of a still,
       low-contrast target. Each try runs both frames, the tracking frame
       with its beat held on ``res_tvalid`` and compared there, and then a
       copy of the tracking frame that a core reset stops in the scale
       unit's subpixel division, aiming after each of its five low halves
       in turn. The held beat falls at the first edge in reset, which gives
       the bench the stop's place; a try that lands elsewhere, when the
       synchronizer takes the reset a cycle late, is made again with the
       reset moved. The tracking frame of the next try, and of a last pair,
       must match. The case's scene is chosen so that a division that does
       not start afresh after such a stop reports another scale offset (see
       `Mutants`_). The test fails unless all five stops were made.
     - OP-3
   * - ``+test=config +seed=1``
     - Case ``config``, ten frames that each write their own ETA, LAMBDA,
       SCALE_ETA and SCALE_LAMBDA: rates from 0 through 1 to 0xFFFF, and
       regularizers with zero, unnormalized and all-ones mantissas and
       exponents from -128 to 127. The target zooms, which gives scale offsets of
       5 and -7 sixteenths of a step, a second init frame retrains on a new
       scene, and the last two frames track a flat window and a full-swing
       checkerboard. The first frame's patches stop for 30,000 cycles after
       patch 16, longer than the forward FFT, so the init frame must wait
       for them. Light random stalls as above.
     - OP-2, OP-3, LM-4
   * - ``+test=peak +seed=1``
     - Case ``peak``: an init frame, the same window tracked on itself at
       LAMBDA = 0, then four frames with the target moved by up to 14 pixels
       at the reset LAMBDA. Light random stalls as above. Besides the
       bit-exact compare, every reported peak must lie within 3% of the
       floating-point value in the case's ``peak.hex`` (see `Peak
       accuracy`_), and the ratio of every beat is printed.
     - OP-3

OP-3 is covered by every run, because the first init frame after power-up
trains on memories that have never been written.

The cases come from the model of 9469bf8, whose blend rounds with a dither
and takes e_b from the largest power sum (see Exponents and Arithmetic per
bin in the Model update section). The RTL of a79e613 still has the update
of the model before it, and every run but ``both_reset`` fails the bit-exact
compare (``signoff run --only lock,design,bench``: 5 of 16 items). At 6
channels the first tracking frame after an init frame still matches, and
that is the only kind of tracking frame in ``both_reset``.

The 24-bit denominator is checked by the update unit test rather than the
bench, because it takes 700 updates: a bin whose power steps from 36 to 54
LSB must be followed to within 1 LSB (see Denominator step in the Model
update section).

Checks in every run
-------------------

* ``res_tvalid`` stays high and ``res_tdata`` stable until the beat is
  accepted. A beat with nothing expected fails.
* ``pix_tready`` and ``res_tvalid`` change only at the time of a rising
  ``core_clk`` edge, and are 0 from the fourth rising edge after
  ``core_rst_n`` falls until the reset ends. A beat accepted before that
  edge is still compared.
* A pixel beat accepted while no frame is open fails. The bench offers a
  beat during and right after every reset, and between frames.
* AHB responses are OKAY with no wait state, or the two-cycle ERROR. No
  ERROR appears outside a data phase, which includes the fabric reset.
* ``irq`` is 0 from the second edge of a fabric reset. Whenever three
  STATUS reads within 12 fabric cycles return the same value, ``irq`` must
  equal ``(DONE and DONE_EN) or (BUSY_ERR and BUSY_ERR_EN)``.
* ``scan_out`` is 0 whenever ``scan_mode`` is 0.
* No X on the outputs once reset has acted. Verilator simulates in two
  states, so this only bites in a four-state simulator (see `Four-state
  check`_).

Figures
-------

``FIGURE track_cycles`` is the largest count over the tracking frames of the
``workload`` run, printed once at the end (each frame's count is printed on
its own line before it). It counts core cycles from the edge that accepts
beat 0 of the window to the first core edge that sees ``irq`` high. The end
of the update is seen through ``irq``, so the figure includes the few cycles
that the outcome takes to cross into the fabric domain and the registered
``irq``.

``FIGURE workload_start_ns`` and ``FIGURE workload_end_ns`` bracket the
frames of the ``workload`` run. ``FIGURE idle_start_ns`` and
``FIGURE idle_end_ns`` bracket 20.5 us with both clocks running, no AHB
traffic and ``pix_tvalid`` at 0.

Unit tests
----------

Every unit has its own testbench under ``tests/unit``. It drives the module
through its ports, at 6, 8 and 10 channels where the unit depends on the
channel count, and compares every output with the reference model bit for
bit. ``make -C tests/unit/<unit>`` runs one of them, and ``make unit-tests``
runs all eight in turn (about 5 minutes from an empty build folder, with
Verilator at two threads). They are not part of ``make test``. The last
column gives the line that each bench printed on the current RTL.

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Unit
     - Stimulus
     - Result
   * - hog
     - Three frames of window and patches: random pixels, extreme windows
       with diamond, flat, striped and random patches, and ramps
     - 469,144 passed, 0 failed
   * - fft
     - The five cases of the FFT engine section, with the tone case that
       checks ``z_headroom``
     - 86,331 passed, 0 failed
   * - corr
     - 16 cases per channel count, all with the 24-bit B. Among them are B
       with its high part 0 in most bins, LAMBDA = 0 with B = 0, B up to
       2^24 - 1 with lambda at the same exponent, and exponent gaps of 39,
       41 and 70 on both sides of the 40-bit clamps. A D read above word
       101 fails the case
     - 13,104 passed, 0 failed
   * - recip
     - All 32,768 normalized mantissas
     - 50,287 passed, 0 failed
   * - peak
     - 184 response maps: flat and constant maps, extremes, ties, peaks at
       every edge and corner, random subpixel peaks and noise
     - 1,472 passed, 0 failed
   * - update
     - The frame sequences of the Model update section, with the quiet and
       floor frames that take the P' and S shifts to their lowest values
       and ``z_headroom`` driven from each frame's Z, then the denominator
       step
     - 612 passed, 0 failed; ``make step``: 6 passed, 0 failed
   * - scale
     - Eleven frames. Frames 8 to 10 track a pattern trained at s = 16 at
       the end of the scale axis, so that detection depends on y[32]: a
       peak at s = 32 with y[31] just below it, a peak at s = 31 whose step
       reads y[32], and a maximum at s = 0 with y[32] within 1/16 of it.
       The generator stops if the model's response loses one of these
       shapes. The longest tail after the last cell is 17,827 cycles
     - 8,391 passed, 0 failed
   * - control
     - The areas of the Control section. ``test_reset_after_start`` puts a
       fabric reset in the cycle after a START with INIT while no model is
       valid: ``cmd_init`` and ``cfg_*`` must hold until the core sees
       ``fabric_in_reset``, the init frame is aborted, and the reset values
       read back. Run flags forced on in IDLE must be cleared
     - 130 passed, 0 failed

Peak accuracy
-------------

The bit-exact cases show that the RTL equals the model, but not that the
model computes the response of the Algorithm. We check that separately
against a floating-point evaluation in ``tests/peak_reference.py``. It takes
the model's own HOG features and label table, runs the Algorithm of the
specification in double precision with numpy (plain DFTs, the update rule
on the same windows at the same ETA, the label moved to the shifts that the
block reported) and gives the largest value of r. The specification states
the tolerance (3%) and its conditions, and both checks below use exactly
that.

``make model-peak`` (in CI's function lane) runs the standard set at 6, 8
and 10 channels. Scene 1 and the low-contrast scene 3 of the bench cases
each give an init frame, the same window tracked on itself at LAMBDA = 0,
and the target moved by (8, -12) and (-5.5, 3.25) pixels at the reset
LAMBDA. Scene 2 gives an init frame and 24 tracking frames of a wandering
target whose radius breathes by 3 pixels, at ETA 0x0666 for the first 12
and 0x028F after, with LAMBDA alternating between 0x0C_8000 and 0x08_8000.
The learning runs give an init frame and 150 tracking frames of a texture
of 45 grey levels RMS, which fades 60% of the way to a second texture over
16 frames and then holds, at the reset LAMBDA and at ETA 0x028F and 0x0666.
Every beat prints the model's peak, the floating-point one and their ratio.
A beat outside the specification's conditions is printed with its reason
and not judged, and the run fails if any judged beat misses or if no beat
is judged.

``make model-peak-full`` runs the broad set behind the stated figure, with
four processes (about 10 minutes): 15 scenes (contrast 4 to 120, the
low-contrast scenes 3 and 4 of the bench cases, two checkerboards), target
radii of 20, 28 and 40 pixels, six shifts of up to 14 pixels, five
24-frame sequences and the learning runs on four textures (30 to 80 grey
levels RMS) per channel count. ``make model-peak-bad`` runs the
standard set on the model of commit 9922122, extracted into
``build/model_peak``, and passes only if the check reports failed beats.
``make model-learning-bad`` does the same with the learning runs alone on
the model of 219f3b0.

.. list-table:: Reported peak over the floating-point peak, broad set, model of 1d2afdb
   :header-rows: 1
   :widths: 40 20 40

   * - Beats
     - Count
     - Ratio
   * - Within the conditions, 6 channels (learning runs)
     - 369 (1,200)
     - 0.9993 to 1.0024 (0.9998 to 1.0044)
   * - Within the conditions, 8 channels (learning runs)
     - 369 (1,200)
     - 0.9992 to 1.0028 (0.9996 to 1.0062)
   * - Within the conditions, 10 channels (learning runs)
     - 348 (1,200)
     - 0.9897 to 1.0212 (0.9922 to 1.0179)
   * - 10 channels, contrast 4 and 8, LAMBDA = 0
     - 9
     - 0.9425 to 0.9765
   * - 10 channels, contrast 8, LAMBDA = 0x08_8000
     - 12
     - 0.9801 to 1.0002
   * - Checkerboards, 6 and 8 channels
     - 120
     - 0.9999 to 1.3276
   * - Checkerboards, 10 channels
     - 60
     - 1.0012 to 2.2572
   * - Standard set (CI), model of 9922122
     - 989
     - 0.0591 to 1,400 (no beat within 3%)

The model of 9469bf8, which had the dithered update but not yet the
dithered scale update, gave the same figures, since the scale offset does
not reach the translation filter in these runs.

At LAMBDA = 0 a checkerboard leaves bins with B = 0, where the
floating-point quotient is 0/0, so 18 of its beats have no ratio at all.
Within the conditions the worst beat is 2.1% off, so the stated 3% leaves
a margin of about 1.4.

The bench case ``peak`` carries the same evaluation. ``tests/gen_cases.py``
runs the floating-point filter beside the model on the case's frames and
writes each beat's peak into ``peak.hex`` as a 32-bit signed mantissa (bits
31:0) and an 8-bit signed exponent (bits 39:32). The peak test
compares the reported ``peak * 2^peak_exp`` of every beat with it. The
generator prints the ratio of every beat of every case. In the model of
9469bf8 the case's five beats lie between 1.0000 and 1.0015 at 6 channels
and between 0.9983 and 0.9999 at 10.

The RTL of f18f089 passed the peak run at 6, 8 and 10 channels with the
ratios of the model of that time, since every beat matched the case bit for
bit (``make -f tests/channels.mk CHANNELS=6`` and ``make channels``). The
frozen RTL (b03d8dd) has the update and denominator arithmetic of the model of
9922122, and the peak run fails on it at 6 and 10 channels (Verilator,
``-DTRK_SYNC_JITTER``, ``+test=peak +seed=1``). Every beat differs from the
case bit for bit and misses the peak accuracy, with the ratios 0.5009,
3.4886, 3.4975, 3.3096 and 3.0943 at 6 channels and 0.0637, 74.47, 88.43,
87.43 and 101.75 at 10. These are the lines of the first beat at 10
channels:

.. code-block:: text

   BENCH FAIL res_beat at 51773.317 ns: beat 0 is 00531ef000000000 (dx 0 dy 0 scale 0 peak 1329 exp -17 seq 0), want 01459f1000000000 (dx 0 dy 0 scale 0 peak 5209 exp -15 seq 0)
   peak of beat 0: reported 0.0101395, floating point 0.15914, ratio 0.0637
   BENCH FAIL peak_accuracy at 51773.317 ns: beat 0 reports a peak of 0.0101395, 0.0637 times the floating-point 0.15914 (tolerance 3%)

Note that ``peak.hex`` follows the shifts that the model reports, so it is
the reference only for an RTL that equals the model.

Learning runs
~~~~~~~~~~~~~

The peak case is short, so it cannot show an error that builds up while the
model learns. The learning tests play the learning runs of ``make
model-peak`` through the block. Case ``learning_slow`` is trained at ETA
0x028F and case ``learning`` at 0x0666, each with an init frame and 150
tracking frames of ``scenes.Fade(1, 45.0)`` at the reset LAMBDA, with
SCALE_ETA 0x0666 and SCALE_LAMBDA at its reset value. Every beat is compared
bit for bit, and every peak must lie within 3% of the floating-point peak in
``peak.hex``. Misses are counted over the whole case, and the test fails
once at its end with their number and the range of the ratios:

.. code-block:: text

   peak accuracy: 150 of 150 beats checked, 62 outside 3%, ratio 0.9486 to 1.0005
   BENCH FAIL peak_accuracy at 3512412.047 ns: 62 of 150 beats outside 3% of the floating-point peak, ratio 0.9486 to 1.0005

Both tests run at 6, 8 and 10 channels in ``make channels``. A learning test takes 3.5 ms of simulated time at 6
channels, 4.2 ms at 8 and 5.1 ms at 10, so the watchdog allows 8 ms when
one is in the run. With the bench compiled at ``-O1`` and its long coroutine
at ``-O0``, as the sign-off bench and ``tests/channels.mk`` build it, one
learning test took 17.5 s of wall time at 6 channels, 21.4 s at 8 and
24.6 s at 10 (a79e613). At ``-O0`` throughout the bench simulates 24 us a
second at 6 channels, which comes to about 150 s for one learning test.

.. list-table:: Model's peak over the floating-point peak in the learning cases, model of 9469bf8
   :header-rows: 1
   :widths: 20 40 40

   * - Channels
     - ``learning_slow`` (ETA 0x028F)
     - ``learning`` (ETA 0x0666)
   * - 6
     - 0.9999 to 1.0025
     - 1.0003 to 1.0020
   * - 8
     - 1.0002 to 1.0020
     - 1.0003 to 1.0015
   * - 10
     - 0.9938 to 1.0143
     - 0.9972 to 1.0037

To see the peak check fail on its own, we wrote the learning cases from the
model of 219f3b0, whose blend rounded its steps at the half and whose e_b
came from the spectra's bound, into a scratch folder (``tests/gen_cases.py
--model <folder> --out <folder> --cases learning_slow learning``) and ran
the bench of a79e613 on the RTL of that commit against them (``+cases=``).
That RTL still has the update of 219f3b0, so all 150 beats of every case
matched bit for bit, and the peak check failed every run:

.. list-table:: Peak check on the cases of the model of 219f3b0, RTL of a79e613
   :header-rows: 1
   :widths: 20 40 40

   * - Channels
     - ``learning_slow``: beats outside 3%, lowest ratio
     - ``learning``: beats outside 3%, lowest ratio
   * - 6
     - 62 of 150, 0.9486
     - 41 of 150, 0.9533
   * - 8
     - 69 of 150, 0.9524
     - 40 of 150, 0.9570
   * - 10
     - 141 of 150, 0.9060
     - 56 of 150, 0.9586 (highest 1.0381)

The same RTL fails both learning tests on the committed cases, on the
bit-exact compare, at 6, 8 and 10 channels. The first beat that differs is
beat 2 at 6 channels, beat 3 or 4 at 8 and beat 0 at 10, and the run stops
at the bench's limit of 20 errors.
The RTL of d4a1c35, with both mends, passes both tests at 6, 8 and 10
channels on the committed cases (``make channels``, and CI at 004ee95).

Closed-loop drift (OP-2)
------------------------

``make model-drift`` (``tests/model_drift.py``, about 11 minutes on one
core) runs the model at 8 channels for 600 frames in closed loop. Each crop
is centred on the previous estimate, as the gimbal centres it, and the
patches are cut at four times the radius estimate. The lag is the distance
between the estimate and the true target. The moving target travels (5,
2.5) pixels a frame at a radius of 28 pixels. The growing target travels 1
pixel a frame while its radius grows by 0.08% a frame, from 28 to 45.2
pixels. The run is made once with the interpolated label and once with the
label moved by the integer shift, the case of OP-2.

.. list-table:: Closed loop over 600 frames, ``make model-drift``
   :header-rows: 1
   :widths: 28 18 18 36

   * - Target, label
     - Lag over the last 100 frames, mean
     - Largest lag over the last 100 frames
     - Radius estimate after 600 frames (true radius)
   * - Moving, interpolated
     - 2.23 px
     - 2.61 px
     - 172.5 px (28.0 px)
   * - Moving, integer
     - 19.73 px
     - 21.92 px
     - 59.9 px (28.0 px)
   * - Growing, interpolated
     - 4.70 px
     - 5.34 px
     - 28.6 px (45.2 px)
   * - Growing, integer
     - 20.13 px
     - 22.01 px
     - 30.5 px (45.2 px)

The interpolated label lags the moving target by a ninth of what the
integer label does, and the growing target by less than a quarter. This is
the evidence for OP-2's fix of the translation label.

The scale estimate fails in this run. For the moving target the radius
estimate runs away to 172.5 pixels against a true 28, and for the growing
target it stays near 28 pixels while the target grows to 45.2. The run has
no limit and does not fail on either, and this is an open problem of the
closed loop. The bench cases and the scale unit test cover single frames
and short sequences only.

Decisions and margins
---------------------

The bench takes these decisions and margins:

* Bits outside the register fields must read 0. The read masks are 0x3 for
  IRQ_EN, 0xFFFF for ETA and SCALE_ETA and 0xFF_FFFF for LAMBDA and
  SCALE_LAMBDA.
* The reset values of LAMBDA and SCALE_LAMBDA are not checked by the
  bench. The control unit test reads back every reset value.
* A write to ID or STATUS bits that are read-only must have no effect. Its
  response is not checked.
* CORE_RESET must read 1 in a STATUS read that completes by the eighth
  fabric edge after ``core_rst_n`` falls (five edges to set, plus the read).
* After a framing error, two more beats may be accepted while
  ``pix_tready`` falls. A third one fails.
* After a fabric reset in mid-frame, beats may be accepted for 8 core cycles
  from the fabric edge that drives ``fabric_rst_n`` low (one fabric cycle
  until it is sampled, then 5).
* An in-flight START that a reset of either domain catches may or may not
  start the frame, but nothing may run or end after the reset.

Coverage
--------

The sign-off coverage check merges all runs and needs 90% of the RTL's lines
and branches. On the frozen RTL (b03d8dd), with the runs before ``peak`` and
the cases of the model of that time, it measured 94.7% of lines (3,562 of
3,762) and 91.1% of branches (1,897 of 2,083). Most of what stays
unreached is table entries that no input can select or that the cases do
not happen to select:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Place
     - Branches
     - Why it is not reached
   * - ``trk_recip`` seed table
     - 134
     - Counted on the RTL that read only B's high 16 bits, whose
       denominators carried few significant bits. The current model
       normalizes B + lambda from all 24 bits, and over the cases at 6
       channels it reaches all 256 seeds, up to 234 of them in one frame
       (both ports of ``trk_recip``, counted by ``make cases``).
   * - ``trk_scale_phase`` table
     - 14
     - Only multiples of the measured scale offset are looked up. The
       default item cannot be reached, since a position is at most 132.
   * - ``trk_fft_twiddle`` ROM, powers 11, 13, 16, 17, 19, 20 and default
     - 7
     - Unreachable. The power is ``index[2:0]`` times ``{index[3],
       index[4]}``, which never takes these values.
   * - ``trk_scale`` shift clamps, bank-port waits, default state
     - 13
     - Exponent gaps beyond the clamps or below the floor, the divider
       meeting the bin pipeline at the scale bank port, and a state code
       that is never assigned
   * - ``trk_scale_project`` leading-one detector, bits 22 to 17
     - 6
     - The largest patch magnitude that the cases reach is below 2^17,
       even with the full-swing checkerboard. Note that the arm for bit 23
       is reached only by the random start state of the ``random_start``
       run, before the first patch.
   * - ``trk_corr``, ``trk_update``, ``trk_fft`` exponent clamps
     - 10
     - Exponent gaps and saturation that the cases do not reach
   * - ``trk_seq`` and ``trk_update_label`` default items
     - 2
     - Unassigned state codes and table positions

Mutants
-------

The sign-off mutant check runs the twelve bench runs on copies of the RTL
with one bit of one operator, condition, constant or register inverted or
stuck. It must catch 26 of 30 mutants drawn over all modules and 14 of 20
drawn from control logic. With the RTL and bench of f8bb101,
``signoff run signoff/wesel_trk.toml --only mutants -j 6`` catches 28 of 30
and 18 of 20 (491 s). The bench of d4a1c35, before the ``zoom`` case, caught
27 of 30 and left mutant 25 alive as well. These five are or were
survivors:

.. list-table::
   :header-rows: 1
   :widths: 8 30 36 26

   * - Mutant
     - Place
     - Change
     - Seen at the ports
   * - 4
     - ``trk_hog.v:848``, ``g_window[1].g_channel[1].product``
     - Bit 0 of the sum of the first three partial products inverted
     - Never
   * - 11
     - ``wesel_trk.v:122``, ``u_cg_update``
     - ``test_en`` tied to 1, so the update unit's clock never stops
     - Never (idle power only)
   * - 25
     - ``trk_scale_cos.v:11``, ``u_scale.dft_table.cos``
     - Bit 1 of the cosine stuck at 0
     - In the scale offset of both tracking frames of ``zoom``, so the
       check catches it at f8bb101
   * - 93
     - ``trk_peak.v:118``, ``done``
     - ``done`` set in every clocked cycle, not only in FINISH
     - Never at 6 channels, at 8 and 10 channels in every tracking frame
   * - 104
     - ``trk_scale.v:705``, ``divide_sn_req``
     - ``divide_k == 5'd16`` stuck at 1, so the divider writes its record
       word after every bin k, not only odd k and k = 16
     - Never

Mutant 25 clears bit 1 of every entry of the cosine table over the 33
scales, which both the forward DFT over the scales and the inverse DFT
read. An entry with bit 1 set loses 2 LSB in Q15, and the scale response
moves by about 1e-4 of its value. The scale unit test fails on it in 1,037
of 9,162 compares (430 at 6, 304 at 8 and 303 at 10 channels). At the ports
only the scale field of a result beat can show the change, and only when
the subpixel step lies within a few thousandths of an LSB (a sixteenth of a
scale step) of a rounding boundary. The twelve runs of d4a1c35 hold no such
frame.

To find one we ran the model next to a copy with the same bit cleared. Each
scene was trained by an init frame at zoom 0 and then tracked for one frame
at a random zoom between -4 and 4 scale steps and a random shift of up to 6
pixels in x and in y. Of 1,770 such frames over 30 scenes, 9 reported scale
offsets one LSB apart, and in the real model each of them lay within 0.0042
LSB of a rounding boundary. The ``zoom`` case takes one of them as frame 1
(scene 21, zoom 2.96, shift (-5, -5), 0.0039 LSB from the boundary). The
mutant then trains its scale model on a different offset, so frame 2 (zoom
0.49, shift (-5, 3), 0.034 LSB from the boundary) differs as well. With the
mutant built into the bench as ``tests/channels.mk`` does, ``+test=scenes``
passes the first three cases and fails both beats of ``zoom``:

.. code-block:: text

   BENCH FAIL res_beat at 333863.525 ns: beat 8 is 00a7cf1004fefff0 (dx -16 dy -17 scale 4 peak 2684 exp -15 seq 0), want 00a7cf1005fefff0 (dx -16 dy -17 scale 5 peak 2684 exp -15 seq 0)
   BENCH FAIL res_beat at 359696.085 ns: beat 9 is 10a49f100300eff0 (dx -16 dy 14 scale 3 peak 2633 exp -15 seq 1), want 10a49f100400eff0 (dx -16 dy 14 scale 4 peak 2633 exp -15 seq 1)

The other four survivors leave the ports unchanged at 6 channels. Each
change was applied to a copy of the RTL of f18f089, built with the bench
as ``tests/channels.mk`` does. All twelve runs passed on every copy. For a
stronger comparison the bench was also built with a running hash of every
output, taken at every clock edge once the reset has acted. The hashes of
all four mutants equal those of the real RTL in all twelve runs, which
means the ports behave identically cycle for cycle under the bench's
stimulus. The reasons below explain why no stimulus at 6 channels could do
better, so no bench check was added for them.

Mutant 4 inverts bit 0 of one addend. The other addends (``{slice3,
12'd0}`` and the rounding constant ``29'h1000``) have bit 0 at 0, so the
inversion cannot carry and only ``product[0]`` flips. The
feature takes ``product[28:13]``, and nothing else reads ``product``. A
Yosys ``sat -prove`` on the expression alone confirms that bits 28:1 are
unchanged for every slice value and that bit 0 is not.

Mutant 11 keeps the update unit clocked between its runs. ``trk_update``
returns to IDLE with its valid pipeline cleared, and in IDLE it holds every
output. The bank requests are 0, the addresses and write data move only
with a read or write, and ``e_a`` and ``e_b`` change only at the commit. In
the twelve runs of f18f089 the outputs of ``u_update`` did not change in
any of 2,228,437 cycles in which the real gate would have been closed. What
the mutant costs is the idle power of the update unit's clock tree and
flops.
The sign-off bench may not reach inside the design, so it cannot observe a
unit clock. Idle power is measured by ``make power-ratio`` (see `Idle over
full-load power`_), which has not been run on this mutant.

Mutant 93 lets ``trk_seq`` leave REFINE as soon as the refine transform is
done, 13 cycles before the peak's fractions are ready. The result is loaded only
once the scale search has also finished. At 6 channels the scale search is
always the later of the two. From the last window beat to the end of the
refine transform takes 18,941 cycles in every frame, because the
translation engines need no further input and have priority on the shared
reciprocal. The scale search cannot begin until the 33 patches are in,
at least 3,168 cycles after the window at one beat every 3 cycles, and its
DFT alone takes about 15,760 cycles. In the 65 tracking frames of the
twelve runs of f18f089, the scale search ended 1,112 to 3,404 cycles after
the refine transform. At 8 and 10 channels the translation path is the
longer one (at 10 channels the scale search ends about 7,990 cycles before
the refine transform), so the mutant loads the result before the divider
has finished. ``dx``, ``dy`` and ``peak`` then still hold values of the
previous frame or of the unfinished search, and ``make channels`` fails on every beat of the workload,
malformed and peak runs at 8 and at 10 channels. The first beat at 8
channels:

.. code-block:: text

   BENCH FAIL res_beat at 43951.979 ns: beat 0 is 0000000ff8000000 (dx 0 dy 0 scale -8 peak 0 exp 0 seq 0), want 00e23f1ff8006012 (dx 18 dy 6 scale -8 peak 3619 exp -15 seq 0)

Mutant 104 adds a write of the record word at every even k. It puts the new
record into the upper half of word k/2 with a stale lower half, and the
division of k + 1 rewrites the whole word before anything reads it. The
scale unit leaves DFT only after all 17 divisions, and the records are read
only in IDFT and LABEL. After an abort the next frame writes all nine record
words again before reading them. In DFT the bin pipeline is the only other
user of the SN port and it has priority, so the extra write delays nothing.
Over the twelve runs of f18f089 the extra write had 816 chances, and no
read of its word came before the rewrite.

One single-line fault outside the sign-off check's draw is seen only by
``+test=subpixel_reset``: the deletion of ``division_high <= 1'b0;`` in
``trk_scale.v`` (line 1125), the clear of the half flag when the subpixel
division starts. The flag has no reset and toggles on each of the ten
edges of a division, so a division that runs to its end leaves it at 0.
Without the clear, a division starts on its upper half only after an abort
stopped the one before after a low half, or from a power-up value of 1.
It then takes the stopped division's low-half borrow for its first quotient
bit, and that changes the bit only when the numerator and the divisor are
equal above bit 15 and the stale low half did not borrow. The ``subpixel``
case is chosen for both (``SUBPIXEL_SCENES`` in ``tests/gen_cases.py``,
asserted there). No other run stops a division: a copy of the RTL that
prints every stop of the scale unit found none in the subpixel step in the
``core_reset``, ``fabric_reset``, ``both_reset``, ``random_start`` and
``scenes,reinit`` runs, and the random-start run's seed starts the flag at
0. With the clear deleted from a copy of the RTL of fbf02e8 and the bench built as
the sign-off bench builds it, ``+test=scenes,reinit,subpixel_reset
+seed=1`` fails on two beats of the ``subpixel`` case:

.. code-block:: text

   BENCH FAIL res_beat at 1144822.047 ns: held beat is 009d9f000b000003 (dx 3 dy 0 scale 11 peak 2521 exp -16 seq 0), want 009d9f0fff000003 (dx 3 dy 0 scale -1 peak 2521 exp -16 seq 0) (subpixel try 4)
   BENCH FAIL res_beat at 1265074.267 ns: beat 28 is 009d9f0008000003 (dx 3 dy 0 scale 8 peak 2521 exp -16 seq 0), want 009d9f0fff000003 (dx 3 dy 0 scale -1 peak 2521 exp -16 seq 0)

Built as ``tests/channels.mk`` builds it, ``+test=subpixel_reset`` fails on
3, 1 and 1 beats at 6, 8 and 10 channels. A power-up value of 1 would give
the same error in the first tracking frame after power-up; no run starts
the flag at 1, so that case is not tested.

Four-state check
----------------

Verilator starts every register at 0 or at a random value, so it cannot
show an output that is unknown after reset. ``make xcheck`` (in
``scripts/xcheck/xcheck.mk``) simulates the RTL and the macro models in
Icarus Verilog, where every register starts at X, with its own small
testbench ``scripts/xcheck/xcheck_tb.sv``. Both clocks run from time 0, and
the resets are held for their minimum lengths (16 core cycles and 4 fabric
cycles) and released. The testbench then idles for 200 core cycles, reads
ID, writes ETA and reads it back, and writes START without INIT, which must
end with NO_MODEL and ``irq``. It idles another 200 core cycles at the end.

The outputs are sampled at every falling edge of their clock, so that they
have settled. ``pix_tready``, ``res_tvalid``, ``irq``, ``ahb_hreadyout`` and
``ahb_hresp`` must never be X or Z after their reset is released,
``res_tdata`` only while ``res_tvalid`` is 1, and ``ahb_hrdata`` only in a
completed read data phase. The data outputs may be X at other times. The
testbench prints the count of unknown samples of each output, in reset and
after it, and ends with ``$fatal`` on any unknown sample after reset, on a
wrong read value or on its watchdog. The make target also fails when the
build fails or the log lacks ``XCHECK PASS``.

``make xcheck-bad`` runs the same check on a copy of the RTL in
``build/xcheck/bad`` where the fabric BUSY flag has lost its reset. It
passes only when the check fails with a control output unknown after
reset. On that copy every write to a locked register may be an ERROR, so
``ahb_hreadyout`` and ``ahb_hresp`` are X in the data phase of the ETA
write, and the X spreads through the write decode to STATUS and ``irq``.

Targets measured by own scripts
-------------------------------

The targets that sign-off does not measure are checked by the scripts in
``scripts/metrics``. ``make metrics`` runs them with the flow's settings on
``build/flow/final.odb``, or on the database that ``METRICS_DB`` names. Each
script prints its figures, compares them with the specification's limits
and exits with an error on a miss or when it cannot run.
``build/metrics/summary.txt`` collects one line per figure.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Target
     - Measured as
   * - SLVT share
     - Standard cells whose master ends in ``_SL`` over all standard cells,
       leaving out macros, well taps, fillers and decaps. The share by area
       is printed for information.
   * - Core skew
     - The spread of the late ``core_clk`` arrivals over every flop and SRAM
       clock pin, one run per corner with only that corner loaded. Registers
       alone and SRAMs alone are printed too.
   * - Core insertion delay
     - The latest of those arrivals from the ``core_clk`` port, with the mean,
       at each corner.
   * - Hold buffers
     - Area of the ``hold<n>`` buffers of hold repair and of any HB delay cell
       over the standard-cell area.
   * - Utilization
     - Cell area recorded at scan replacement plus macro area over the core
       area, within 1 point of 52%, and the core aspect ratio within 0.02
       of 1.6.

The SDC is read as after the clock tree, so clocks are propagated and the
arrivals include the 5% late derate and the port's driving cell. Parasitics
come from the final SPEF when it exists and are otherwise estimated from
placement, and the summary says which. Both clock scripts refuse a database
in which ``core_clk`` reaches its sinks through no buffer. ``make
metrics-bad`` writes copies of the database with one fault each (SLVT swaps,
the tree removed, delay cells on one clock pin or at the root, extra hold
buffers, a smaller or reshaped core) and passes only if every script fails
on its copy.

Idle over full-load power
-------------------------

``make power-ratio`` measures the standard-cell power of the database in
``POWER_DB`` (``build/flow/final.odb`` by default) at the slow corner under
two activities from the ``workload`` run of the testbench: the busy window
between its workload markers (106.1 us at 6 channels) and the idle window
after the frame (20.5 us, both clocks running). Verilator counts toggles
and high time of every register, clock-gate output, macro read-data pin and
data input from time 0 to each marker, and each window is the difference of
two counts.
OpenSTA takes these onto the netlist and works out the logic between them
and the tree below each gate. The script fails if fewer than 90% of the
flops are matched by name, if anything cannot be read, or if idle over busy
exceeds 0.15. Macros are reported on their own and left out of the ratio.

The activity comes from a zero-delay RTL run, so glitches are not counted.
For power the macro models hold their read data on cycles without a read,
where the verification models return X. ``make power-bad`` repeats the
measurement with every unit clock gate held open in a copy of the RTL and
passes only if the ratio then fails.

Scan shift simulation
---------------------

``make scan-shift`` writes the netlist of ``SCAN_DB`` (the final database
by default, tap cells left out) and simulates it in Icarus with cell models
that Yosys builds from the slow Liberty views. With ``scan_mode`` and
``scan_en`` at 1 and both clocks at 200 MHz, a pseudo-random pattern of
256 bits more than the longest chain enters all 16 chains at once.
``check_trace.py`` finds for each ``scan_out`` the delay and polarity at
which it repeats its ``scan_in``, without reading the stitch stage's
result. The delay must equal the chain's length in ``scan_chains.txt``, the
polarity must follow its parity (every SDFH inverts), and no X may appear
after the flush. ``make scan-shift-bad`` rewires chain 3 to skip one flop
and passes only if the check fails.

The simulation has no delays, so shift hold is judged by sign-off's
``shift`` mode only. All 16 chains flushed on the stitched and the clock
tree databases (about 23 minutes each in Icarus).

Other channel counts (LM-5)
---------------------------

The block is built at ``NUM_CHANNELS`` = 6, so the sign-off bench runs at 6.
``make channels`` (``tests/channels.mk``) runs the same bench on copies of the
RTL whose ``NUM_CHANNELS`` default is changed to 8 and to 10, because the
sign-off bench may not override a parameter. The bench reads the channel
count from ID and takes the cases from ``tests/cases/c8`` or
``tests/cases/c10``, which hold the ``workload``, ``peak``, ``reinit``,
``subpixel``, ``learning_slow`` and ``learning`` cases. The make target runs
``+test=workload``, ``+test=malformed``, ``+test=reinit``,
``+test=subpixel_reset``, ``+test=peak``, ``+test=learning_slow`` and
``+test=learning``, each within 120 s, and it is part of the function lane
of ``make test``, so CI runs it. The learning tests and
``+test=subpixel_reset`` run there at 6 channels as well.

``make channels`` builds the bench with ``TRK_WINDOW_CHECK``, which the
sign-off bench leaves out because it reaches inside the design: at each core
reset of ``+test=subpixel_reset`` it reads the state of the scale unit's
division (state, step, ``quotient_bit`` and the half flag) and fails the
run unless the number of division edges run before the stop equals the
bench's own figure from the fall of ``res_tvalid``. That figure rests on the
bench's measured distance from the end of the stream to the division
(``SUBPIXEL_LEAD_6``, ``_8`` and ``_10``), so a change of the scale unit's
timing fails this check rather than moving the stops out of the division
unseen. At 6 channels the target also runs the test with
``+subpixel_shift=1``, which puts the bench's count one edge off, and
requires it to fail with ``subpixel_window``. They are not among the sign-off
bench's runs, because sign-off repeats every run of its bench on both
netlists, where a run of 151 frames would take hours. The bench is
compiled at ``-O1``, except for the coroutine of its main initial block,
which holds every task and takes GCC over 40 minutes when optimized.
``tests/set_aside_coroutines.py`` moves that function into a file of its
own that is compiled at ``-O0``, as the sign-off bench does.

Each run must end with ``BENCH PASS``. At 10 channels the patches are paced
at one beat every 5 cycles, which is the case that LM-5 is about.

ECO 1 and the proof against the RTL
-----------------------------------

ECO 1 (``eco/trk_corr_den_valid.patch``) drops ``den_valid[0]`` of the frozen
``trk_corr``, a copy of ``f_ce[DEN_CHANNEL]`` that synthesis merges into the
flop of ``f_ce``. The current ``trk_corr`` has ``den_valid`` as one register
loaded from ``f_ce[DEN_CHANNEL]`` itself, so the patch no longer applies, and
neither ``make`` nor CI runs ECO 1. The patch, its proof script
``scripts/eco/equiv.sh`` and ``signoff/wesel_trk_eco.toml`` belong to the
sign-off of the runs/023 database in runs/024 and run at commit 9922122.
There ``make eco-equiv`` proves the patched ``trk_corr`` equal to the frozen
one with Yosys (``equiv_make``, ``equiv_simple -seq 3``, ``equiv_induct``,
``equiv_status -assert``) at 6, 8 and 10 channels, from matching start
states, ``make eco-equiv-bad`` must fail on a copy that takes ``den_valid``
from channel 0, and ``make signoff-eco`` runs every sign-off check with the
patched RTL, so that ``rtl`` compares the final netlist with it.

Running one test alone
----------------------

.. code-block:: sh

   verilator --binary --timing -j 2 --top-module wesel_trk_tb -Mdir build/bench/obj \
       -o wesel_trk_tb tb/wesel_trk_tb.sv rtl/*.v sim/*.v
   build/bench/obj/wesel_trk_tb +test=stalls +seed=2 +period_ns=0.8417

``+cases=DIR`` reads the cases from another folder, and ``+timeout_us=N``
changes the watchdog (4,000 us of simulated time by default).
