028 Release run of the mended RTL
=================================

The release command, ``make -j 3 -k signoff SIGNOFF_ARGS=--record``, run
from a clean clone of 447b0a1 with an empty build folder and an empty
HOME, at the pinned 12 threads, from 21:28 on 2026-12-28, with no stop,
resume or hand edit. The RTL, model, constraints and flow of 447b0a1 are
those of 38bec91; the commits between them change the bench, its cases
and runs, and documents only. The RTL carries the mends that runs/025 to
runs/027 describe: four faults of release 1.0's RTL and one of a later
RTL (the seed of the scale unit's dither generators). Beside the run,
``make channels`` ran in another clone at nice 19 (during the
global-route stage) and,
after the final stage, a few short STA sessions and the layout picture at
nice 10.

Stages
------

From the stage logs and the databases' times (wall clock):

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figures
   * - synthesis
     - 21:33 (342 s)
     -
   * - floorplan, grid, scan replacement, global placement, stitch
     - 21:40
     - 34,199 scan flops and 5 plain ones (runs/026: 34,199), 28,285.4 um2
       of cells (28,317.0), utilization 52.44% (planned 52%); core
       385.182 x 240.840 um, die 387.342 x 243.000 um
   * - placement
     - 22:25
     - setup -5.5 ps (TNS -5.5) SS and hold +7.8 ps FF on placement
       estimates with ideal clocks
   * - clock tree
     - 22:38
     - after the tree setup -79.6 ps (TNS -8,175.2) SS and hold -97.8 ps
       FF; after repair setup -9.5 ps (TNS -71.5) SS, hold -40.0 ps SS
       and -66.5 ps FF, left to the hold stage
   * - global route, clock balance and repair
     - 23:28
     - 0 congested gcells; skew after rounds 1 to 3 on the global routes
       110.0, 97.7 and 75.7 ps; round 4 (76.1 ps) undone, 66.4 ps after
       the undo, sinks from 466.1 to 532.5 ps at SS (runs/026: 58.6);
       setup -14.5 ps SS after repair on 7 endpoints (TNS -21.0), the
       worst at ``u_update/b_new[21]``
   * - hold repair at global route
     - 23:38
     - func with shift mode's hold checks: hold -397.3 ps SS and -238.1
       ps FF before, 11,274 hold buffers (runs/026: 13,368), -24.2 ps SS
       and -28.5 ps FF after; setup -22.0 ps (TNS -363.4) SS; 0 congested
       gcells
   * - detailed route
     - 00:43 (62.0 minutes in the router)
     - 0 violations after seven iterations: 55,809, 6,636, 4,204, 69, 5,
       1, 0; 47.7 GB peak
   * - ECO before its route
     - 01:03
     - routed and extracted: setup -37.9 ps (TNS -656.6) SS, hold -40.0
       ps SS and -37.2 ps FF, 158 pins over a slew limit (func and shift
       at SS; 31 at TT, 23 at FF); 65 input and 16 output port buffers, 32
       slew buffers, setup repair to +5.3 ps SS (no useful-skew buffer, no
       SRAM clock pad), 2 clock repeaters and 4 leaf buffer copies, hold
       repair with the 28 ps guard at 342 register clock pins: 627 hold
       buffers, +10.2 ps SS and +10.0 ps FF, 0 slew, capacitance and
       fanout misses in func and shift at SS, TT and FF; 1,810 new,
       resized or moved cells, 3,502 nets routed again
   * - ECO route (whole die over the guides)
     - 02:06 (60.1 minutes in the router)
     - 0 violations after eight iterations: 55,824, 6,535, 4,216, 96, 2,
       1, 1, 0; 47.8 GB peak; 0 antenna violations
   * - final stage
     - 02:35 (GDS)
     - 189,595 M2 end caps, 180 stacks without one; 758 grid V5 pads
       narrowed; flow STA on the final extraction: setup -40.1 ps (TNS
       -469.8) SS, hold +3.0 ps SS and +6.5 ps FF, one pin over the slew
       limit at SS; the VT swap took 90 cells to SLVT in seven rounds and
       stopped at setup -27.2 ps (TNS -47.4) SS with four paths under its
       margin and no LVT cell left on them; the slew pin's driver
       (``u_bank_read/_2618_``, BUFx2 SLVT) has no faster twin

The flow took 5 h 7 min from the start to the GDS.

Setup on the final database
---------------------------

Three endpoints miss setup at SS in the flow STA on the final extraction,
all read paths of the SRAM ``u_dbank.u_ram`` into the FFT's input
registers:

.. code-block:: text

   u_fft/fin_im[16]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_SL) 1223.61 1250.79  -27.18 (VIOLATED)
   u_fft/fin_im[13]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_SL) 1203.47 1214.52  -11.05 (VIOLATED)
   u_fft/fin_im[10]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_SL) 1199.13 1208.30   -9.16 (VIOLATED)

