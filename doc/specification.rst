Wesel-TRK specification
=======================

Wesel-TRK is the correlation tracker of the gimbal camera SoC. Each frame the
ISP's crop-and-scale engine streams a 128 x 128 luma search window and 33
resampled scale patches into the block. The block finds how far the target
has moved and how much its scale has changed, sends one 64-bit result beat to
the gimbal controller, and trains its filters on the same window. It is
one flat ASAP7 block around single-port SRAM macros (15 at the chosen
``NUM_CHANNELS`` of 6, 19 at the planned 8), clocked at 1.188 GHz,
with an AHB-Lite slave on a 400 MHz fabric clock.

The ports, registers and the rules at the ports are in the interface
specification. The memory layouts, number formats and module ports are in the
microarchitecture section, and the arithmetic of each unit in the unit
sections. The reference model in ``model/`` defines every result bit for bit.

Algorithm
---------

The tracker is a discriminative correlation filter in the Fourier domain
with a separate one-dimensional scale filter. For each feature channel *l*
the model holds a numerator spectrum A\ :sub:`l`, and all channels share a
real denominator B. For a new window with feature spectra Z\ :sub:`l` the
response spectrum is

    R = sum over l of conj(A\ :sub:`l`) Z\ :sub:`l` / (B + lambda)

and the position of the largest value of the real response r = IFFT(R) is the
target's shift. A parabola through the peak and its neighbours refines the
shift to 1/16 of a cell. The update then blends the same window into the
model at the learning rate eta:

    A\ :sub:`l` <- (1 - eta) A\ :sub:`l` + eta conj(G\ :sub:`d`) Z\ :sub:`l`
    B <- (1 - eta) B + eta sum over l of abs(Z\ :sub:`l`)\ :sup:`2`

where G\ :sub:`d` is the spectrum of a Gaussian label centred on the measured
shift d. Moving the label by d, rather than cutting a new window at the new
position, trains the filter on a target-centred view with no second pass
over the pixels. The scale filter does the same over 33 scales with 28
projected feature dimensions and a 33-point DFT.

Every feature map is real, so every spectrum is Hermitian. We keep only the
half-plane v = 0 to 16, which is 544 of the 1,024 bins, wherever a full
plane would cost storage or cycles.

Z\ :sub:`l` is the plain 2-D DFT (no scaling) of channel *l*'s windowed
feature plane, with the integer features that the HOG unit writes into the
feature banks. B and lambda are in the units of abs(Z)\ :sup:`2`, G\ :sub:`d`
is the label table of the model update read as a fraction of 2\ :sup:`15`,
and the inverse transform carries the factor 1/1024. The result beat reports
the largest value of r as ``peak * 2^peak_exp`` in these units. For example,
a window tracked on itself at LAMBDA = 0 gives R = G, so r is the
spatial label and its peak is about 0.159.

