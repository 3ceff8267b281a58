Release 1.0
===========

Release 1.0 of Wesel-TRK is the block that
``make -j 3 -k signoff SIGNOFF_ARGS=--record JOBS=12 NUM_CORES=12`` built
from a clean checkout with an empty build folder (run record runs/023).
The stages up to the ECO ran at commit 8cb0704 and the final stage at
commit 7d61ead, whose flow inputs differ from 8cb0704 only in
the final stage's VT swap. The RTL is that of b03d8dd, unchanged since
the freeze. ECO 1 (``eco/trk_corr_den_valid.patch``) removes one
duplicated register from a copy of that RTL and leaves the database as it
is, because synthesis had already merged the register. Every figure below
comes from that run and from the sign-off of the same database with ECO 1
(runs/024).

The block is not signed off, because the own script for the core clock's
insertion delay misses its limit. The sign-off run against the frozen RTL
ends SIGNOFF OPEN, with the proof against the RTL failing on a fault of
the command, and the run of ECO 1's configuration ends SIGNOFF PASS. The open items are listed in ``signoff/pending``, and
``signoff run --release`` was not run.

Deliverables
------------

``make -C flow handoff`` wrote every view from the release database into
``build/handoff/``. The views are described in the hand-off notes, and
the chip-level rules in the integration notes.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - Layout and abstract
     - ``wesel_trk.gds``, ``wesel_trk.lef``
   * - Timing models, early and late view per corner
     - ``wesel_trk_{slow,typical,fast}_{early,late}.lib``
   * - Netlist and parasitics
     - ``wesel_trk.v``, ``wesel_trk_{slow,typical,fast}.spef``
   * - Constraints
     - ``wesel_trk_func.sdc``, ``wesel_trk_shift.sdc``
   * - Tables
     - ``wesel_trk_pins.csv``, ``wesel_trk_macro_power.csv``,
       ``wesel_trk_scan.csv``

The pin and macro power tables are the same as the copies in
``doc/tables/``. ``make -C flow handoff-compare`` passes at SS, TT and
FF, with none of the 421 port slacks of a corner more than 5 ps away from
the block's own STA.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Release 1.0
   * - Sign-off run against the frozen RTL (``signoff run --record``)
     - SIGNOFF PASS
     - SIGNOFF OPEN: 26 checks pass, ``rtl`` open (``tool:``)
   * - Sign-off run with ECO 1 (``signoff/wesel_trk_eco.toml``)
     - SIGNOFF PASS
     - SIGNOFF PASS (run with ``--record``)
   * - Setup, func, SS (extracted, 5% OCV)
     - 0 ps
     - +3.1 ps
   * - Hold, func and shift, FF
     - 0 ps
     - +1.4 ps
   * - Clock slew at TT
     - 60 ps
     - 54.3 ps
   * - Worst data slew at SS
     - 320 ps
     - 311.3 ps
   * - Routing, DRC, LVS
     - clean, no class of error beyond a stock block's
     - 0 router violations; no judged DRC rule fails on the 195 windows
       that the deck ran on; LVS passes
   * - Static IR drop
     - 3% per rail
     - 1.93% VDD, 2.36% VSS
   * - Bench on RTL, synthesized and final netlist
     - every run passes
     - 15 of 15 and 22 of 22 items
   * - Track-and-update cycles of the workload
     - 130,000 at 8 channels
     - 25,710 at 6 channels
   * - Core skew at SS, TT, FF
     - 80 ps
     - 73.1, 66.1, 76.3 ps
   * - Core insertion delay at SS, TT, FF
     - 350 ps
     - 544.0, 430.6, 379.2 ps (missed)
   * - SLVT share of cells
     - 28%
     - 11.38%
   * - Hold buffers, share of cell area
     - 10%
     - 5.90%
   * - Utilization at floorplan
     - 52% at 1.6:1
     - 52.00% at 1.599:1
   * - Idle over full-load standard-cell power
     - 15%
     - 10.36%
   * - Scan shift through all 16 chains, four-state check
     - pass
     - pass

Every path through an SRAM rests on the typical-only macro model with a
10% derate, so those slacks are estimates. The power figures take the
SRAMs from the macro power table.

Open items
----------

Against the frozen RTL the proof leaves 4 of 101 outputs, 9,866 of 33,842
register next states and 27 of 2,021 macro inputs unproved. The whole
miss goes back to ``den_valid[0]`` of ``trk_corr``, which equals
``f_ce[DEN_CHANNEL]`` and shares its flop, and a 75-line case shows the
command failing on such a merge where the netlist equals its RTL. With
ECO 1 the proof passes on the release database (4 of 104,046 points rest
on the command's random cycles), and our own proof shows the patched
``trk_corr`` equal to the frozen one.

Release 1.0 gives results other than the reference model's in the four
cases below. The RTL of 447b0a1 mends each of them, with a test in the
bench that fails on the RTL of release 1.0, but no database of that RTL
has been signed off (runs/028 misses setup and skew):

- **Scale estimate at s = 32.** Where y[32] decides the scale (a response
  whose maximum or runner-up is y[32]), the scale offset is wrong: for a
  maximum at y[0] with y[32] the runner-up, +256 where -256 is right, in
  sixteenths of a scale step, because the scale unit's inverse DFT wraps
  its phase at s = 32.
- **Peak value.** The reported peak is not the Algorithm's response (0.11
  to 0.165 at 6 channels where 0.159 is right, for a window tracked on
  itself at LAMBDA = 0; 0.009 to 0.011 at 10 channels), because the
  correlator sees B only in its top 16 bits, which are 0 in most bins,
  and B's exponent comes from a worst-case bound. The peak cannot serve
  as a confidence figure; positions and scales are found.
- **Peak value while the model learns.** Bins whose change per frame is
  small stop learning, so the peak drifts below the Algorithm's over a few
  dozen frames (below 0.97 of it within 28 to 111 frames at 6 channels, at
  ETA 0x028F).
- **INIT across a fabric reset.** A fabric reset in the fabric cycle after
  a write of START with INIT can leave the HOG, scale, reciprocal and
  F-bank clocks running through every idle period until the next frame
  that runs or a core reset, which raises idle power.

The insertion delay of the core clock is 544.0 ps at SS against 350 ps.
The tree is balanced on its global routes to keep skew within 80 ps, so
every branch is padded up to the latest sink, which sits 7 to 14 levels
from the die centre in the FFT, HOG and scale engines. Three different
approaches missed the limit (the tree builder's settings, balancing on
the global-routed clock, and every clock cell in SLVT). A trunk of our
own that shortens the long branches has not been tried. The SoC's clock
tree must be balanced against the insertion delay that the Liberty views
carry, as the integration notes say in Placement in the SoC.

Rebuilding
----------

The release command is ``make -j 3 -k signoff SIGNOFF_ARGS=--record``,
run from a clean checkout with an empty build folder. The flow's
databases change with the thread count, so the Makefiles pin the thread
count of openroad and of ``signoff run`` at the 12 that runs/023 used,
and a count given on the command line has no effect. Even at that count
a rebuild is not exact: from the same inputs, runs/029 gave 11,289 hold
buffers at global route where runs/028 gave 11,274, so a rebuild of
release 1.0 is expected to differ from its database in detail. The
release commits themselves (8cb0704 and 7d61ead) predate the pin, so a
checkout of them needs ``JOBS=12 NUM_CORES=12`` on the command line, as
runs/023 gave them. On a 15-core machine with 47 GB of memory and a
40 GB swap file, runs/023 took about 4 h 45 min to the GDS and
1 h 45 min for the sign-off run.
