Hand-off views
==============

Wesel-TRK goes to the SoC team as one hard macro. The views below are
written from the routed database (``build/flow/final.odb``) and the GDS of
the final stage, and they all land in ``build/handoff/``. ``make -C flow
handoff`` builds the set, and each view also has its own target. The
targets never start a flow stage. They stop if the database or the GDS is
missing, if the tool reports an error, or if the view fails the check that is
run on it right after it is written.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Target
     - Contents
     - Corner and mode
   * - ``wesel_trk.gds``
     - ``handoff-gds``
     - Layout, copied from ``build/flow/final.gds``
     -
   * - ``wesel_trk.lef``
     - ``handoff-lef``
     - Abstract: outline, every pin with its shapes, one obstruction per
       occupied layer
     -
   * - ``wesel_trk_slow.lib``, ``wesel_trk_typical.lib``, ``wesel_trk_fast.lib``
     - ``handoff-lib``
     - Timing model of the whole block
     - SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C), func
   * - ``wesel_trk.v``
     - ``handoff-netlist``
     - Gate netlist without supply pins, taps, fillers or decaps
     -
   * - ``wesel_trk_slow.spef``, ``wesel_trk_typical.spef``, ``wesel_trk_fast.spef``
     - ``handoff-spef``
     - Parasitics of every signal net
     - slow, typical and fast (the same extraction)
   * - ``wesel_trk_func.sdc``, ``wesel_trk_shift.sdc``
     - ``handoff-sdc``
     - The block's constraints as timed after the clock tree
     - func and shift, both corners
   * - ``wesel_trk_pins.csv``
     - ``handoff-pins``
     - Every port with its direction, edge, layer and position
     -
   * - ``wesel_trk_macro_power.csv``
     - ``handoff-power``
     - Power assumed for the SRAM macros
     -
   * - ``wesel_trk_scan.csv``
     - ``handoff-scan``
     - Every scan chain flop by flop, traced from ``scan_in`` to ``scan_out``
     - shift

Every text view starts with a comment that names its generator, the
database it came from and, where it matters, the corner, mode, clocks and
parasitics.

Abstract and layout
-------------------

The LEF comes from ``write_abstract_lef -bloat_occupied_layers``, so every
layer that the block uses is covered by one obstruction over the whole
outline, and the SoC router reaches the signal pins from the die edge only.
The supply pins are the M9 straps of VDD and VSS. The check reads the
abstract back and compares its size, pin names and pin shapes with the
database. It also requires an obstruction on M1, on every supply layer and,
once the block is routed, on every signal layer up to M7.

The GDS is the final stage's, copied as it is. Its check compares the top
cell's name and outline with the abstract, looks for a label on every pin,
and allows no empty cell other than the SRAMs.

Parasitics
----------

The SPEF is extracted by OpenRCX with the platform's rules file. ASAP7 has
one set of rules, so the slow, typical and fast files carry the same
extraction.
When the views come from ``final.odb`` and the final stage has already
written its own SPEF, that file is copied instead. Every session that reads
the SPEF stops on a warning from ``read_spef`` and on any net with a load
that the SPEF does not annotate.

Timing models
-------------

Each Liberty model is written in an openroad session of its own, with only
that corner's libraries and SPEF loaded, because with several corners in one
session the fast model would take the slow corner's clock-to-output. The
model is written from a run-time copy of the func SDC without
``set_driving_cell``. ``write_timing_model`` counts the clock port's driver
into every arc, which would make the block's hold look better at the top
than it is. The copy is made under ``build/handoff/work/`` and stops unless
the driver is set by exactly one plain line.

The clocks are propagated, so the clock pins carry the block's insertion
delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, and the
SoC tree should be balanced against these. The 5% derates of the SDC, and
the 10% on the SRAMs, are part of the arcs. The setup and hold arcs,
however, leave the 5% derates out, as the comparison below shows. The scan
ports have no arcs, since func holds them by case analysis. Neither have
the inputs that reach no cell and the outputs that are tied to a constant.
On the current netlist these are ``ahb_hburst``, ``ahb_hprot``,
``ahb_htrans[0]`` and ``ahb_hwdata[31:24]``, and ``ahb_hrdata`` bits 31, 29
and 27.

