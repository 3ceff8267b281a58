# Wesel-TRK

Wesel-TRK is the correlation tracker of a gimbal camera SoC: a discriminative
scale-space correlation filter that takes a 128 x 128 luma search window and
33 scale patches from the ISP each frame, reports the target's shift and
scale change on a 64-bit result stream, and trains its filters on the same
window. It is one flat ASAP7 block at 1.188 GHz with an AHB-Lite slave on a
400 MHz fabric clock and 15 SRAM macros at the chosen channel count of 6.

![final database of runs/023, the release 1.0 database, wires without the supply nets](runs/pictures/023_final_layout.png)

Release 1.0 (runs/023) is still the block as handed over. Its RTL gives
results other than the reference model's in four cases, which the current
RTL mends, each with a test in the bench that failed before its mend; the
release note lists them under Open items. The bench passes on the current
RTL at 6, 8 and 10 channels, every result beat bit for bit against the
model (447b0a1: the sign-off bench in runs/028, and `make channels`).

The current RTL is laid out in runs/028: the release command from a
clean clone of 447b0a1 with an empty build folder, in one run with no
stop or resume, 5 h 7 min to the GDS. Its final database is not a
release. It misses setup at SS by 27.2 ps (TNS -47.4 ps, flow STA on the
final extraction) on three read paths of the SRAM `u_dbank.u_ram` into
`u_fft/fin_im[16]`, `[13]` and `[10]`, where the ECO, before its
reroute, had every path at +5.3 ps or more, and core skew at SS is
82.0 ps against 80 (own script). Its `signoff run --record` fails slack (setup/func/SS, the same -27.2 ps) and
electrical (slew 327.0 ps against 320 at `u_bank_read/_2620_/A2` at SS in
func and shift); 23 checks had passed when this was written, `rtl` (7 of 7,
against the current RTL) and `gatesim` (24 of 24, synthesized and final
netlists) among them, and routing, antenna, frozen, rebuilt, levels,
goals, faults and record had not ended, so their results and the verdict
are not reported here. The section "The layout run of the current RTL"
gives its figures; every other layout and sign-off figure below is of
release 1.0 and of the RTL at 9922122.

