020 Clock slew step after the hold repair, and the grid's M5 pads (failed on hold, not taken)
==============================================================================================

RTL of b03d8dd (frozen), the routed database of runs/016 (``route.odb``,
unchanged), the ECO stage of 1e03037 (12 threads) and the final stage of
1e03037, which adds ``grid_m5.tcl``.

After runs/018 two sign-off classes stayed open on the layout side: clock
slew at TT (13 register pins over 60 ps behind ``net2179`` and
``clknet_leaf_43_corr_clk``) and DRC (M5.AUX.3, 391 markers in the sampled
windows). runs/019 had shown that a clock split judged on placement
estimates moves the split sinks by tens of ps. The question was whether a
split that keeps each sink's clock level, judged on the extracted
parasitics of the routed database, clears the slew without touching skew
and hold, and whether the M5 markers go with the pads of the grid stacks.

Clock slew step
---------------

The ECO reads, before any repair, the slew at SS of every register and
macro clock pin over the routed database's extracted parasitics. In
runs/018 an own probe at TT (typical libraries, the final SPEF) gave the
same 13 pins over 60 ps and the same worst pin (77.2 ps at
``u_seq/fft_row[2]``) as sign-off's clocks check, and TT lay 2 ps under
SS at these pins.

The two nets differ in kind:

- ``net2179`` is a long wire: ``wire2180`` (BUFx16f) at (214.6, 120.8) um
  drives ``delaybuf_3_core_clk`` beside it and five ``u_seq/fft_row``
  registers at (290, 161) um, 116 um away, which see 79 ps at SS. The
  step puts a BUFx12f repeater in the middle of the wire
  (``insert_buffer -load_pins``), where the wire delay before it is about
  a quarter of the whole.
- ``clknet_leaf_43_corr_clk`` is a crowded leaf: one BUFx16f drives 40
  registers over 22 x 17 um, and the far pins see up to 67 ps at SS. The
  step places a copy of the leaf buffer beside it, on the same input
  (``odb::dbInst_create``), and moves the far pins onto the copy, so that
  they keep their clock level.

Placement estimates were tried first as the judge and rejected: for these
two nets the estimate gave 118 ps of slew on ``net2179`` (79 extracted)
and 34 ps on the leaf (67 extracted).

With a limit of 57 ps at SS the step took 8 nets after the hold repair (3
repeaters, 5 copies; two SRAM clock nets whose single pin was over were
left, since a copy changes nothing there), and the ECO went on as in
runs/018: setup -2.1 ps, hold +10.1 ps SS and +10.0 ps FF before the
route (flow STA; the step came after those figures), 1,524 cells new,
resized or moved. The whole die routed to 0 violations (58,159, 6,807,
4,169, 148, 11, 5, 1, 1, 0; 59 minutes, 47.8 GB peak).

Grid M5 pads
------------

Every one of the 391 M5.AUX.3 markers of runs/018 lies at a grid stack
under an M7 strap where the 24 nm M5 wire of the single-cut VIA45 meets
the generated V5 via (``via5_6_24_32_1_1_78_78``), whose M5 pad and the
M5 patch that the grid generator draws beside it are 46 nm wide. M5 is
``RECTONLY`` in the technology LEF, and 46 nm is not in its width table.
The final stage (``flow/scripts/grid_m5.tcl``) gives such vias a copy
with the kit's own VIA56 M5 pad (24 x 54 nm, no side enclosure; the M6
pad stays) and narrows the patch to 24 nm: 758 of 32,977 grid V5 vias
(all 391 marker positions among them; one stack at (187.356, 221.968) um
read back from the database as one 24 x 121 nm M5 rectangle). The router
had kept its spacing to the wider pads, so nothing else moves. DRC was not
run on this database; see runs/021.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure (final database, extracted, flow STA)
     - runs/018
     - runs/020
   * - register clock pins over 55 ps at TT (own probe)
     - 40 (13 over 60, worst 77.2 ps)
     - 0 (worst 54.9 ps)
   * - setup SS before / after the VT swap
     - -6.6 / +3.7 ps (6 cells)
     - -12.6 / +3.1 ps (17 cells)
   * - hold SS / FF, func with the scan hops
     - +8.6 / +3.3 ps
     - **-6.5 / -0.7 ps**

The slew is cured, but hold is not. At SS three scan hops miss
(``u_update/d_info[10][1]/SI`` -6.5 ps, ``u_corr/d_wdata[73]/SI`` -4.4,
``u_corr/d_wdata[9]/SI`` -0.2): the step came after the hold repair, and a
hop between a register that moved to a copy and one that stayed now sees
the difference of their clocks. At FF the worst is
``g_chan[0].u_nbank.u_ram/ce_in`` (-0.7 ps): the repeater in front of that
SRAM's clock pin made its clock later. In runs/018 the paths from and to
the registers of the two worst nets had 8.9 ps or more of hold at FF,
which held there; the other six nets had not been looked at.

The database is not taken. runs/021 moves the step ahead of the hold
repair, leaves macro clock pins out and repairs hold with a guard at the
registers around the changed nets.