On the worst path (read from a session of ``read_db``, ``read_spef`` of
the final SPEF at SS and the func SDC, the clock propagated) the SRAM's
clock pin is reached at 482.3 ps, of which 68.2 ps are the wire of the
clock gate's output (``u_cg_dbank.u_icg/GCLK``, 45.5 fF, 170 ps of slew
at the macro, no buffer), while the capturing flop's clock pin is reached
at 428.0 ps (``clkbuf_leaf_50_fft_clk``): the SRAM launches 54 ps after
its capture. The read data net ``rd_out[49]`` carries 43.3 fF to nine
loads and takes 105.1 ps of wire to its first gate, and the last gate
(``u_fft/_42358_``, AO21x2 SLVT) drives 32.5 fF to the flop's D pin
(54.8 ps of wire, 205 ps of slew). Every data cell on the path is SLVT,
so the VT swap had nothing left to take.

The ECO's STA before its reroute had every setup path at +5.3 ps or more
(no useful-skew buffer and no SRAM clock pad were needed). After the
whole die's reroute over the guides, the final extraction read -40.1 ps
before the VT swap, 45.4 ps below the ECO's worst path. In runs/023 and
in the trial of runs/026 the same step was 4.7 and 6.1 ps.

The wires did not change much: in the extraction before the ECO
(``eco_route.spef``) and in the final one, ``d_rdata[49]`` (the net of
``rd_out[49]``) carries 39.6 and 36.9 fF, and the D net of
``fin_im[16]`` 32.1 and 32.0 fF. The ECO's setup repair resized one of
the ten loads of ``d_rdata[49]`` (``u_fft/_40406_``, INVx1 SLVT to
INVx2 SLVT, read from ``route.odb`` and ``final.odb``). The ECO estimates
every net that its repair changes from placement from then on
(``flow/scripts/eco.tcl``), so the net's 105 ps of routed wire delay left
the repair's view when a load was resized, and the path looked met. On
``route.odb`` with ``eco_route.spef`` the worst path into ``fin_im[16]``
(then through ``rd_out[17]`` and a buffer) is at -6.6 ps, and the same
session after ``estimate_parasitics -placement`` reads its D net at 17.6
fF and 26.6 ps of wire where the extraction has 32.7 fF and 55.9 ps, and
the design's WNS at -15.2 ps where the extraction has -37.9. A resize
changes a pin's capacitance but not the wire, so a net whose pins stay in
place keeps a better estimate in its extracted parasitics than in a
placement estimate; the ECO stage does not yet use that.

The final layout (``make layout-picture``):

.. image:: pictures/028_final_layout.png

Skew at SS
----------

``make metrics`` gives a core skew of 82.0 ps at SS against 80 (59.2 ps
at TT, 59.0 ps at FF), registers alone 82.0 and SRAMs alone 37.9. The
balance on the global routes ended at 66.4 ps (its fourth round widened
the skew from 75.7 to 76.1 ps and was undone), against 52.9 ps in runs/023
and 58.6 ps in runs/026. The insertion delay at SS is 521.6 ps (mean
482.2 ps), the lowest of any run so far and still over 350.

Sign-off, hand-off views and own scripts
----------------------------------------

The release command went on from the final database at 02:35 with
``signoff run --record``, ``make -C flow handoff`` and the own scripts
side by side. When this record was written (04:37), the sign-off run had
reported these checks:

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - fail
     - slack: setup/func/SS -27.2 ps, u_dbank.u_ram/rd_out[49] to
       u_fft/fin_im[16], 3 of 70,182 endpoints miss by 47.4 ps in all (35 of
       36 items pass); electrical: slew/func/SS and slew/shift/SS, 327.0 ps
       against 320 at u_bank_read/_2620_/A2 (11 of 13 items pass)
   * - pass
     - size, structure, design, bench (16 of 16), equiv (6 of 6), coverage,
       crossings (10 of 10), placement, gatesim (24 of 24, synthesized and
       final netlists), mutants, grid, drc, lvs, power, parasitics, corners,
       macros, rtl (7 of 7; 4 of 105,341 compare points rest on 20,000
       random cycles), ir, exceptions, constrained, clocks (16 of 16), sdc
   * - not ended
     - routing, antenna, frozen, rebuilt, levels, goals, faults, record

``rtl`` passes against the current RTL, and the run notes that nothing
fails under the pending row ``wesel_trk:rtl``: the row is removed. The
75-line case of that row (runs/024) still fails with signoff 1.6d (2 of
20 registers), so the command's fault stands for release 1.0's RTL.

Own scripts: ``make metrics`` gives SLVT 11.67% (26,351 of 225,879
cells), hold buffers 5.52% (23,871 cells), utilization 52.44% at 1.599:1
(55.93% final), core skew 82.0 ps SS (fail), 59.2 ps TT, 59.0 ps FF, and
insertion 521.6 ps SS and 402.8 ps TT (fail) and 347.9 ps FF;
``make power-ratio`` 10.31% (busy 77.004 mW, idle 7.938 mW at SS);
``make scan-shift`` passes (16 chains, 130 to 2,272 flops) and its broken
copy fails; ``make xcheck`` passes and its bad copy fails. Every hand-off
view was written; the pin and macro power tables equal those in
``doc/tables/``. ``handoff-compare`` was not run on these views.

Open
----

- The database is not a release: setup, the slew pin, core skew at SS and
  the insertion delay miss. The misses are rows of ``signoff/pending``.
- The ECO stage's placement estimate of nets whose loads it resizes is the
  traced cause of the setup miss; the stage has not been changed.
- The sign-off checks that had not ended, and the figures that
  ``--record`` writes at the end of the run, are not in this record.
