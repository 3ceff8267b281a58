# Wesel-TRK

Wesel-TRK is the correlation tracker of a gimbal camera SoC: a discriminative
scale-space correlation filter that takes a 128 x 128 luma search window and
33 scale patches from the ISP each frame, reports the target's shift and
scale change on a 64-bit result stream, and trains its filters on the same
window. It is one flat ASAP7 block at 1.188 GHz with an AHB-Lite slave on a
400 MHz fabric clock and 15 SRAM macros at the chosen channel count of 6.

![final database of runs/017, wires without the supply nets](runs/pictures/017_final_layout.png)

The design is **not signed off**. The latest routed pass is runs/017, an
ECO on the routed database of runs/016. runs/016: RTL of b03d8dd (frozen),
the tree database of runs/015, flow scripts of c143bf1 from the
global-route stages on (`FLOW_ECO=0`). It balanced
core_clk on its global routes (`flow/scripts/clock_balance.tcl`: long leaf
nets split, early branches padded at their top, SRAMs aimed 20 ps early),
held the balanced clock in place through every later repair, and repaired
hold at global route in func and shift (a delay chain at `scan_en`, the
shift-mode hold checks added to the func constraints). The route converged
to 0 violations in six iterations (61 minutes, 47.8 GB peak). On its final
database, extracted, the own scripts give **core skew 74.3 ps at SS, 52.6
at TT and 63.2 at FF**, within the 80 ps limit, and `signoff run --only
slack,clocks,electrical` passes port skew and gives clock slew 77.2 ps at
TT on 11 pins (limit 60), hold -29.8 ps at SS and -37.8 ps at FF in func
and -42.5 ps in shift, setup -37.2 ps at SS, 135 slew misses at SS and no
capacitance miss. Insertion is 537 ps at SS against 350. No full `signoff
run` was made on runs/016: DRC, LVS, IR, the function and proof checks,
and the record row stay those of the full run of runs/015 (21 checks pass;
DRC leaves M5.AUX.3; the proof against the RTL fails).

