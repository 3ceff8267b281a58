# Wesel-TRK

Wesel-TRK is the correlation tracker of a gimbal camera SoC: a discriminative
scale-space correlation filter that takes a 128 x 128 luma search window and
33 scale patches from the ISP each frame, reports the target's shift and
scale change on a 64-bit result stream, and trains its filters on the same
window. It is one flat ASAP7 block at 1.188 GHz with an AHB-Lite slave on a
400 MHz fabric clock and 15 SRAM macros at the chosen channel count of 6.

![final database of runs/023, the release 1.0 database, wires without the supply nets](runs/pictures/023_final_layout.png)

## Status

**The block as handed over is release 1.0**, the database of runs/023:
the RTL of b03d8dd with ECO 1 (`eco/trk_corr_den_valid.patch`, a change
of the RTL that needed none of the database), built by the release
command from a clean clone at 12 threads, with the ECO stage at 8cb0704
and the final stage at 7d61ead (their flow inputs differ only in the
final stage's VT step). Its release note is `doc/release.rst`, and every
layout and sign-off figure in the targets table below is of that
database. It is **not signed off**: the core clock's insertion delay (an
own script) is 544.0 ps at SS against 350. With ECO 1's configuration
(`signoff/wesel_trk_eco.toml`) its sign-off ends SIGNOFF PASS (runs/024);
against the RTL of 9922122 without ECO 1 it ends SIGNOFF OPEN with only
`rtl` open, under the `tool:` row that `signoff/pending` of 9922122
holds (What is closed and what is open).

**Release 1.0 has four faults**, three of them serious: the scale
estimate wherever y[32] decides it, the peak value, the peak value while
the model learns, and INIT across a fabric reset (release note, Open
items). The current RTL mends each of them, with a test in the bench that
fails on the RTL before its mend. RTL, model and constraints are those of
38bec91; the bench passes on that RTL at 6, 8 and 10 channels, and on
its synthesized and final netlists (447b0a1, runs/028: rtl 7 of 7,
gatesim 24 of 24).