The check parses the model and reads it into OpenSTA. It requires one cell
``wesel_trk`` with a pin for every port, setup and hold arcs at every other
input that has a port budget, and a clock-to-output arc at every such
output, all within one period of their clock.

Models against the block
------------------------

``make -C flow handoff-compare`` times each model against the block's own
STA at its corner, in two openroad sessions. The first reads the database
with that corner's SPEF and ``wesel_trk_func.sdc``, and records the worst
setup and hold slack of the paths from every input and to every output. The
second reads only the model, in a wrapper that ties each signal pin of the
block to a top port of the same name, with the same SDC, and records the
same figures. Both read the SDC without ``set_driving_cell``, as the model
was written. In the wrapper, a port budget that refers to a register's clock
pin gets that pin's clock arrival in the block added instead, and the
derates are left out, since the clock-to-output arcs carry them already.
Read again in the wrapper, they lowered the outputs' setup slack by about
23 ps on average at SS. The check fails if a slack differs by more than
5 ps, if a port is timed on one side only, or if nothing was compared.
With ``make -k`` it goes on to the next corner after a failure. Each block
session took 205 to 236 s and up to 4.5 GB at two threads, and each
model session about a second.

On the final database of runs/016 the models fail at every corner. Of the
421 slacks compared per corner, 411 differ by more than 5 ps at SS, 412 at
TT and 397 at FF. A further 107 have no path on either side (scan ports,
unused inputs, constant outputs and the hold of ``core_rst_n``). The table
gives the model's slack less the block's, in ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Check
     - SS
     - TT
     - FF
   * - core_clk inputs (68)
     - setup
     - 26.1 to 31.9
     - 20.0 to 23.9
     - 16.5 to 19.6
   * -
     - hold
     - 27.3 to 32.8
     - 20.7 to 24.7
     - 17.0 to 20.2
   * - fabric_clk inputs (44)
     - setup
     - 7.7 to 18.3
     - 6.5 to 13.2
     - 5.3 to 10.4
   * -
     - hold
     - 6.3 to 9.0
     - 4.9 to 7.1
     - 4.1 to 5.9
   * - ``core_rst_n``
     - setup
     - 453.7
     - 355.3
     - 302.0
   * - core_clk outputs (66)
     - setup
     - -3.9 to 11.5
     - 0.3 to 10.9
     - 3.0 to 10.4
   * -
     - hold
     - 65.7 to 82.6
     - 47.7 to 58.7
     - 37.8 to 44.9
   * - fabric_clk outputs (32)
     - setup
     - -18.2 to 10.1
     - -11.2 to 9.5
     - -7.2 to 9.2
   * -
     - hold
     - 32.6 to 43.3
     - 23.6 to 30.2
     - 18.1 to 22.8

The differences are systematic. The setup and hold arcs of the inputs are
written without the derates, so an input gains 5% of its own path and of
its clock's insertion delay as slack. That is most at the core_clk inputs,
whose registers sit behind the longer tree. Each output has one
clock-to-output arc, the late one, and the hold check at the top uses it
too, so every output gains the spread between its late and early paths as
hold slack, up to 83 ps at SS. The bound on ``core_rst_n`` ignores clock
latency, but its setup arc counts the insertion delay. The output setup
slacks scatter either way, optimistic at ``irq`` and ``pix_tready`` and
pessimistic at most ``ahb_hrdata`` bits, for a reason we have not found
yet. Until the models are fixed, they overstate the hold slack at every
timed port, and hold at the block's boundary has to be taken from the
block's own STA.

Constraints
-----------

The SDC of each mode is the committed ``constraints/func.sdc`` or
``constraints/shift.sdc``, drivers included, read with
``::clock_tree_built`` set as after the clock tree and written out by
``write_sdc``. The port budgets then refer to the register pin nearest the
mean clock arrival, chosen with both corners loaded so that one pin serves
both. Every name is resolved, so the clock-crossing bounds list the
registers of both clocks one by one and each file runs to about 8 MB. The
check reads the written SDC alone and must reproduce the worst setup and
hold slack of the committed SDC at both corners within 0.5 ps.

Netlist
-------

The netlist is written without supply pins and without the physical-only
cells (taps, fillers and decaps). The check links it against the slow
libraries and compares its ports and its cell count, master by master, with
the database.

