# Wesel-TRK

Wesel-TRK is the correlation tracker of a gimbal camera SoC: a discriminative
scale-space correlation filter that takes a 128 x 128 luma search window and
33 scale patches from the ISP each frame, reports the target's shift and
scale change on a 64-bit result stream, and trains its filters on the same
window. It is one flat ASAP7 block at 1.188 GHz with an AHB-Lite slave on a
400 MHz fabric clock and 15 SRAM macros at the chosen channel count of 6.

![placement after the clock tree, cells coloured by unit, macros grey](runs/pictures/011_cts_layout.png)

The design is **not signed off**. The figures below come from commits
b03d8dd to b7ab1a9 (RTL and flow databases) unless a row says otherwise;
the records of runs/012 were written at the commit that adds them. The RTL
passes its testbench with 94.7% line and 91.2% branch coverage, and the
flow meets timing after the clock tree with placement parasitics. Global
routing has no overflow and misses setup by 44 ps after repair. Detailed
routing needs more memory than the machine's 47 GB and runs with a swap
file (runs/012). The gate-level bench fails on one result beat during the
power-up reset, the proof against the RTL fails for reasons not yet found
(runs/010), and skew, insertion delay and the cell count miss their
targets. See the open items below and `signoff/pending`.

## Targets and results

Each row names the run record in `runs/` behind its figure and the commit
that made it.

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| Track-and-update cycles (workload) | 130,000 at 8 channels | 25,710 at 6 | b03d8dd, `signoff --only bench` |
| Bench on RTL, every result beat against the model | all runs pass | 11 of 11 pass | b03d8dd, `signoff --only bench` |
| Coverage (lines, branches) | 90% | 94.73%, 91.17% | b03d8dd, `signoff --only coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 18 of 20 | b03d8dd, `signoff --only mutants` |
| Gate-level bench (synthesised netlist and the netlist after the tree) | all pass | fails 22 of 22 items: 33 of 88 runs see one result beat during the power-up reset, all later beats match | b7ab1a9, runs/012 |
| Equivalence, netlist after the tree against synthesis | proved | 6 of 6 items | b7ab1a9, runs/012 |
| Proof against the RTL | proved | fails: 9,850 of 33,619 next states, 4 outputs | 0263830 (2246a61 RTL), runs/010 |
| Crossings, structure (netlist after the tree) | pass | 10 of 10, 7 of 7 items | a7e43e3 on the b7ab1a9 tree database, `signoff --only crossings,structure -D stage=cts` |
| Early sign-off on the stitched database | pass | placement, exceptions, constrained, sdc pass | b7ab1a9, runs/011 |
| Scan shift simulation, all 16 chains | flush passes | passes on the tree database | b7ab1a9, `make scan-shift`, runs/012 |
| Four-state check of control outputs after reset | no X | 0 unknown samples after reset | b03d8dd, `make xcheck` |
| Cells (buffers and ties aside) | 150,000 (1.5 x plan) | 177,560 | e3f80f0, `signoff --only size`, runs/001 |
| Core period at SS after the tree (placement parasitics) | WNS >= 0 | +2.9 ps | b7ab1a9, runs/011 |
| Hold after the tree (placement parasitics) | >= 0 | +0.5 ps FF, +7.1 ps SS | b7ab1a9, runs/011 |
| Global routing on M2 to M7 | no overflow | 0 overflow, 21.2% usage | b7ab1a9, runs/011 |
| Timing at global route, before repair | WNS >= 0 | -347.7 ps setup, -249.8 ps hold | b7ab1a9, runs/011 |
| Timing at global route, after repair (hold left to the ECO) | WNS >= 0 | -43.9 ps setup (TNS -501 ps), -125.4 ps hold at FF | b7ab1a9, runs/012 |
| Detailed routing | no violation | 80,140 violations after the first of at most 20 iterations 16,643 after the second and 14,299 after the third (64, 63 and 35 minutes, 46.1 GB peak with swap); the run did not finish | b7ab1a9, runs/012 |
| SLVT share of cells | at most 28% | 12.31% | b7ab1a9, `make metrics`, runs/011 |
| Core skew, flops and macro clock pins | 80 ps | 158 ps SS, 159 ps FF | b7ab1a9, `make metrics`, runs/011 |
| Core insertion delay | 350 ps | 475 ps SS, 388 ps FF | b7ab1a9, `make metrics`, runs/011 |
| Hold buffers | under 10% of cell area | 2.21% (8,972 cells) | b7ab1a9, `make metrics`, runs/011 |
| Utilization at floorplan, aspect | 52% at 1.6:1 | 52.00% at 1.599:1 | b7ab1a9, `make metrics`, runs/011 |
| Standard-cell idle over full-load power | at most 15% | 10.0% (SS, placement parasitics, tree database) | b7ab1a9, `make power-ratio`, runs/012 |
| Static IR drop | 3% per rail | not measured (no routed database) | |

The figures after the tree use parasitics estimated from placement, not
extraction, so they are estimates. The SRAM timing comes from a
typical-only abstract with a 10% derate, so every path through a macro is
an estimate too.

## What is closed and what is open

Closed: the specification, interface, microarchitecture and hand-off
documents; the design review table with both reviews (OP, LM, BU and SR);
the bit-exact reference model; the RTL of every unit at full size with
unit tests against the model; the top-level bench from the specification
(eleven runs, every synchronizer with a random extra cycle of latency)
with 94.7% line and 91.2% branch coverage; the four-state check after
reset; constraints for `func` and `shift`; the flow through the clock tree
and global routing, with macros on the M4 track grid; scan replacement and
stitching into 16 chains; crossings listed for sign-off; the own scripts
for SLVT share, skew, insertion, hold buffers, utilization and idle power,
each shown failing on a bad input; the hand-off targets (tried on a placed
database).

Open (rows in `signoff/pending`):

- **Detailed routing.** The router reaches every SRAM pin now (runs/008).
  It holds every worker of a quarter of the die until that quarter is done,
  whatever the thread count, and passed 42 GB two thirds into its first
  iteration, so the flat block of 200,000 instances routes only with swap
  on this 47 GB machine (runs/012). The route and ECO stages refuse to
  start with less than 64 GB of free memory and swap. The first iteration
  on the current netlist took 64 minutes and left 80,140 violations, over
  90% of them on M2 and M3; the second left 16,643 and the third 14,299,
  and the run did not reach its end (runs/012).
  Global routing with more room reserved on M2 and M3 is the next attempt,
  judged at global route before the router starts. The ECO stage, GDS, IR
  drop, DRC, LVS, the scan shift on the final netlist and a sign-off run on
  a routed design all wait for the route.
- **Size.** 177,560 cells against at most 150,000, about four times the
  estimate of 50,000 at every channel count from 6 to 10 (runs/001).
  `NUM_CHANNELS` is therefore 6, which gives 15 macros instead of the
  planned 19.
- **Skew and insertion delay.** 158 ps and 475 ps at SS against 80 and 350
  (runs/011). Each unit's registers spread over much of the die and the
  spread inside one branch is as large as between branches. Gates held at
  the centre with smaller clusters made both worse (runs/009).
- **Timing at global route.** -348 ps of setup and -250 ps of hold with
  global-route parasitics before repair, -43.9 ps of setup and -125.4 ps
  of hold at FF after electrical and setup repair (runs/012). Hold repair
  with global-route parasitics made no progress in 32 minutes and now
  waits for the ECO stage, which repairs with extracted parasitics.
- **Gate-level bench** (`gatesim`): every item fails on one result beat
  during the power-up reset, in 33 of 88 runs (runs/012). Since the reset
  assertion is synchronized, the stream handshake registers keep their
  power-up value for up to three core_clk edges. The interface has to say
  what the ports do before the synchronizer has seen the reset, and the
  RTL has to follow.
- **Proof against the RTL** (`rtl`): 4 outputs, 9,850 register next states
  and 27 macro inputs unproved, with FSM recoding on or off (runs/010).
  Most unpaired registers are equal registers that synthesis merges, and
  a group with the same name on both sides (`u_hog.state`, `u_fft.chan`,
  `bin_select`) stays unpaired for a reason not found. A trial patch in
  `runs/patches/` removes some causes and cuts the failing next states to
  8,967, not enough to pass (runs/013).
- The fanout copies of `acc_patch`, `hold_patch` and `line_patch` in the
  HOG engine are marked `keep` but merged by synthesis (runs/013); the
  timing they were meant to help has not been looked at.
- **Shift-mode hold** on scan-in pins is not repaired by the flow yet: a
  probe on an older tree database found 1,624 of 33,539 flop-to-SI paths
  short at FF in `shift` (worst -90.6 ps).
- The four-state check passes because it judges the outputs after reset.
  It does not see the power-up window that the gate-level bench fails on.
- 120 flops of `u_corr` hold a 32-entry array for 17 used entries; the RTL
  is unchanged so far.

RTL freeze has not been declared: the gate-level bench and the proof
against the RTL fail, and no routed run exists yet to show which further
RTL changes it calls for. The netlist as
floorplanned (after scan replacement) holds 27,873.2 um2 of standard cells
at b7ab1a9, from which the outline is derived at 52% and 1.6:1.

## Using it

Tools needed: `signoff` (the project's sign-off command, which must be
installed and is the only sign-off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, Yosys, OpenROAD, KLayout, Verilator, Icarus
Verilog, Python 3.

| Command | What it does |
|---|---|
| `make test` | The CI test: `signoff run --only lock,design,bench,coverage,mutants`, the four-state check and its failing case, the flow through global placement and scan stitching, `signoff run --early` on that database, and the floorplan, macro-track and scan-chain check with its failing case |
| `make signoff` | The flow to GDS, the hand-off views, `signoff run` on every check, and the own scripts (hours) |
| `make final` | The flow to the final database and GDS: `synth floorplan pdn scan global stitch place cts grt route eco final`. Detailed routing needs 64 GB of free memory and swap (`FLOW_ROUTE_MEMORY_GB`): on a 48 GB machine add a swap file of 40 GB first (`fallocate -l 40G FILE; chmod 600 FILE; mkswap FILE; swapon FILE`) |
| `make -C flow handoff` | GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode, pin table and macro power table in `build/handoff/` |
| `make metrics` | SLVT share, skew and insertion at each corner, hold-buffer share and utilization on `METRICS_DB` |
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
