014 Rebuild from the committed files, routing with room on M2 and M3, ECO mechanics
==================================================================================

The machine of runs/012 was replaced, so every result was built again from
the committed files: ``make -C flow grt`` (8 threads) at 6c9d13f, then
``make -C flow route`` (14 threads) with the route script of 94b5167. The RTL is that of b03d8dd, unchanged since.

Rebuild to global route
-----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - synthesis
     - 6.2 min (370.6 s)
     - same netlist as runs/011
   * - floorplan, grid, scan replacement, global placement, stitching
     - 7 min
     - 33,768 scan flops in 16 chains (130 to 2,243), 27,873.2 um2 of
       standard cells as floorplanned, 52.00% at 1.599:1
   * - placement and repair
     - 14 min
     - WNS +0.3 ps SS, hold +7.4 ps FF (placement parasitics)
   * - clock tree and repair
     - 10 min
     - WNS +2.9 ps SS, hold +7.1 ps SS and +0.5 ps FF, 8,089 hold buffers
       (the figures of runs/011 to the digit)
   * - global route and repair
     - 31 min
     - see below

Every stage through the clock tree gave the figures of runs/011 again, so
the flow repeats at a fixed thread count.

Global route with half of M2 and 40% of M3 held back
----------------------------------------------------

``grt.tcl`` now sets a layer adjustment of 0.5 on M2 and 0.4 on M3 (0.25
on M4 to M7), from the trials of runs/012:

.. code-block:: text

   [INFO GRT-0303] Global routing runtime = 00:06:17
   global route: 0 congested gcells
   global route, slow corner: WNS -477.6 ps, TNS -217434.2 ps
   global route, fast corner: hold WNS -192.1 ps
   [INFO RSZ-0038] Inserted 781 buffers in 470 nets.
   slow corner: WNS -33.9 ps, TNS -1261.1 ps
   slow corner: hold WNS -213.1 ps
   fast corner: hold WNS -244.2 ps
   Design area 50505 um^2 54% utilization.
   global route: 0 congested gcells after repair

The stage took 31 minutes against 63 in runs/012.

Why hold falls apart at global route
------------------------------------

The worst hold path at FF with global-route parasitics (own analysis
script on ``grt.odb``) captures at
``u_fft/u_pipe.u_stage1.index_line[17]``, whose clock pin sees 437 ps of
slew and 145 ps of wire delay on its leaf net ``clknet_leaf_37_fft_clk``;
the same register's launch branch sees about 20 ps. That leaf net has 40
sinks over a box of 58 x 12 um, and its global-route guides lie on M2
(105) and M3 (77), with 18 on M4. The router's clock layer range (M4 to M7)
serves only clock nets that drive no register; leaf nets take the signal
layers, where the M2 and M3 adjustments crowd them. Placement estimates,
which give the same database -100.4 ps of hold at FF, price leaf nets with
the average signal wire, and the tree was built on those. The sink
clusters have a diameter of up to 100 um (``cts.tcl``), chosen in runs/009
on placement estimates.

Hold endpoints below 0 at FF with global-route parasitics, by top-level
instance: ``u_fft`` 744, ``u_update`` 114, the six ``g_chan`` banks 259 in
all, ``u_scale`` 49, ``u_corr`` 47, ``u_hog`` 35, ``u_bank_read`` 15,
others 6.

ECO mechanics, tried on the global-route database
-------------------------------------------------

Hold repair with the global router as the resizer's source made no
progress in 32 minutes in runs/012. Three trials on ``grt.odb`` (own
scripts, 2 threads, beside the route):

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold repair
     - Incremental global route
     - Hold and setup with global-route parasitics afterwards
   * - placement estimates everywhere, router started after repair
     - 8,248 buffers, 264 s
     - 15,002 nets in 20 s, 1,879 left without guides
     - hold -212.2 ps FF: the repair saw placement estimates, not the
       routed clock
   * - the same, router listening during repair
     - 8,248 buffers, 245 s
     - 15,002 nets in 16 s, none without guides
     - hold -212.2 ps FF
   * - global-route parasitics written and read back over placement
       estimates, router listening, setup may be spent
     - 6,238 buffers (+0.9% area), 190 s
     - 9,631 nets in 19 s, none without guides
     - hold +0.1 ps FF and +9.7 ps SS, setup -131.6 ps SS (from -30.2)