The reported peak lies within **3%** of the floating-point value, which is
the largest value of r computed in double precision from the same feature
planes, label table and LAMBDA, with A and B trained on the same windows at
the same ETA and the label moved to the shifts that the block reported. This
holds at every frame, however long the model has learnt and at any ETA, for
textured windows at 6 and 8 channels for any LAMBDA, and at 10 channels for
LAMBDA at or above its reset value. At 10 channels and a smaller LAMBDA the
target also needs a texture of at least 14 grey levels RMS (contrast 20 in
the model's synthetic scenes). Outside these conditions the error grows, and
the flat window (r = 0) and windows with a line spectrum, such as a periodic
checkerboard, are not covered at all. Over the model's broad set, which
includes learning runs of 150 frames at ETA 0x028F and 0x0666, the peaks
within the conditions came out between 0.990 and 1.021 times the
floating-point value (see Peak accuracy in the verification document).

The accuracy over many frames rests on the dithered blend of the model update
(see the Model update document), which lets A and B follow the
floating-point recursion on average however small a bin's step is. The
condition at 10 channels comes from the intensity channel. Its low-frequency
bins hold most of B's power and set B's block exponent, so with little
texture the high-frequency bins keep only a few bits of B. Without a
regularizer their quotients are then coarse, and a low-contrast window
tracked on itself at LAMBDA = 0 can report a peak more than 3% low, with no
bound stated here: the weaker the texture, the further below it can lie. The
Verification document, Peak accuracy, gives the figures of the scenes
measured there. A periodic
pattern leaves most bins with almost no power, and the same happens there at
any channel count.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work
   * - HOG
     - ``trk_hog``
     - Pixel input and framing checks, central-difference gradients,
       8 orientation bins per 4 x 4 cell, projection to ``NUM_CHANNELS``
       channels, separable cosine window, feature bank writes; unwindowed
       cells of the scale patches to the scale unit
   * - FFT
     - ``trk_fft``
     - Streaming radix-2\ :sup:`2` 32-point FFT with block floating point;
       row and column passes over the banks, forward and inverse, a
       four-column transpose store
   * - Bank read
     - ``trk_bank_read``
     - 4:1 lane and 8:1 channel select of the feature and numerator read
       buses, registered
   * - Correlator
     - ``trk_corr``
     - Channel sum of conj(A) Z per bin, division by B + lambda, two passes
       per spectrum column for the column exponent
   * - Reciprocal
     - ``trk_recip``
     - Table seed and one Newton step, shared with the scale unit
   * - Peak
     - ``trk_peak``
     - Running maximum over the real response, subpixel interpolation from
       the peak row and its neighbours transformed again
   * - Scale
     - ``trk_scale``
     - Projection to 28 dimensions, 33-point DFT, scale correlation, inverse
       DFT, peak, scale model update
   * - Update
     - ``trk_update``
     - Numerator and denominator update with the label moved by the
       interpolated shift; init frame through a select
   * - Sequencer
     - ``trk_seq``
     - Frame phases, bank ownership, unit clock enables, model-valid flag,
       the core side of the crossings
   * - Result
     - ``trk_result``
     - Result beat register with its holding stage
   * - Registers
     - ``trk_regs``
     - AHB-Lite slave, configuration, status, interrupt, the fabric side of
       the crossings

Frame sequence and cycle budget
-------------------------------

The phases run in this order. The scale path runs beside the translation
path, because they share no memory. The budget assumes the pixel stream at
full rate and counts from the first window beat.

.. list-table::
   :header-rows: 1

   * - Phase
     - Work
     - Cycles at C channels
     - At C = 8
   * - Window load
     - 2,048 beats through the HOG into the feature banks
     - 2,048 + pipeline
     - 2,100
   * - Forward FFT
     - Per channel 32 row and 17 column transforms in place
     - C x 2,000
     - 16,000
   * - Correlation
     - 544 bins x C channels, twice per column
     - C x 1,088 + 100
     - 8,800
   * - Inverse and peak
     - 17 column and 32 row transforms, then three rows again
     - 1,900
     - 1,900
   * - Result
     - One beat
     - 10
     - 10
   * - Update
     - A first pass over the power sums, then C x 544 numerator bins
       plus the denominator
     - C x 1,122 + 56
     - 9,032
   * - Scale path
     - Patches paced at ``ceil(C / 2)`` cycles a beat (4,224 at C = 8),
       15,708 DFT MACs, detection, update
     - about 22,000 after the window
     - hidden

A tracking frame therefore takes about 37,900 cycles at 8 channels and about
47,000 at 10, against the limit of 130,000. The bench measures it as
``FIGURE track_cycles`` in its workload run.

The patch pace follows from the scale projection, which takes one cell value
a cycle. A patch is 32 beats and gives 16 cells of C values, so each beat
brings C / 2 values on average. At C = 9 or 10 a pace of one beat every 4
cycles would fall behind; ``ceil(C / 2)`` never does.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macros
     - Kit macro
     - Contents
   * - C numerator banks N[c]
     - fakeram_256x128
     - Numerator A of channel c, half-plane, in the spectrum layout
   * - C feature banks F[c]
     - fakeram_256x128
     - Windowed features, then row spectra, then the feature spectrum Z of
       channel c (full plane, in place)
   * - 1 denominator bank D
     - fakeram_256x128
     - B with 24 bits a bin (high 16 bits in words 0 to 67, low 8 bits in
       words 68 to 101), response spectrum and the inverse transform's
       store (words 120 to 255)
   * - 1 scale numerator
     - fakeram_256x128
     - Scale numerator, current scale spectrum, scale denominator (243
       words)
   * - 1 scale-feature buffer
     - fakeram_256x64
     - 33 scales x 28 projected dimensions, four 16-bit values a word (231
       words)

At 8 channels that is 18 macros of 256 x 128 and one of 256 x 64, 19 in all.
The block is built at 6 channels, the setting nearest the cell estimate
(see the run record of the first synthesis), which gives 15 macros.
The macros are single-port, with one address and no write mask, so every
word is written whole and each bank serves one access a cycle. Read data is
valid only in the cycle after the access. The kit's simulation models OR each
write into the old word, so the project simulates its own models
(``sim/``) everywhere.

The denominator bank holds the response spectrum because the update needs
every A and Z after the shift is known, so no feature bank is free for the
inverse transform.

B keeps 24 bits a bin because 16 are too few. A block exponent set by the
DC bin leaves most other bins near 36 LSB of the high 16 bits, and a step in
such a bin's power from 36 to 54 LSB adds only 0.025 x 18 = 0.45 LSB per
update at eta = 0.025, which rounds away, so B would never follow it. With
8 more bits the same step is 115 LSB. The correlator needs the low bits
as well. The DC bin sets the block exponent, so after an init frame most
bins keep only a few bits in the high 16, and at 10 channels most of them
none (the correlation unit's Regularizer section gives the largest B per
channel count). ``trk_corr`` therefore reads all 24 bits of every bin and
normalizes B + lambda from them.

The update takes the exponents of A and B from the top bits of the new
spectra, that is e_z less the headroom of each channel's half-plane
spectrum, and not from the bound for a full-scale spectrum. The spectra of
``trk_fft`` sit 2 to 4 bits below full scale, and a bound-based exponent
would leave those bits empty in A and B.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Setup / hold uncertainty
     - Domain
   * - ``core_clk``
     - 0.8417 ns (1.188 GHz, 8 x 148.5 MHz)
     - 5.0 ns
     - 25 / 8 ps
     - Everything but the AHB slave
   * - ``fabric_clk``
     - 2.5 ns (400 MHz)
     - 5.0 ns
     - 75 / 8 ps
     - ``trk_regs`` and ``irq``

The two clocks are asynchronous. Commands cross into the core as a toggle
through a two-flop synchronizer, with the configuration held stable by the
fabric while busy and copied by the core when the toggle arrives. The outcome
returns the same way, as held data and a toggle. Each domain sees the other's
reset state through a synchronizer, and each toggle receiver follows its
synchronizer output while either side is in reset, so a reset of one side
never creates a command or an outcome. The reset state and the toggle cross
in separate synchronizers, whose latencies can differ by one receiver cycle.
A reset therefore clears a toggle only after the reset state has led it by
more than one receiver cycle: one fabric cycle (2.5 ns, three core cycles)
for the command toggle, and four core cycles (3.4 ns, more than one fabric
cycle) for the done toggle.

``core_rst_n`` is asynchronous to both clocks and passes through a two-flop
synchronizer on both edges, so the core enters and leaves reset on a
``core_clk`` edge, two cycles after the pin (three when the first flop goes
metastable). The synchronizer stays off the scan chains and is bypassed by
``scan_mode``. Its output resets the core registers synchronously, opens
every unit clock gate and holds every SRAM's chip enable low. ``pix_tready``
and ``res_tvalid`` come straight from registers that this reset clears on
the same edge as the logic behind them. We synchronize the assertion as
well, because an asynchronous assertion would change both handshakes at any
point in the cycle, inside the ISP's or the gimbal controller's setup
window. ``fabric_rst_n`` follows the AHB convention and is used directly as
a synchronous reset of ``trk_regs``. Datapath registers have no reset.

The minimum reset lengths in the interface specification come from the
longest chain each reset must clear. The core synchronizer delays both edges
alike, so it shortens the internal reset by at most one cycle. Inside that
reset we need the clock gate latch (1 cycle), one cycle of synchronous reset
in every unit, the four cycles before the done toggle is cleared, and the
fabric's view of the reset through its own synchronizer (3 fabric cycles,
7.5 ns, or 9 core cycles). Sixteen core cycles and four fabric cycles cover
these with margin. The fabric reset needs 2 cycles in ``trk_regs`` for the
command toggle, and the core must see it and leave any running frame before
the release. The core sees it within 3 core cycles of the first reset edge
and is idle 2 cycles later (about 4.2 ns), so four fabric cycles (10 ns)
cover that as well.

