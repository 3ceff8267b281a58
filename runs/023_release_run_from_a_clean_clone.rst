023 Release run from a clean clone
==================================

A clean clone of 8cb0704 with an empty build folder and an empty HOME,
``make -j 3 -k signoff SIGNOFF_ARGS=--record JOBS=12 NUM_CORES=12``, at
nice 10. The chain reached its final database and GDS in 4 h 45 min and
then missed setup by 6.5 ps at SS in the flow STA. The VT step of
7d61ead also takes the capturing register of a setup path. The clone
was pulled to 7d61ead, whose flow inputs differ from 8cb0704 only in
``flow/scripts/vt.tcl``, so only the final stage ran again. Sign-off,
the hand-off views and the own scripts then ran from that final
database. This is the database of release 1.0.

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
   * - final stage (8cb0704)
     - about 15 (final.odb at 14:33, GDS at 14:42)
     - 188,377 M2 end caps, 166 stacks without one; 758 grid V5 pads narrowed; flow STA on the final extraction: setup -9.5 ps (TNS -36.2) SS, hold +5.5 ps SS and +1.4 ps FF; the VT swap took 16 cells to SLVT in two rounds and one slew driver (``u_seq/hold4070``), and stopped at setup -6.5 ps SS with one path under its margin and no LVT data cell left on it
   * - final stage again (7d61ead)
     - about 10 (GDS at 16:07)
     - the same end caps and pads; the VT swap took 17 cells and one slew driver, the flop ``u_fft/fin_im[14]`` among them: setup +3.1 ps SS, hold +5.5 ps SS and +1.4 ps FF

The hold repair needed twice the buffers of runs/021 on a route whose
hold figures were close to runs/016's; that has not been traced.

Setup on the clean chain
------------------------

After the first final stage the flow STA missed setup at SS by 6.5 ps
on one path, from the SRAM ``u_dbank.u_ram`` to ``u_fft/fin_im[14]``.
Every data cell on it was SLVT already. Its last gate (``u_fft/_39841_``,
AO21x2) drives 32.8 fF of wire to the flop, so the D pin sees 261 ps of
slew and the LVT SDFHx1 needs 53.9 ps of setup time. A trial on that
database swapped the flop to its SLVT twin, which has the same layout:
setup went to +3.7 ps and the worst hold at its fanout moved from 11.3 to
6.0 ps at FF. The VT step (7d61ead) now takes the capturing register as
the last candidate of each path, after every data cell, with its setup
time as its delay and the same one-fifth rule and hold guard:

.. code-block:: text

   final, extracted: setup WNS -9.5 ps, TNS -36.2 ps SS; hold WNS 5.5 ps SS, 1.4 ps FF
   VT round 1: 17 paths under 3.0 ps, 14 cells to SLVT, 0 back for hold: setup WNS -3.9 ps, TNS -4.1 ps SS
   VT round 2: 3 paths under 3.0 ps, 3 cells to SLVT, 0 back for hold: setup WNS 3.1 ps, TNS 0.0 ps SS
   VT swap: 18 cells LVT to SLVT, 0 tried and taken back for hold; SLVT cells 63053 -> 63071

One flop was swapped (``u_fft/fin_im[14]``, SDFHx1 LVT to SLVT). The
final stage took about 10 minutes (GDS at 16:07).

When the chain was resumed, make rewrote the hash files of every stage
from the floorplan on and started the floorplan again. It was stopped in
the grid stage. The floorplan database it wrote had the same SHA-256 as
the one that the grid stage's hash had recorded, and the later stages'
scripts and constraints had not changed since 8cb0704, so the stored
databases' dates were set back in chain order and the chain resumed at
the final stage. Why the hash files were rewritten was not found.

Sign-off
--------

``signoff run --record`` (1 h 42 min at 12 jobs, beside the hand-off
views and the own scripts): **SIGNOFF OPEN, 26 checks pass, only rtl
open** (lock, frozen, antenna, rebuilt, levels, faults and record are not
applicable; lock because the clone has no locked copy beside it to
compare with). The figures went to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - runs/023 (release)
     - runs/022
   * - slack (36 items)
     - pass: setup +3.1 ps SS, hold +1.4 ps FF (func and shift), +5.5 ps SS
     - pass: +3.1 ps, +2.7 ps FF shift
   * - clocks (16 items)
     - pass: clock slew 54.3 ps at TT of 60
     - pass: 58.4 ps
   * - electrical (13 items)
     - pass: worst slew 311.3 ps of 320 at SS, 11.8 fF of 23.0
     - pass: 311.7 ps
   * - routing (6 items)
     - pass: 0 violations, 0 opens, 0 shorts
     - pass
   * - drc, lvs
     - pass: no judged rule fails on 195 of 975 windows (93,164 markers in 17 rules that stock blocks break too); LVS 7 of 7
     - pass (92,616 markers)
   * - ir
     - pass: 1.93% VDD, 2.36% VSS
     - 1.93%, 2.34%
   * - gatesim, bench
     - 22 of 22, 15 of 15; bench_track_cycles 25,710
     - the same
   * - rtl
     - open: 4 of 101 outputs, 9,866 of 33,842 next states, 27 of 2,021 macro inputs
     - open: 4, 9,873, 27

The worst path of each timing report is in ``runs/023_worst_paths.txt``,
and the pictures of the final database are
``runs/pictures/023_final_layout.png`` and
``runs/pictures/023_final_clock.png``.

Own scripts
-----------

From ``make -k own-checks`` in the same run:

.. list-table::
   :header-rows: 1

   * - Script
     - Limit
     - runs/023
   * - skew at SS, TT, FF
     - 80 ps
     - 73.1, 66.1, 76.3 ps (pass)
   * - insertion at SS, TT, FF
     - 350 ps
     - **544.0**, 430.6, 379.2 ps (fail; 539.1 ps at SS on runs/022)
   * - SLVT share of cells
     - 28%
     - 11.38% (25,620 of 225,084)
   * - hold buffers, share of cell area
     - under 10%
     - 5.90% (25,312 cells)
   * - utilization at floorplan, aspect
     - 52% at 1.6
     - 52.00% at 1.599 (55.67% final)
   * - idle over full-load power
     - 15%
     - 10.36% (busy 76.987 mW, idle 7.979 mW)
   * - scan shift, 16 chains, and its broken copy
     - flush passes, broken chain caught
     - pass
   * - four-state check and its bad case
     - no X after reset
     - pass

Hand-off
--------

``make -C flow handoff`` built every view from this database beside the
sign-off run. The pin table and the macro power table are the same as the
committed ones in ``doc/tables/``. ``make -C flow handoff-compare``
afterwards: SS, TT and FF each compare 421 slacks with 0 over 5 ps.

CI
--

A clean clone of 7d61ead with ``make test`` at four jobs and an empty HOME
passed ``.ci/run`` in 20 min 10 s (1,210 s), beside this run's sign-off
while it was in its single-threaded routing check.
