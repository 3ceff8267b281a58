Floorplan
=========

Wesel-TRK is one flat ASAP7 block with ``2 C + 3`` single-port SRAMs, 19 at
the planned ``NUM_CHANNELS`` of 8 and 15 at the built setting of 6. The SRAMs stand upright in two rows along the north and
south core edges, and the logic lives in the band between the rows, in the
channels between the SRAMs and at both ends of the rows. A spine crosses the
band at the die centre and carries the AHB, clock, reset and scan pins in
from the south edge.

The outline was fixed at RTL freeze: the core is 385.182 x 240.840 um and
the die 387.342 x 243.000 um (94,124.1 um2), with a ring of four rows
(1.08 um) between core and die for the pins. ``flow/scripts/floorplan.tcl``
takes the core size as input (``PLAN_CORE_WIDTH``, ``PLAN_CORE_HEIGHT``), so
no later netlist change moves it, and prints the utilization of each run
against it; ``scripts/check_floorplan.tcl`` fails a database whose die or
core differs from these sizes by a nanometre or more, and the floorplan
check of ``make floorplan-check`` is seen to fail on a copy whose die is
one site wider. The rest of the floorplan (macro rows, pins, regions) is
derived from the netlist as before.

Outline
-------

Utilization is the standard-cell area of the netlist as floorplanned, after
scan replacement and before taps, plus the macro area, over the core area.
The plan set it to 52% at an aspect ratio of 1.6 (width to height), and the
outline was sized so from the netlist of the RTL freeze: 27,873.2 um2 of
standard cells after scan replacement and 20,365.0 um2 of SRAMs over
92,767.2 um2 of core give 52.00% at 1.599:1. The plan's first estimate
was:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Standard cells (estimate)
     - 7,000
   * - 18 x fakeram_256x128 (16.72 x 84 um)
     - 25,281
   * - 1 x fakeram_256x64 (16.72 x 42 um)
     - 702
   * - Core at 52%
     - 63,429

The frozen core is a whole number of rows (0.27 um) high and of sites
(0.054 um) wide; the script stops if a given size is not. The scan delta is
counted before the swap: each DFFHQNx\ *n* that will become an SDFHx\ *n*
adds the difference of the two cell areas.

The check allows utilization of 52% +- 1% against the fixed core.

Macro rows
----------

Each row is 84 um high, so the band between the rows is
199.1 - 2 x 84 = 31.1 um at the estimate. The script stops if the band falls
under 20 um or if the rows leave less than 10 um of core at either end, since
either would starve the logic of rows. A netlist much smaller than the
estimate therefore needs a lower utilization rather than a smaller core.

Macros stand in pairs whose pin edges face a shared channel, and neighbouring
pairs stand back to back, so no space is spent behind an SRAM. Walking out
from the spine:

.. list-table::
   :header-rows: 1

   * - Row
     - West of the spine (from the spine outwards)
     - East of the spine (from the spine outwards)
   * - North
     - F4, (F3, F2), (F1, F0)
     - F5, (F6, F7), (D, SF)
   * - South
     - N4, (N3, N2), (N1, N0)
     - N5, (N6, N7), SN

F*c* is the feature bank of channel *c*, N*c* its numerator bank, D the
denominator bank, SN the scale numerator and SF the scale-feature buffer (the
only 256x64). F4, F5, N4 and N5 face the spine and use it as their channel.
SN faces east and keeps a channel of its own between itself and the east end
of the row. The west half holds one bank more than the east half, so that
both halves of the north row carry five macros.

The fakeram pins all sit on the left edge in M4, with the read data at the
bottom, write data above it, and address, write enable, chip enable and clock
in the top 6 um. The orientation puts those top pins next to the band:

.. list-table::
   :header-rows: 1

   * - Row
     - Pins facing west
     - Pins facing east
   * - North
     - MX
     - R180
   * - South
     - R0
     - MY

The row span is 10 x 16.72 + 4 x 18 + 40 = 279.2 um, which leaves 19.7 um at
each end of a 318.6 um core. The pixel front end takes the west end, the
result stream the east end.

Channels and spine
------------------

A channel is 18 um wide (the allowed range is 16 to 20 um). Each fakeram edge
carries 267 signal pins over 84 um, and each input needs room for hold
buffers at the fast corner, so the channel holds rows for them: with a 2 um
halo on each side, 14 um of rows remain. Soft placement blockages, 6 um deep,
keep the band ends of the channels (the mouths) free of global placement, so
that the wires into the control pins can get in.

The spine is 40 um wide at both rows and centred on the die. The south end of
the spine takes the 131 pins of the AHB slave, the clocks, the resets and the
scan ports on M5, with ``core_clk`` at the centre of the south edge. The
pixel pins are on the west edge and the result pins and ``irq`` on the east
edge, all on M4.

Placement regions
-----------------

Three units are tied to their pins by inclusive regions, each sized to hold
the unit's cell area at 65% density:

.. list-table::
   :header-rows: 1

   * - Unit
     - Region
   * - ``u_regs``
     - In the spine, against the south edge
   * - ``u_hog``
     - West end of the band
   * - ``u_result``
     - East end of the band

The other units are placed freely in the band and the channels. The engines
are synthesized with their hierarchy kept, so the regions find their cells by
instance name.

Density is capped at 65% of the free rows. The placement stage stops if the
cells and taps already exceed that before global placement.

Power grid
----------

Standard cells get M1 and M2 rails on every row, tied by stacked vias to M7
straps (0.544 um every 10.8 um). Each stack from an M2 rail to a strap is
one cut wide and sits on the M3 to M6 routing tracks (``add_pdn_connect
-max_columns 1 -ongrid``): the arrays of seven cuts, 0.5 um across on M3 to
M6, touched 10.4% of the M3 tracks and left thousands of router shorts
against them; the single-cut stacks touch 2.0%. Over each SRAM, M7 straps every 5.4 um
cross the horizontal M4 supply stripes of the macro. M8 straps (horizontal)
and M9 straps (vertical), 1.6 um every 21.6 um, carry the supply across the
block, and the M9 straps are the block's supply pins. Signals route on M1 to
M7 only.

The stacked V6 vias get a cut pitch of 0.078 um and the V8 vias 0.114 um,
because pdngen's default arrays break the spacing rules there. M8 and M9 get
resistances of 8.4e-3 and 8.9e-3 ohm per square, which the platform leaves
out.

Scan replacement
----------------

After the power grid, every DFFHQN flop becomes the SDFH flop of the same
drive, with SE on ``scan_en``. Two groups stay plain flops and off the
chains: the flops of the reset synchronizer ``u_core_rst_sync`` and the first
stage of every two-flop synchronizer. A first stage is found by structure. It
samples a register of the other clock (or ``core_rst_n``) through nothing but
buffers and inverters, and drives only the D pin of a second flop on its own
clock. Each flop that stays plain carries the property ``scan_exempt`` in
the database. Until the chains are stitched, each SI pin is tied to its own
flop's QN.
