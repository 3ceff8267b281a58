008 First detailed routing: macro pins between M4 tracks
===========================================================

Commit 2246a61, the tree database of runs/006 (attempt 4), global routing
without repair and then ``route.tcl``, 8 threads. This was a trial of the
router on the full design, to learn its time and memory before the real
flow reaches it.

What happened
-------------

Global routing took 15 minutes and ended with no overflow (21.3% usage, the
same as in runs/006). The detailed router then failed on the SRAM pins and
was stopped by the kernel for lack of memory, 6 minutes into its first
iteration:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net g_chan\[0\].u_nbank.rdata\[5\] ...
   Failed to find a path between pin g_chan\[0\].u_nbank.u_ram/rd_out[5] and source aps:
   extBBox (xDim, yDim, zDim) = (925, 737, 10)
       Completing 10% with 0 violations.
       elapsed time = 00:05:44, memory = 27768.99 (MB).
   Out of memory: Killed process 10199 (openroad.bin) anon-rss:30825068kB

All 44 failed nets end on an SRAM pin. Each failed search widened its box to
most of the die, which is where the memory went.

Cause
-----

The fakeram pins are 24 nm squares on M4 at the macro's edge, and M4 is
covered by the macro's obstruction everywhere else, so a pin can only be
reached by an M4 wire on the track through its centre. The pin centres lie
0.012 um above a multiple of 0.048 um in the macro, and the M4 tracks lie at
0.012 + k 0.048 um. A macro whose origin is not a multiple of 0.048 um
therefore has every pin between two tracks. The south row stood on the core
edge at y = 1.080 um, half a pitch off, and the north row was off as well.

Fix
---

``floorplan.tcl`` now moves each macro inward by less than one M4 pitch
(0.024 um in the south row, 0.012 um in the north row at this core height)
until its pins sit on the tracks, and the floorplan check has an item for it:

.. code-block:: text

   FAIL  macro pins on tracks   3862 pins between M4 tracks: {g_chan\[0\].u_fbank.u_ram/rd_out[0]} ...

on the stitched database of this commit, which it must fail. A macro now
counts as flush with its edge when it lies less than one M4 pitch from it.

``route.tcl`` and ``eco.tcl`` also gave ``detailed_route`` the routing layers
as arguments, which this version of the router refuses (DRT-0509); the
layers come from ``set_routing_layers`` alone now.

Not learned
-----------

The DRC count. With reachable pins the router still ran out of memory
(runs/011).
