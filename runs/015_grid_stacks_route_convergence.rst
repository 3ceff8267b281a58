015 Fixed outline, single-cut grid stacks, tie cells, wire patches, route to convergence
========================================================================================

A full pass from synthesis to GDS at flow commit 1aace13 (RTL of b03d8dd,
unchanged): ``make -C flow place NUM_CORES=8``, then ``make -C flow final
NUM_CORES=14`` with ``FLOW_ECO=0``; the final stage was run again with
``final.tcl`` of a5b0a98 (see below). Synthesis ran again because the stage
settings now hold the fixed core size; its netlist is that of runs/014.

What changed against runs/014
-----------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Cause found
     - Where
   * - Core and die sizes are inputs of the floorplan (385.182 x 240.840 um
       core, 387.342 x 243.000 um die), and the floorplan check fails a
       moved outline
     - the outline was derived from the netlist's cell area, so any later
       netlist change moved it
     - ``floorplan.tcl``, ``check_floorplan.tcl``, ``move_outline.tcl``
   * - M2-to-M7 stacks one cut wide on the M3 to M6 tracks
     - 4,537 of 4,562 router M3 shorts were signal wires against the
       seven-cut stacks (0.5 um pads on M3 to M6)
     - ``pdn.tcl``
   * - one tie cell per load (``repair_tie_fanout``)
     - one tie-low cell drove 387 pins over 200 um (2.1 ns slew)
     - ``place.tcl``
   * - M2 end caps on stacked V1 vias, patches on short-edged runs
     - all 63,398 V1.M2.EN.2 markers were V1 cuts stacked under a V2 with
       only the 5 nm via pads on M2; 41 short-edged runs lost up to 9 nm of
       M2 in the GDS writer (37 reported missing)
     - ``wire_patches.py`` before ``final.tcl``
   * - detailed route until it converges, with a watcher that stops a
       stalled route
     - the three-iteration cap of runs/014
     - ``route.tcl``, ``route_watch.sh``

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - synthesis
     - 6 min
     - the netlist of runs/014 (the stage ran because its settings now
       hold the core size)
   * - floorplan, grid, scan replacement, global placement, stitching
     - 6 min
     - core 385.182 x 240.840 um, die 387.342 x 243.000 um (94,124.1
       um2), 52.00% at 1.599:1; 33,768 scan flops in 16 chains; both
       supply nets connected (PSM-0040)
   * - placement and repair
     - 15 min
     - 439 tie cells in place of 5; WNS +0.3 ps SS, hold +7.4 ps FF;
       48,851 um2
   * - clock tree and repair
     - 11 min
     - WNS +2.9 ps SS, hold +7.1 ps SS and +0.5 ps FF, 8,089 hold
       buffers; 50,362 um2 (the figures of runs/014 to the digit)
   * - global route and repair
     - 31 min
     - 0 congested gcells; before repair WNS -464.3 ps SS (TNS -131.3
       ns), hold -252.9 ps FF; after repair WNS -2.3 ps SS (TNS -3.5 ps),
       hold -183.8 ps SS and -205.6 ps FF; 50,511 um2
   * - detailed route (14 threads)
     - 57 min, 47.7 GB peak
     - 0 violations after seven iterations, 0 antenna violations
   * - ECO (``FLOW_ECO=0``)
     - 0
     - the routed database passed on
   * - wire patches, final database, GDS
     - 10 min
     - 178,496 M2 end caps; WNS -20.7 ps SS (TNS -1.49 ns), hold -168.6
       ps SS and -184.7 ps FF (extracted)

Power grid: the stacks under the M7 straps
------------------------------------------

