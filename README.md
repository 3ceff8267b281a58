# Wesel-TRK

Wesel-TRK is the correlation tracker of a gimbal camera SoC: a discriminative
scale-space correlation filter that takes a 128 x 128 luma search window and
33 scale patches from the ISP each frame, reports the target's shift and
scale change on a 64-bit result stream, and trains its filters on the same
window. It is one flat ASAP7 block at 1.188 GHz with an AHB-Lite slave on a
400 MHz fabric clock and 15 SRAM macros at the chosen channel count of 6.

![placement, cells coloured by unit, macros grey](runs/pictures/004_place_small.png)

The design is **not signed off**. It is at the trial-netlist stage: the full
RTL passes its testbench, and the flow runs through scan replacement and
placement at the real clock, where setup and hold are met with ideal clocks.
There is no clock tree, routing or GDS yet. See the open items below.

## Targets and results

Each row names the run record in `runs/` that gives the command and the
report lines behind its figure. The bench and mutant figures are from commit
47eea9a, the placement figures from 335b34e with part of the scale unit's
later pipelining (runs/004), and the cell counts of the first synthesis from
c6d504e.

| Target | Limit | Result | Run |
|---|---|---|---|
| Track-and-update cycles (workload) | 130,000 | 25,479 | `signoff --only bench`, runs/003 |
| Bench on RTL, every result beat against the model | all runs pass | 12 of 12 pass | `signoff --only bench`, runs/003 |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30 and 16 of 20 caught | `signoff --only mutants`, runs/003 |
| Standard cells | about 50,000 (estimate) | 189,824 instances at floorplan (24,485 um2 before scan) at 6 channels | runs/001, runs/004 |
| Core period at SS, placed, ideal clocks | WNS no worse than about -42 ps | WNS +0.1 ps, TNS 0; hold at FF +8.2 ps | runs/004 |
| Utilization at floorplan | 52% at 1.6:1 | 52.0%, core 380.8 x 238.1 um | runs/004 |
| SLVT share, skew, insertion, hold buffers, idle power, IR drop | specification | not measured (no clock tree or routing yet) | |

## What is closed and what is open

Closed: the specification, interface and microarchitecture documents; the
design review table; the bit-exact reference model; the RTL of every unit at
full size with unit tests against the model; the top-level bench from the
specification (twelve runs, all pass); constraints for `func` and `shift`;
the flow through placement with its floorplan check.

Open (also in `signoff/pending`):

- Size: the netlist is about four times the estimate of 50,000 cells at every
  channel count from 6 to 10 (runs/001). `NUM_CHANNELS` is therefore 6, the
  setting nearest the estimate, which gives 15 macros instead of the planned
  19.
- Timing is met only with ideal clocks and placement parasitics (runs/004),
  on an RTL one step older than the head for the scale unit. The scale unit
  misses its own rough timing check by 53 ps.
- CI takes about 70 minutes against the aim of 20, because the flow runs
  through repaired placement at 190,000 instances.
- Scale estimation quality in the model's closed-loop run (runs/002).
- Everything after placement: scan stitching, clock tree, routing, GDS,
  sign-off in both modes, coverage, hand-off views.

## Using it

Tools needed: `signoff` (the project's sign-off command, which must be
installed), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`,
Yosys, OpenROAD, Verilator, Python 3.

| Command | What it does |
|---|---|
| `make test` | The CI test: `signoff run --only lock,design,bench,mutants`, the flow through global placement, `signoff run --early` on the placed database, the floorplan check and its failing case |
| `make unit-tests` | Unit tests of every engine against the model |
| `make cases` | Regenerates `tests/cases/` from the model |
| `make channels` | The bench at 8 and 10 channels (LM-5) |
| `make model-drift` | 600-frame closed-loop model runs (OP-2) |
| `make place` | The flow through placement with repair at SS and FF |

`build/` holds every result and is not committed.
