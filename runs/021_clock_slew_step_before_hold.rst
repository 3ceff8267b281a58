021 Clock slew step ahead of the hold repair, with a hold guard
===============================================================

RTL of b03d8dd (frozen), the routed database of runs/016 (``route.odb``,
unchanged), the ECO stage of 65bd98d (12 threads) and the final stage of
1e03037 (VT swap and the grid's M5 pads, as in runs/020).

runs/020 cured the clock slew but broke hold, because its clock slew step
came after the hold repair and put a repeater in front of an SRAM clock
pin. This run moves the step ahead of the hold repair, takes register
pins only, estimates from placement the nets that the step makes or
changes, and repairs hold with 20 ps of extra hold uncertainty (28 ps in
all) at the clock pins of the registers on those nets and of the
registers that they reach with less than 40 ps of hold.

ECO
---

From ``eco.log``, SS unless marked:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS / TNS (ps)
     - Hold WNS SS / FF (ps)
     - Cells
   * - routed, extracted
     - -37.2 / -115.5
     - -44.9 / -37.8
     -
   * - port buffers, ``repair_design``, slew buffers, setup by sizing, useful skew
     - -2.1 / -2.1
     - -37.3 / -37.8
     - as in runs/018 (65 + 16 port buffers, 152 + 38 buffers, 8 useful-skew buffers)
   * - clock slew step (placement estimates of the changed nets, guard at 239 register clock pins)
     - -2.1 / -2.1
     - -98.7 / -58.0 (guarded)
     - 2 repeaters (``net2179``, ``clknet_leaf_76_u_cg_update.gclk``), 4 leaf buffer copies (leaves 34 and 75 of ``u_cg_update.gclk``, ``clknet_leaf_170_fft_clk``, ``clknet_leaf_43_corr_clk``)
   * - hold, guarded
     - -2.1 / -2.1
     - +10.1 / +10.0
     - 878 hold buffers (638 in runs/018)

The guarded hold before the repair (-98.7 ps at SS, against -37.3 ps
before the step) was not traced path by path. A likely part is the
placement estimate of ``net2179``'s first half, which would read the five
``u_seq/fft_row`` clocks later than extraction (on the final database of
runs/018 a placement estimate of the whole wire read 118 ps of slew
against 79 extracted); the paths into those registers had 283 ps of setup
to give. 2,018 cells were new,
resized or moved, and the whole die was routed again over the guides: 0
violations after 58,236, 6,994, 4,420, 93, 9, 3, 3 (61 minutes, 47.7 GB
peak).

Final stage
-----------

758 grid V5 vias and their M5 patches took the 24 nm M5 pad, as in
runs/020. Flow STA on the final extraction: setup -13.9 ps (TNS -399.8)
at SS, hold +7.9 ps SS and +1.1 ps FF; the VT swap took 20 cells to SLVT
in three rounds and setup to +3.1 ps, with no swap taken back for hold.

Own scripts on the final database (``make metrics``,
``build/metrics21``):

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/018
     - runs/021
   * - skew SS / TT / FF (ps, limit 80)
     - 72.8 / 61.0 / 62.8
     - 76.1 / 55.9 / 66.1
   * - insertion SS / TT / FF (ps, limit 350)
     - 536.5 / 421.7 / 362.4
     - 539.1 / 416.0 / 365.2
   * - register and SRAM clock pins over 55 ps at TT (own probe, typical libraries and the final SPEF)
     - 40, worst 77.2
     - 15, worst 58.6 (an SRAM clock pin, which the step leaves out) and 58.4 at a register
   * - SLVT share, hold buffer area, utilization
     - 11.39%, 5.77%, 52.00%
     - 11.38%, 5.88%, 52.00%

The TT probe's 15 pins over 55 ps include registers on
``clkbal_group_net_1012281`` (58.4 ps), which the step did not take: on
the routed database before the ECO they were under its 57 ps at SS, and
the reroute raised them. The limit of the step is judged before the
reroute, so its margin to sign-off's 60 ps at TT is thin.

Full sign-off run
-----------------

``signoff run --record`` at 65bd98d on this database (12 jobs, started
when the final stage ended; runs/signoff.csv):

.. list-table::
   :header-rows: 1

   * - Check
     - runs/018
     - runs/021
   * - slack (36 items)
     - pass (setup +3.7 ps SS, hold +3.3 ps FF)
     - pass (setup +3.1 ps SS func; hold +2.7 ps FF shift, +6.6 ps FF func, +7.9 ps SS)
   * - clocks (17 items)
     - fail: slew 77.2 ps at TT on 13 pins
     - **every item passes** (failed only on its pending row, now removed)
   * - drc (195 of 975 windows)
     - M5.AUX.3, 391 markers
     - **no judged rule fails** (92,616 markers in 17 rules that stock blocks break too; failed only on its pending row, now removed)
   * - electrical (13 items)
     - pass (worst slew 312 ps of 320)
     - fail: ``u_seq/_1038_/C1`` at 321.3 ps of 320 at SS, func and shift
   * - routing
     - one M2 corner spacing
     - the same M2 corner spacing, same cell pair (``u_hog/_22955_``, ``u_hog/_24065_`` at 82.618, 116.775 um); 5 of 6 items pass
   * - rtl
     - 9,872 next states, 4 outputs, 27 macro inputs
     - 9,873 next states, 4 outputs, 27 macro inputs
   * - LVS, IR, grid, power, gatesim, equiv, crossings, bench, mutants, coverage, size
     - pass
     - pass (IR 1.93% VDD, 2.34% VSS; 23 checks pass in all)

The electrical miss is the net ``fft_d_wdata[68]``: an LVT INVx2
(``u_fft/_23370_``) at (210.8, 178.6) um drives one AO222 input 42 um away
over 31 fF of wire, which the ECO's reroute made longer than the route it
was repaired on. The final stage's VT step now also swaps the drivers of
slew violators to their SLVT twins under the same hold rule
(``vt.tcl``). Run on a copy of this database, it swapped that one
inverter and the flow STA then showed 0 slew violators with hold unchanged
(+7.9 ps SS, +1.1 ps FF); sign-off has not been run on that database; the database signed off
above is the final database of runs/021 without that swap.

The worst paths at SS and FF are in ``runs/021_worst_paths.txt``; the
layout and the clock tree in ``runs/pictures/021_final_layout.png`` and
``runs/pictures/021_final_clock.png``. Standard-cell idle over full-load
power on this database: 10.36% (busy 76.988 mW, idle 7.975 mW,
``make power-ratio``).