Pin order
---------

``wesel_trk_pins.csv`` lists the signal ports edge by edge (left, bottom,
right, top), each edge from its low end, followed by the supplies. Positions
are the centre of the pin shape in um from the block's origin. A supply row
gives the centre of all its straps and ``area`` as its edge, and the LEF
holds the straps themselves. The script stops if a signal port has other
than one shape or does not sit on exactly one edge, and it reads the file
back to make sure that every port of the database is listed once.

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - ``port``
     - Port name, with the bit in brackets for a bus
   * - ``direction``
     - ``input``, ``output`` or ``inout``
   * - ``use``
     - ``signal``, ``power`` or ``ground``
   * - ``edge``
     - ``left``, ``bottom``, ``right``, ``top`` or ``area``
   * - ``layer``
     - Metal layer of the pin
   * - ``x_um``, ``y_um``
     - Pin centre

Scan chains
-----------

``wesel_trk_scan.csv`` is traced on the database, not copied from the
stitching step: from each ``scan_in[k]`` port the script follows buffers and
inverters to the one SI pin on the net, takes that flop's QN net to the next
SI pin, and ends at the ``scan_mode`` gate in front of ``scan_out[k]``. Each
row gives the chain, the position (0 next to ``scan_in``), the flop, its
clock and whether its SI pin sees the ``scan_in`` value inverted (the scan
flops have QN only); the header gives each chain's clock, length and the
polarity at ``scan_out``. The script stops if a net feeds more than one SI
pin, if a chain mixes clocks, if a chain does not reach its ``scan_out``, or
if any scan flop of the database is in no chain or in two. ``make
scan-shift`` flushes the chains in simulation on the same database.

Macro power
-----------

``wesel_trk_macro_power.csv`` multiplies the power that
``signoff/wesel_trk.limits.toml`` assumes for each SRAM (``[power]
macro_mw``, 1.4 mW for a fakeram_256x128 and 0.8 mW for the
fakeram_256x64) by the number of macros in the database, with a total row.
The script stops unless the database holds exactly the 2 C + 3 macros of the
floorplan and every one of them has a figure. These are the figures that the
IR-drop analysis uses. They are estimates, not measurements.

SRAM caveat
-----------

The SRAMs are fakeram macros. Their Liberty has a typical view only
(0.7 V, 25 C), so both block models use that view, with the 10% derate, at
the SRAM paths. Their LEF is an abstract and the platform ships no layout
for them, so the GDS holds empty cells ``fakeram_256x128`` and
``fakeram_256x64`` that the SoC must fill with the real macros. Timing
through the SRAMs, the macro power and the SRAMs' part of the layout must be
confirmed once real macros replace them.

Trial views
-----------

Before routing, views can be written from an earlier database for a first
look, for example::

    make -C flow handoff-lef handoff-lib handoff-pins \
      HANDOFF_DB=$PWD/build/flow/place.odb HANDOFF_ESTIMATE=1 HANDOFF_CLOCKS=ideal

``HANDOFF_ESTIMATE=1`` lets an unrouted database through with placement
parasitics, which the header of each view then states. ``HANDOFF_CLOCKS=ideal``
keeps the clocks ideal where no tree has been built. Propagated clocks on
such a database reach the registers through one unbuffered net, and the
model check then rejects clock arcs of about 22 ns. With ideal clocks the
model's insertion-delay arcs mean nothing (up to 25 ns on the placed
database), so the check leaves them out. Trial views must not be
handed off.

Checking the checks
-------------------

``make -C flow handoff-check-bad`` damages copies of the abstract (a pin
removed), the slow model (one input's setup arcs turned into combinational
ones) and the netlist (one inverter swapped for a larger one), and fails unless
each check rejects its copy. ``handoff-check-bad-gds`` does the same for the
GDS with a wrong outline in the abstract.

``make -C flow handoff-compare-bad`` adds 20 ps to the clock-to-output arcs
of every ``res_tdata`` bit in a copy of the slow model, and fails unless the
comparison rejects it. On runs/016 the comparison failed, with the 64
``res_tdata`` setup slacks 20 ps lower and their hold slacks 20 ps higher
than with the real model, and every other slack unchanged. Since the real
models fail too, this shows only that the comparison sees the change.