**No database of the current RTL is signed off, so no mend has reached
the block.** The release command of 40cc3de (runs/030), from a clean
clone with an empty build folder, started at 06:34 on 2027-01-01 and was
stopped at 11:55 in its detailed route, 5 h 21 min in, at 60% of the
second iteration (55,857 violations after the first), so it gave no
final database and no sign-off. On this machine its stages to the
detailed route took 3 h 43 min (placement 75 minutes, the global-route
stage 82; runs/028: 45 and 50), and at global route it read setup -72.6
ps at SS on the `u_dbank.u_ram` reads into `u_fft/fin_im[*]` (runs/028:
-22.0 ps). At those stage times the command needs more than 8 hours with
its sign-off (runs/028's sign-off had not ended after 2 h). 40cc3de's
final stage could also have stopped on a freed path end in
`clock_setup_step`, which 4b29ab7 mends. The last finished layout of the
current RTL is the final database of runs/029, a trial (the stages to
the detailed route of f1f6571, then the ECO, ECO route and final stage
of bf8f057); the last release command to reach a final database is
runs/028 (447b0a1), which fails sign-off on setup and slew at SS.

The release command is `make -j 3 -k signoff SIGNOFF_ARGS=--record`, run
from a clean clone with an empty build folder. The flow's databases
change with the thread count, so the Makefiles pin the thread count of
openroad (`NUM_CORES`) and of `signoff run` (`JOBS`) at 12, the count of
runs/023, and ignore a value given on the command line. Even at that
count a rebuild does not repeat a database exactly: from the same inputs,
runs/029 gave 11,289 hold buffers at global route where runs/028 gave
11,274, and other violation counts in the detailed route. Each figure
below is therefore that of the run it names.

ECO 1's patch, its proof (`scripts/eco/equiv.sh`) and its sign-off
configuration stay in the tree outside the build and CI. They apply to
the RTL of 9922122 and run at that commit (`make eco-equiv`,
`make signoff-eco`); the current RTL carries the patch's change itself.

The flow repairs the routed database in an ECO stage on its own
extracted parasitics: port buffers; slew, capacitance and fanout in func
and shift at SS, TT and FF, with a slew buffer also for pins within
`FLOW_ECO_SLEW_MARGIN` (10%) of the limit, since the stage's reroute
moves wires; setup by sizing and useful skew inside the skew window;
earlier SRAM clocks for SRAM read paths, by whole balance pads and then
by the VT of the pads that stay; a repeater or a copy of the leaf buffer
for register clock pins over the clock slew aim; core_clk skew by
clock-buffer VT; and hold in func and shift. The routed extraction is
read again after each repair by the resizer, and only nets whose pins
changed are estimated from placement
(`flow/scripts/eco_parasitics.tcl`). The stage then routes the whole die
again over the stored guides. The final stage puts M2 end caps on the
router's V1-V2 stacks (`flow/scripts/wire_patches.py`), gives the grid's
single-cut stacks the kit's 24 nm M5 via pad
(`flow/scripts/grid_m5.tcl`), and, on the final extraction, narrows
core_clk skew by clock-buffer VT, swaps LVT cells of setup paths at SS
(their capturing flops as a last resort) and the drivers of slew misses
to their SLVT twins, takes SRAM clock pads to SLVT for SRAM read paths
and makes a failing endpoint's capture clock later by clock-buffer VT
(`flow/scripts/vt.tcl`, `flow/scripts/clock_vt.tcl`). An SLVT twin has
the same layout, so no wire moves in the final stage.

## Targets and results

Each row names the run record in `runs/` behind its figure and the commit
that made it.

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| Track-and-update cycles (workload) | 130,000 at 8 channels | 28,993 at 6, 35,826 at 8, 43,754 at 10 (the update takes 1,122 C + 56 cycles with its first pass) | d4a1c35 RTL, `make test-function` (`signoff --only bench`, `make channels`); release 1.0: 25,710 at 6 on its database, runs/023 |
| Bench on RTL, every result beat against the model | all runs pass | 16 of 16 items (twelve runs, 25.1 s of runs together, `+test=scenes,reinit,subpixel_reset` among them) at 6 channels, the workload, malformed, reinit, subpixel_reset, peak and both learning runs at 8 and 10 channels, and subpixel_reset (its stops checked inside the design) and the learning runs at 6, on the cases of the current model | d4a1c35, `make test-function`; reinit from b89919e, subpixel_reset from 86510c8 (`signoff run --only design,bench`, `make channels`) |
| Reported peak against the floating-point Algorithm | within 3% (specification, Algorithm) | model: 4,686 of 4,686 judged beats of the broad set within 3%, ratios 0.990 to 1.021, among them 3,600 beats of 150-frame learning runs; in CI 989 of 989 (the model of 219f3b0 misses 409 of the 900 learning beats, down to 0.906; the model of 9922122 misses all 989). RTL: `+test=peak` and both learning tests pass at 6, 8 and 10 channels; on cases written from the model of 219f3b0 the RTL of a79e613 matches every beat and misses 409 of 900 learning peaks. Outside the stated conditions, at 10 channels and LAMBDA = 0 the broad set's two weak scenes (scene contrast 4 and 8) give ratios down to 0.9425, which is no bound: a weaker or smoother texture can lie further below; checkerboards give up to 2.26 times | 1d2afdb model (9469bf8 the same), `make model-peak-full`; d4a1c35, `make model-peak model-learning-bad model-peak-bad` and `make channels`; a79e613 learning tests on the old cases (doc/verification.rst, Peak accuracy) |
| Scale model against its floating-point recursion, 150 frames at SCALE_ETA 0x028F | numerator within 0.5% rms at every frame (own check) | 0.21%, 0.24% and 0.18% at worst at 6, 8 and 10 channels; the model of 219f3b0 exceeds 0.5% from frame 54 on (1.42% at frame 150 at 10 channels) | d4a1c35, `make model-scale model-scale-bad` |
| Coverage (lines, branches) | 90% | 98.23%, 97.46% | d4a1c35, `signoff --only coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 (doc/verification.rst, Mutants) | f8bb101 RTL and bench, `signoff --only mutants` |
| Gate-level bench, synthesized netlist | all pass | 22 of 22 items (88 runs from three random starts and all ones) | 2f622c1, `signoff --only gatesim -D stage=synth`, runs/014 |
| Gate-level bench, final netlist | all pass | 22 of 22 items, synthesized and final netlists (88 runs each); bench_track_cycles 25,710 | runs/023 release run |
| Equivalence, final netlist against synthesis | proved | 6 of 6 items | runs/023 release run |
| Proof against the RTL | proved | release 1.0: **passes against its RTL with ECO 1** (7 of 7 items; 4 of 104,046 points rest on the command's 20,000 random cycles), and ECO 1's own proof shows the patched `trk_corr` equal to the one of 9922122; against the RTL of 9922122 without ECO 1 it fails (9,866 of 33,842 next states, 4 outputs, 27 of 2,021 macro inputs) on a fault of the command, `tool:` row. The current RTL takes ECO 1's change and has no database yet | runs/024 (`make signoff-eco` and `make eco-equiv` at 9922122 on the runs/023 database); runs/023 release run |
| Crossings, structure | pass | 10 of 10, 7 of 7 items | runs/023 release run |
| Full sign-off run | SIGNOFF PASS | **SIGNOFF PASS** with ECO 1 (`signoff/wesel_trk_eco.toml`, runs/024, `--record` at f10b334); against the frozen RTL **SIGNOFF OPEN**: 26 checks pass, every slack, clocks, electrical, routing and judged DRC item among them; open under its `tool:` row: rtl | runs/023, `signoff run --record` from a clean clone, final stage of 7d61ead (runs/signoff.csv) |
| Early sign-off on the stitched database | pass | placement, exceptions, constrained, sdc pass | b7ab1a9, runs/011 |
| Scan shift simulation, all 16 chains | flush passes | passes on the final netlist (16 chains, 130 to 2,243 flops), and its broken-chain copy fails as it should | runs/023 release run, `make scan-shift scan-shift-bad` |
| Four-state check of control outputs after reset | no X | 0 unknown samples after reset; the bad case fails as it should | b03d8dd RTL, `make xcheck xcheck-bad` in runs/023 |
| Cells (buffers and ties aside) | 360,000 (plan corrected to twice the 180,000 of the full-size netlist) | passes (1.7894e+05 cells on the final database as the check prints it; 2 of 2 items) | runs/023 release run |
| Outline fixed at RTL freeze | die 94,100 to 94,150 um2 | 387.342 x 243.000 um = 94,124.1 um2 (floorplan check `outline`; `PLAN_CORE_WIDTH`, `PLAN_CORE_HEIGHT`) | 8916465, runs/015 |
| Core period at SS after the tree (placement parasitics) | WNS >= 0 | +2.9 ps | runs/015 |
| Hold after the tree (placement parasitics) | >= 0 | +0.5 ps FF, +7.1 ps SS | runs/015 |
| Global routing on M2 to M7 | no overflow | 0 overflow with M2 at 0.5 and M3 at 0.4, also after the clock balance and the hold repair | c143bf1, runs/016 |
| Timing at global route, after repair | WNS >= 0 | setup +0.8 ps SS after the global-route stage; after the hold stage setup -2.1 ps SS, hold -28.2 ps SS and -55.5 ps FF with shift mode's hold checks, left to the ECO | runs/023 release run |
| Detailed routing | no violation | **0 violations** after seven iterations (77.2 minutes); the ECO's reroute of the whole die: 0 violations after eight (66.9 minutes, 47.2 GB peak, over the 47 GB of memory, so with swap) | runs/023 release run |
| ECO on the routed database, before its route (flow's STA on extracted parasitics, func with shift mode's hold checks) | WNS >= 0, hold >= 0, no slew miss | from setup -28.7 ps SS and hold -46.5 ps SS and FF to setup -4.8 ps SS and hold +10.0 ps SS and FF: 65 input and 16 output port buffers, 38 slew buffers, 3 useful-skew clock buffers, 1,743 hold buffers | runs/023 release run (ECO stage of 8cb0704) |
| Timing on the final database, routed and extracted | WNS >= 0 | **every item passes** (36 of 36): setup +3.1 ps SS in func (-9.5 ps in the flow STA before the VT swap), hold +1.4 ps at FF in func and shift, +5.5 ps at SS | runs/023 release run |
| Electrical on the final database | slew, capacitance, port buffers | **every item passes** (13 of 13): worst slew 311.3 ps of 320 at SS (`u_seq/_1791_/B`), worst load 11.8 fF of 23.0 | runs/023 release run |
| Hand-off Liberty models against the block's own STA | every port slack within 5 ps | passes at SS, TT and FF on the views built from runs/023: 0 of 421 slacks per corner over 5 ps, with an early (hold) and a late (setup) view per corner whose check and clock-to-output values come from the block's own derated STA; the agreement is partly by construction, see the hand-off notes | `make -C flow handoff-compare`, runs/023 |
| SLVT share of cells | at most 28% | 11.38% (25,620 of 225,084 cells) | final database, `make metrics`, runs/023 |
| Core skew, flops and macro clock pins | 80 ps | **73.1 ps SS, 66.1 ps TT, 76.3 ps FF** (extracted; passes) on runs/023 | final database, `make metrics`, runs/023 |
| Core insertion delay | 350 ps | **missed**: 544.0 ps SS, 430.6 ps TT, 379.2 ps FF on runs/023 (extracted) | final database, `make metrics`, runs/023 |
| Hold buffers | under 10% of cell area | 5.90% (25,312 cells) | final database, `make metrics`, runs/023 |
| Utilization at floorplan, aspect | 52% at 1.6:1 | 52.00% at 1.599:1 (55.67% final) | final database, `make metrics`, runs/023 |
| Standard-cell idle over full-load power | at most 15% | 10.36% (busy 76.987 mW, idle 7.979 mW at SS, extracted; activity from the RTL simulation) | final database, `make power-ratio`, runs/023 |
| Static IR drop | 3% per rail | 1.93% VDD, 2.36% VSS (passes) | runs/023 release run |
| DRC, LVS, routing check | deck clean, no class of error beyond a stock block's | **DRC: no judged rule fails** on 195 of 975 windows (the 93,164 markers left lie in 17 rules that stock blocks break too); **routing: 0 rule violations**, 0 opens, 0 shorts; LVS passes (7 of 7 items) | runs/023 release run |

The routed figures come from extraction with the kit's single set of
rules, used for both corners. The SRAM timing comes from a typical-only
abstract with a 10% derate, so every path through a macro is an estimate.

## Layout runs of the current RTL

All three ran at 12 threads on the RTL, model and constraints of
38bec91. runs/028 is the release command from a clean clone of 447b0a1,
in one run with no stop or resume (5 h 7 min to the GDS). runs/029 is a
trial, not a release: the stages to the detailed route from a clean
clone of f1f6571 (the flow of runs/028), then the ECO, ECO route and
final stage of bf8f057 on that routed database. runs/030 is the release
command from a clean clone of 40cc3de, stopped at 11:55 in its detailed
route, 5 h 21 min in, at 60% of the second iteration (55,857 violations
after the first). None is a release.

| Item | Limit | runs/028 (447b0a1) | runs/029 (trial, bf8f057) | runs/030 (40cc3de, stopped) |
|---|---|---|---|---|
| Timing after the tree (placement parasitics, after repair) | - | setup -9.5 ps SS; hold -40.0 ps SS, -66.5 ps FF | the same | the same |
| Global route, clock balance and repair | no overflow | 0 congested gcells; skew 66.4 ps on the global routes; setup -14.5 ps SS | as runs/028 up to the route | 0 congested gcells; skew 67.8 ps on the global routes; setup -29.6 ps SS |
| Hold repair at global route | - | 11,274 buffers; hold -24.2 ps SS, -28.5 ps FF; setup -22.0 ps SS | 11,289 buffers; hold -24.7 ps SS, -29.0 ps FF; setup -11.9 ps SS | 13,017 buffers; hold -33.6 ps SS, -31.0 ps FF; setup -72.6 ps SS |
| Detailed route | no violation | 0 violations, 7 iterations (62.0 min, 47.7 GB) | 0 violations (88 min beside trial sessions, 42.9 GB) | stopped at 60% of the second iteration (55,857 violations after the first, about 50 minutes) |
| ECO before its reroute (flow STA, extracted) | - | setup +5.3 ps SS (nets it changed on placement estimates); hold +10.2 ps SS, +10.0 ps FF; 627 hold buffers | setup -19.0 ps SS; hold +11.5 ps SS, +7.4 ps FF; 527 hold buffers; 74 min | not reached |
| ECO reroute of the whole die | no violation | 0 violations, 8 iterations (60.1 min, 47.8 GB) | 0 violations, 7 iterations (73.5 min, 46.5 GB) | not reached |
| Setup on the final database (flow STA, extracted) | WNS >= 0 | **-27.2 ps** SS (TNS -47.4 ps) on three `u_dbank.u_ram` reads into `u_fft/fin_im[*]` | **-8.7 ps** SS on the `u_dbank.u_ram` read into `u_fft/fin_im[16]` | not reached |
| Slew at SS | 320 ps | **327.0 ps** at `u_bank_read/_2620_/A2` | over 320 ps at the same pin (flow count) | not reached |
| Core skew (own script) | 80 ps | **82.0 ps SS**, 59.2 TT, 59.0 FF | 67.0 ps SS, 54.8 TT, 60.3 FF | not reached |
| Core insertion delay at SS (own script) | 350 ps | **521.6 ps** | **517.5 ps** | not reached |
| SLVT share of cells | at most 28% | 11.67% | 11.63% | not reached |
| Hold buffers | under 10% of cell area | 5.52% | not measured | not reached |
| `signoff run --record` | SIGNOFF PASS | **fails** slack (setup/func/SS) and electrical (slew/*/SS); 23 checks passed, rtl (7 of 7) and gatesim (24 of 24) among them; 8 had not ended when the record was written | not run | not reached |
| Hand-off views | built | built; `handoff-compare` not run | not built | not reached |

In every run the worst setup path is a read of `u_dbank.u_ram` into
`u_fft/fin_im[*]`: the SRAM's clock arrives later than the capturing
flops' (88.9 ps later at global route in runs/030), and the read nets and
the last gate's net to the flop are long (runs/030 at global route:
124.6 ps through the read net's rebuffer, 33.7 fF and 194.5 ps of slew
into the flop).

## Exit criteria

Release 1.0 is the block as handed over; the current RTL has no
finished layout that signs off.

| Criterion | Release 1.0 | Current RTL |
|---|---|---|
| E1: the bench passes on RTL and netlists, the sustained workload within the cycle bound | met on the RTL of 9922122 and its synthesized and final netlists (gatesim 22 of 22; runs/023); 25,710 cycles at 6 channels against 130,000 | met: the bench passes at 6, 8 and 10 channels (16 of 16 items at 6), 28,993 cycles at 6 and 35,826 at 8 (d4a1c35 `make test-function`); gatesim 24 of 24 on the synthesized and final netlists of runs/028 (447b0a1) |
| E2: setup and hold in both modes, skew, insertion, hold buffers, SLVT share and IR within limits | **missed on insertion only**: 544.0 ps at SS against 350; setup +3.1 ps, hold +1.4 ps (both modes, every corner), skew 76.3 ps at worst, hold buffers 5.90%, SLVT 11.38%, IR 1.93% / 2.36% (runs/023) | **open**: runs/028 missed setup at SS (-27.2 ps), slew at SS (327.0 ps at one pin) and core skew at SS (82.0 ps); runs/029 (a trial) missed setup at SS (-8.7 ps) and slew at one pin; runs/030 (40cc3de) was stopped in its detailed route, with setup -72.6 ps at SS after the hold stage; insertion missed by every run |
| E3: idle over full-load power within its limit | met: 10.36% against 15% (runs/023, `make power-ratio`) | runs/028: 10.31% |
| E4: hand-off views; the clean rebuild signs off at the fixed outline | views built from the clean rebuild and `handoff-compare` passes at every corner; SIGNOFF PASS with ECO 1 (runs/024), SIGNOFF OPEN against the RTL of 9922122 (`rtl`, a `tool:` row); **not met** while the insertion delay is missed | **not met**: no clean rebuild of the current RTL has signed off (runs/028 fails slack and electrical; runs/030 stopped in its detailed route) |

## What is closed and what is open

Closed: the specification, interface, microarchitecture and hand-off
documents; the design review table with both reviews (OP, LM, BU and SR);
the bit-exact reference model, with the reported peak within 3% of the
floating-point Algorithm (`make model-peak`, in CI); the RTL of every unit
at full size with unit tests against the model, each mend after
release 1.0 with a test that failed before it; the top-level bench from
the specification (twelve runs, every synchronizer with a random extra
cycle of latency) with 98.2% line and 97.5% branch coverage, passing on
the current RTL at 6, 8 and 10 channels, and the 150-frame learning tests
at 6, 8 and 10 channels; the four-state check after reset; constraints
for `func` and `shift`; the flow from synthesis to the final database and
GDS at the outline fixed at RTL freeze, with macros on the M4 track grid;
scan replacement and stitching into 16 chains; crossings listed for
sign-off; the own scripts for SLVT share, skew, insertion, hold buffers,
utilization and idle power, each shown failing on a bad input; the
release command with its thread counts pinned; CI in two lanes side by
side.

Release 1.0 (runs/023, runs/024, `doc/release.rst`): every timing item
passes in both modes at every corner, as do clocks (clock slew at TT
included), electrical, routing, the judged DRC rules, LVS and IR; core
skew is within 80 ps at SS, TT and FF; the hand-off views were built from
its database and pass `handoff-compare` at every corner, with the
integration notes on clocks, resets, power-up, scan, IR share, routing
over the block and the SRAM model. LVS traces the metal and vias to the
cells' pins; the kit has no LVS deck, so no device is extracted.

Open:

- **A signed-off database of the current RTL.** runs/030, the release
  command of 40cc3de, was stopped at 11:55 in its detailed route, 5 h 21
  min in, at 60% of the second iteration (Status). No database of
  40cc3de or later has reached the ECO, so the ECO's slew margin, its
  fewer reads of the extraction and the SRAM clock step have run only in
  smoke sessions on placement estimates (runs/030, Smoke sessions). A
  release of the current RTL needs one run of the release command
  without a stop, more than 8 hours at runs/030's stage times. The rows
  of `signoff/pending` for setup/func/SS, slew/*/SS and core_skew record
  misses of runs/028 and runs/029; a release may not keep them, and a
  sign-off that is OPEN on them has not signed off. `signoff run
  --release` has not been run on any database.
- **Core insertion delay** (own script, with its row in
  `signoff/pending`): missed by every run, 544.0 ps at SS against 350 on
  release 1.0 and 517.5 ps on runs/029, the lowest. The balance on the
  global routes brings every sink within 80 ps of the latest, so the
  latest sink sets the insertion: the FFT, HOG and scale branches reach
  their registers through 7 to 14 levels from the die centre. Three
  approaches missed it: the tree builder's settings (runs/005, runs/009,
  runs/015), balancing on the global-routed clock (runs/016), and every
  clock cell in SLVT (a trial on the runs/017 database, 504.2 ps; most of
  the delay is wire). A trunk of the project's own that shortens the
  long branches is untried. The SoC's tree must be balanced against the
  insertion that the Liberty views carry (integration notes, Placement in
  the SoC).
- **The ECO's setup repair** can end a pass with a worse WNS than it
  started with (runs/029: -43.1 to -44.5 ps, and -16.9 to -19.0 ps); the
  stage stops repairing then but does not take the pass back.
- **The ECO's hold repair** placed 1,743 buffers in runs/023 against 878
  in runs/021 on a route with similar hold figures; not traced.
- **Proof against the RTL of 9922122** (`rtl`, runs/024): without ECO 1
  it fails with 4 outputs, 9,866 of 33,842 next states and 27 macro
  inputs. The whole miss goes back to one register of `trk_corr`,
  `den_valid[0]`, which equals `f_ce[DEN_CHANNEL]` and shares its flop
  after synthesis. A 75-line case with the same structure
  (`runs/cases/024_merged_register`) fails although its netlist equals
  its RTL, and passes once only its counter runs shorter, so the row is
  a `tool:` row; the case still fails with `signoff`
  1.6d (run again in runs/030). With ECO 1,
  `rtl` passes on the release database (4 of 104,046 points rest on the
  command's random cycles). The current RTL makes `den_valid` one
  register.
- **DRC** is judged on 195 of the deck's 975 windows (runs/023: no
  judged rule fails; the 93,164 markers left lie in 17 rules that stock
  blocks break too); the rest of the die is judged by no run.
- **Hand-off models**: each corner has an early and a late Liberty view,
  each written in an OpenROAD session of its own, whose setup, hold and
  clock-to-output values come from the block's own STA, so
  `handoff-compare` mainly confirms that the right view serves each
  check; output loads other than 4 fF and slow input drivers are not
  covered.
- **SRAM timing** comes from a typical-only abstract with a 10% derate,
  so every path through a macro is an estimate. The routed figures come
  from extraction with the kit's single set of rules for every corner.
- **Bench gap: the subpixel division's half flag at power-up.** The flag
  has no reset, and its clear when a division starts is seen only by
  `+test=subpixel_reset` (doc/verification.rst, Mutants). A power-up
  value of 1 without that clear would show in the first tracking frame
  after power-up; the random-start run's seed starts the flag at 0, so no
  run covers that case.
- **Channel count.** `NUM_CHANNELS` is 6, which gives 15 macros instead
  of the planned 19: the full-size netlist at 6 channels holds about
  180,000 cells (runs/001), and the planned size is twice that.
- **Stream ports at power-up** are undefined until the reset has reached
  their registers (up to four core_clk edges), as the interface says; the
  system holds the stream neighbours in reset over those edges. The
  four-state check judges the outputs after reset, not that window.
- **Area left in the RTL**: 120 flops of `u_corr` hold a 32-entry array
  for 17 used entries (`e_r_reg [0:16]` indexed by a 5-bit column
  number); the fanout copies of `acc_patch`, `hold_patch` and
  `line_patch` in the HOG engine are marked `keep` but merged by
  synthesis (runs/013), and the timing they were meant to help has not
  been looked at. Neither is changed after the freeze.
- **Run time.** On a 15-core machine with 47 GB of memory and a 40 GB
  swap file (the detailed route and the ECO's reroute each peak at about
  47 GB), the release command took 5 h 7 min to the GDS in runs/028, and
  its sign-off run more than 2 hours at 12 jobs; in runs/030 the stages to
  the detailed route alone took 3 h 43 min and the route's first
  iteration about 50 minutes, so one run of the release command with its
  sign-off takes more than 8 hours. CI, `.ci/run` on a clean clone,
  took 24 minutes at 447b0a1 alone and 47 minutes at a356814 at nice 10
  beside runs/030's detailed route; ORFS is called with one job,
  because its rule for `1_2_yosys.v` and `1_2_yosys.sdc` ran synthesis
  twice at once under a jobserver.

The outline was fixed at RTL freeze (b03d8dd) from the netlist of
release 1.0 as floorplanned: 27,873.2 um2 of standard cells and
20,365.0 um2 of macros at 52% and 1.6:1, core 385.182 x 240.840 um, die
387.342 x 243.000 um (runs/011, runs/014). The current RTL's netlist holds
28,317.0 um2 at the same point in 34,199 scan flops (52.48%, within the
floorplan check's 52% +- 1%; runs/026 at d4a1c35; runs/028 and runs/030:
28,285.4 um2, 52.44%).

## Using it

Tools needed: `signoff` (the project's sign-off command, which must be
installed and is the only sign-off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, Yosys, OpenROAD, KLayout, Verilator, Icarus
Verilog, Python 3 with numpy.

| Command | What it does |
|---|---|
| `make test` | The CI test, in two lanes side by side: `signoff run --only lock,design,bench,coverage,mutants` with the bench at 8 and 10 channels, the four-state check, the model's peak check and their failing cases; and the flow through global placement and scan stitching, `signoff run --early` on that database, and the floorplan, macro-track and scan-chain check with its failing case |
| `make -j 3 -k signoff SIGNOFF_ARGS=--record` | The release command, from a clean clone with an empty build folder: the flow to GDS at 12 threads, then `signoff run --record` on every check, the hand-off views and the own scripts side by side (hours) |
| `make final` | The flow to the final database and GDS: `synth floorplan pdn scan global stitch place cts grt hold route eco final` (`grt`: global route, clock balance, slew, capacitance and setup repair; `hold`: hold repair in both modes at global route; `eco`: the ECO stage on the routed extraction and its reroute of the whole die over the stored guides; `final`: end caps, grid pads and the VT steps on the final extraction, all described under Status). Settings: `FLOW_ECO=0` passes the routed database on unchanged; `FLOW_ECO_REROUTE=0` routes only the changed nets, which stopped on DRT-1231 in runs/017; `FLOW_ECO_SETUP_MARGIN`, `FLOW_ECO_HOLD_MARGIN`, `FLOW_ECO_SLEW_MARGIN`, `FLOW_ECO_CLOCK_SLEW`, `FLOW_ECO_CLOCK_REPEAT`, `FLOW_ECO_CLOCK_HOLD_GUARD` and `FLOW_ECO_CLOCK_SKEW` for the ECO, `FLOW_VT`, `FLOW_VT_SETUP_MARGIN`, `FLOW_VT_HOLD_MARGIN`, `FLOW_VT_CLOCK_SKEW`, `FLOW_VT_CLOCK_GUARD` and `FLOW_VT_CLOCK_SLEW` for the final stage, each explained in `flow/Makefile`; the final stage lists its swaps in `build/flow/vt_swaps.txt` and its slew, capacitance and fanout counts in `build/flow/vt_electrical.rpt`. Detailed routing needs 64 GB of free memory and swap (`FLOW_ROUTE_MEMORY_GB`): on a 48 GB machine add a swap file of 40 GB first (`fallocate -l 40G FILE; chmod 600 FILE; mkswap FILE; swapon FILE`) |
| `make -C flow handoff-compare` | Each Liberty model timed against the block's own STA at its corner, one session a corner; `handoff-compare-bad` shows it failing on a model with 20 ps more clock-to-output on `res_tdata` |
| `make -C flow handoff` | GDS, LEF, Liberty per corner (SS, TT, FF; an early and a late view each), netlist, SPEF per corner, SDC per mode, pin table, macro power table and scan-chain table in `build/handoff/`; `HANDOFF_DB` and `HANDOFF_SPEF_DIR` take another database; `handoff-check-bad` and `handoff-check-bad-scan` show the checks failing on damaged views |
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
| `make channels` | The bench at 8 and 10 channels (LM-5): the workload, malformed, reinit, subpixel_reset, peak and both learning runs; the two learning runs at 6 channels, which are too long for the sign-off bench's netlist runs; at 6 channels subpixel_reset with its stops checked inside the design, and once with the bench's count one edge off, which that check must fail |
| `make model-drift` | 600-frame closed-loop model runs (OP-2) |
| `make model-peak` | The model's reported peak against a floating-point evaluation of the Algorithm at 6, 8 and 10 channels, 150-frame learning runs included (in CI); `model-peak-full` runs the broad set behind the specification's 3% with four processes, `model-peak-bad` shows the check failing on the model of 9922122 and `model-learning-bad` the learning runs failing on the model of 219f3b0 |
| `make model-scale` | The scale model against its floating-point recursion over 150 frames (in CI); `model-scale-bad` shows it failing on the model of 219f3b0 |

`build/` holds every result and is not committed.
