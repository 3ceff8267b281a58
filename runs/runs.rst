Runs
====

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Stage reached
     - WNS (ps, SS)
     - TNS (ps)
     - Hold (ps, FF)
     - Overflow
     - DRC
     - Area (um2)
   * - 001 first synthesis (Yosys count)
     - c6d504e
     - synthesis
     -
     -
     -
     -
     -
     - 13,213 cells at C = 8
   * - 002 label drift (model)
     - c6d504e
     - model only
     -
     -
     -
     -
     -
     -
   * - 003 bench and mutants
     - 47eea9a
     - RTL simulation
     -
     -
     -
     -
     -
     -
   * - 004 first placement
     - 335b34e with part of 47eea9a
     - placement, ideal clocks
     - +0.1
     - 0
     - +8.2
     - not routed
     - not routed
     - 48,362 (cells and macros)
   * - 005 scan stitching and clock trees
     - bd76578 to f14de29
     - stitching, four clock trees
     - -244.4 (attempt 3, after repair)
     - -42,563
     - +5.5
     - not routed
     - not routed
     - 50,963 (cells and macros)
   * - 006 tree repair and global route
     - f14de29
     - global route, repair under way
     - -34.0 after the tree; -506.1 at global route before repair, -3.7 after setup repair
     - -1,723 after the tree
     - -28.9 after the tree
     - 0
     - not routed
     - 50,172 after the tree (cells and macros)
   * - 007 first full sign-off run (tree database)
     - f14de29
     - sign-off on the tree database
     - not judged (no extraction)
     -
     -
     -
     - not routed
     - 50,172 (cells and macros)
   * - 008 first detailed route (pins between M4 tracks)
     - 2246a61
     - detailed route, stopped at 10% (out of memory)
     - not judged
     -
     -
     - 0
     - not reached
     - 50,172 (cells and macros)
   * - 009 clock tree attempt 5
     - 2246a61
     - clock tree, stopped in hold repair
     - -73.6 after the tree (before repair)
     - -26,214
     - -102.1 before repair
     - not routed
     - not routed
     -
   * - 010 proof against the RTL, FSM recoding off
     - 0263830 (2246a61 RTL)
     - synthesis, rtl check
     -
     -
     -
     -
     -
     -
   * - 011 second-review RTL through global route
     - b7ab1a9
     - global route; trial netlist detailed route stopped at 20% (memory)
     - +2.9 after the tree; -347.7 at global route before repair
     - 0 after the tree; -169,323 at global route
     - +0.5 after the tree; -249.8 at global route
     - 0
     - not reached
     - 27,873.2 cells as floorplanned, 20,365.0 macros
   * - 012 router memory and first detailed route
     - b7ab1a9 databases, flow scripts of 56d225f
     - detailed route, three iterations complete (peak 46.1 GB with swap)
     - -43.9 at global route after repair
     - -501.1 at global route after repair
     - -125.4 at global route (hold repair moved to the ECO)
     - 0
     - 80,140 after the first iteration, 16,643 after the second, 14,299 after the third
     - 50,475 at global route (cells and macros)
   * - 013 register pairing in the proof against the RTL
     - b7ab1a9 RTL and a trial patch
     - synthesis, rtl check
     -
     -
     -
     -
     -
     - 45,311.6 after synthesis with the patch (45,362.7 without)
   * - 014 rebuild, route with room on M2 and M3, GDS without the ECO
     - b03d8dd RTL, flow scripts of 6665793 (``FLOW_ECO=0``)
     - final database and GDS; ECO route stopped (did not converge)
     - -32.1 routed, extracted
     - -1,954.1 routed, extracted
     - -224.3 routed, extracted (-193.6 at SS)
     - 0
     - 67,790, 12,194 and 10,393 after the three iterations (4,562 M3 shorts, mostly against supply via stacks)
     - 50,505 (cells and macros, 54.09%)
   * - 015 fixed outline, single-cut grid stacks, tie cells, route to convergence
     - b03d8dd RTL, flow scripts of 1aace13 through the route, a5b0a98 for the final stage (``FLOW_ECO=0``)
     - final database and GDS; full sign-off run with ``--record``
     - -20.7 routed, extracted (-2.3 at global route)
     - -1,487.8 routed, extracted
     - -184.7 routed, extracted (-168.6 at SS)
     - 0
     - 0 after seven iterations (56,820, 6,506, 3,922, 93, 2, 2, 0; 57 minutes, 47.7 GB peak)
     - 50,511 (cells and macros, 54.09%)
   * - 016 clock balance and hold repair at global route
     - b03d8dd RTL, tree database of runs/015, flow scripts of c143bf1 from the global-route stages on (``FLOW_ECO=0``)
     - final database and GDS; ``signoff run --only slack,clocks,electrical``; no full run
     - -37.2 routed, extracted (-5.6 at global route)
     - -115.5 routed, extracted (final stage's report)
     - -37.8 routed, extracted (-29.8 at SS; shift -42.5 at SS)
     - 0
     - 0 after six iterations (58,369, 6,984, 4,380, 116, 8, 0; 61 minutes, 47.8 GB peak)
     - 51,803 (cells and macros, 55.49%)
   * - 017 ECO on the routed database
     - b03d8dd RTL, routed database of runs/016, ECO stage of 80329c0 (``FLOW_ECO=1``) with the whole-die reroute of d06c6f1; a clean clone of b826213 through the hold stage
     - final database and GDS; ``signoff run --only slack,electrical``; no full run
     - -11.7 routed, extracted (final stage's report; +5.8 after the ECO's repair, before its route)
     - -104.8 routed, extracted (final stage's report)
     - +6.3 routed, extracted (+6.4 at SS; final stage's report, func)
     - 0
     - incremental route of the changes stopped three times (DRT-1231); whole die rerouted: 58,624, 7,058, 4,447, 117, 1, 0 (57 minutes, 47.4 GB peak)
     - 51,929 (cells and macros, 55.62%)
   * - 018 ECO with the skew window, and the VT swap
     - b03d8dd RTL, routed database of runs/016, ECO stage of 77854dc, final stage with the VT swap of 752c553
     - final database and GDS; full ``signoff run --record``: 22 checks pass, every slack and electrical item among them; open clocks, drc, rtl, one M2 corner spacing in routing
     - +3.7 routed, extracted (signoff; -6.6 before the VT swap, -2.1 after the ECO's repair)
     - 0.0 (signoff)
     - +3.3 routed, extracted (signoff, FF; +8.6 SS, +11.4 TT, func and shift)
     - 0
     - whole die rerouted: 58,183, 7,140, 4,521, 144, 5, 0 (55 minutes, 47.6 GB peak); signoff: M5.AUX.3 (391), one M2 corner spacing
     - 51,930 (cells and macros, 55.62%)
   * - 019 clock leaf split in the ECO (failed, not taken)
     - b03d8dd RTL, routed database of runs/016, ECO stage of 752c553 with ``runs/patches/019_clock_leaf_split.patch``
     - final database and GDS; own probe and skew only
     - +3.0 routed, extracted (flow STA after 55 VT swaps; -17.6 before)
     - 0.0 (flow STA)
     - -10.9 routed, extracted (flow STA, func; -34.6 at SS)
     - 0
     - whole die rerouted: 58,254, 7,006, 4,371, 100, 7, 5, 5, 0 (55 minutes, 47.5 GB peak)
     - not measured
   * - 020 clock slew step after the hold repair, grid M5 pads (failed on hold, not taken)
     - b03d8dd RTL, routed database of runs/016, ECO and final stages of 1e03037
     - final database and GDS; own probe at TT; no sign-off run
     - +3.1 routed, extracted (flow STA after 17 VT swaps; -12.6 before)
     - 0.0 (flow STA)
     - -0.7 routed, extracted (flow STA, func; -6.5 at SS on three scan hops)
     - 0
     - whole die rerouted: 58,159, 6,807, 4,169, 148, 11, 5, 1, 1, 0 (59 minutes, 47.8 GB peak); DRC not run
     - 51,932 (cells and macros, from the final stage's report)
   * - 021 clock slew step ahead of the hold repair, with a hold guard
     - b03d8dd RTL, routed database of runs/016, ECO stage of 65bd98d, final stage of 1e03037
     - final database and GDS; full ``signoff run --record``: 23 checks pass, every slack, clocks and judged DRC item among them; electrical fails on one pin (321.3 ps of 320); open rtl and one M2 corner spacing in routing
     - +3.1 routed, extracted (signoff; -13.9 before the VT swap, -2.1 after the ECO's repair)
     - 0.0 (signoff)
     - +2.7 routed, extracted (signoff, FF shift; +6.6 FF func, +7.9 SS)
     - 0
     - whole die rerouted: 58,236, 6,994, 4,420, 93, 9, 3, 3, 0 (61 minutes, 47.7 GB peak); signoff: no judged DRC rule fails, one M2 corner spacing
     - 51,968 (cells and macros, 55.66%)
   * - 022 end caps that keep the router's corner spacing, slew swap
     - b03d8dd RTL, routed database of runs/016, ECO database of runs/021 (65bd98d), final stage of 14328e2
     - final database and GDS; full ``signoff run --record`` at 428afc6: **SIGNOFF OPEN**, 27 checks pass (electrical, routing, slack, clocks, DRC, LVS, IR among them); open rtl only
     - +3.1 routed, extracted (signoff; -13.9 before the VT swap)
     - 0.0 (signoff)
     - +2.7 routed, extracted (signoff, FF shift; +6.6 FF func, +7.9 SS)
     - 0
     - routes of runs/021; signoff routing: 0 markers, no judged DRC rule fails
     - 51,968 (cells and macros, 55.66%)
   * - 023 release run from a clean clone (release 1.0)
     - clean clone of 8cb0704 (empty build folder) through the ECO; final stage of 7d61ead (VT step takes the capturing register too)
     - final database and GDS; full ``signoff run --record``: **SIGNOFF OPEN**, 26 checks pass (slack, clocks, electrical, routing, DRC, LVS, IR among them); open rtl only
     - +3.1 routed, extracted (signoff; -9.5 in the flow STA before the VT swap)
     - 0.0 (signoff)
     - +1.4 routed, extracted (signoff, FF func and shift; +5.5 SS)
     - 0
     - route 0 violations after seven iterations (77 minutes); ECO reroute 0 after eight (67 minutes, 47.2 GB peak); signoff routing: 0 violations; no judged DRC rule fails
     - 51,973 (cells and macros, 55.67%)
   * - 024 proof against the RTL: reduced cases and ECO 1
     - runs/023 database; RTL with ``eco/trk_corr_den_valid.patch`` (f10b334)
     - ``signoff run signoff/wesel_trk_eco.toml``: **SIGNOFF PASS** with ``--record`` (``rtl`` 7 of 7 items); the run before it failed only ``record``, for want of a row
     - +3.1 (signoff, as runs/023)
     - 0.0
     - +1.4 (signoff, FF)
     - 0
     - as runs/023
     - as runs/023
   * - 025 layout run of the mended RTL
     - clean clone of 7adce4d (three RTL mends, ECO 1's change in the RTL, pinned thread counts); resumed from the grid stage at 50bf4e7 (far repeaters) and from global route at 22e2ea1 (reroute check in the clock balance)
     - first run: hold repair at global route, detailed route stopped after 29 minutes; resumed run: final database and GDS, full sign-off not run; the ECO and final stages run again at 219f3b0 (SRAM clock advance)
     - first run: -73.4 at global route; resumed run: -52.8 at global route, -31.4 after the final stage's VT swap (flow STA, extracted); second ECO: -5.6 after the VT swap
     - first run: -637.1; resumed run: -75.2 (flow STA); second ECO: -5.6
     - first run: -53.0 at global route; resumed run: -2.5 (flow STA, extracted); second ECO: -2.3
     - 0
     - 0 router violations after the ECO route
     - 28,189.0 um2 of cells at the floorplan (52.34% with the macros)
   * - 026 layout run of the RTL with five mends
     - clean clone of d4a1c35 (two more RTL mends: dithered blends, B's exponent from the power sums)
     - global route stopped on EST-0104 after the clock balance; resumed at d51d7d3: routed database (0 violations); the ECO at a 20 ps hold margin stopped in its route (hold -3.4 ps FF, 21,754 cells moved); at 10 ps (flow of fca61ba) the ECO and final stages ran as a trial: final database and GDS, no sign-off
     - -12.4 after the global route's repair, -27.0 after the hold stage (global-route parasitics); trial: -9.6 on the final extraction, +3.9 after the VT swap (flow STA)
     - -103.0 after the hold stage; trial: 0.0 after the VT swap
     - -20.3 after the hold stage; trial: +4.0 FF, +10.2 SS on the final extraction (flow STA)
     - 0
     - 0 router violations after the detailed route and the ECO route
     - 28,317.0 um2 of cells at the floorplan (52.48% with the macros)
   * - 027 layout run of the RTL with six mends
     - clean clone of 38bec91
     - ended before its sign-off; build folder not kept, no figures
     -
     -
     -
     -
     -
     -
   * - 028 release run of the mended RTL
     - clean clone of 447b0a1 (RTL, model, constraints and flow of 38bec91), the release command in one run
     - final database and GDS in 5 h 7 min; signoff run: slack and electrical fail, 23 checks passed (rtl and gatesim among them) when this record was written; own scripts: skew 82.0 ps SS, insertion 521.6 ps SS
     - -14.5 after the global route's repair, -22.0 after the hold stage; +5.3 in the ECO before its reroute; -40.1 on the final extraction, -27.2 after the VT swap (flow STA)
     - -47.4 after the VT swap (flow STA)
     - +6.5 (flow STA, final extraction)
     - 0
     - 0 router violations after the detailed route and the ECO route
     - 28,285.4 um2 of cells at the floorplan (52.44% with the macros)
   * - 029 ECO on the routed extraction (flow trial)
     - clean clone of f1f6571 to the detailed route, then the ECO, ECO route and final stage of bf8f057
     - final database and GDS; no sign-off run; own scripts: skew 67.0 ps SS, 54.8 TT, 60.3 FF, insertion 517.5 ps SS
     - -11.9 after the hold stage; -19.0 in the ECO before its reroute; -18.3 on the final extraction, -8.7 after the clock skew and VT steps (flow STA)
     - -8.7 after the VT step (flow STA)
     - +4.9 (flow STA, final extraction)
     - 0
     - 0 router violations after the detailed route and the ECO route
     - 28,285.4 um2 of cells at the floorplan (the floorplan of runs/028)
   * - 030 release command of 40cc3de (stopped)
     - clean clone of 40cc3de (RTL, model and constraints of 38bec91), the release command
     - stopped at 11:55 in its detailed route, 5 h 21 min in, at 60% of the second iteration (55,857 violations after the first); no final database, no sign-off
     - -29.6 after the global route's repair, -72.6 after the hold stage (global-route parasitics)
     - -423.9 after the hold stage
     - -31.0 after the hold stage
     - 0
     - detailed route stopped at 60% of its second iteration
     - 28,285.4 um2 of cells at the floorplan (52.44% with the macros)
