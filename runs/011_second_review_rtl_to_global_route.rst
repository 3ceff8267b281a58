011 RTL of the second review through the tree, and detailed routing memory
============================================================================

Two runs side by side, 8 and 4 threads.

The RTL of b03d8dd through the tree
-----------------------------------

Commit b7ab1a9 (24-bit B, core reset synchronized at both edges, macros on
the M4 tracks, FSM recoding off), ``make -C flow cts`` then ``grt``.
With the clock-source trace kept per net, floorplan took 1 minute and scan
replacement 40 s (17 and 8 minutes before).

.. code-block:: text

   core 385.182 x 240.840 um (92767 um2), die 387.342 x 243.000 um, utilization 52.00%
   PASS  macro pins on tracks   every signal pin centred on an M4 track
   PASS  scan chains            16 chains, 33768 flops, lengths 130 to 2243
   after the tree, slow corner: WNS -76.7 ps, TNS -24426.6 ps
   after the tree, fast corner: hold WNS -79.9 ps
   [INFO RSZ-0032] Inserted 8089 hold buffers.
   slow corner: WNS 2.9 ps, TNS 0.0 ps
   slow corner: hold WNS 7.1 ps
   fast corner: hold WNS 0.5 ps
   global route: 0 congested gcells
   global route, slow corner: WNS -347.7 ps, TNS -169322.8 ps
   global route, fast corner: hold WNS -249.8 ps

Standard-cell area as floorplanned (after scan replacement) is 27,873.2 um2
(floorplan check). ``signoff run --early`` on the stitched database passes
placement, exceptions, constrained and sdc.

Own scripts on the tree database (``make metrics``, placement parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - Core skew
     - 158.1 ps
     - 158.7 ps
     - 80 ps
   * - Insertion, latest
     - 475.1 ps
     - 388.2 ps
     - 350 ps
   * - SLVT share of cells
     - 12.31%
     -
     - 28%
   * - Hold buffers, share of cell area
     - 2.21% (8,972 cells)
     -
     - under 10%
   * - Utilization at floorplan, aspect
     - 52.00%, 1.599
     -
     - 52%, 1.6

Timing is met after the tree with placement parasitics. With global-route
parasitics the same database reads -348 ps of setup and -250 ps of hold
before repair, as in runs/006: the long data nets of the FFT and HOG rings
and the clock branches grow with routed wire.

Detailed routing of the trial netlist
-------------------------------------

The trial netlist of runs/010 (2246a61 RTL, FSM recoding off) went through
the same flow with the track-aligned macros, then global routing without
repair (0 overflow, 21.9% usage, WNS -618 ps, hold -146 ps) and
``route.tcl`` with 4 threads. No SRAM pin failed access this time, but the
router's memory grew with every tenth of its first iteration:

.. code-block:: text

   Completing 10% with 0 violations.
   elapsed time = 00:08:50, memory = 19791.39 (MB).
   Completing 20% with 10588 violations.
   elapsed time = 00:22:32, memory = 32739.89 (MB).

The figures were the same with and without the maze log. At that rate the
first iteration needs well over the machine's 47 GB, so both runs were
stopped at 20% before the kernel stopped them. A flat block of 200,000
instances does not route on this machine with these settings.

What was not run
----------------

The ECO stage, the final stage, the GDS, IR drop, DRC, LVS and a sign-off
run on a routed database. The next attempts are a smaller netlist (the
size target asks for 150,000 cells), the largest engines as hardened
partitions routed one at a time, and router settings that bound its memory.
