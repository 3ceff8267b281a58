027 Layout run of the RTL with six mends
========================================

This run lays out the RTL of 38bec91, which adds one mend to the five of
runs/026. The flow's inputs are those of runs/026 at fca61ba (flow scripts
of d51d7d3, ECO hold margin 10 ps).

The mend
--------

The scale unit loaded the seeds of its two dither generators when an init
frame started (``state == IDLE && start && init``). An init frame can still
end with STREAM_ERROR or be abandoned by a fabric reset after that, and the
interface keeps the old model valid in both cases; the old scale model then
went on with generators that the reference model never seeded again, and a
later scale offset came out one LSB off. The seeds now load when the init
frame's update starts (state PREPARE with the frame's INIT), which an
abandoned frame never reaches (``rtl/trk_scale.v``; Scale filter section,
Update).

.. list-table::
   :header-rows: 1

   * - Check
     - RTL of 30700a4
     - RTL of 38bec91
   * - ``+test=reinit`` at 6, 8 and 10 channels (a copy of the init frame
       that ends by a missing TLAST, by a fabric reset in its patches, or by
       one right after START; frames 4 to 6 against the case file)
     - fails all three ways at each channel count, one beat each by one LSB
       of the scale offset (beat 4 at 6 channels, beat 5 at 8 and 10)
     - passes at seeds 1, 2 and 3 at each channel count
   * - ``signoff run --only design,bench`` (b89919e)
     -
     - 14 of 14 and 16 of 16 items, twelve runs in 15.9 s

The run
-------

The release command, ``make -j 3 -k signoff SIGNOFF_ARGS=--record``, from
a clean clone of 38bec91 with an empty build folder, at 12 threads, started
at 06:07.

The run did not finish. It was ended with the machine's other processes
before its sign-off, and its build folder was not kept, so it left no
figures. runs/028 is the same release command from a clean clone of
447b0a1, whose RTL, model, constraints and flow are those of 38bec91.
