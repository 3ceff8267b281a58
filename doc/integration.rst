Integration notes
=================

These notes are for the team that places Wesel-TRK in the camera SoC. The
block is one flat hard macro with its own power grid up to M9, 15 SRAM
macros inside (at ``NUM_CHANNELS`` = 6), and every signal pin on M1 to M7 at the die edge.

Placement in the SoC
--------------------

The pixel pins are on the west edge, so the block should sit with that edge
next to the ISP's crop-and-scale engine: the pixel input budget of 380 ps
assumes an adjacent sender. The result stream and ``irq`` leave on the east
edge towards the gimbal controller (340 ps and 1.25 ns budgets). The AHB-Lite
slave, both clocks, both resets and the scan ports are on the south edge,
grouped at its centre, with ``core_clk`` at the centre of that group.

Port budgets count from the mean clock arrival at the block's registers. The
hand-off Liberty model holds the block's own insertion delay, so the SoC's
clock tree should be balanced against that model, not against the pin.

Clocks and resets
-----------------

``core_clk`` runs at 1.188 GHz, eight times the 148.5 MHz pixel clock, and
``fabric_clk`` at 400 MHz. The two are asynchronous, and every crossing
between them is inside the block. ``core_rst_n`` may be asserted at any time,
asynchronously, and must stay low for at least 16 core cycles and 4 fabric
cycles with both clocks running. ``fabric_rst_n`` must meet the AHB input
timing on both edges and stay low for at least 4 fabric cycles. Either reset
can be applied alone; what each does is in the interface specification.

Software sequence
-----------------

After reset, software writes ETA, LAMBDA, SCALE_ETA and SCALE_LAMBDA (the
reset values are usable), enables the DONE interrupt in IRQ_EN and starts an
init frame with CTRL = 0x3 on the first frame that shows the target at the
centre of the search window. Every later frame starts with CTRL = 0x1. When
``irq`` rises, software reads STATUS, checks CODE and writes 0x2 to STATUS to
clear DONE. A new target is taken by another init frame. After a core reset
the core refuses tracking frames (CODE = NO_MODEL) until an init frame has
run.

The ISP must send the window and the 33 patches of a frame only after the
START write, and must drop the rest of a frame if the core ends it with
STREAM_ERROR (``pix_tready`` then stays low).

Power
-----

The supply pins are the block's M9 straps, VDD and VSS. The static IR-drop
analysis assumes 1.4 mW for each 256 x 128 macro and 0.8 mW for the
256 x 64 macro, as the specification gives, with the standard cells at the
workload's activity. The drop limit of 3% per rail is shared with the SoC's
grid, since the drops add.

Every unit has its own clock gate, and the gates are closed while the core is
idle, so the idle power is mostly leakage and the free-running control and
clock trunk.

Hand-off views
--------------

``make handoff`` builds from the routed database: the GDS, the LEF abstract,
a Liberty timing model per corner, the netlist, SPEF per corner, the SDC of
each mode, the pin order, and the per-macro power assumptions. The README
states which of these exist at which commit.
