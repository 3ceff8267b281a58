017 ECO on the routed database
==============================

RTL of b03d8dd (frozen), the routed database of runs/016 (``route.odb``,
unchanged), the ECO stage of 80329c0 (``FLOW_ECO=1``, 8 threads) through
its repair, its route as the whole-die reroute that the stage now makes by
default (12 threads), and the final stage as committed. The header comment
of ``eco.tcl`` was reworded in 80329c0 after the stage had started; the
commands are those of the run.

The question was whether the last timing, slew and port misses of runs/016
can be repaired on the routed database with its own extracted parasitics,
and the changes routed without taking up the rest of the die, as the
closure plan's timing section asks of the ECO stage.

What changed in the ECO stage
-----------------------------

The ECO of runs/014 extracted parasitics in the same openroad run and then sent
the whole die to the detailed router (1.6 million violations at 20% of its
first iteration). The stage now runs openroad three times:

1. ``eco_extract.tcl`` extracts the routed database (about 2 minutes) and
   writes ``eco_route.spef``, so that the run that writes ``eco.odb``
   never extracts and never loses the router's patches.
2. ``eco.tcl`` reads that SPEF for both corners (placement estimates only
   for nets that a repair changes), adds the shift-mode hold checks as the
   hold stage does, and repairs in this order: a buffer at each input port
   that meets logic, ``repair_design`` with 20% margins, a BUFx6f beside
   each driver that the resizer leaves over the slew limit, setup by sizing
   and pin swaps, useful skew, and hold with a 10 ps margin. Every cell that
   the repair left alone is locked while the new and resized ones are
   legalized, and only the nets on those cells lose their wires before the
   incremental global route.
3. ``eco_route.tcl`` routes in detail. A pin that has lost its access point
   stops the router (DRT-1231) on a net that the repair never touched; the
   run then takes up that net's wires, writes the database back and
   exits with status 3, and the stage starts the route again (five times at
   most).

Useful skew: for each endpoint still under the setup margin after sizing,
the capture register gets a clock buffer of its own (BUFx2, beside its
clock pin) when the paths that it launches can give up the missing delay
plus the margin. In runs/016 the worst endpoint,
``u_fft/f_wdata[17]``, was clocked 77 ps before its launch register
``u_fft/u_pipe.u_stage5.valid_line[1]`` (clock arrivals 425.8 and 502.8 ps
at SS), both below ``clkbuf_2_2_0_fft_clk``.

Repair on extracted parasitics
------------------------------