``pdn.tcl`` connected each M2 rail to each M7 strap it crosses by a stack
of via arrays seven cuts wide (cut pitch 0.078 um), with landing pads 0.50
to 0.52 um across on M3 to M6. One cut wide and on the routing tracks
(``-max_columns 1 -ongrid {M3 M4 M5 M6}``), the stack's pads are one track
wide. Measured on the grid databases with ``scripts/analysis/pdn_blockage.tcl`` (supply
shapes inside the core, and the routing tracks that they reach with a
wire's half width and spacing):

.. list-table::
   :header-rows: 1

   * - Layer
     - Supply area, runs/014 (um2)
     - Supply area, runs/015 (um2)
     - Tracks touched, runs/014
     - Tracks touched, runs/015
   * - M3 (vertical)
     - 736.3
     - 53.5
     - 1,116 of 10,699 (10.4%)
     - 216 (2.0%)
   * - M4 (horizontal)
     - 701.4
     - 558.8
     - 2,075 of 5,017
     - 1,975
   * - M5 (vertical)
     - 1,704.4
     - 604.2
     - 1,264 of 8,024 (15.8%)
     - 706 (8.8%)
   * - M6 (horizontal)
     - 1,562.3
     - 605.4
     - 2,050 of 3,763
     - 1,560

(On M4 and M6 the count of horizontal tracks touched means little: a pad
on every rail touches most rows locally; the macro grid's M4 to M7 arrays
over the SRAMs are unchanged and make most of the M4 area.)

The detailed router, same global route settings:

.. code-block:: text

   runs/014: 67,790  12,194  10,393   (stopped after three iterations, 67 min)
   runs/015: 56,820   6,506   3,922   93   2   2   0   (57 min, 47.7 GB peak)

The route's watcher (``route_watch.sh``) followed the counts, but it would
have stopped this route at iteration 9 because the count stood at 2 for
two iterations, and a stopped route writes no database. It was stopped by
hand at iteration 5 (the router went on alone and reached 0 at iteration
6), and the watcher now leaves a route under 200 violations to finish
(a later commit, with a test case for it).

Tie cells
---------

``repair_tie_fanout -separation 0.5`` before the first parasitics estimate
of ``place.tcl`` replaced the 5 tie-low cells of synthesis (one per module,
the worst with 387 loads over 200 um) by 444, one per load (RSZ-0042:
439 inserted). The first attempt ran it after the estimate and stopped
with EST-0104 (inconsistent parasitics state); the estimate now follows it.

Clock tree: trials at the tree and the global route
---------------------------------------------------

The tree builder's own settings were tried on the placed database of
runs/014 (tree only, placement estimates, SS, own scripts):

.. list-table::
   :header-rows: 1

   * - Trial
     - Clusters (sinks, um), buffer distance, wire estimate, other
     - Skew (ps)
     - Insertion (ps)
   * - C (the flow's)
     - 40, 100; 100 um; M5
     - 159.0
     - 478.5
   * - A
     - 20, 30; 60 um; M5
     - 243.5
     - 535.1
   * - B
     - 30, 50; 80 um; M5
     - 210.5
     - 530.0
   * - D
     - 40, 100; 50 um; M5
     - 195.2
     - 485.6
   * - E
     - 40, 60; 50 um; M5
     - 212.6
     - 503.7
   * - F
     - 40, 100; 60 um; M6
     - 203.4
     - 478.4
   * - G
     - C with ``-branching_point_buffers_distance 50``
     - 170.7
     - 499.1
   * - H
     - C with ``-sink_clustering_levels 2``
     - 159.0
     - 478.5
   * - I
     - C with ``-clustering_unbalance_ratio 0.1``
     - 345.3
     - 659.9

None of the trials
comes near 80 ps; the flow keeps C. The trials' global routes were stopped
unfinished (they ran without ``pin_access`` and made no progress in over an
hour), so small clusters were not judged at global route this time.

The per-branch table (``scripts/metrics/clock_branches.tcl``) shows where
the skew lies: inside the gated branches, not between them. On the tree
database of trial C with placement estimates at SS, the FFT branch
spreads 135 ps (344 to 479 ps over 7,240 sinks), the feature banks 118,
scale 106, HOG 98 and corr 90 ps, while the branch means lie within 60 ps
of each other. A path through the FFT branch at SS:

.. code-block:: text

   core_clk (in)                     29.0 (to the first repair buffers of the port net)
   wire1739, load_slew1738           55.2   port to the die centre
   delaybuf_51_core_clk              25.9   latency balancing before the gate
   u_cg_fft.u_icg/GCLK               34.3
   clkbuf_0_fft_clk                  23.9
   clkbuf_2_3_0_fft_clk              85.4   (with the wire from clkbuf_0)
   clkbuf_4_12__f_fft_clk            73.6
   clkbuf_leaf_160_fft_clk          129.6   (with the wire from the level above)
   sink                              478.5

The stage delays of 74 to 130 ps are wires from one level of the tree to
the buffers of the next that lie far apart; in the HOG branch one leaf
buffer 52 um from the rest of its parent's loads takes 98.6 ps against
19.5 ps for its siblings. The builder balances levels, not these wires.

Global route makes it worse. On the global-routed database of this pass
(``scripts/analysis/clock_stage_delta.tcl``, SS), the arrival at the
inputs of the FFT's level-4 buffers grows by 58 to 66 ps against the
placement estimate, on nets such as ``clknet_2_2_0_fft_clk`` (five pins,
67 um of half-perimeter), and the arrival at some leaf buffers by up to
114 ps, while most arrivals elsewhere fall (mean change -40.7 ps). The
per-branch table at global route:

.. list-table::
   :header-rows: 1

   * - Branch (SS, global-route parasitics)
     - Sinks
     - Earliest
     - Mean
     - Latest
     - Spread
   * - FFT gate
     - 7,240
     - 351.5
     - 444.1
     - 607.4
     - 255.9
   * - feature-bank gate
     - 356
     - 318.9
     - 331.2
     - 457.0
     - 138.1
   * - HOG gate
     - 8,974
     - 310.0
     - 343.9
     - 448.8
     - 138.8
   * - scale gate
     - 9,511
     - 339.2
     - 362.9
     - 428.0
     - 88.8
   * - update gate
     - 4,480
     - 314.9
     - 376.2
     - 402.7
     - 87.8
   * - corr gate
     - 2,145
     - 335.9
     - 363.2
     - 399.5
     - 63.6
   * - free-running (from the port)
     - 147
     - 297.7
     - 357.5
     - 393.3
     - 95.5

Wire patches, and the extraction that dropped them
--------------------------------------------------

``wire_patches.py`` runs on the ECO stage's database before ``final.tcl``
(40 s). On this pass:

.. code-block:: text

   signal nets with wires: 208016, router patches (RECT) 352918
   V1 vias with no M2 wire of their own: 178644
   patched: 178496 (178496 by 2 nm, 0 by 1 nm)
   left without a cap for lack of room: 148
   segments shorter than their width whose collinear neighbour reaches
   past their outer end: 43 patched with 43 rectangles, 72 with a
   non-default width left

On the database of runs/014 every one of the 63,398 V1.M2.EN.2 markers of
the sampled windows was one of the stacks that the script finds, and a
patched stack shows in the GDS as an M2 shape from -14 to +16 nm about the
cut (checked at one stack with KLayout). The 42 places where the GDS
writer joins a short-edged path were traced on this pass: the DEF writer
strings the router's two-point segments into paths such as ``( 194370 * )
( 194373 * 0 )``, a 3 nm segment with no end extension after a segment
whose end extends 9 nm, and the GDS writer joins them and keeps only the
last extension. The first version of the check looked for runs of three
points and found none in the router's encoding of a converged route; the
second finds 43 such segments. Where the lost metal was looked at (one
place) a scan flop's own M2 covered it.

The final database of the first ``make final`` of this pass held neither
the router's patches nor the end caps: ``final.tcl`` wrote the database and
the DEF after ``extract_parasitics``, and the extraction drops every patch
(RECT) from the wires it orders. Counted on DEFs written in one session
from the patched database: 531,472 patch rectangles after filler and
supply connection, 15 (the placement blockages) after the extraction.
``final.tcl`` now writes the database, DEF and netlists before the
extraction, and the final stage was run again; the ECO stage has the same
fault and is noted as such while ``FLOW_ECO`` is 0. A full sign-off run
started on the first final database was stopped after its function and
grid checks, which passed.

Detailed route
--------------

``make -C flow final NUM_CORES=14`` ran the route (``route.tcl`` of
1aace13, no iteration cap):

.. code-block:: text

   iteration  violations  elapsed   peak memory
   0          56,820      20:47     46,966 MB
   1           6,506      21:29     47,684 MB
   2           3,922       9:26
   3              93       3:55
   4               2       0:36
   5               2       0:00
   6               0       0:26
   detailed route: 0 violations left, 56:46 in all
   check_antennas: 0 net violations, 0 pin violations

The peak of 47.7 GB is over the machine's 47 GB of memory, so the route
still needs the swap file (0.8 GB of it was in use at the peak), and
``FLOW_ROUTE_MEMORY_GB`` stays at 64. The route's log was overwritten a
few minutes later, when a ``make final`` after the watcher change started
the route again and was stopped at once (the route's database was left as
it was); the figures above were read from the log while the route ran.
Since ``route.tcl`` has changed since, the final stage of this pass was
run by hand with the recipe's commands (``wire_patches.py``, ``final.tcl``
of a5b0a98 and the stock GDS step), so that the route was not run again.

Final database
--------------

.. code-block:: text

   final timing (func, extracted parasitics)
   slow corner: WNS -20.7 ps, TNS -1487.8 ps
   slow corner: hold WNS -168.6 ps
   fast corner: hold WNS -184.7 ps
   Design area 50511 um^2 54% utilization.

Setup misses by 20.7 ps at SS on the FFT ring registers (runs/014: -32.1
ps); hold misses by 184.7 ps at FF, and the worst hold endpoints are scan
inputs (SI) of FFT flops, chain hops between flops of different clock
branches (runs/015_worst_paths.txt).

Own scripts on the final database (``make metrics``, SPEF):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Limit
   * - core skew (ps)
     - 273.7
     - 263.4
     - 260.6
     - 80
   * - core insertion (ps)
     - 562.2
     - 493.9
     - 462.4
     - 350
   * - skew at the tree, placement estimates (ps)
     - 158.1
     - 155.0
     - 158.7
     - 80
   * - insertion at the tree, placement estimates (ps)
     - 475.1
     - 413.5
     - 388.2
     - 350
   * - skew at global route, global-route parasitics (ps)
     - 309.7
     - 297.4
     - 294.7
     - 80
   * - insertion at global route (ps)
     - 607.4
     - 537.3
     - 505.3
     - 350

Per branch on the final database (SS, SPEF, ``clock_branches.tcl``):

.. code-block:: text

   branch                      sinks earliest     mean   latest   spread
   gate u_cg_fft.u_icg          7240    322.1    410.5    562.2    240.1
   gate u_cg_fbank.u_icg         356    314.8    326.5    459.9    145.1
   gate u_cg_hog.u_icg          8974    288.5    315.1    421.7    133.2
   gate u_cg_update.u_icg       4480    306.6    358.0    403.5     96.9
   gate u_cg_scale.u_icg        9511    315.1    332.8    396.2     81.2
   gate u_cg_corr.u_icg         2145    320.7    347.9    389.7     69.0
   port core_clk (free-running)  147    290.1    344.5    383.2     93.1
   gate u_cg_nbank.u_icg           6    368.2    375.1    382.2     14.0
   gate u_cg_recip.u_icg         244    328.3    334.5    337.8      9.5
   gate u_cg_result.u_icg         69    317.7    320.2    321.0      3.3
   gate u_cg_peak.u_icg          484    299.8    303.6    307.0      7.3
   gate u_cg_dbank.u_icg           1    296.2    296.2    296.2      0.0

The other own scripts on the final database: SLVT 12.29% of cells (at
most 28%), hold buffers 2.19% of cell area (8,972 cells, under 10%),
utilization 52.00% at 1.599:1 as floorplanned (54.09% final), scan flush
passes on all 16 chains of the final netlist, idle over full-load power
9.90% (busy 75.050 mW, idle 7.432 mW at SS; under 15%), four-state check
passes.

What limits the clock
---------------------

The skew lies inside the big gated branches, and it grows from the tree
(158 ps) to the global route (310 ps) and the routed, extracted database
(274 ps at SS): the tree builder leaves some wires between levels far
longer than their siblings (a leaf buffer 52 um from the rest of its
parent's loads), and the global route stretches the FFT's upper nets by
a further 60 ps or so. The builder's own settings did not move it (nine
trials above). What is left to try, in this order: balancing each branch
on the global-routed clock (delay where a leaf buffer arrives early,
repeaters where a wire between levels is long), measured with
``clock_branches.tcl`` at global route before a detailed route; and
restitching the scan chains so that consecutive flops share a leaf, since
the worst hold endpoints are chain hops between branches.

Full sign-off run
-----------------

``signoff run signoff/wesel_trk.toml -j 14 --record --out
build/signoff/full`` on the final database and GDS of the second final
stage (5,006 s for its longest check, the routing check):

.. code-block:: text

   PASS  lock, size, design, structure, bench, placement, coverage, equiv,
         mutants, crossings, gatesim (22 of 22), grid (7 of 7),
         parasitics, corners, power, exceptions, constrained, sdc,
         macros, ir (2 of 2), goals (3 of 3)
   OPEN  electrical 0 of 13, slack 29 of 36, drc 3 of 4, rtl 3 of 6,
         clocks 13 of 16
   FAIL  routing 6 of 7, lvs 7 of 8, record 0 of 1: each only on its
         pending row, under which nothing failed any more
   N/A   rebuilt, frozen, antenna (the kit has no antenna rules), levels,
         faults
   SIGNOFF FAIL wesel_trk (not signed off)

The routing, LVS and record rows are removed from ``signoff/pending``, so
the same results now read OPEN. Figures of the open checks:

- slack: setup -20.7 ps at SS (152 of 69,320 endpoints, 1.488 ns in
  all); hold in func -168.6 ps SS (480 endpoints), -175.6 ps TT (893),
  -184.7 ps FF (1,529), worst ``u_update/z_re[15]`` to
  ``u_fft/f_wdata[72]/SI``; hold in shift -294.7 ps SS (785), -250.9 ps
  TT (1,224), -230.5 ps FF (1,938), from ``scan_en`` to SE pins.
- clocks: clock slew 280.8 ps at TT (at most 60) on 405 of 33,773 pins;
  port skew 47.6 ps at SS against 42.1 on 3 of 133 port registers.
- electrical: slew 364 pins over at SS, 40 at TT, 30 at FF (worst 0.499
  ns against 0.32); capacitance 6 pins over at each corner (26.5 fF
  against 23.0).
- drc: M5.AUX.3, 397 markers (M5 may not bend), at the grid's single-cut
  stacks, where the VIA45 pad (24 nm wide) meets the 46 nm pad of the
  generated V5 via after a jog between the M4 and M6 track grids (seen at
  (144.14, 152.82) in the GDS); 93,080 markers in 17 rules that stock
  blocks also break are not judged. A trial with the kit's own vias
  (``-fixed_vias {VIA23 VIA34 VIA45 VIA56 VIA67}``) on the floorplan
  database inserted no M2-to-M7 stacks (PDN-0110) and failed the grid
  check (PSM-0069); it is not taken.
- rtl: 4 of 101 outputs, 9,865 of 33,842 register next states, 27 of
  2,021 macro inputs.
- ir (passes): 1.94% on VDD, 2.92% on VSS against 3% (runs/014: 1.49%
  and 2.32%); the single-cut stacks cost about 0.6 points on VSS.

``runs/signoff.csv`` holds the run's 18 figures (written by ``signoff
run --record``). The hand-off views were not built again from this
database: ``make -C flow handoff`` would have run the route again, whose
script changed after the pass.

Not run or not done here: hold repair at global route or after routing
(``FLOW_ECO=0``), the shift-mode repair of ``scan_en``, the chain restitch,
the M5 fix of the grid stacks, and a clean-checkout ``make signoff``.

CI
--

``.ci/run`` on a clean clone of 5b286aa with an empty HOME passed in 22
minutes 5 s (the function lane with the route watcher's test, the flow
lane through stitching, the early sign-off and the floorplan check with
its flipped-macro and moved-outline cases).
