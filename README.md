# Wesel-TRK

Wesel-TRK is the correlation tracker of a gimbal camera SoC: a discriminative
scale-space correlation filter that takes a 128 x 128 luma search window and
33 scale patches from the ISP each frame, reports the target's shift and
scale change on a 64-bit result stream, and trains its filters on the same
window. It is one flat ASAP7 block at 1.188 GHz with an AHB-Lite slave on a
400 MHz fabric clock and 15 SRAM macros at the chosen channel count of 6.

![final database of runs/015, wires without the supply nets](runs/pictures/015_final_layout.png)

The design is **not signed off**. Unless a row says otherwise, the figures
below come from the pass of runs/015: RTL of b03d8dd (frozen), flow
scripts of 1aace13 through the detailed route and of a5b0a98 for the
final stage, `FLOW_ECO=0`. That pass fixed the outline, made the grid's
stacks under the M7 straps one cut wide on the routing tracks, put one
tie cell at each load, and let the detailed router run until it
converged: it reached **0 violations** after seven iterations (57
minutes, 47.7 GB peak), against 10,393 left after three in runs/014. The
final stage adds M2 end caps on 178,496 stacked V1 vias and now writes
its database before the extraction, which had dropped every wire patch.
A full `signoff run --record` on that final database and GDS passed the
function, equivalence, crossing, grid, placement, macro, parasitics,
corners, power, SDC and exception checks, and LVS (the metal and vias
traced to the cells' pins, no device extraction: the kit has no LVS
deck); DRC leaves one judged rule (M5.AUX.3, 397 markers at the grid's
single-cut stacks); setup misses by 20.7 ps at SS, hold by 184.7 ps at FF
and, in shift mode, by 294.7 ps at SS from `scan_en`; the clock misses
skew (274 ps at SS against 80), insertion (562 ps against 350) and clock
slew; electrical has 364 slew and 6 capacitance misses at SS; the proof
against the RTL fails as before. See the open items below and
`signoff/pending`.

## Targets and results