The ECO stage of bf8f057 judges its repairs on the routed extraction,
read again after every repair, and both the ECO and the final stage narrow
core_clk skew by the VT of clock buffers (`flow/scripts/eco_parasitics.tcl`,
`flow/scripts/clock_vt.tcl`). A trial of it on a routed database of the
same RTL and flow (runs/029, not a release) ended at setup -8.7 ps at SS
on the same dbank read path, with the ECO's figures now matching the
final extraction (-19.0 foretold, -18.3 read), core skew within 80 ps
and one slew pin over the limit at SS. No release run of bf8f057 has
been made: the release command now needs about 6 h to the GDS before
its sign-off (runs/028's sign-off had not ended after 2 h).

Release 1.0 is the database of runs/023, built at 12 threads from a
clean clone with an empty build folder, through the ECO stage at 8cb0704
and the final stage at 7d61ead (the flow inputs of the two commits
differ only in the final stage's VT step). The release note is
`doc/release.rst`.

The release command is `make -j 3 -k signoff SIGNOFF_ARGS=--record`, run
from a clean clone with an empty build folder. The flow's databases
change with the thread count, so the Makefiles pin the thread count of
openroad (`NUM_CORES`) and of `signoff run` (`JOBS`) at 12, the count of
runs/023, and ignore a value given on the command line. Even at that
count a rebuild does not repeat a database exactly: from the same inputs,
runs/029 gave 11,289 hold buffers at global route where runs/028 gave
11,274, and other violation counts in the detailed route. Each figure
below is therefore that of the run it names.

Release 1.0 is **not signed off**, because the core clock's insertion
delay (an own script) is 544.0 ps at SS against 350 (536.5 ps on
runs/018, the best). Sign-off of the release database against its RTL
with ECO 1 (`eco/trk_corr_den_valid.patch`, `signoff/wesel_trk_eco.toml`,
both run at 9922122) ends **SIGNOFF PASS**: every check passes, `rtl`
among them (runs/024, its run with `--record`). Against the RTL of
9922122 without ECO 1 the full `signoff run --record` of the release run
ends **SIGNOFF OPEN: 26 checks pass and only `rtl` is open**, on a fault
of the command that a reduced case shows (runs/024, a `tool:` row in
`signoff/pending`). Every timing item in func and shift at SS, TT and FF
(setup +3.1 ps at SS, hold +1.4 ps at FF), every clocks item (clock slew
54.3 ps at TT of 60), every electrical and routing item and every DRC
rule that is judged pass, with LVS, IR, gatesim, equivalence, crossings
and the bench. The own scripts give **skew 73.1, 66.1 and 76.3 ps** at
SS, TT and FF, within 80.

The flow repairs the routed database in an ECO stage on its own extracted
parasitics (port buffers, slew, setup by sizing and useful skew kept
inside the skew window, a repeater or a copy of the leaf buffer for
register clock pins over the slew limit, hold in func and shift with a
guard around those clock nets) and routes the whole die again over the
stored guides (0 violations, 67 minutes, 47.2 GB peak in runs/023). The
final stage puts M2 end caps on the router's V1-V2 stacks where the
router's own corner spacing allows (`flow/scripts/wire_patches.py`),
gives the grid's single-cut stacks the kit's 24 nm M5 via pad
(`flow/scripts/grid_m5.tcl`), and swaps the LVT cells of the last setup
paths, their capturing flops as a last resort, and the drivers of slew
misses to their SLVT twins, which have the same layout, so that no wire
moves (`flow/scripts/vt.tcl`, 18 cells in runs/023).

## Targets and results

Each row names the run record in `runs/` behind its figure and the commit
that made it.

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| Track-and-update cycles (workload) | 130,000 at 8 channels | 28,993 at 6, 35,826 at 8, 43,754 at 10 (the update takes 1,122 C + 56 cycles with its first pass; f18f089: 25,710, 31,461, 38,293) | d4a1c35 RTL, `make test-function` (`signoff --only bench`, `make channels`); release 1.0: 25,710 at 6 on its database, runs/023 |
| Bench on RTL, every result beat against the model | all runs pass | 16 of 16 items (twelve runs, 25.1 s of runs together, `+test=scenes,reinit,subpixel_reset` among them) at 6 channels, the workload, malformed, reinit, subpixel_reset, peak and both learning runs at 8 and 10 channels, and subpixel_reset (its stops checked inside the design) and the learning runs at 6, on the cases of the current model | d4a1c35, `make test-function`; reinit from b89919e, subpixel_reset from 86510c8 (`signoff run --only design,bench`, `make channels`) |
| Reported peak against the floating-point Algorithm | within 3% (specification, Algorithm) | model: 4,686 of 4,686 judged beats of the broad set within 3%, ratios 0.990 to 1.021, among them 3,600 beats of 150-frame learning runs; in CI 989 of 989 (the model of 219f3b0 misses 409 of the 900 learning beats, down to 0.906; the model of 9922122 misses all 989). RTL: `+test=peak` and both learning tests pass at 6, 8 and 10 channels; on cases written from the model of 219f3b0 the RTL of a79e613 matches every beat and misses 409 of 900 learning peaks. Outside the stated conditions, at 10 channels and LAMBDA = 0 the broad set's two weak scenes (scene contrast 4 and 8) give ratios down to 0.9425, which is no bound: a weaker or smoother texture can lie further below; checkerboards give up to 2.26 times | 1d2afdb model (9469bf8 the same), `make model-peak-full`; d4a1c35, `make model-peak model-learning-bad model-peak-bad` and `make channels`; a79e613 learning tests on the old cases (doc/verification.rst, Peak accuracy) |
| Scale model against its floating-point recursion, 150 frames at SCALE_ETA 0x028F | numerator within 0.5% rms at every frame (own check) | 0.21%, 0.24% and 0.18% at worst at 6, 8 and 10 channels; the model of 219f3b0 exceeds 0.5% from frame 54 on (1.42% at frame 150 at 10 channels) | d4a1c35, `make model-scale model-scale-bad` |
| Coverage (lines, branches) | 90% | 98.23%, 97.46% (f18f089: 98.26%, 97.47%; 94.73% and 91.17% at b03d8dd) | d4a1c35, `signoff --only coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20; the `zoom` case catches mutant 25, which the bench of d4a1c35 missed (27 of 30; doc/verification.rst, Mutants) | f8bb101 RTL and bench, `signoff --only mutants` |
| Gate-level bench, synthesized netlist | all pass | 22 of 22 items (88 runs from three random starts and all ones) | 2f622c1, `signoff --only gatesim -D stage=synth`, runs/014 |
| Gate-level bench, final netlist | all pass | 22 of 22 items, synthesized and final netlists (88 runs each); bench_track_cycles 25,710 | runs/023 release run (also runs/022, runs/021, runs/018) |
| Equivalence, final netlist against synthesis | proved | 6 of 6 items | runs/023 release run |
| Proof against the RTL | proved | release 1.0: **passes against its RTL with ECO 1** (7 of 7 items; 4 of 104,046 points rest on the command's 20,000 random cycles), and ECO 1's own proof shows the patched `trk_corr` equal to the one of 9922122; against the RTL of 9922122 without ECO 1 it fails (9,866 of 33,842 next states, 4 outputs, 27 of 2,021 macro inputs) on a fault of the command, `tool:` row. The current RTL takes ECO 1's change and has no database yet | runs/024 (`make signoff-eco` and `make eco-equiv` at 9922122 on the runs/023 database); runs/023 release run |
| Crossings, structure | pass | 10 of 10, 7 of 7 items | runs/023 release run |
| Full sign-off run | SIGNOFF PASS | **SIGNOFF PASS** with ECO 1 (`signoff/wesel_trk_eco.toml`, runs/024, `--record` at f10b334); against the frozen RTL **SIGNOFF OPEN**: 26 checks pass, every slack, clocks, electrical, routing and judged DRC item among them; open under its `tool:` row: rtl | runs/023, `signoff run --record` from a clean clone, final stage of 7d61ead (runs/signoff.csv; runs/022 at 428afc6: the same verdict) |
| Early sign-off on the stitched database | pass | placement, exceptions, constrained, sdc pass | b7ab1a9, runs/011 |
| Scan shift simulation, all 16 chains | flush passes | passes on the final netlist (16 chains, 130 to 2,243 flops), and its broken-chain copy fails as it should | runs/023 release run, `make scan-shift scan-shift-bad` |
| Four-state check of control outputs after reset | no X | 0 unknown samples after reset; the bad case fails as it should | b03d8dd RTL, `make xcheck xcheck-bad` in runs/023 |
| Cells (buffers and ties aside) | 360,000 (plan corrected to twice the 180,000 of the full-size netlist) | passes (1.7894e+05 cells on the final database as the check prints it; 2 of 2 items) | runs/023 release run |
| Outline fixed at RTL freeze | die 94,100 to 94,150 um2 | 387.342 x 243.000 um = 94,124.1 um2 (floorplan check `outline`; `PLAN_CORE_WIDTH`, `PLAN_CORE_HEIGHT`) | 8916465, runs/015 |
| Core period at SS after the tree (placement parasitics) | WNS >= 0 | +2.9 ps | runs/015 (same as runs/014) |
| Hold after the tree (placement parasitics) | >= 0 | +0.5 ps FF, +7.1 ps SS | runs/015 (same as runs/014) |
| Global routing on M2 to M7 | no overflow | 0 overflow with M2 at 0.5 and M3 at 0.4, also after the clock balance and the hold repair | c143bf1, runs/016 |
| Timing at global route, after repair | WNS >= 0 | setup -5.6 ps (TNS -15.0 ps); hold -28.2 ps SS, -55.5 ps FF with shift mode's hold checks (runs/015: -2.3 ps setup, -205.6 ps hold at FF, hold not repaired) | c143bf1, runs/016 |
| Detailed routing | no violation | **0 violations** after six iterations (58,369, 6,984, 4,380, 116, 8, 0; 61 minutes, 47.8 GB peak, over the 47 GB of memory, so with swap) | c143bf1, runs/016 (runs/015: seven iterations, 57 minutes) |
| Timing, routed and extracted (final database, no ECO) | WNS >= 0 | setup -37.2 ps SS (+115.6 TT, +183.0 FF); hold -29.8 ps SS, -25.4 ps TT, -37.8 ps FF; shift hold -42.5 ps SS, -35.8 ps TT (runs/015: setup -20.7, hold -184.7 func and -294.7 shift) | runs/016, `signoff run --only slack,clocks,electrical` |
| ECO on the routed database, before its route (flow's STA on extracted parasitics, func with shift mode's hold checks) | WNS >= 0, hold >= 0, no slew miss | setup -2.1 ps SS (useful skew kept inside the skew window), hold +10.1 ps SS and +10.0 ps FF, 0 slew and capacitance misses (from -37.2, -44.9, -37.8 and 134; runs/018 counted them with SS and FF loaded and TT not, in the flow's own set-up). The stage now counts slew, capacitance and fanout misses in func and shift at SS, TT and FF (`build/flow/eco_electrical.rpt`) and repairs them until none is left. No run has used this count yet; 65 input and 16 output port buffers, 38 slew buffers, 8 useful-skew clock buffers, 638 hold buffers; the whole die rerouted over the guides to 0 violations (55 minutes, 47.6 GB) | 77854dc, runs/018 (runs/017: +5.8 ps with a padded register outside the window) |
| Timing on the final database, routed and extracted | WNS >= 0 | **every item passes** (36 of 36): setup +3.1 ps SS in func (-9.5 ps in the flow STA before the VT swap), hold +1.4 ps at FF in func and shift, +5.5 ps at SS | runs/023 release run (runs/022: +3.1 setup, +2.7 hold) |
| Electrical on the final database | slew, capacitance, port buffers | **every item passes** (13 of 13): worst slew 311.3 ps of 320 at SS (`u_seq/_1791_/B`), worst load 11.8 fF of 23.0 | runs/023 release run (runs/022 the same) |
| Hand-off Liberty models against the block's own STA | every port slack within 5 ps | passes at SS, TT and FF on the views built from runs/023: 0 of 421 slacks per corner over 5 ps, with an early (hold) and a late (setup) view per corner whose check and clock-to-output values come from the block's own derated STA (the tool's unmodified models: 411, 416 and 409 over on runs/022, `core_rst_n` setup +459 ps, output hold up to +83 ps at SS); the agreement is partly by construction, see the hand-off notes | `make -C flow handoff-compare`, runs/023 |
| SLVT share of cells | at most 28% | 11.38% (25,620 of 225,084 cells) | final database, `make metrics`, runs/023 |
| Core skew, flops and macro clock pins | 80 ps | **73.1 ps SS, 66.1 ps TT, 76.3 ps FF** (extracted; passes) on runs/023 (runs/022: 76.1, 55.9, 66.1; runs/018: 72.8, 61.0, 62.8); 87.3 ps SS on runs/017, where a useful-skew buffer made `u_fft/fin_im[13]` the latest sink; 112.8 ps SS on runs/019 (clock leaves split on placement estimates) | final databases, `make metrics`, runs/023, runs/022, runs/018 and runs/019 |
| Core insertion delay | 350 ps | **missed**: 544.0 ps SS, 430.6 ps TT, 379.2 ps FF on runs/023 (extracted); 536.5, 421.7 and 362.4 ps on runs/018, the best; runs/022: 539.1, 416.0, 365.2; 504.2 ps SS with every clock cell in SLVT (trial on the runs/017 database) | final databases, `make metrics`, runs/023, runs/018 and runs/022 |
| Hold buffers | under 10% of cell area | 5.90% (25,312 cells) | final database, `make metrics`, runs/023 |
| Utilization at floorplan, aspect | 52% at 1.6:1 | 52.00% at 1.599:1 (55.67% final) | final database, `make metrics`, runs/023 |
| Standard-cell idle over full-load power | at most 15% | 10.36% (busy 76.987 mW, idle 7.979 mW at SS, extracted; activity from the RTL simulation) | final database, `make power-ratio`, runs/023 (runs/022: 10.36%) |
| Static IR drop | 3% per rail | 1.93% VDD, 2.36% VSS (passes; runs/022: 1.93%, 2.34%) | runs/023 release run |
| DRC, LVS, routing check | deck clean, no class of error beyond a stock block's | **DRC: no judged rule fails** on 195 of 975 windows (the 93,164 markers left lie in 17 rules that stock blocks break too); M5.AUX.3 (391 markers on runs/018) is gone with the 24 nm M5 pads; **routing: 0 rule violations**, 0 opens, 0 shorts; LVS passes (7 of 7 items) | runs/023 release run (runs/022 the same) |

The routed figures come from extraction with the kit's single set of
rules, used for both corners. The SRAM timing comes from a typical-only
abstract with a 10% derate, so every path through a macro is an estimate.

## The layout run of the current RTL

runs/028 is the release command from a clean clone of 447b0a1 with an
empty build folder, at 12 threads, in one run with no stop or resume.
Its database is not a release.

| Item | Limit | runs/028 |
|---|---|---|
| Cells at the floorplan (after scan replacement) | - | 28,285.4 um2 of standard cells in 34,199 scan flops and 5 plain ones, utilization 52.44% with the macros (`make metrics`: 52.44% at 1.599:1) |
| Timing after the tree (placement parasitics, after repair) | - | setup -9.5 ps SS; hold -40.0 ps SS and -66.5 ps FF, left to the hold stage |
| Global route, clock balance and repair | no overflow | 0 congested gcells; skew on the global routes 66.4 ps after the balance's fourth round was undone; setup -14.5 ps SS after repair |
| Hold repair at global route (func with shift mode's hold checks) | - | 11,274 hold buffers; hold -24.2 ps SS and -28.5 ps FF, setup -22.0 ps SS after it |
| Detailed route | no violation | 0 violations after seven iterations (62.0 minutes, 47.7 GB peak) |
| ECO before its reroute (flow STA, extracted, changed nets estimated from placement) | - | from setup -37.9 ps SS and hold -40.0 ps SS and -37.2 ps FF with 158 slew pins to setup +5.3 ps SS, hold +10.2 ps SS and +10.0 ps FF and no slew, capacitance or fanout miss; 627 hold buffers |
| ECO reroute of the whole die | no violation | 0 violations after eight iterations (60.1 minutes, 47.8 GB peak) |
| Setup on the final database (flow STA, extracted) | WNS >= 0 | **missed**: -40.1 ps SS before the VT swap, -27.2 ps (TNS -47.4 ps) after 90 cells went to SLVT, on three read paths of `u_dbank.u_ram` into `u_fft/fin_im[16]`, `[13]`, `[10]`; hold +3.0 ps SS, +6.5 ps FF |
| Core skew, flops and macro clock pins | 80 ps | **missed at SS: 82.0 ps**; 59.2 ps TT, 59.0 ps FF |
| Core insertion delay | 350 ps | **missed** at SS and TT: 521.6 ps SS, 402.8 ps TT, 347.9 ps FF (within 350 at FF), the lowest of any run |
| SLVT share of cells | at most 28% | 11.67% (26,351 of 225,879 cells) |
| Hold buffers | under 10% of cell area | 5.52% (23,871 cells) |
| Utilization, final | - | 55.93% |
| `signoff run --record` (checks ended when this was written) | SIGNOFF PASS | **fails**: slack (setup/func/SS -27.2 ps, 3 of 70,182 endpoints) and electrical (slew/func/SS and slew/shift/SS: 327.0 ps of 320 at `u_bank_read/_2620_/A2`); pass: size, structure, design, bench (16 of 16), equiv (6 of 6), coverage, crossings (10 of 10), placement, gatesim (24 of 24), mutants, grid, drc, lvs, power, parasitics, corners, macros, rtl (7 of 7; 4 of 105,341 points rest on the command's 20,000 random cycles), ir, exceptions, constrained, clocks (16 of 16) and sdc; not ended: routing, antenna, frozen, rebuilt, levels, goals, faults, record |
| Standard-cell idle over full-load power | at most 15% | 10.31% (busy 77.004 mW, idle 7.938 mW at SS, extracted), `make power-ratio` |
| Scan shift, all 16 chains; four-state check after reset | pass | both pass (16 chains of 130 to 2,272 flops, 2,528 cycles; 0 unknown samples after reset), and their bad cases fail |
| Hand-off views | built | `make -C flow handoff` wrote every view; the pin and macro power tables equal those in `doc/tables/`; `handoff-compare` was not run on them |

## The flow trial of the ECO change

runs/029 is a trial of the flow change of bf8f057, not a release: the
stages to the detailed route from a clean clone of f1f6571 (the RTL,
constraints and flow of runs/028), then the ECO, ECO route and final
stage of bf8f057 from that routed database, at 12 threads.

| Item | Limit | runs/029 |
|---|---|---|
| ECO before its reroute (flow STA on the routed extraction, read again after every repair; only nets with changed pins estimated) | - | from setup -46.6 ps SS, hold -40.7 ps SS and -36.7 ps FF to setup -19.0 ps SS, hold +11.5 ps SS and +7.4 ps FF; skew 80.8 to 73.3 ps at SS by one clock buffer to LVT; 527 hold buffers, 21 useful-skew buffers, one SRAM clock pad out; 74 minutes |
| ECO reroute of the whole die | no violation | 0 violations after seven iterations (73.5 minutes, 46.5 GB peak) |
| Setup on the final database (flow STA, extracted) | WNS >= 0 | **missed**: -18.3 ps SS on the final extraction (the ECO foretold -19.0; runs/028: +5.3 foretold, -40.1 read), -13.1 ps after the clock skew step, **-8.7 ps (TNS -8.7 ps)** after 9 cells went to SLVT, on the read of `u_dbank.u_ram` into `u_fft/fin_im[16]`; hold +12.2 ps SS, +4.9 ps FF |
| Core skew, flops and macro clock pins (own script) | 80 ps | **67.0 ps SS, 54.8 ps TT, 60.3 ps FF** (passes; 73.0 ps at SS on the final extraction before the final stage's clock skew step) |
| Core insertion delay at SS (own script) | 350 ps | **missed**: 517.5 ps (mean 485.7), the lowest of any run |
| Slew at SS | 320 ps | **missed** at one pin, `u_bank_read/_2620_/A2`, as in runs/028 (flow count) |
| SLVT share of cells | at most 28% | 11.63% (26,253 of 225,766 cells) |
| Sign-off | SIGNOFF PASS | not run on this database |

## Exit criteria

| Criterion | Figure or miss | Run |
|---|---|---|
| E1: the bench passes on RTL and netlists, the sustained workload within the cycle bound | RTL **met** at d4a1c35: the bench passes at 6 channels (16 of 16 items) and at 8 and 10 channels, bench_track_cycles 28,993 at 6 and 35,826 at 8 against 130,000; netlists **open** until the layout run of this RTL ends (release 1.0's synthesized and final netlists passed gatesim, 22 of 22, on the RTL of 9922122) | d4a1c35 `make test-function`; runs/023 release run |
| E2: setup and hold in both modes, skew, insertion, hold buffers, SLVT share and IR within limits | **missed on insertion only**: 544.0 ps at SS against 350 (best 536.5, runs/018); setup +3.1 ps, hold +1.4 ps (both modes, every corner), skew 76.3 ps at worst, hold buffers 5.90%, SLVT 11.38% and IR 1.93% / 2.36% pass | runs/023 release run and its `make metrics` |
| E3: idle over full-load power within its limit | met: 10.36% against 15% | runs/023, `make power-ratio` |
| E4: hand-off views; the clean rebuild signs off at the fixed outline | views built (GDS, LEF, Liberty per corner, netlist, SPEF, SDC, pin order, per-macro power, scan chains) from the clean rebuild at the fixed outline, and `handoff-compare` passes at every corner; the clean rebuild's database gives SIGNOFF PASS with ECO 1 (runs/024) and SIGNOFF OPEN against the frozen RTL (`rtl`, a `tool:` row); **not met** as a whole while the insertion delay (E2) is missed | runs/023, runs/024 |

## What is closed and what is open

Closed: the specification, interface, microarchitecture and hand-off
documents; the design review table with both reviews (OP, LM, BU and SR);
the bit-exact reference model, with the reported peak within 3% of the
floating-point Algorithm (`make model-peak`, in CI); the RTL of every unit
at full size with unit tests against the model, the mends after
release 1.0 among them, each with a test that failed before it;
the top-level bench from the specification (twelve runs, every
synchronizer with a random extra cycle of latency, the peak run among
them) with 98.2% line and 97.5% branch coverage, passing on the current
RTL at 6, 8 and 10 channels, and the 150-frame learning tests at 6, 8
and 10 channels; the four-state check after reset;
constraints for `func` and `shift`; the flow from synthesis through
detailed routing, the ECO stage (slew, capacitance and fanout repaired and
counted in func and shift at SS, TT and FF) and the final stage to the
final database and GDS, at the outline fixed at RTL freeze, with macros
on the M4 track grid; scan replacement and stitching into 16 chains;
crossings listed for sign-off; the own scripts for SLVT share, skew,
insertion, hold buffers, utilization and idle power, each shown failing
on a bad input; the release command with its thread counts pinned; CI
with coverage, in two lanes side by side.

Release 1.0 (runs/023, `doc/release.rst`): one run of the release
command at 12 threads from a clean clone rebuilt the whole chain and ran
the command, the hand-off views and the own scripts. Its `signoff run --record` ends
SIGNOFF OPEN with only `rtl` open (runs/signoff.csv). Every timing item
passes in both modes at every corner, as do clocks (slew included),
electrical, routing, the judged DRC rules, LVS and IR. Core skew is within
80 ps at SS, TT and FF. The hand-off views were built from that database
(early and late Liberty views at SS, TT and FF that pass
`handoff-compare`, SPEF, both SDCs, pin, macro power and scan-chain
tables; the pin and macro power tables in `doc/tables/` are unchanged),
with the integration notes on clocks, resets, power-up, scan, IR share,
routing over the block and the SRAM model. LVS traces the metal and vias
to the cells' pins; the kit has no LVS deck, so no device is extracted.

Proof against the RTL: closed for release 1.0 with ECO 1. The database
of runs/023 gives SIGNOFF PASS with `signoff/wesel_trk_eco.toml`
(runs/024), whose RTL is the RTL of 9922122 with
`eco/trk_corr_den_valid.patch` applied, and our own proof shows the
patched `trk_corr` equal to the unpatched one. Against the unpatched RTL
`rtl` stays open in a `tool:` row. The current RTL carries the patch's
change itself, so the patch, its proof (`scripts/eco/equiv.sh`) and its
configuration no longer apply and are no longer run by make or CI; they
run at 9922122 (`make eco-equiv`, `make signoff-eco`).

Open: a signed-off database of the current RTL. Its layout run
(runs/028, the release command at 447b0a1) misses setup at SS by 27.2 ps
on three SRAM read paths and core skew at SS by 2.0 ps, so hand-off
views, release note and the figures of the targets table are still
release 1.0's; its sign-off run fails slack and electrical, now rows of
`signoff/pending` with core skew. The insertion delay (own script, with its
row in `signoff/pending`) is missed by every run, so neither release 1.0
nor runs/028 is signed off, and `signoff run --release` has not been run.
The flow trial of bf8f057 (runs/029) narrows the setup miss to 8.7 ps and
meets skew, but it is no release and was not signed off.
The notes by class:

- **Setup, slew and skew after the ECO change** (runs/029, a trial of
  bf8f057). The ECO now foretells the final extraction within 1 ps of
  setup and skew. Left: setup -8.7 ps at SS on the read of
  `u_dbank.u_ram` into `u_fft/fin_im[16]` (every data cell SLVT, the SRAM
  clock advance bound by the plan's 30 ps before the register mean, the
  capture leaf among the earliest sinks); the slew pin
  `u_bank_read/_2620_/A2` over 320 ps at SS after the reroute although the
  ECO counts no miss there (not traced); the ECO takes 74 minutes, twelve
  whole reads of the extraction. The final stage's `clock_setup_step`
  (later capture clocks by clock-buffer VT, `flow/scripts/clock_vt.tcl`)
  took that path to -3.5 ps in a session of `vt.tcl` on a copy of
  runs/029's final database (one leaf buffer to LVT; the next one up went
  back for its loads' slew); the skew step's latest side has not acted on
  any database yet.
- **Setup and skew of the current RTL** (runs/028). The three failing
  paths start at the SRAM `u_dbank.u_ram`, whose clock arrives at
  482.3 ps at SS through an unbuffered clock-gate output (68.2 ps of
  wire, 170 ps of slew at the macro), 54 ps after the capturing flops'
  clock, and cross two long nets (`rd_out[49]`, 43.3 fF and 105.1 ps of
  wire to its first gate; the last gate's 32.5 fF to `fin_im[16]`).
  Every data cell on them is SLVT. The ECO's timing before its reroute
  had every path at +5.3 ps or more, and the final extraction read
  -40.1 ps; the two long nets have about the same capacitance in the
  extraction before the ECO and after its reroute (39.6 and 36.9 fF,
  32.1 and 32.0 fF). The ECO's setup repair resized a load of
  `d_rdata[49]` (`u_fft/_40406_`, INVx1 to INVx2), and the ECO estimates
  every net that its repair changes from placement, which hid the net's
  routed wire delay from the repair: on the routed database a placement
  estimate reads the D net of `fin_im[16]` at 17.6 fF where the
  extraction has 32.7 fF, and the design's WNS at -15.2 ps where the
  extraction has -37.9 (runs/028). The balance on the global routes ended at 66.4 ps of skew
  (round 4 undone), and the final skew at SS is 82.0 ps against 80.
- **Detailed routing** converges: in the release run, 0 violations
  after seven iterations (77 minutes), and the ECO's whole-die reroute
  after eight (67 minutes, 47.2 GB peak; runs/023). On a 47 GB machine the
  40 GB swap file is still needed. The route's watcher leaves a route
  under 200 violations to finish.
- **DRC** (`drc`) passes on the sampled windows of runs/023: no judged
  rule fails. The last one, M5.AUX.3 (M5 shapes are rectangles; 391
  markers on runs/018), sat where a single-cut grid stack met the V5 via
  whose M5 pad and patch the grid generator makes 46 nm wide over a
  24 nm M5 wire. The final stage gives those 758 stacks the kit's own
  24 nm pad (`flow/scripts/grid_m5.tcl`, runs/020). The deck runs on 195
  of 975 windows, so the rest of the die is not judged by any run.
- **Static IR drop** passes: 1.93% on VDD and 2.36% on VSS against 3%
  on runs/023 (2.92% on VSS in runs/015, before the grid's redesign).
- **Timing** (`slack`) passes on the release database at every corner
  in both modes (setup +3.1 ps at SS, hold +1.4 ps at FF in func and
  shift; runs/023). The ECO repairs the routed database on its own
  extracted parasitics and routes the whole die again, because routing
  only the changed nets stops on pins without access points (DRT-1231) of
  nets it never touched (runs/017). The new wires move setup by 10 to
  20 ps, and the final stage's VT swap takes up the rest without moving a
  wire. In the release run the last path (an SRAM read into
  `u_fft/fin_im[14]`) had no LVT data cell left, and the swap of its
  capturing flop to SLVT gained 10.2 ps. The hold margin at FF is thin
  (+1.4 ps, `u_hog/hold_ring[2181]` on a scan hop).
- **Insertion** (own scripts). Skew passes at every corner (73.1, 66.1
  and 76.3 ps on runs/023): the tree is balanced on its global routes and
  held in place afterwards, and the ECO's useful skew stays inside the
  window. Insertion is 544.0 ps at SS against 350 on runs/023 (536.5 ps on
  runs/018, the best), since the balance pads every branch up to the
  latest sink. Three approaches have missed it: the tree builder's
  settings (runs/005, runs/009, nine trials in runs/015, never under
  475 ps at the latest sink), balancing on the global-routed clock
  (runs/016, 536.9 ps), and every clock cell in SLVT (a trial on runs/017,
  504.2 ps; the tree buffers are SLVT already and most of the delay is
  wire). A trunk of the project's own that shortens the FFT, HOG and scale
  branches, whose upper nets reach 223 ps of slew at SS, is the untried
  way down. The clocks check passes, clock slew at TT included (54.3 ps of
  60 on runs/023, 58.4 ps on runs/022): the ECO gives register clock pins
  over 57 ps at SS (extracted, before any repair) a repeater in the middle
  of a long wire or a copy of their leaf buffer beside it, ahead of the
  hold repair, which keeps a 20 ps guard around those nets (runs/019
  split on placement estimates and broke skew; runs/020 split after the
  hold repair and broke hold).
- **Bench gap: the subpixel division's half flag at power-up.** The flag
  has no reset and its clear when a division starts is seen only by
  `+test=subpixel_reset`, which stops divisions by core resets
  (doc/verification.rst, Mutants). A power-up value of 1 without that
  clear would show in the first tracking frame after power-up; the
  random-start run's seed starts the flag at 0, so no run covers that case.
- **Channel count.** `NUM_CHANNELS` is 6, which gives 15 macros instead
  of the planned 19: the full-size netlist at 6 channels holds about
  180,000 cells (runs/001), and the planned size is now twice that.
- **Proof against the RTL** (`rtl`, runs/024). On the RTL of 9922122 it
  fails with 4 outputs, 9,866 of 33,842 next states and 27 macro inputs
  (runs/023). Reduced cases traced the whole miss to one register of
  `trk_corr`: `den_valid[0]` equals `f_ce[DEN_CHANNEL]`, synthesis keeps
  one flop for both, and the check then fails. On a 75-line case with the
  same structure (`runs/cases/024_merged_register`) it fails although the
  netlist equals the RTL, and it passes once only the case's counter runs
  shorter, so that row is a `tool:` row. The case still fails with
  `signoff` 1.6d. ECO 1 dropped the copy in a patched copy of the RTL
  with no change to the database, and the ECO's sign-off passed `rtl` on
  the release database, 4 of 104,046 points resting on the command's
  random cycles (`u_scale.denominator_left[4]`, `energy_shift[5]`,
  `record[61]`, `record_even[61]`). The current RTL makes `den_valid` one
  register itself.
- **Electrical** (`electrical`) passes on runs/023 (worst slew 311.3 ps
  of 320 at SS). On runs/021 one pin was at 321.3 ps behind an LVT INVx2
  that drives 31 fF of wire after the ECO's reroute, so the final stage
  swaps the drivers of slew violators to their SLVT twins under the hold
  rule of the VT swap. The ECO buffers the input ports that meet logic and
  the outputs that logic drives, and puts a strong buffer beside the
  drivers that the resizer skips because func holds their input constant
  (the scan-mode gates of the SRAM enables, unused SRAM write bits).
- **Hand-off models**: each corner has an early and a late Liberty view,
  each written in an OpenROAD session of its own. Their setup, hold and
  clock-to-output values are taken from the block's own STA, so
  `make -C flow handoff-compare` mainly confirms that the right view
  serves each check; output loads other than 4 fF and slow input drivers
  are not covered. On the views of runs/023 it passes at SS, TT and FF
  (0 of 421 slacks a corner over 5 ps).
- The fanout copies of `acc_patch`, `hold_patch` and `line_patch` in the
  HOG engine are marked `keep` but merged by synthesis (runs/013); the
  timing they were meant to help has not been looked at.
- The stream ports are undefined at power-up until the reset has reached
  their registers (up to four core_clk edges), as the interface now says;
  the system must hold the stream neighbours in reset over those edges.
  The four-state check judges the outputs after reset and does not look
  at that window.
- 120 flops of `u_corr` hold a 32-entry array for 17 used entries: the
  RTL declares `e_r_reg [0:16]` but indexes it with a 5-bit column number,
  and synthesis keeps all 32 words (256 flops named `e_r_reg[0..31][*]` in
  the synthesized netlist of the frozen RTL), so it does not remove them. Sizing
  it is an RTL change after the freeze and has not been made.
- CI: `.ci/run` on a clean clone of 447b0a1 passed in 24 minutes (1,438
  s; 4067793: 22 minutes beside a detailed route; 8676fc6: 15 minutes 7
  s). The function lane now also builds the bench
  at 6, 8 and 10 channels for the learning tests (about a minute each at
  -O1) and runs the model's peak, learning and scale checks; the flow lane
  (synthesis about 7 minutes, then placement and early sign-off) is the
  longer one. ORFS is called with one job, because its rule for
  `1_2_yosys.v` and `1_2_yosys.sdc` names two targets without grouping
  them and under a jobserver ran synthesis twice at once (a clean clone
  failed in `mem_dump.py` that way).
- **Routing** (`routing`) passes on runs/023 (0 violations, 0 opens, 0
  shorts). The M2 corner spacing of runs/018 and runs/021 was an end cap
  of the final stage's `wire_patches.py`, which took the router's own
  patches as 60 nm either side of their point and read the corner spacing
  along the diagonal. The caps now keep 20 nm in x from any corner on the
  next track, with the patches' real sizes (runs/022;
  `scripts/analysis/drc_box.tcl` runs the router's check in a box).
- **Release run** (runs/023): when the chain was resumed after the VT
  step's change, make rewrote the hash files of every stage from the
  floorplan on and started the floorplan again. The floorplan database
  came out byte-identical, so the stored databases' dates were set back
  and the chain resumed at the final stage. The cause was found in
  runs/025: under `make -j` the hash recipes, which had no prerequisites,
  ran at the start of the run, before the stages ahead of them had
  written their databases, so each hash recorded the inputs of the run
  before (or none, in a clean clone), and the next make found every hash
  changed. A stage's inputs are now the prerequisites of its hash
  (2f37eb6); a resumed chain in runs/025 then started at the first stage
  whose inputs had changed. The ECO's hold repair placed 1,743 buffers
  against 878 in runs/021 on a route with similar hold figures, which has
  not been traced.

**RTL freeze** was declared at b03d8dd, and release 1.0 was built from
that RTL, with ECO 1 (`eco/trk_corr_den_valid.patch`, runs/024) as a patch
that needed no change to the database. Five faults found after the
release (the scale response at s = 32, the denominator that the
correlator sees, INIT across a fabric reset, the blend's rounded step and
B's exponent from the spectra's bound) change the arithmetic and schedule
of `trk_update`, `trk_corr` and `trk_scale`, too much for an ECO on the
routed database, so the RTL takes them directly, with ECO 1's change, and
the block is laid out again from the same floorplan settings (runs/025 for
the first three, runs/026 for all five). The netlist of
release 1.0 as floorplanned (after scan replacement) held 27,873.2 um2 of
standard cells and 20,365.0 um2 of macros, from which the outline is
fixed at 52% and 1.6:1: core 385.182 x 240.840 um, die 387.342 x
243.000 um (runs/011, runs/014). The current RTL's netlist holds
28,317.0 um2 at the same point in 34,199 scan flops (52.48%, within the
floorplan check's 52% +- 1%; runs/026 at d4a1c35; runs/025: 28,189.0 um2
in 33,900 flops).

## Using it

Tools needed: `signoff` (the project's sign-off command, which must be
installed and is the only sign-off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, Yosys, OpenROAD, KLayout, Verilator, Icarus
Verilog, Python 3 with numpy.

| Command | What it does |
|---|---|
| `make test` | The CI test, in two lanes side by side: `signoff run --only lock,design,bench,coverage,mutants` with the bench at 8 and 10 channels, the four-state check, the model's peak check and their failing cases; and the flow through global placement and scan stitching, `signoff run --early` on that database, and the floorplan, macro-track and scan-chain check with its failing case |
| `make -j 3 -k signoff SIGNOFF_ARGS=--record` | The release command, from a clean clone with an empty build folder: the flow to GDS at 12 threads, then `signoff run --record` on every check, the hand-off views and the own scripts side by side (hours) |
| `make final` | The flow to the final database and GDS: `synth floorplan pdn scan global stitch place cts grt hold route eco final` (`grt`: global route, clock balance, slew, capacitance and setup repair; `hold`: hold repair in both modes at global route). The ECO stage (`FLOW_ECO=1`, the default) repairs on the routed database's extracted parasitics and routes the whole die again over the stored guides (`FLOW_ECO_REROUTE=0` routes only the changed nets, which stopped on DRT-1231 in runs/017); `FLOW_ECO=0` passes the routed database on. The ECO reads the routed extraction again after every repair and estimates only the nets whose pins changed (`flow/scripts/eco_parasitics.tcl`), and narrows core_clk skew at SS by clock-buffer VT ahead of its hold repair (`flow/scripts/clock_vt.tcl`, aim `FLOW_ECO_CLOCK_SKEW`). The final stage then narrows it once more on the final extraction (aim `FLOW_VT_CLOCK_SKEW`), then swaps the LVT cells of setup paths at SS that miss 3 ps, and as a last resort their capturing flops, to their SLVT twins, which have the same layout (`FLOW_VT=1`, `flow/scripts/vt.tcl`; the swaps are listed in `build/flow/vt_swaps.txt`; it also swaps the drivers of slew violators in func and shift at SS, TT and FF, and takes back a swap that leaves a new pin over a slew, capacitance or fanout limit, with counts in `build/flow/vt_electrical.rpt`). The ECO's clock slew step (`FLOW_ECO_CLOCK_SLEW`, `FLOW_ECO_CLOCK_REPEAT`, `FLOW_ECO_CLOCK_HOLD_GUARD`) and the grid's M5 pads in the final stage (`flow/scripts/grid_m5.tcl`) are described in runs/020 and runs/021. Detailed routing needs 64 GB of free memory and swap (`FLOW_ROUTE_MEMORY_GB`): on a 48 GB machine add a swap file of 40 GB first (`fallocate -l 40G FILE; chmod 600 FILE; mkswap FILE; swapon FILE`) |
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
