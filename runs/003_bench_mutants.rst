Bench and mutants on the RTL
============================

``signoff run signoff/wesel_trk.toml --only lock,design,bench,mutants`` at
commit 47eea9a (``NUM_CHANNELS`` = 6)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        16 of 16 items passed, 55 s
    PASS  mutants      3 of 3 items passed, 446 s
    figures: ... bench_track_cycles=25506

All twelve bench runs pass, and every result beat equals the model's. A
tracking frame takes 25,506 cycles from the first window beat to the
interrupt, against the limit of 130,000.

The first mutant runs did not start: with no mutant on, the workload run
failed on the RTL as the mutation tool reads it. Reading each unit through
the same slang frontend and running its unit test on the result found three
indexed part-select writes (``x[32*lane +: 32] <= ...`` in ``trk_corr``,
``trk_update`` and ``trk_scale``) that this reading turned into writes
clearing the other lanes. Each became an explicit case on the lane; the
simulated behaviour is unchanged. The flow's synthesis reads the RTL with
Yosys's own frontend, which agreed with the simulator.

The first draw then caught 25 of 30 over all modules, one short of the bar.
The flat case gained a full-swing checkerboard init frame and a tracking
frame, and the next draw caught 26 of 30 over all modules and 16 of 20 in
control logic. Survivors, which still want better tests:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run sees it
   * - ``trk_hog`` window product, bit 0 of a partial sum inverted
     - the rounding of the windowed feature hides a one-LSB change in most
       cells
   * - ``scan_en`` stuck at 1 on the update unit's clock gate
     - only power changes; the bench does not measure activity
   * - ``trk_recip`` Newton correction bit 18 stuck at 0
     - needs a denominator mantissa close to 2^15, which no case gives
   * - ``trk_hog`` patch cell value bit 62 of the send register stuck at 0
     - needs a patch cell value above what the cases reach
   * - ``trk_peak`` FINISH state match stuck at 1
     - control survivor, not analysed
   * - FFT twiddle stage valid line reset stuck at 0
     - control survivor: the pipeline's valid bits are flushed by data
       anyway
   * - ``trk_scale`` ``divide_k == 16`` stuck at 1 in the divider request
     - control survivor, not analysed
   * - reset synchronizer input stuck at 1
     - the bench's resets are long enough that the second stage alone
       carries them
