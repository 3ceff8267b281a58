First synthesis and the channel count
=====================================

The whole RTL at commit c6d504e was synthesized with Yosys alone
(``synth -top wesel_trk``, ``dfflibmap`` to the LVT SS flops, ``abc -D 700``
to the LVT SS SIMPLE, AO, OA and INVBUF libraries, hierarchy kept) at each
channel count, to count cells per unit before any flow setting was tuned.
This is not the flow's synthesis: it maps to cells that the flow later bars
(the ``xp33`` sizes), so the counts are indicative. The script is
``build/count/count.ys`` in the run folder and is not kept in the
repository.

.. list-table:: Cells by unit (Yosys count, hierarchy kept)
   :header-rows: 1

   * - Unit
     - C = 6
     - C = 8
     - C = 10
   * - trk_hog
     - 43,153
     - 52,306
     - 61,487
   * - trk_scale
     - (not split out)
     - 26,528
     - (not split out)
   * - trk_corr
     - 17,425
     - 17,625
     - 17,958
   * - trk_fft
     - 15,760
     - 15,900
     - 16,384
   * - trk_update
     - 12,768
     - 13,693
     - 14,658
   * - trk_bank_read, trk_peak, trk_recip, control
     -
     - about 10,700
     -
   * - Whole block
     - 194,352
     - 205,769
     - 217,131
   * - Cell area (um2)
     - 12,500
     - 13,213
     - 14,000

No setting comes near the estimate of 50,000 cells: the nearest, C = 6, is
3.9 times over it. The channel count moves the total by only about 5,700
cells a step of two, because the largest units (the HOG's line buffers and
cell accumulators, the scale projection and DFT, the FFT's pipeline and
transpose store, the correlator's alignment and division) do not scale with
it. The estimate counted none of these in full. We set NUM_CHANNELS to 6,
the setting nearest the estimate, which gives 15 macros (6 feature banks,
6 numerator banks, the denominator, the scale numerator and the
scale-feature buffer), and started area reductions in the HOG, the scale
path, the FFT, the update and the correlator, each bit-exact against the
model. No function was cut and nothing was padded.

The same RTL passed every case of the bench's data with a scratch driver:
all result beats of ``workload``, ``motion``, ``lowcontrast``, ``flat`` and
``edge`` equal the model's at C = 8 and, after the scale unit's
``NUM_CHANNELS`` was connected in ``wesel_trk`` (it had been left at its
default of 8, which only the scale field of the result showed), at C = 6.
A tracking frame took 31,142 cycles at C = 8 and 25,933 at C = 6 from the
first window beat to the interrupt.