The third is the recipe of the ECO stage (736a6f0): extracted parasitics
read over placement estimates, so that only the nets the resizer changes
are estimated, and the router started before repair. Hold repair no longer
spends setup slack, since it took 100 ps of it in the trial.

Detailed route
--------------

``make -C flow route`` with 14 threads, three iterations (``route.tcl``
passes ``-droute_end_iter 2``, which the router counts from 0; the
script's comment said two until it was corrected):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 67790.
   [INFO DRT-0267] cpu time = 04:53:47, elapsed time = 00:24:25, memory = 41325.55 (MB), peak = 44254.73 (MB)
   [INFO DRT-0199]   Number of violations = 12194.
   [INFO DRT-0267] cpu time = 04:52:50, elapsed time = 00:24:47, memory = 41848.66 (MB), peak = 46008.53 (MB)
   [INFO DRT-0199]   Number of violations = 10393.
   [INFO DRT-0267] cpu time = 03:28:51, elapsed time = 00:18:04, memory = 39755.10 (MB), peak = 46052.23 (MB)
   detailed route: 10393 violations left
   [INFO ANT-0002] Found 0 net violations.

Against runs/012 (0.25 on every layer): 67,790 against 80,140 violations
after the first iteration, 12,194 against 16,643 after the second, and
each iteration took 18 to 25 minutes against 35 to 64, with the same peak
memory. The machine used 9 GB of swap while two trial scripts ran beside
the router.

The 10,393 violations left, from ``route_drc.rpt``:

.. list-table::
   :header-rows: 1

   * - Type and layer
     - Count
   * - Short, M3
     - 4,562
   * - End-of-line keep-out, M2
     - 2,043
   * - Metal spacing, M3
     - 918
   * - Recheck, M2 and M3
     - 1,062
   * - End-of-line spacing, M2
     - 449
   * - End-of-line keep-out, M4
     - 265
   * - Short, M2
     - 196
   * - others
     - 898

5,529 of them involve VDD or VSS. 4,537 of the 4,562 M3 shorts are
against a supply net, and all but about 100 of them lie 3.5 to 4.0 um or
5.0 to 5.5 um past a multiple of 10.8 um in x: on the columns of the M7
straps (``pdn.tcl``: 0.544 um wide, pitch 10.8 um, offset 2.7 um from the
core), where ``add_pdn_connect -layers {M2 M7}`` stacks vias from every M2
rail up to M7, with landing pads on M3 to M6 every 0.54 um. The signal
wires that the global route sends along those columns on M3 cannot pass.
The next pass has to keep signal routes off the strap columns on M3
(fewer or narrower stacks, or a global-route capacity cut on those
columns), which changes the grid and reruns everything from ``pdn``.

The layout picture of the routed database (wires without the supply
nets) is ``runs/pictures/014_route_layout.png``.

Smaller sink clusters, tried at global route
--------------------------------------------

With sink clusters of at most 30 sinks and 40 um (``cts.tcl`` has 40 and
100 um), built from the same placed database in a separate build folder
and routed globally with the same settings (own scripts):

.. list-table::
   :header-rows: 1

   * - Tree
     - After the tree and repair (placement parasitics)
     - Global route, before repair
   * - clusters of 40 sinks, 100 um (flow)
     - WNS +2.9 ps SS, hold +0.5 ps FF, 8,089 hold buffers
     - WNS -477.6 ps SS, hold -192.1 ps FF
   * - clusters of 30 sinks, 40 um (trial)
     - WNS -1.9 ps SS, hold -4.8 ps FF, 9,419 hold buffers
     - WNS -476.4 ps SS, hold -209.7 ps FF, 1,279 hold endpoints below 0

Smaller clusters do not help. In the trial's worst hold path the FFT
branch's upper nets take 102 and 114 ps a stage with global-route
parasitics (``clkbuf_2_1_0_fft_clk``, ``clkbuf_5_10_0_fft_clk``, about
55 fF each) besides 75 ps on the leaf wire, while its launch branch, on
the bank-read gate, sees about 50 ps a stage. The tree is balanced on
estimates that the routed clock does not keep; the clock nets' routed
length against their estimate has not been measured yet.

The ECO on the routed database
------------------------------

``make -C flow eco`` (14 threads) on the routed database, three attempts:

.. code-block:: text

   routed, slow corner: WNS -32.1 ps, TNS -1954.1 ps, hold WNS -193.6 ps
   routed, fast corner: hold WNS -224.4 ps, hold TNS -47465.7 ps
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_fft/_31898_/Y' ... found route to 1 pins, expected 6   (attempt 1: setup repair)
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.                                     (attempt 2, 3: setup repair)

On a routed design ``repair_timing`` makes the global router its source of
estimates, and the guides stored with the routed database do not reach
every pin of some nets. The stage now answers no to ``design_is_routed``
during repair and catches a stopped setup repair (8cf2bc9, 6e1a415).
Setup repair stopped all the same with GRT-0703, even without rebuffering
and cloning; hold repair then ran:

.. code-block:: text

   [INFO RSZ-0046] Found 1616 endpoints with hold violations.
       final |       0 |    1008 |            0 |    +0.9% |   3.002 |   0.000 | u_update/hold_a[78]$_DFFE_PP_/D
   ECO: 9761 nets routed again

The incremental global route of those nets took about 7 minutes. The
detailed route that followed assigned tracks to every net of the die
(1.68 million wires), not only to the 9,761, and reported 1,595,805
violations at 20% and 2,379,960 at 30% of its first iteration, at 46.7 GB
with 20 GB of swap. It was stopped. ``FLOW_ECO`` (flow Makefile, part of
the ECO stage's hash) now passes the routed database on unchanged, and is
0 by default until the ECO route works; the final database and GDS of
this record come from ``make -C flow final FLOW_ECO=0``.

Final database and GDS
----------------------

``final.tcl`` on the routed database: 376,644 filler cells, extraction,
``final.odb``, ``final.gds`` (275 MB) in about 7 minutes.

.. code-block:: text

   slow corner: WNS -32.1 ps, TNS -1954.1 ps
   slow corner: hold WNS -193.6 ps
   fast corner: hold WNS -224.3 ps
   Design area 50505 um^2 54% utilization.

Own scripts on the final database (``make metrics scan-shift power-ratio
xcheck``, extracted parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - Core skew, flops and macro clock pins
     - 297.1 ps (registers 297.1, macros 136.1)
     - 285.1 ps (registers 285.1, macros 95.0)
     - 80 ps
   * - Insertion, latest
     - 585.9 ps (mean 341.9)
     - 485.2 ps (mean 242.6)
     - 350 ps
   * - SLVT share of cells
     - 12.31% (25,340 of 205,867)
     -
     - 28%
   * - Hold buffers, share of cell area
     - 2.19% (8,972 cells)
     -
     - under 10%
   * - Utilization at floorplan, aspect
     - 52.00%, 1.599 (54.09% final)
     -
     - 52%, 1.6

The scan shift simulation flushes all 16 chains of the final netlist
(lengths 130 to 2,243, 2,499 cycles, Icarus).

Hold repair at global route, tried as a stage
---------------------------------------------

The recipe of the third trial above was also tried inside ``grt.tcl``
(setup and hold repair with global-route parasitics read over placement
estimates, router listening), as a full stage run in a separate build
folder from the same tree database:

.. code-block:: text

   setup repair, in its own view:  final | ... |    0.310 | ... u_scale/mult_energy.partial[3][18]
   [INFO RSZ-0032] Inserted 1021 hold buffers.      (stopped at -118.2 ps: no setup slack to spend)
   slow corner: WNS -293.7 ps, TNS -11664.2 ps      (global-route parasitics, after the stage)
   slow corner: hold WNS -98.6 ps
   fast corner: hold WNS -185.5 ps

Setup repair judged every net it resized or buffered by placement
estimates, which are far shorter than the global routes here, so it closed
in its own view and left -293.7 ps with the routed view. The change was
not committed: repair with placement estimates serves hold buffers, whose
nets are short, but not setup repair of long nets.

Sign-off run on the final database and GDS
------------------------------------------

``signoff run signoff/wesel_trk.toml -j 10 --out build/signoff/full`` at
b1ade7d's configuration, started on the final database and GDS of this
record at 00:36 (both modes, every corner). Results as each check ended
(seconds from the start):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, structure, bench, coverage, equiv, gatesim, mutants,
       crossings, grid, placement, macros
     - pass (gatesim 22 of 22 items on the synthesized and the final
       netlist, 952 s; equivalence of the final netlist with synthesis 6
       of 6; crossings 10 of 10)
   * - antenna
     - N/A: the kit has no antenna rules
   * - parasitics, corners, exceptions, constrained, sdc, power, ir
     - pass (their pending rows were removed); static IR drop 1.49% on
       VDD and 2.32% on VSS
   * - size
     - open: 178,940 cells, buffers and ties aside (at most 150,000)
   * - electrical
     - open: 780 pins over the slew limit at SS, worst 2.11 ns on the 387
       loads of one tie-low cell (``u_hog/_25839_``, spread over 200 um; the
       flow runs no ``repair_tie_fanout``); 3 to 4 capacitance misses on
       FFT drivers (28.3 fF against 23.0)
   * - slack
     - open: setup -32.1 ps func SS (173 endpoints); hold -193.6 SS,
       -210.7 TT, -224.3 FF in func (441, 741, 1,278 endpoints); shift hold
       -310.5 ps SS from ``scan_en`` to SE pins (747 to 1,703 endpoints)
   * - clocks
     - open: clock slew 361.8 ps at TT (at most 60) on 397 of 33,773 clock
       pins, FFT leaf nets
   * - drc
     - open (3,697 s): 63,398 V1.M2.EN.2, 4,287 M3.S.6, 547 M2.S.6, 28
       M4.S.2, 6 M5.S.2, 2 M6.S.2, 17 V1.S.3, 19 V4, 1 V5 and 2 V6 spacing
       markers; 37 database shapes on M2 missing from the GDS
   * - lvs
     - open (4,607 s): 147 shorts, VDD to VSS among them; the same 37
       missing shapes
   * - rtl
     - open (4,236 s): 4 of 101 outputs, 9,868 of 33,842 register next
       states and 27 of 2,021 macro inputs differ from the RTL

The run ended after 7,226 s. Routing: 4 of 41 items pass; corner spacing
on every layer (12,880 on M3, 3,288 on M4, 1,390 on M2, 943 on M5, 93 on
M1) and cut spacing on V2 to V6. levels and faults N/A, goals pass,
record open (the run was made without ``--record``). Verdict:

.. code-block:: text

   SIGNOFF FAIL wesel_trk (not signed off): 13 passed; failed: power, ir, corners, parasitics, sdc, constrained, exceptions; open: size, rtl, routing, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The seven failed checks passed on the design and failed only on pending
rows that nothing failed under any more; those rows were removed, so with
the committed pending list the same results read OPEN, with size, rtl,
routing, drc, lvs, slack, clocks, electrical and record open.

Hand-off views from the final database (``make -C flow handoff``, 26
minutes): GDS, LEF, Liberty at slow and fast (one openroad run each), netlist,
SPEF per corner, SDC per mode, pin table and macro power table, each
with its own check. The first attempt stopped in the Liberty step with
STA-0100 (``get_nets -of_objects`` on an input port among the unannotated
drivers); ``handoff_common.tcl`` now looks such a port's net up by name
(21b1d24).

CI on a clean clone of 21b1d24 (``.ci/run`` with an empty HOME) passed in
1,897 s while the sign-off run and the hand-off build were running; with
the function lane and the flow lane side by side it passed in 1,549 s at
65f09f7 beside the flow run, against 3,119 s for the stop of the previous
record.
