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
   * - global route, balance and repair (resumed at d51d7d3)
     - 03:49
     - 0 congested gcells; skew after rounds 1 to 4 135.6, 85.7, 66.2 and
       51.1 ps, round 5 undone (58.6 ps); setup -12.4 ps SS after repair
       on 2 endpoints (``u_fft/fin_im[12]``, ``fin_re[4]``, the dbank read
       path; runs/025: -52.8)
   * - hold repair at global route
     - 03:57
     - func with shift mode's hold checks: hold -418.4 ps SS and -256.8 ps
       FF before, 13,368 hold buffers, -23.4 ps SS and -20.3 ps FF after;
       setup -27.0 ps (TNS -103.0) SS; 0 congested gcells
   * - detailed route
     - 04:58 (58.2 minutes in the router)
     - 0 violations after six iterations: 58,530, 6,756, 3,995, 115, 7, 0;
       47.3 GB peak

The global-route stage stopped
------------------------------

The first attempt at the global-route stage balanced the clock in five
rounds and then stopped at the repair that follows:

.. code-block:: text

   clock balance round 4: 323 pad buffers (27.1 ps each assumed, 26.0 ps measured) to 524.5 ps; sinks from 481.1 to 532.2 ps (skew 51.1)
   clock balance round 5: 300 pad buffers (26.0 ps each assumed, 25.2 ps measured) to 532.2 ps; sinks from 490.9 to 559.8 ps (skew 68.9)
   clock balance round 5: 15 cells taken out; sinks from 486.7 to 558.4 ps (skew 71.8)
   after the clock balance, slow corner: WNS -394.4 ps, TNS -100023.2 ps
   [ERROR EST-0104] inconsistent parasitics state

Two things went wrong in round 5. The round left the latest sinks
(``u_fft/u_pipe.u_stage1.line[*]`` on ``clknet_leaf_28_fft_clk``) 26 ps
past the round's target, so the skew grew from 51.1 to 71.8 ps, where
runs/025 ended at 57.8. And the reroute check took 15 pads out again as the
last edit before the repair. The global-route estimate that followed left
their nets marked invalid, and ``repair_design`` refused to start. In
runs/025 every removal was followed by another round, whose placement
estimate cleared the mark. A reduced case on runs/025's ``grt.odb`` (five
pads taken out, then ``repair_design``) failed the same way, and ran
when a placement estimate came before the global-route one, or when
``remove_buffers`` took the pads out.

The balance now estimates every net from placement and then from the global
routes after any removal, and undoes a round that leaves the skew wider
than it found it, which ends the balance (``flow/scripts/clock_balance.tcl``,
d51d7d3). The chain was resumed at the global-route stage in the same
clone, moved to d51d7d3, which also brought an ECO hold margin of 20 ps
(506f3cb); the flow's other inputs are unchanged.

In the resumed stage the balance went through the same first four rounds
and then undid round 5:

.. code-block:: text

   clock balance round 4: 323 pad buffers (27.1 ps each assumed, 26.0 ps measured) to 524.5 ps; sinks from 481.1 to 532.2 ps (skew 51.1)
   clock balance round 5: 300 pad buffers (26.0 ps each assumed, 25.2 ps measured) to 532.2 ps; sinks from 490.9 to 559.8 ps (skew 68.9)
   clock balance round 5: 15 cells taken out; sinks from 486.7 to 558.4 ps (skew 71.8)
   clock balance round 5 undone: 285 pads taken out, since the skew had grown from 51.1 ps; sinks from 483.1 to 541.7 ps (skew 58.6)
   after the clock balance, slow corner: WNS -369.1 ps, TNS -110369.1 ps

The undo did not bring back round 4's 51.1 ps: the nets that lost their pads
were routed once more, and the latest sinks came out 9.5 ps later than
after round 4. The repair then started as it should.

The ECO at a 20 ps hold margin
------------------------------

The ECO stage started at 04:59 on the routed database, with the hold margin
raised from 10 to 20 ps after runs/025, where the estimated parasitics of
the nets that the ECO changes had read one scan hop 17.1 ps slow:

.. code-block:: text

   routed, extracted: setup WNS -26.2 ps, TNS -152.8 ps SS; hold WNS -28.4 ps SS, -28.7 ps FF
   after setup repair: setup WNS -4.1 ps, TNS -7.7 ps SS; hold WNS -27.3 ps SS, -28.7 ps FF
   SRAM clock advance: u_dbank.u_ram read setup -3.5 ps, room 11.6 ps (write setup 214.0, output hold 139.8, clock 469.8 ps, register mean 488.2); 3 exclusive pads (24.2 18.7 19.7); 0 out (0.0 ps)
   [INFO RSZ-0046] Found 22166 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 249 hold buffers.
   after hold repair: setup WNS -3.5 ps, TNS -3.8 ps SS; hold WNS 18.7 ps SS, -3.4 ps FF
   ECO: 21754 new, resized or moved cells, 43271 nets routed again

At 20 ps, 22,166 endpoints fell under the margin (899 at 10 ps in
runs/025), and the repair stopped at -3.4 ps at FF after 249 buffers with
3.0% more area, so that legalization moved 21,754 cells (21,742 um in all,
up to 21.8 um). The stage was stopped in its route, and the margin is back
at 10 ps. The errors that it was meant to cover sit on the nets that the
hold repair itself changes, so a guard on the capture clocks of the
endpoints that the repair must touch would keep the other 21,000 out of it;
that has not been tried. The SRAM's clock was already 18.4 ps ahead of the
register mean, so the plan left no room for a pad, and the read path stays
at -3.5 ps for the final stage's VT swap.

The ECO and final stages at a 10 ps hold margin
-----------------------------------------------

Since the RTL of this run was then mended once more (runs/027), its routed
database was taken on through the ECO and final stages as a trial of the
flow, not as a release: ``make final`` in the same clone with the flow of
fca61ba (hold margin 10 ps; the other flow inputs as at d51d7d3), from
06:15 to 07:49, beside runs/027 and at a lower priority.

.. code-block:: text

   routed, extracted: setup WNS -26.2 ps, TNS -152.8 ps SS; hold WNS -28.4 ps SS, -28.7 ps FF
   after setup repair: setup WNS -4.1 ps, TNS -7.7 ps SS; hold WNS -27.3 ps SS, -28.7 ps FF
   after the SRAM clock advance: setup WNS -3.5 ps, TNS -3.5 ps SS; hold WNS -27.3 ps SS, -28.7 ps FF
   ECO: hold guard of 28 ps (8 ps of the SDC and 20 ps) at 265 register clock pins
   [INFO RSZ-0046] Found 1005 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 111 hold buffers.
   after hold repair: setup WNS -3.5 ps, TNS -3.5 ps SS; hold WNS 12.5 ps SS, 10.0 ps FF
   ECO: 1648 new, resized or moved cells, 3178 nets routed again
   ECO detailed route: 0 violations left
   final, extracted: setup WNS -9.6 ps, TNS -35.7 ps SS; hold WNS 10.2 ps SS, 4.0 ps FF
   VT round 1: 26 paths under 3.0 ps, 21 cells to SLVT, 0 back for hold, 0 back for slew or load: setup WNS -3.1 ps, TNS -3.5 ps SS; hold WNS 10.2 ps SS, 4.0 ps FF
   VT round 2: 5 paths under 3.0 ps, 4 cells to SLVT, 0 back for hold, 0 back for slew or load: setup WNS 3.9 ps, TNS 0.0 ps SS; hold WNS 10.2 ps SS, 4.0 ps FF

The ECO route took 56 minutes (0 violations after the fourth optimization
iteration, 45.6 GB peak). The flow's own timing of the final database
meets setup and hold at every corner (+3.9 ps SS, +4.0 ps FF): the ECO read
the worst setup path at -3.5 ps, the route left it at -9.6, and the VT swap
took it to +3.9; hold lost 6 ps at FF in the route and kept 4 ps. No
sign-off was run on this database.

Open
----

- Sign-off of this run's database was not run; its RTL is not the current
  one.
- The skew at global route was 58.6 ps after the undone round (runs/025:
  57.8, release 1.0: 52.9); the own script's limit of 80 ps is judged on
  the final extraction.