In ``func`` the crossing and reset figures hold for the rated frequencies
only. The toggle margins above rest on the ratio of the two clocks. With the
fabric clock at 200 MHz, for example, the four core cycles before the done
toggle is cleared would be shorter than one fabric cycle.

The modes are ``func`` (``scan_mode`` = 0, ``scan_en`` = 0) and ``shift``
(``scan_mode`` = 1, ``scan_en`` timed as an input, both clocks at 200 MHz).
Scan is full: every flop but the reset synchronizer and the first stage of
each synchronizer sits on one of 16 chains, each within one clock domain.
Every clock gate is an ICG cell behind ``trk_clock_gate`` with its test enable
on ``scan_en``.

Timing budget
-------------

The bank read is the longest fixed path of the architecture: the macro's
clock-to-output of 218 ps plus 10% for its typical-only view (240 ps), about
250 um of wire (about 60 ps), the 4:1 lane and 8:1 channel select (about
120 ps), and the setup of the register at the correlator's input (about
30 ps). That is about 450 to 500 ps of the 842 ps period, less 25 ps of
uncertainty and 5% derate. Everything else is pipelined by rule: a 16 x 16
multiply takes two stages, the reciprocal three, and no stage holds more than
one 32-bit carry chain.

The macros' inputs need about 50 ps of hold at every corner, 63 ps with
derate and uncertainty, and their one timing view does not get faster at FF
while the launching flops do. Every macro input whose launch register is
close gets one delay cell, about 2,600 cells and 150 um\ :sup:`2` at 8
channels, inside the hold-buffer limit of 10% of the cell area.

