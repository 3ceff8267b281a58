Design review findings
======================

The plan was reviewed from the requirements and the plan alone, by working
concrete cases through it. Every finding of the first review (OP, LM, BU)
changed the plan. A second review (SR) came after the RTL was written; each
of its cases got a directed test that was run on the design as it stood,
and the table says which ones the design already handled. The last column
names the test or run that shows the fix, and what that run leaves open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - OP-1
     - One block exponent for the whole response spectrum, chosen before
       its range is known. A static scene then leaves every response bin at
       0 and reports (0, 0); a tighter exponent clips after a scene change.
     - serious
     - One exponent per spectrum column (17). The correlator runs each
       column twice, first for its largest response, then to write it under
       that exponent.
     - Bench case ``lowcontrast`` (low-contrast target, then a scene
       change), every result beat compared with the model
   * - OP-2
     - The label was moved by the integer shift only. A target moving 1.25
       cells a frame is trained 0.25 cell behind each frame, and in closed
       loop the report falls about 20 pixels behind the target.
     - serious
     - The label moves by the interpolated shift in 1/16 cell (512-step
       phase table, cosine only on the Nyquist row and column). The scale
       label moves by the interpolated scale offset.
     - Model run ``make model-drift`` (600 frames of a moving and a
       growing target), where the interpolated label lags far less than
       the integer label; bench cases ``workload`` and ``motion``. The
       same run shows that the radius estimate does not follow the target
       and runs away for the moving one, which is open (see Closed-loop
       drift in the verification document)
   * - OP-3
     - The init frame trained on a stale or undefined shift, and an eta of
       1 times an undefined model gave X in simulation.
     - serious
     - The init frame skips detection, takes a zero shift and loads the new
       model through a select. A model-valid flag, cleared by the core
       reset, refuses a tracking START before an init frame.
     - Every bench run starts with an init frame on undefined memories;
       the ``malformed`` run checks NO_MODEL
   * - OP-4
     - The kit's models of fakeram_256x128 and fakeram_256x64 OR each
       write into the old word, so any overwrite reads back wrong.
     - serious
     - Own models of both macros (whole-word write, read data undefined
       except in the cycle after a read), used in every simulation and
       named as the macros' models in the sign-off configuration.
     - Control unit test (overwrite and read back); bench on RTL and
       netlists with these models
   * - OP-5
     - The FFT needed about 9 kbit of reorder and transpose storage that no
       estimate counted, and bit-reversed output broke the peak's
       neighbours.
     - minor
     - Spectra stay in bit-reversed order, a 4 kbit four-column transpose
       store, and the peak row and its neighbours are transformed again.
     - FFT unit test against the model; first synthesis cell count by unit
   * - LM-1
     - A reset of one domain alone turned a stale command toggle into a
       START that software never wrote.
     - serious
     - Toggle receivers load their last-seen value from the synchronizer
       while either side is in reset; a command sent in that window ends
       with ABORTED.
     - Bench reset runs: each reset alone, toggle at 0 and at 1, in
       mid-frame and in mid-crossing
   * - LM-2
     - A unit clock gate closed during reset kept its unit out of reset, so
       a frame after scan or power-up started from a stale state.
     - serious
     - Gates are held open during their domain's reset, SRAM wrappers hold
       chip enable low in reset, and the reset length counts the
       synchronizer, the gate latch and the longest reset pipeline.
     - Bench run from a random start state; four-state simulation
   * - LM-3
     - The first AHB transfers after ``fabric_rst_n`` got OKAY but were lost
       behind a reset synchronizer, and ports accepted transfers for two
       edges after the core reset fell.
     - serious
     - ``fabric_rst_n`` is a synchronous reset timed as an AHB input. The
       core reset synchronizer's output gates ``pix_tready`` and
       ``res_tvalid`` directly.
     - Bench: an access in the first cycle after each reset; a transfer
       attempted during each reset
   * - LM-4
     - Configuration could change while the core sampled it, and START
       while busy had no defined outcome.
     - serious
     - A fabric-side busy flag set by the START write; START or a
       configuration write while busy gets ERROR and sets BUSY_ERR; the
       core copies the configuration after the toggle arrives.
     - Bench ``ahb`` run: START followed at once by a configuration write,
       and START while busy
   * - LM-5
     - At 9 or 10 channels the scale projection falls behind a pace of one
       beat per 4 cycles and drops cell values.
     - serious
     - The patches are paced at ``ceil(C / 2)`` cycles a beat.
     - ``make channels`` (bench at 8 and 10 channels; the block itself is
       built at 6, which the sign-off bench runs), outside the sign-off
       bench, which cannot change a parameter
   * - BU-1
     - The 30 um band held 135 to 160% of its row area once scan, taps and
       repair were counted.
     - serious
     - Aligned centre gaps form a spine; bank interface logic sits on the
       channel floors; region budgets with a 65% density cap; the outline
       comes from the post-scan area.
     - Placement run with density map and region report; CI floorplan
       check
   * - BU-2
     - An off-centre south clock pin and a root gate gave about 400 ps of
       insertion at SS against 350.
     - serious
     - Centred clock pin, M7 trunk up the spine, SLVT buffers with a
       double-width rule, an insertion budget by stage.
     - Clock tree run with the insertion and skew script at every corner
   * - BU-3
     - A macro clock lead of 30 to 40 ps does not meet the macros' 63 ps
       input hold at FF, since the lead shrinks to about 20 ps there.
     - minor
     - Lead held at 0 to 30 ps for skew; one delay cell on each short macro
       input, counted in the hold-buffer limit.
     - Hold at FF in sign-off timing; hold-buffer share script
   * - BU-4
     - With ten macros in the south row the pin gap could not sit at the
       centre.
     - minor
     - Scale-feature buffer moved to the north row; the macros beside the
       spine face it; both halves about 120 um.
     - CI floorplan check (pin sides, macro orientation, gap position)
   * - SR-1
     - B kept 16 bits a bin under one block exponent set by the DC bin, so
       most bins held about 36 LSB. At eta = 0.025 a step in a bin's power
       from 36 to 54 LSB added 0.45 LSB an update, which rounded away, and B
       never moved. The model shared the format, so the bench agreed.
     - serious
     - B has 24 bits a bin. The 8 low bits sit in D words 68 to 101, take
       part in the update, and the correlator divides by all 24 bits. The
       B engine takes a bin every six cycles. The same rounding stopped the
       weak bins of A, whose 16 bits are fixed by the banks, and of the
       scale model, so every blend now rounds its step with a dither from
       an xorshift generator and follows the data on average at any ETA.
       B's exponent comes from the largest power sum of the frame (a first
       pass), which keeps its top bits in use at 10 channels.
     - Update unit test ``denominator_step`` (fails the 16-bit model by
       17.9 LSB, ``make -C tests/unit/update step-bad``); the learning runs
       of ``make model-peak`` and ``make channels`` and ``make
       model-scale`` (150 frames, fail the model of 219f3b0)
   * - SR-2
     - The reset synchronizer's asynchronous clear dropped ``pix_tready``
       and ``res_tvalid`` at any point in the cycle, inside the
       neighbours' setup windows.
     - serious
     - ``core_rst_n`` is synchronized at both edges. Both handshakes come
       straight from registers that the synchronized reset clears on the
       same edge as the logic behind them.
     - Bench run ``core_reset``: the handshakes may change only at a
       ``core_clk`` edge (failed before the fix with 6 errors)
   * - SR-3
     - A fabric reset in mid-frame clears BUSY, so a new START could reach a
       core that is still running and get the old frame's outcome.
     - none for the design
     - Already handled. The core abandons the frame about 4 ns after it
       sees the fabric reset, within the minimum fabric reset length, and
       reports nothing for it. The specification now says so, and that a
       START after the release is served.
     - Bench run ``fabric_reset`` (reset in the window, in processing and
       in the update, then a new init frame)
   * - SR-4
     - The toggle and the sender's reset state cross in separate
       synchronizers. If the toggle arrives a cycle earlier, the receiver
       could take a reset's toggle change as a command or an outcome.
     - none for the design
     - Already handled. The command toggle is cleared one fabric cycle
       after the reset state changes, and the done toggle four core cycles
       after, which covers a cycle of difference. The bench's
       synchronizers now add a random cycle of latency, as a metastable
       first stage can.
     - Bench runs ``core_reset`` and ``fabric_reset`` with the
       ``TRK_SYNC_JITTER`` model (16 and 8 rounds). A fault that clears
       the command toggle at once (``start_clear`` in
       ``crossing_faults.sh``) is not caught, because the fabric reset
       aborts the false start a cycle later and nothing shows at the ports

Two further points were folded into the findings above: the model-valid flag
after a core reset in mid-update (OP-3), and the shift-mode budget of the
functional ports, which the limits set equal to the functional one.
