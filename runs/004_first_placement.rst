First placement at the real clock
=================================

The flow ran from synthesis through repair and legalization at
``NUM_CHANNELS`` = 6 (``make -C flow place``, 8 threads), on the RTL of
commit 335b34e with the scale unit's first pipelining steps in the working
tree (the later steps of commit 47eea9a were not in this run). Clocks are
ideal and parasitics are the placement estimate, so this is the trial
netlist's timing, not sign-off timing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis (ORFS, WC corner, no adder map, speed script)
     - 396 s; 24,485 um2 of cells; 189,824 instances at floorplan (taps
       included)
   * - Scan replacement
     - 32,793 flops swapped to SDFH, 5 kept plain (reset synchronizer and
       synchronizer first stages), +2,298 um2
   * - Floorplan
     - core 383.6 x 239.5 um, 52.00% utilization at 1.6:1, 15 macros,
       band 70 um
   * - Global placement (before any buffering)
     - WNS -1,427 ps, TNS -2,184 ns at SS; the worst paths are the
       unbuffered reset and enable nets, with slews over 1 ns
   * - After repair_design
     - 815 buffers, 149 resized; WNS -475 ps on 3,385 endpoints (worst in
       ``u_scale``)
   * - After repair_timing (setup, then hold with 10 ps margin)
     - 615 resized (401 by threshold voltage), 19 buffers, 999 hold buffers;
       **WNS +0.1 ps, TNS 0 at SS; hold +8.2 ps at FF**
   * - Design area after placement
     - 48,362 um2 (53% of the core)

``scripts/check_floorplan.tcl`` on this database::

    PASS  utilization            (27402.7 + 20365.0) / 91859.3 um2 = 52.00%, target 52% +- 1%
    PASS  macro orientation      clock and address pins face the band
    PASS  channels               widths 18.00 um, backs abut elsewhere
    PASS  spine                  north 40.00 um wide at x 192.86, south 40.00 um wide at x 192.86, die centre 192.86
    PASS  halos                  0 cells within 2.0 um of a macro
    PASS  pin sides              pix west, res and irq east, the rest south in the spine, core_clk at x 192.88
    PASS  scan flops             32793 scan flops, 5 kept plain (2 reset synchronizer, 3 synchronizer first stages), 0 other plain flops , 0 not on scan_en
    note  scan chains           not stitched yet, every SI is tied to its own QN; not counted
    floorplan check: 11 passed, 0 failed

On the global placement alone the halo item fails (364 cells within 2 um of
a macro), because the placer's halos are kept only at legalization, so the
CI check runs on the legalized database.

The pictures are ``runs/pictures/004_place_layout.png`` (cells coloured by
unit: HOG orange at the west end, FFT light blue in the north channels,
update dark blue and correlator green in the band, scale unit red at the
east end, macros grey) and ``runs/pictures/004_place_density.png`` (cell
area per 5 um bin, white 0% to red 100%; the densest bin holds 84%). No
congestion map was made: it needs global routing, which this flow does not
reach yet.

What was not checked: timing with a clock tree, with the scan chains
stitched, or with extracted parasitics; the shift mode; and the final RTL of
commit 47eea9a, whose scale unit has more pipeline stages. Placement regions
with area budgets are written in the floorplan script but off
(``PLAN_REGIONS=0``), because global placement diverged with them
(GPL-0305); the 65% density cap is the placer's target density.
