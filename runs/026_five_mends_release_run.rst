026 Layout run of the RTL with five mends
=========================================

This run lays out the RTL of d4a1c35, which adds two mends to the three of
runs/025. Both come from the same cause, a learning model that stopped
following its data, and both change the arithmetic of the model updates.

The mends
---------

Every blend rounded its step at the half, so the step of
``A' = A'' + round(eta (P' - A'') / 2^16)`` was 0 whenever eta times the
difference stayed below half an LSB: 50 LSB at ETA 0x028F, 20 at 0x0666. The
weak bins of every channel hold few significant bits of A, so they stopped
learning, and the reported peak drifted down frame by frame. On a texture
that fades into a second one over 16 frames and then holds, the model of
219f3b0 fell below 0.97 of the floating-point peak from frame 51 on at 6
channels and reached 0.933 at frame 150 (ETA 0x028F). The scale model's
final rounding to 16 bits did the same: its numerator drifted from the
floating-point recursion by 1.4% rms over 150 frames. Every blend now
rounds with a dither from a 32-bit xorshift generator, seeded by an init
frame and stepped once a value in the order of the hardware, so the
expected step is exact.

B's exponent came from a bound that puts the top of every channel's
spectrum in one bin. Only the intensity channel's low-frequency bins come
close to it, so at 10 channels the largest B used 19 of its 24 bits and
the bins near lambda held two. The update now makes a first pass over the
power sums of all 544 bins and takes e_b from the largest. The pass reads
only F and costs 544 C cycles, so the update takes 1,122 C + 56 cycles and
a track-and-update 35,826 at 8 channels (31,461 before), against 130,000.

.. list-table::
   :header-rows: 1

   * - Check
     - Before the mends (model or RTL of 219f3b0)
     - After (d4a1c35)
   * - ``make model-peak``, learning runs (900 beats at 6, 8 and 10
       channels, ETA 0x028F and 0x0666)
     - 409 beats outside 3%, ratio down to 0.906
     - 0 outside, 0.9938 to 1.0143
   * - ``make channels``, learning tests on cases of the model of 219f3b0
     - every beat bit for bit, 409 of 900 peaks outside 3%
     - both tests pass at 6, 8 and 10 channels on the current cases
   * - ``make model-scale``, numerator against the floating-point
       recursion (limit 0.5% rms)
     - over 0.5% from frame 54, 1.42% at frame 150 (10 channels)
     - 0.21%, 0.24% and 0.18% at worst (6, 8, 10 channels)
   * - Update unit test on the new vectors
     - 162 of 612 checks fail
     - 783 of 783 pass
   * - Scale unit test on the new vectors
     - 3,226 of 9,162 fail
     - 9,162 of 9,162 pass

In synthesis of the units alone the update grew from 4,688 to 4,930
flops and the scale unit from 9,475 to 9,533.

The run
-------

The release command, ``make -j 3 -k signoff SIGNOFF_ARGS=--record``, from
a clean clone of d4a1c35 with an empty build folder, at 12 threads. The
flow's inputs are those of runs/025's resumed run (flow at 8676fc6) and the
new RTL.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figures
   * - synthesis
     - 01:09
     -
   * - floorplan and scan replacement
     - 01:13
     - 34,199 scan flops (runs/025: 33,900), 28,317.0 um2 of cells
       (28,189.0), utilization 52.48% (planned 52%), core and die as before
   * - placement
     - 01:43
     - setup +1.1 ps SS and hold +9.2 ps FF on placement estimates
   * - clock tree
     - 01:51
     - after the tree setup -64.1 ps (TNS -2,031.5) SS, repaired to -1.6
       ps (TNS -2.3); hold -66.8 ps SS and -72.5 ps FF, left to the hold
       stage