Each row names the run record in `runs/` behind its figure and the commit
that made it.

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| Track-and-update cycles (workload) | 130,000 at 8 channels | 25,710 at 6 | b03d8dd RTL, `signoff --only bench` at 154b65e |
| Bench on RTL, every result beat against the model | all runs pass | 15 of 15 items pass | 154b65e, `signoff --only bench` |
| Coverage (lines, branches) | 90% | 94.73%, 91.17% | b03d8dd, `signoff --only coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 18 of 20 | b03d8dd, `signoff --only mutants` |
| Gate-level bench, synthesized netlist | all pass | 22 of 22 items (88 runs from three random starts and all ones) | 2f622c1, `signoff --only gatesim -D stage=synth`, runs/014 |
| Gate-level bench, final netlist | all pass | 22 of 22 items, synthesized and final netlists (88 runs each) | runs/015 full run |
| Equivalence, final netlist against synthesis | proved | 6 of 6 items | runs/015 full run |
| Proof against the RTL | proved | fails: 9,865 of 33,842 next states, 4 outputs, 27 of 2,021 macro inputs | runs/015 full run |
| Crossings, structure | pass | 10 of 10, 7 of 7 items | runs/015 full run |
| Full sign-off run | SIGNOFF PASS | SIGNOFF FAIL: 21 checks pass; open under pending rows: rtl, drc, slack, clocks, electrical; routing, LVS and record failed only on pending rows with nothing left under them, which are removed | runs/015, `signoff run --record` (runs/signoff.csv) |
| Early sign-off on the stitched database | pass | placement, exceptions, constrained, sdc pass | b7ab1a9, runs/011 |
| Scan shift simulation, all 16 chains | flush passes | passes on the final netlist (16 chains, 130 to 2,243 flops) | runs/015, `make scan-shift` |
| Four-state check of control outputs after reset | no X | 0 unknown samples after reset | b03d8dd, `make xcheck` (runs/015) |
| Cells (buffers and ties aside) | 360,000 (plan corrected to twice the 180,000 of the full-size netlist) | passes (178,937 on the final database of runs/014; 2 of 2 items on runs/015) | 8916465, runs/015 full run |
| Outline fixed at RTL freeze | die 94,100 to 94,150 um2 | 387.342 x 243.000 um = 94,124.1 um2 (floorplan check `outline`; `PLAN_CORE_WIDTH`, `PLAN_CORE_HEIGHT`) | 8916465, runs/015 |
| Core period at SS after the tree (placement parasitics) | WNS >= 0 | +2.9 ps | runs/015 (same as runs/014) |
| Hold after the tree (placement parasitics) | >= 0 | +0.5 ps FF, +7.1 ps SS | runs/015 (same as runs/014) |
| Global routing on M2 to M7 | no overflow | 0 overflow with M2 at 0.5 and M3 at 0.4 | 1aace13, runs/015 |
| Timing at global route, after repair (hold not repaired) | WNS >= 0 | -2.3 ps setup (TNS -3.5 ps), -205.6 ps hold at FF | 1aace13, runs/015 |
| Detailed routing | no violation | **0 violations** after seven iterations (56,820, 6,506, 3,922, 93, 2, 2, 0; 57 minutes, 47.7 GB peak, over the 47 GB of memory, so with swap) | 1aace13, runs/015 |
| Timing, routed and extracted (final database, no ECO) | WNS >= 0 | setup -20.7 ps SS (152 endpoints, TNS -1.49 ns); hold -168.6 ps SS, -175.6 ps TT, -184.7 ps FF; shift hold -294.7 ps SS (`scan_en` to SE) | runs/015 full run |
| SLVT share of cells | at most 28% | 12.29% | final database, `make metrics`, runs/015 |
| Core skew, flops and macro clock pins | 80 ps | 273.7 ps SS, 263.4 ps TT, 260.6 ps FF (extracted); 309.7 ps SS at global route, 158.1 ps after the tree | final database, `make metrics`, runs/015 |
| Core insertion delay | 350 ps | 562.2 ps SS, 493.9 ps TT, 462.4 ps FF (extracted); 607.4 ps SS at global route, 475.1 ps after the tree | final database, `make metrics`, runs/015 |
| Hold buffers | under 10% of cell area | 2.19% (8,972 cells) | final database, `make metrics`, runs/015 |
| Utilization at floorplan, aspect | 52% at 1.6:1 | 52.00% at 1.599:1 (54.09% final) | final database, `make metrics`, runs/015 |
| Standard-cell idle over full-load power | at most 15% | 9.90% (busy 75.050 mW, idle 7.432 mW at SS, extracted) | final database, `make power-ratio`, runs/015 |
| Static IR drop | 3% per rail | 1.94% VDD, 2.92% VSS (passes; 1.49% and 2.32% with the seven-cut stacks of runs/014) | runs/015 full run |
| DRC, LVS | deck clean, no class of error beyond a stock block's | DRC: one judged rule, M5.AUX.3 (397 markers at the grid stacks), on 195 of 975 windows; routing check passes; LVS passes (7 of 7 items besides the pending row) | runs/015 full run |

The routed figures come from extraction with the kit's single set of
rules, used for both corners. The SRAM timing comes from a typical-only
abstract with a 10% derate, so every path through a macro is an estimate.

## What is closed and what is open

Closed: the specification, interface, microarchitecture and hand-off
documents; the design review table with both reviews (OP, LM, BU and SR);
the bit-exact reference model; the RTL of every unit at full size with
unit tests against the model; the top-level bench from the specification
(eleven runs, every synchronizer with a random extra cycle of latency)
with 94.7% line and 91.2% branch coverage; the gate-level bench on the
synthesized and the final netlist; the four-state check after reset;
constraints for `func` and `shift`; the flow from synthesis through
detailed routing (converged to 0 violations) to the final database and
GDS, at the outline fixed at RTL freeze, with macros on the M4
track grid; scan replacement and stitching into 16 chains; crossings
listed for sign-off; the own scripts for SLVT share, skew, insertion, hold
buffers, utilization and idle power, each shown failing on a bad input;
the hand-off targets, built from the final database of runs/014 (`make -C flow handoff`, 26 minutes; not built again from runs/015); CI with coverage, in two lanes side by side (about
26 minutes on a loaded machine, runs/014; 22 minutes for a clean clone
of 5b286aa with an empty HOME, runs/015). LVS on the
GDS of runs/015 (the metal and vias traced to the cells' pins; the kit has
no LVS deck, so no device is extracted); a full `signoff run --record` on
that database (runs/015, runs/signoff.csv).

Open (rows in `signoff/pending`):

- **Detailed routing** converges: 0 violations after seven iterations
  with the single-cut grid stacks (runs/015). It peaks at 47.7 GB on a 47
  GB machine, so the 40 GB swap file is still needed. The route's watcher
  now leaves a route under 200 violations to finish; it would have
  stopped this route at 2 violations (runs/015).
- **DRC** (`drc`): one judged rule left on the sampled windows, M5.AUX.3
  (M5 may not bend, 397 markers): where a single-cut grid stack jogs on
  M5 between the VIA45 pad (24 nm wide) and the V5 pad that the grid
  generator makes (46 nm wide). V1.M2.EN.2, the M2/M3 spacings and the
  missing GDS shapes of runs/014 are gone. A first fix with the kit's own
  vias (`-fixed_vias`) left the stacks out (PDN-0110) and is not taken.
- **Static IR drop** passes with little margin: 2.92% on VSS against 3%
  (1.94% on VDD), up from 2.32% with the seven-cut stacks of runs/014,
  since each rail now reaches a strap through one cut a layer. A grid
  change that trades margin back (two cuts, or the M5 fix above) has to
  keep both (runs/015).
- **Timing** (`slack`). Routed and extracted: setup -20.7 ps at SS (FFT
  ring registers), hold -168.6 ps at SS and -184.7 ps at FF in `func`,
  the worst at scan inputs of FFT flops (chain hops between clock
  branches), and -294.7 ps at SS in `shift` from `scan_en` to the SE pins,
  which the flow leaves free and never repairs (runs/015). Hold follows
  the clock skew below; the ECO stage stays off (`FLOW_ECO=0`): its route
  took the whole die in runs/014, and its extraction drops the wire
  patches as the final stage's did.
- **Skew, insertion and clock slew** (`clocks`, own scripts): 273.7 ps
  skew and 562.2 ps insertion at SS against 80 and 350; clock slew 280.8
  ps at TT on 405 pins against 60; port skew 47.6 ps against 42.1. The
  skew lies inside the large gated branches (FFT 240 ps, feature banks
  145, HOG 133): the tree builder leaves some wires between levels much
  longer than their siblings, and the global route stretches the FFT's
  upper nets by about 60 ps more. Nine trials of the builder's own
  settings did not bring it under 158 ps even at the tree (runs/015).
- **Channel count.** `NUM_CHANNELS` is 6, which gives 15 macros instead
  of the planned 19: the full-size netlist at 6 channels holds about
  180,000 cells (runs/001), and the planned size is now twice that.
- **Proof against the RTL** (`rtl`): 4 outputs, 9,865 of 33,842 register
  next states and 27 macro inputs unproved on the final netlist of
  runs/015 (9,850 on earlier netlists, with FSM recoding on or off,
  runs/010).
  Most unpaired registers are equal registers that synthesis merges, and
  a group with the same name on both sides (`u_hog.state`, `u_fft.chan`,
  `bin_select`) stays unpaired for a reason not found. A trial patch in
  `runs/patches/` removes some causes and cuts the failing next states to
  8,967, not enough to pass (runs/013).
- **Electrical** (`electrical`): 364 pins over the slew limit at SS (30
  at FF), the worst 0.499 ns against 0.32, and 6 driver outputs over the
  capacitance limit (26.5 fF against 23.0, FFT and scale drivers). The
  387-load tie cell of runs/014 is gone: placement now puts one tie cell
  at each load (444 in place of 5, runs/015).
- The fanout copies of `acc_patch`, `hold_patch` and `line_patch` in the
  HOG engine are marked `keep` but merged by synthesis (runs/013); the
  timing they were meant to help has not been looked at.
- The stream ports are undefined at power-up until the reset has reached
  their registers (up to four core_clk edges), as the interface now says;
  the system must hold the stream neighbours in reset over those edges.
  The four-state check judges the outputs after reset and does not look
  at that window.
- 120 flops of `u_corr` hold a 32-entry array for 17 used entries.
- CI takes 22 to 26 minutes against the aim of 20 (runs/014, runs/015).

**RTL freeze** is declared at b03d8dd: the RTL files have not changed
since that commit, and the routed pass of runs/014 calls for no RTL
change, since its misses lie in the grid, the clock tree and the routing.
The gate-level bench passes on the synthesized and the final netlist. A
later RTL change, should the proof against the RTL or the size call for
one, goes in as an ECO. The netlist as floorplanned (after scan
replacement) holds 27,873.2 um2 of standard cells and 20,365.0 um2 of
macros, from which the outline is fixed at 52% and 1.6:1: core 385.182 x
240.840 um, die 387.342 x 243.000 um (runs/011, runs/014).

## Using it

Tools needed: `signoff` (the project's sign-off command, which must be
installed and is the only sign-off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, Yosys, OpenROAD, KLayout, Verilator, Icarus
Verilog, Python 3.

| Command | What it does |
|---|---|
| `make test` | The CI test, in two lanes side by side: `signoff run --only lock,design,bench,coverage,mutants` with the four-state check and its failing case; and the flow through global placement and scan stitching, `signoff run --early` on that database, and the floorplan, macro-track and scan-chain check with its failing case |
| `make signoff` | The flow to GDS, the hand-off views, `signoff run` on every check, and the own scripts (hours) |
| `make final` | The flow to the final database and GDS: `synth floorplan pdn scan global stitch place cts grt route eco final`. The ECO stage passes the routed database on unless `FLOW_ECO=1` (runs/014). Detailed routing needs 64 GB of free memory and swap (`FLOW_ROUTE_MEMORY_GB`): on a 48 GB machine add a swap file of 40 GB first (`fallocate -l 40G FILE; chmod 600 FILE; mkswap FILE; swapon FILE`) |
| `make -C flow handoff` | GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode, pin table and macro power table in `build/handoff/` |
| `make metrics` | SLVT share, skew and insertion at each corner, hold-buffer share and utilization on `METRICS_DB` |
| `make clock-picture` | PNG of the clock nets, clock cells and macros of `PICTURE_DB` in `build/pictures/` |
| `make route-watch-test` | The detailed route's convergence watcher on made-up logs: a converging, a stalled and a near-clean route |
| `make layout-picture` | PNG of the layout of `PICTURE_DB` (the final database by default) in `build/pictures/` |
| `make power-ratio` | Idle over full-load standard-cell power on `POWER_DB` |
| `make xcheck` | Four-state check of the control outputs after reset |
| `make unit-tests` | Unit tests of every engine against the model |
| `make -C tests/unit/update step-bad` | The denominator-step test on the 16-bit model of 2246a61, which it must fail |
| `tests/unit/control/crossing_faults.sh` | The bench on copies of the RTL with a crossing or reset fault; it must catch each default fault (one more, `start_clear`, is not caught, see SR-4 in the design review) |
| `make cases` | Regenerates `tests/cases/` from the model |
| `make channels` | The bench at 8 and 10 channels (LM-5) |
| `make model-drift` | 600-frame closed-loop model runs (OP-2) |

`build/` holds every result and is not committed.