runs/017 rewrote the ECO stage (80329c0) and made it the default with a whole-die reroute (d06c6f1, `FLOW_ECO=1`). On
the routed database of runs/016, with its own extracted parasitics, it
buffers the input ports, repairs slew, closes setup by sizing and useful
skew (10 clock buffers at capture registers) and hold in both modes:
setup +5.8 ps at SS, hold +10.1 ps SS and +10.0 ps FF, no slew or
capacitance miss before its route. Routing only the changed nets stopped
three times on pins of untouched nets without access points (DRT-1231), so
the stage now routes the whole die again over the stored guides: 0
violations in six iterations, 57 minutes, 47.4 GB. On the final database
of that pass (flow's STA, func, extracted) setup is **-11.7 ps at SS**
(new endpoints, `u_fft/col_out_or`, since every wire changed) and hold
**+6.4 ps SS and +6.3 ps FF**; the own scripts give skew 87.3 ps at SS
(72.0 TT, 66.8 FF), over 80 because a useful-skew buffer made
`u_fft/fin_im[13]` the latest sink, and insertion 548.8 ps at SS.
`signoff run --only slack,electrical` on that database passes **35 of
36 timing items, every hold item in func and shift at SS, TT and FF
among them (worst +6.3 ps)**, and fails only setup at SS in func (-11.7
ps on 16 endpoints); electrical passes slew and capacitance everywhere and
fails only `port_buffers` on the 16 `scan_out` ports. See the open items
below and `signoff/pending`.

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
| Global routing on M2 to M7 | no overflow | 0 overflow with M2 at 0.5 and M3 at 0.4, also after the clock balance and the hold repair | c143bf1, runs/016 |
| Timing at global route, after repair | WNS >= 0 | setup -5.6 ps (TNS -15.0 ps); hold -28.2 ps SS, -55.5 ps FF with shift mode's hold checks (runs/015: -2.3 ps setup, -205.6 ps hold at FF, hold not repaired) | c143bf1, runs/016 |
| Detailed routing | no violation | **0 violations** after six iterations (58,369, 6,984, 4,380, 116, 8, 0; 61 minutes, 47.8 GB peak, over the 47 GB of memory, so with swap) | c143bf1, runs/016 (runs/015: seven iterations, 57 minutes) |
| Timing, routed and extracted (final database, no ECO) | WNS >= 0 | setup -37.2 ps SS (+115.6 TT, +183.0 FF); hold -29.8 ps SS, -25.4 ps TT, -37.8 ps FF; shift hold -42.5 ps SS, -35.8 ps TT (runs/015: setup -20.7, hold -184.7 func and -294.7 shift) | runs/016, `signoff run --only slack,clocks,electrical` |
| ECO on the routed database, before its route (flow's STA on extracted parasitics, func with shift mode's hold checks) | WNS >= 0, hold >= 0, no slew miss | setup +5.8 ps SS, hold +10.1 ps SS and +10.0 ps FF, 0 slew and capacitance misses at SS (from -37.2, -44.9, -37.8 and 134); 65 port buffers, 38 slew buffers, 10 useful-skew clock buffers, 638 hold buffers; routing only the changed nets stopped three times on DRT-1231, the whole die rerouted over the guides to 0 violations (six iterations, 57 minutes, 47.4 GB) | 80329c0, runs/017 |
| Timing on the ECO's final database, routed and extracted | WNS >= 0 | setup -11.7 ps SS in func (16 of 69,320 endpoints, 0.105 ns in all, `u_fft/col_out_or`); every hold item passes, func and shift at SS, TT and FF (worst +6.3 ps); 35 of 36 items | runs/017, `signoff run --only slack,electrical` |
| Electrical on the ECO's final database | slew, capacitance, port buffers | slew and capacitance pass at every corner in both modes; `port_buffers` fails on 16 output ports (`scan_out`) | runs/017, `signoff run --only slack,electrical` |
| Hand-off Liberty models against the block's own STA | every port slack within 5 ps | fails at SS, TT and FF: 411, 412 and 397 of 421 slacks differ by more than 5 ps (inputs' setup and hold arcs without the 5% derates, +26 to +33 ps at core_clk inputs at SS; outputs' hold taken from the late arc, up to +83 ps; `core_rst_n` setup +454 ps) | 28a576e, `make -C flow handoff-compare` on the runs/016 final database |
| SLVT share of cells | at most 28% | 11.43% (runs/016), 11.39% (runs/017) | final databases, `make metrics` |
| Core skew, flops and macro clock pins | 80 ps | **74.3 ps SS, 52.6 ps TT, 63.2 ps FF** (extracted; passes) on runs/016; 87.3 ps SS (fails), 72.0 TT, 66.8 FF on the ECO's final database of runs/017, where a useful-skew buffer made `u_fft/fin_im[13]` the latest sink; 52.9 ps SS and 80.7 ps FF at global route | final databases, `make metrics`, runs/016 and runs/017 |
| Core insertion delay | 350 ps | 536.9 ps SS, 412.2 ps TT, 361.7 ps FF (extracted, runs/016); 548.8, 431.2, 365.4 on the ECO's final database (runs/017); 551.9 ps SS at global route (runs/015: 562.2, 493.9, 462.4) | final databases, `make metrics`, runs/016 and runs/017 |
| Hold buffers | under 10% of cell area | 5.52% (23,567 cells, runs/016); 5.77% (24,731 cells, runs/017) | final databases, `make metrics`, runs/016 and runs/017 |
| Utilization at floorplan, aspect | 52% at 1.6:1 | 52.00% at 1.599:1 (55.49% final) | final database, `make metrics`, runs/016 |
| Standard-cell idle over full-load power | at most 15% | 10.29% (busy 76.798 mW, idle 7.904 mW at SS, extracted; activity from the RTL simulation) | final database, `make power-ratio`, runs/016 (runs/015: 9.90%) |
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
the hand-off targets, built again from the final database of runs/015 at d854495 (`make -C flow handoff`, 23 minutes: SS, TT and FF models, SPEF, both SDCs read back to the committed slacks, pin, macro power and scan-chain tables), with the integration notes on clocks, resets, power-up, scan, IR share, routing over the block and the SRAM model; the bench at 8 and 10 channels (`make channels`, runs/016); CI with coverage, in two lanes side by side (about
26 minutes on a loaded machine, runs/014; 22 minutes for a clean clone
of 5b286aa with an empty HOME, runs/015). LVS on the
GDS of runs/015 (the metal and vias traced to the cells' pins; the kit has
no LVS deck, so no device is extracted); a full `signoff run --record` on
that database (runs/015, runs/signoff.csv). Core skew within 80 ps at SS,
TT and FF on the extracted final database, with hold repaired at global
route in both modes (runs/016, own scripts). An ECO stage on the routed database that
repairs on its own extracted parasitics and routes the die again to 0
violations; its final database passes every hold item of `signoff` in
both modes and every slew and capacitance item (runs/017).

Open (rows in `signoff/pending`):

- **Detailed routing** converges: 0 violations after six iterations in
  61 minutes with the balanced clock and 9,668 more hold buffers (runs/016;
  seven iterations in runs/015). It peaks at 47.8 GB on a 47 GB machine, so
  the 40 GB swap file is still needed. The route's watcher leaves a route
  under 200 violations to finish.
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
- **Timing** (`slack`). Routed and extracted (runs/016, no ECO): setup
  -37.2 ps at SS, hold -29.8 ps at SS and -37.8 ps at FF in `func`, -42.5
  ps at SS in `shift`. The ECO stage of runs/017 repairs all of it on the
  routed database's own extracted parasitics (setup +5.8 ps by sizing and
  useful skew, hold +10 ps), but routing only the changed nets stops on
  pins without access points (DRT-1231) of nets the ECO never touched, so
  the stage routes the whole die again over the stored guides. That
  changes every wire: on its final database setup is -11.7 ps at SS on
  other FFT endpoints, and `signoff --only slack` passes every hold item
  in both modes at every corner (worst +6.3 ps) and fails only setup at SS
  (-11.7 ps, 16 endpoints). A
  second repair round on the rerouted database, or a route that keeps the
  untouched nets' wires (stored as FIXED so the router never rips them
  up), is next.