From ``eco.log`` (SS unless marked, func with shift mode's hold checks):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS / TNS (ps)
     - Hold WNS SS / FF (ps)
     - Slew and cap. violators
     - Cells
   * - routed, extracted
     - -37.2 / -115.5
     - -44.9 / -37.8
     - 134
     -
   * - port buffers, ``repair_design``
     - -37.2 / -113.7
     - -37.3 / -37.8
     - 46
     - 65 port buffers; 152 buffers, 32 resized
   * - slew buffers
     - -37.2 / -113.7
     - -37.3 / -37.8
     - 0
     - 38 BUFx6f
   * - setup by sizing (RSZ-0062)
     - -34.7 / -80.5
     - -37.3 / -37.8
     - 0
     - 45 resized, 3 buffers removed, 6 pin swaps
   * - useful skew, three rounds (5, 3, 2 registers)
     - +5.8 / 0.0
     - -37.3 / -37.8
     - 0
     - 10 clock buffers
   * - hold
     - +5.8 / 0.0
     - +10.1 / +10.0
     - 0
     - 638 hold buffers

The 46 violators left by ``repair_design`` were the scan-mode gates of the
SRAM enables (``_44_`` to ``_52_``, driven by ``_23_``, which func holds
constant) and the buffers of unused SRAM write bits in ``u_seq`` (BUFx2,
up to 457 ps); the resizer skips them, and a strong buffer beside each
driver mended all of them. 1,504 cells were new, resized or moved, and
2,862 nets were routed again.

Detailed route of the changes
-----------------------------

``eco_route.tcl`` with 8 threads, three attempts from the same legalized
database (``eco.log``, ``eco_route_attempts.log``):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Iterations
     - Stopped by
   * - 1
     - 0 (stopped at about 20%)
     - DRT-1231 at ``u_fft/ring[2414]/SE`` (net ``net2290``, 24 pins)
   * - 2
     - 8,080 and 948 violations (21 minutes each, 47.3 GB peak)
     - DRT-1231 at ``u_fft/ring[4063]/D``, 7 s into the third iteration
   * - 3
     - 8,080 and 952 violations (20.5 minutes each, 47.1 GB peak)
     - DRT-1231 at ``u_peak/g_axis[0].difference[18]/SI``, 35 s into the
       third iteration

None of the three pins belongs to a net that the ECO touched, and none
has a new or moved cell beside it: the cells around ``ring[2414]`` and
``ring[4063]`` (within 0.6 um, one row up and down) all stand where the
route left them, except one hold buffer two rows above ``ring[4063]``.
Each attempt starts from the legalized database again, so it spends 45
minutes on the first two iterations before it reaches the next such pin,
and the first iteration sweeps the whole die (1.69 million wires through
track assignment, about 45 GB) although only 2,862 nets have to be routed.
A route that restarts on each such pin does not finish in reasonable
time, so the stage was stopped after the third attempt.

In the router's source a net counts as fixed, and is never ripped up, only
when the first path of its stored wire is FIXED. The routed nets are
stored as ROUTED, so from the third iteration on the router rips up old
nets, and some of their pins then have no access point in that run.
Why those pins have none was not found. Two ways on remain: store the
untouched nets' wires as FIXED, or take every wire up and route the whole
die again over the stored guides, which the incremental global route had
kept for the untouched nets and renewed for the changed ones. The second
was run here: the wires of all 223,372 signal nets were taken up from the
legalized database and the die routed with the route stage's settings (a
script of the run folder that does what ``eco_route.tcl`` with
``FLOW_ECO_REROUTE=1`` now does, 12 threads):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 58624.
   [INFO DRT-0199]   Number of violations = 7058.
   [INFO DRT-0199]   Number of violations = 4447.
   [INFO DRT-0199]   Number of violations = 117.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 09:40:51, elapsed time = 00:56:58, memory = 40786.34 (MB), peak = 47406.96 (MB)
   ECO detailed route: 0 violations left

0 violations in six iterations and 57 minutes, 47.4 GB peak, about as the
route stage of runs/016 (58,369 to 0 in six iterations, 61 minutes at 14
threads). ``eco_route.tcl`` now does the same by default (``FLOW_ECO_REROUTE=1``,
and ``FLOW_ECO=1``); with ``FLOW_ECO_REROUTE=0`` it routes only the
changed nets, as in the three attempts above.


Final database
--------------

``make -C flow final`` on the rerouted ECO database (``-o eco.odb``, so
that the stage was not run again): 187,974 M2 end caps, 364,952 fillers,
51,929 um2 (56%), GDS. ``final.tcl``'s own timing (func, extracted, SS and
FF):

.. code-block:: text

   slow corner: WNS -11.7 ps, TNS -104.8 ps
   slow corner: hold WNS 6.4 ps
   fast corner: hold WNS 6.3 ps
   u_fft/col_out_or[10]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1249.34 1261.05  -11.71 (VIOLATED)

The full reroute gave every net new wires, so the repair's figures, made on
the old wires, moved: setup went from +5.8 to -11.7 ps at SS, on other
endpoints (``u_fft/col_out_or``), and hold from +10 to +6.3 ps. A second
round of the ECO's repair on the new extraction is the next step.

The own scripts on the final database (``make metrics``, ``build/metrics17``):

.. code-block:: text

   core_skew_slow                     87.30 ps  max 80             FAIL flops and SRAMs, SPEF
   core_skew_typical                  71.96 ps  max 80             pass flops and SRAMs, SPEF
   core_skew_fast                     66.84 ps  max 80             pass flops and SRAMs, SPEF
   core_insertion_slow               548.79 ps  max 350            FAIL flops and SRAMs, SPEF
   core_insertion_typical            431.19 ps  max 350            FAIL flops and SRAMs, SPEF
   core_insertion_fast               365.39 ps  max 350            FAIL flops and SRAMs, SPEF
   slvt_cell_share                    11.39 %   max 28             pass 25571 of 224483 cells
   hold_area_share                     5.77 %   below 10           pass 24731 cells
   register latest     548.8 ps at u_fft/fin_im[13]$_SDFF_PP0_/CLK