Clock plan
----------

The clock enters at the centre of the south edge and runs straight up the
spine on M7 to the centre of the die, where the unit clock gates sit. The
macro clock pins hang on leaf buffers of the register tree and arrive 0 to
30 ps before the register mean, so the 80 ps skew limit covers registers
and macros together. The insertion budget at SS is about 100 ps for the trunk
to the centre, 40 ps for the gate, 140 ps for the longest branch (about
160 um) and 60 ps for the leaf, 340 ps against the limit of 350 ps. That
needs SLVT buffers of the x12 class on the trunk and branches and a
double-width rule on M7. Port registers are placed inward from the edges,
within the port budgets.

Threshold voltages: LVT for logic and flops, SLVT for the clock tree and for
paths that fail at SS (at most 28% of the cells in all), RVT for hold buffers
and delay cells.

Floorplan
---------

The floorplan and its derivation are in the floorplan section. In short:
the macros stand upright in two rows flush with the north and south core
edges, in back-to-back pairs whose pin sides face shared channels; both rows
leave a gap at the centre, and the two gaps line up into a spine that crosses
the band between the rows. Pixel pins are on the west edge, results and the
interrupt on the east, and the AHB, clock, reset and scan pins on the south
edge in the spine's gap. Signals route on M1 to M7, and M8 and M9 carry the
power grid.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured by
   * - Core period
     - 0.8417 ns at SS 0.63 V 100 C with 5% OCV; hold at SS and FF
     - ``signoff`` timing
   * - Track-and-update
     - 130,000 cycles at 8 channels
     - ``bench_track_cycles`` from the workload run
   * - SLVT share
     - 28% of cells
     - own script on the final netlist
   * - Core skew, flops and macro clock pins
     - 80 ps
     - own script at every corner
   * - Core insertion delay
     - 350 ps
     - own script at every corner
   * - Hold buffers
     - under 10% of cell area
     - own script on the final netlist
   * - Standard-cell idle over full-load power
     - 15%
     - own script, workload activity against an idle run
   * - Static IR drop
     - 3% per rail (1.4 mW per 256 x 128 macro, 0.8 mW per 256 x 64)
     - ``signoff`` ir

The idle limit comes from the sealed, battery-fed gimbal head: the tracker is
busy for about 1% of each frame, so its idle power dominates.