- **Insertion and the clocks check** (`clocks`, own scripts). Skew now
  passes at every corner (74.3, 52.6 and 63.2 ps, runs/016): the tree is
  balanced on its global routes, where the leaves really run on M2 and M3,
  and held in place afterwards. Insertion stays at 536.9 ps at SS against
  350, since the balance pads every branch up to the latest sink; a trunk
  of the project's own is the untried way down. The `clocks` check of
  runs/016 passes 14 of 16 items, port skew included (47.6 ps against 42.1
  in runs/015); clock slew at TT reaches 77.2 ps on 11 of 33,773 pins
  against 60 (280.8 ps on 405 pins in runs/015).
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
- **Electrical** (`electrical`): on runs/016 135 pins over the slew
  limit at SS, the worst 0.715 ns against 0.32 at scan-in pins behind hold
  buffers, no capacitance miss, and 64 input ports that meet logic with no
  buffer between. The ECO stage of runs/017 buffers 65 input ports and
  repairs slew, the last 46 pins with a strong buffer beside drivers that
  the resizer skips because func holds their input constant (the
  scan-mode gates of the SRAM enables, unused SRAM write bits).
  On its final database slew and capacitance pass at every corner; only
  `port_buffers` is left, on the 16 `scan_out` ports, which NOR gates
  drive straight. The ECO now buffers such outputs too (after runs/017;
  the step found exactly those 16 on its final database, in a trial run,
  not in a full ECO).
- **Hand-off models** (an own check, so no pending row): the
  Liberty models do not match the block's own STA at any corner
  (`make -C flow handoff-compare`, 28a576e): the inputs' setup and hold
  arcs leave out the 5% derates, each output has only the late
  clock-to-output arc, which the top also uses for hold (up to 83 ps
  optimistic at SS), and `core_rst_n`'s setup arc counts the insertion
  delay that its SDC bound ignores. The integration notes tell the SoC to
  check hold at the block's ports flat until the models are fixed.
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
  Clean clones with an empty HOME passed in 25 minutes 10 s at 80329c0,
  beside a detailed route, and in 21 minutes 47 s at ee72c02 (runs/017).
  The flow lane (synthesis about 6 to 9 minutes, then placement and early
  sign-off) is the longer one.
- No full `signoff run` and no IR, DRC or LVS check has been made on
  the final database of runs/016 (the own power ratio has: 10.29%).
- **Release run**: a clean clone of b826213 with an empty build folder
  (`make -k signoff SIGNOFF_ARGS=--record`) ran through the hold stage in
  94 minutes and reproduced the tree and the clock balance of runs/016 to
  the digit (runs/017); it was stopped before its route to give the ECO's
  route the memory. With route, final stage, hand-off views and the full
  sign-off run, the whole chain takes about six hours on this machine, so
  it has to start at the beginning of a working day.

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
| `make final` | The flow to the final database and GDS: `synth floorplan pdn scan global stitch place cts grt hold route eco final` (`grt`: global route, clock balance, slew, capacitance and setup repair; `hold`: hold repair in both modes at global route). The ECO stage (`FLOW_ECO=1`, the default) repairs on the routed database's extracted parasitics and routes the whole die again over the stored guides (`FLOW_ECO_REROUTE=0` routes only the changed nets, which stopped on DRT-1231 in runs/017); `FLOW_ECO=0` passes the routed database on. Detailed routing needs 64 GB of free memory and swap (`FLOW_ROUTE_MEMORY_GB`): on a 48 GB machine add a swap file of 40 GB first (`fallocate -l 40G FILE; chmod 600 FILE; mkswap FILE; swapon FILE`) |
| `make -C flow handoff-compare` | Each Liberty model timed against the block's own STA at its corner, one session a corner; `handoff-compare-bad` shows it failing on a model with 20 ps more clock-to-output on `res_tdata` |
| `make -C flow handoff` | GDS, LEF, Liberty per corner (SS, TT, FF), netlist, SPEF per corner, SDC per mode, pin table, macro power table and scan-chain table in `build/handoff/`; `handoff-check-bad` and `handoff-check-bad-scan` show the checks failing on damaged views |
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
| `make channels` | The bench at 8 and 10 channels (LM-5); both pass the workload and malformed runs (runs/016) |
| `make model-drift` | 600-frame closed-loop model runs (OP-2) |

`build/` holds every result and is not committed.