``u_fft/fin_im[13]`` is one of the registers that the useful skew gave a
clock buffer of its own, and it became the latest sink, so skew at SS rose
from 74.3 to 87.3 ps and insertion from 536.9 to 548.8 ps. The step now
pads a register only while its clock arrives at least one pad (30 ps)
before the latest register clock of the tree (``eco.tcl`` after this run;
the window code was run on this final database with placement estimates,
not in a full ECO).

``signoff run signoff/wesel_trk.toml --only slack,electrical -j 10 --out
build/signoff/o17`` on the final database (worst paths in
``runs/017_worst_paths.txt``):

.. code-block:: text

   OPEN  electrical   12 of 13 items passed, 1482 s
           fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 11 more
   OPEN  slack        35 of 36 items passed, 1484 s
           fail setup/func/SS: -0.011712 ns (at least 0), u_fft/u_pipe.u_stage5.bf_im[1]$_DFF_P_/QN to u_fft/col_out_or[10]$_DFFE_PP_/D; 16 of 69320 endpoints miss, by 0.1048 ns in all
   figures: period_ns=0.8417 setup_slack_ns=-0.011712 hold_slack_ns=0.006252

.. list-table::
   :header-rows: 1

   * - Item (signoff)
     - runs/016, no ECO
     - runs/017, ECO
   * - setup, func SS
     - -37.2 ps
     - -11.7 ps
   * - hold, func SS / TT / FF
     - -29.8 / -25.4 / -37.8 ps
     - pass (worst +6.3 ps)
   * - hold, shift SS / TT
     - -42.5 / -35.8 ps
     - pass
   * - slew pins over, SS / TT / FF
     - 134 / 20 / 12
     - 0 / 0 / 0
   * - capacitance
     - pass
     - pass
   * - port_buffers
     - 64 input ports
     - 16 output ports (``scan_out``)

Hold now passes in both modes at every corner, and slew everywhere. What
is left of the two checks is setup at SS on 16 FFT endpoints, which the
reroute moved, and the scan outputs, which the ECO did not buffer. The
stage now puts a buffer in front of each output port that logic drives
straight; run alone on this final database, that step found exactly the
16 ``scan_out`` ports (each driven by a NOR2x1) and no other.

A clean checkout up to global route
-----------------------------------

``make -k signoff SIGNOFF_ARGS=--record`` was started on a clean clone of
b826213 with an empty build folder (8 threads), and stopped once the hold
stage had written ``grt.odb``, so that the detailed route above had the
memory. Stage times and figures:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - synthesis
     - 5.6 min
     - the netlist of runs/015
   * - floorplan to stitching
     - 5 min
     - as runs/015
   * - placement
     - 15 min
     - hold +7.4 ps FF
   * - clock tree
     - 10 min
     - WNS +2.9 ps SS, hold +7.1 ps SS and +0.5 ps FF (runs/014 to runs/016 to the digit)
   * - global route, balance, setup
     - 50 min
     - the five balance rounds of runs/016 to the digit (skew 52.9 ps SS); setup repair reached +10.2 ps (runs/016: -1.6 ps, RSZ-0062)
   * - hold
     - 8 min
     - hold -28.2 ps SS and -55.5 ps FF, as runs/016; setup -2.1 ps (runs/016: -5.6 ps); 51,804 um2

The global-route stage of runs/016 came from a checkpoint whose
legalization still held resized registers; with the committed script the
setup repair ends 11.8 ps better and the rest of the stage is the same.
The route, ECO, final and sign-off stages of this clean run were not run.

Not run here
------------

The figures of the ECO's repair are the flow's own STA on the extracted
parasitics of the routed database, with placement estimates for the 2,862
changed nets. On the final database only ``signoff run --only
slack,electrical`` and the own metric scripts ran; the clocks check, DRC,
LVS, IR, the function and proof checks, the scan-shift simulation, the
power ratio and the hand-off views were not run on it.
