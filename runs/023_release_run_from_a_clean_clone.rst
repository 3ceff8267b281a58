023 Release run from a clean clone (in progress)
================================================

A clean clone of 8cb0704 with an empty build folder and an empty HOME,
``make -j 3 -k signoff SIGNOFF_ARGS=--record JOBS=12 NUM_CORES=12``, at
nice 10 beside the sign-off run of runs/022 for its first 106 minutes.
This record gives the chain through its final database and GDS. The
sign-off run, the hand-off views and the own scripts started after the
final stage and were stopped a few minutes in, to give a clean-clone CI
check the machine; they are still to come, and the chain resumes from
its saved stages where their inputs' content is unchanged.

Stages
------

From the stage logs and the databases' times (wall clock):

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Figures
   * - synthesis
     - 15.1 (beside the runs/022 sign-off; 6 to 9 alone)
     - 192,394 cells in the synthesis report; the netlist equals the synthesized netlist behind runs/016 to runs/022 apart from the source paths in its attributes
   * - floorplan, grid, scan, global placement, stitch
     - 10.7
     -
   * - placement
     - 15.0
     -
   * - tree
     - 10.0
     -
   * - global route, clock balance, repair
     - 53.6
     - after the balance's five rounds the sinks span 499.0 to 551.9 ps at SS (skew 52.9 ps on the global routes); setup +0.8 ps SS on the global-route parasitics
   * - hold (func and shift)
     - 9.7
     - setup -2.1 ps, hold -28.2 ps SS and -55.5 ps FF in the stage's closing STA, the hold figures of runs/016 to the digit (runs/016's setup was -5.6 ps, from a checkpoint that a clean make does not repeat)
   * - detailed route
     - 77.2
     - 0 violations after seven iterations: 58,032, 7,050, 4,479, 83, 6, 6, 0 (runs/016: 58,369, 6,984, 4,380, 116, 8, 0 in 61 minutes)
   * - ECO before its route
     - 11.7
     - routed and extracted: setup -28.7 ps SS, hold -46.5 ps SS and FF (runs/016: -37.2, -44.9 and -37.8); after port buffers (65 in, 16 out), 38 slew buffers, setup repair (-19.2 ps) and 3 useful-skew clock buffers: setup -4.8 ps SS; the clock slew step took the same six nets as in runs/021 (2 repeaters, 4 leaf buffer copies); hold repair with the 28 ps guard at 239 register clock pins: +10.0 ps SS and FF with 1,743 hold buffers (runs/021: 878)
   * - ECO route (whole die over the guides)
     - 66.9 in the router (eco.odb at 14:30)
     - 0 violations after eight iterations: 58,322, 7,180, 4,357, 99, 6, 5, 5, 0; 47.2 GB peak
   * - final stage
     - about 15 (final.odb at 14:33, GDS at 14:42)
     - 188,377 M2 end caps, 166 stacks without one; 758 grid V5 pads narrowed; flow STA on the final extraction: setup -9.5 ps (TNS -36.2) SS, hold +5.5 ps SS and +1.4 ps FF; the VT swap took 16 cells to SLVT in two rounds and one slew driver (``u_seq/hold4070``), and stopped at **setup -6.5 ps SS** with one path under its margin and no LVT cell left on it

The hold repair needed twice the buffers of runs/021 on a route whose
hold figures were close to runs/016's; that has not been traced.

Setup on the clean chain
------------------------

The clean chain does not reproduce the closure of runs/021 and runs/022,
whose ECO ran on the route of runs/016 (itself from a global-route
checkpoint that a clean make does not repeat). In the flow STA its final
database misses setup at SS by 6.5 ps, where the VT swap has no LVT cell
left to swap: the worst endpoints after the final extraction were
``u_fft/pack[63]`` (-9.5 ps before the swap), ``u_fft/fin_im[14]``
(-6.5 ps), ``u_update/multiply_re.sum_row[9]`` (-6.0 ps) and
``u_update/multiply_im.sum_row[13]`` (-3.1 ps). Their capturing flops
are LVT (SDFHx1_ASAP7_75t_L), and the VT step swaps no flop. Sign-off has not judged this database yet.
