025 Layout run of the mended RTL
================================

The RTL of release 1.0 had three faults, found after the release: the
scale unit's inverse DFT wrapped its phase index at s = 32, the update took
the exponents of A and B from the bound for a full-scale spectrum while the
correlator read only the high 16 bits of B, and a fabric reset in the cycle
after START changed INIT while the core took the command. The mends change
the arithmetic of ``trk_update`` and ``trk_corr`` and add a port between
``trk_fft`` and ``trk_update``, which is more than an ECO on the routed
database can carry, so the block is laid out again with the release
command at the pinned thread count.

Mends and their failing-first tests
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause and mend
     - Test, before and after
   * - Scale at s = 32
     - ``idft_m_step`` was a six-bit sum, so 32 + 32 wrapped to 0 and m ran
       0, 32, 0, 32 for s = 32. It is now a seven-bit sum compared with 33
       (725f896).
     - Scale unit test, frames 8 to 10 (peak at 32, peak at 31, y[32] the
       runner-up to y[0]): 8,291 passed, 100 failed before (scale 241, 238
       and 256 where the model gives 256, 242 and -256); 8,391 passed, 0
       failed after
   * - Denominator seen by the correlator
     - e_a' and e_b' now follow each channel's top bit e_z - h_z, with h_z
       from a new ``z_headroom`` output of ``trk_fft`` (e3929a6,
       c039c85), and ``trk_corr`` divides by the whole 24-bit B (e40592a).
       The model changed first (fab8e57).
     - ``make model-peak``: the model of 9922122 fails 89 of 89 beats
       (ratios 0.059 to 1,400), the current model passes 89 of 89. Bench
       ``+test=peak`` on the RTL of 9922122: ratios 0.50 to 3.50 at 6
       channels, 0.064 to 102 at 10; on the mended RTL it passes at 6, 8
       and 10 channels (ratios 1.0002 to 1.0015 at 6)
   * - INIT across a fabric reset
     - ``trk_regs`` reloads ``cmd_init`` and ``cfg_*`` only from the
       reset's second cycle, as it does ``start_toggle``, and IDLE in
       ``trk_seq`` clears ``hog_run``, ``scale_run`` and ``own_hog``
       (575d377).
     - Control unit test ``test_reset_after_start``: 127 passed, 3 failed
       before; 130 passed, 0 failed after

ECO 1's change (``den_valid`` as one register) went into ``trk_corr``
with the second mend. The unit tests of every engine pass at 6, 8 and 10
channels, and ``make test``'s function lane at f18f089 passed: bench 16
of 16 items, coverage 98.26% of lines and 97.47% of branches, mutants 28
of 30 and 18 of 20 in control, the bench at 8 and 10 channels, the
model's peak check and its failing case.

The run
-------

A clean clone of 7adce4d with an empty build folder, ``make -j 3 -k
signoff SIGNOFF_ARGS=--record`` at 12 threads (the Makefiles pin the
count), started at 13:30. The commits after 7adce4d change tests, cases, the
bench's run list in ``design.json`` and documents only, so the run's RTL,
constraints and flow are those of the head.

.. list-table::
   :header-rows: 1

   * - Stage
     - Done at
     - Figures
   * - synthesis
     - 13:38 (7.9 minutes)
     -
   * - floorplan, grid, scan, global placement, stitch
     - 13:48
     - 28,189.0 um2 of standard cells in 33,900 scan flops (5 kept plain),
       52.34% at the fixed outline (release 1.0: 27,873.2 um2, 52.00%)
   * - placement
     - 14:14
     - setup +0.7 ps SS, hold +7.2 ps FF (placement parasitics)
   * - tree
     - 14:16 (tree), 14:26 (repair)
     - after the tree -69.4 ps SS; after repair -7.1 ps SS
       (``u_hog/g_pixel[6].gy[7]``, a path the mends did not touch) and
       -1.2 ps (``u_update/z_re[8]``); hold -43.3 ps FF, repaired in the
       hold stage
   * - global route, clock balance, repair
     - 15:21 (55 minutes)
     - 0 congested gcells; before the balance the core_clk sinks span
       295.4 to 599.1 ps at SS (skew 303.7; runs/016 and runs/023: 300.2
       to 474.8); after five rounds 584.6 to 696.4 ps (skew 111.9;
       runs/023: 52.9); setup repair to +10.0 ps SS on the global-route
       parasitics
   * - hold (func and shift)
     - 15:31 (10 minutes)
     - 13,742 hold buffers on 12,868 endpoints, RSZ-0064; setup -73.4 ps
       (TNS -637.1), hold -44.7 ps SS and -53.0 ps FF at global route
       (runs/023: setup -2.1, hold -28.2 and -55.5)
   * - detailed route
     - stopped at 16:00, 29 minutes in
     - stopped: timing at global route was far from met

The clock did not balance
-------------------------

The balance's rounds closed the gap between the earliest and the latest
sink only to 92.7 ps and then widened it again, because each round's pads
load the nets above them and the latest sink moved from 564.5 to 696.4 ps.
The skew left 12,868 hold misses, whose 13,742 buffers cost 80 ps of
setup. A probe on the tree database (``cts.odb``, placement estimates and
then the stage's own global route, scratch script, not committed) shows
where the late sinks sit:

.. code-block:: text

   global route, sinks min mean max (ps, SS)
     u_cg_fft     7279   379.4  465.5  599.1
     u_cg_hog     8974   320.1  357.4  384.8
     u_cg_scale   9511   329.6  349.2  404.0
     u_cg_update  4525   300.6  356.7  382.8
   latest leaf nets
     484.2  599.1  40  clknet_leaf_35_fft_clk   driver at 175.9 193.3
     557.9  564.5  40  clknet_leaf_34_fft_clk   driver at 131.6 199.5
     560.0  562.9  40  clknet_leaf_29_fft_clk   driver at 135.7 214.7

Every other branch ends by 405 ps, and the FFT branch's mean is 100 ps
later than theirs. On placement estimates the tree builder already left
the FFT branch at 352 to 568 ps: the level-4 buffer
``clkbuf_4_12__f_fft_clk`` at (261.3, 181.4) drives 17 leaf buffers
out to (334.5, 222.8), and its net takes 230 ps there (120 ps on its
global route). One leaf net, ``clknet_leaf_35_fft_clk``, spreads by 115 ps
inside itself with 403 ps of slew at its sinks. The FFT's 7,279 registers
lie over x = 131 to 335 um this time, and the tree builder's clusters of
40 sinks within 100 um and its 100 um buffer spacing, chosen in runs/005
to cut levels and insertion, leave these nets long. The
mends add about 2,500 cells (194,912 against 192,394 in the synthesis
report), so the placement and the tree differ from runs/023 throughout;
the tree settings and the balance were tuned on that one placement.

Trial: a repeater for the far group of a long upper net
--------------------------------------------------------

The tree stage now gives every net of the tree builder's whose leaf
buffers lie more than 60 um from its driver a repeater of the driver's
size at the centre of the far ones (``flow/scripts/cts.tcl``, after the
tree is built and before it is legalized). On the same placement it split
10 nets, ``clknet_4_12__leaf_fft_clk`` among them (13 of 15 leaf buffers).
The tree stage and the global-route stage ran on it in scratch folders
(12 threads, the committed scripts but for the source paths):

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - runs/025 tree
     - with the far repeaters
   * - ``u_fft/ring[1602]`` clock, placement estimates
     - 568.4 ps
     - 468.0 ps
   * - FFT branch at global route, before the balance
     - 379.4 to 599.1 ps (mean 465.5)
     - 316.4 to 545.9 ps (mean 401.0)
   * - whole tree at global route, before the balance
     - 295.4 to 599.1 ps (skew 303.7)
     - 296.6 to 545.9 ps (skew 249.3)
   * - skew after balance rounds 1 to 5
     - 156.8, 181.6, 92.7, 103.6, 111.9
     - 124.3, 123.8, 66.3, 110.6, 92.3
   * - latest sink after the balance
     - 696.4 ps
     - 632.7 ps
   * - setup after the balance, before repair
     - -343.9 ps
     - -425.3 ps

The repeaters take 50 to 100 ps off the FFT branch, and the balance came
within the 80 ps skew window after its third round, but its fourth round
made ``clknet_leaf_28_fft_clk`` 124 ps later than before the balance
(634.0 ps), so the balance still ends above 80 ps. Each round pads from
the estimate that the round before left, so a round that overshoots on
one branch raises the target for all others and cannot be undone. The
release run of the old RTL never met this, and the tree and balance
settings were tuned on its one placement.

The overshoot traced
--------------------

The tree stage's database of the trial was run through the global route
and the balance again with every round's path to three sinks printed
(scratch script, not committed; arrivals at SS on global-route
parasitics). In round 4 one pad went in front of
``clkbuf_2_1_0_fft_clk``, on ``clknet_0_fft_clk`` (five pins, 169 um
across). The pad changed the net's pins, the incremental global route
routed the net again, and the wire from ``clkbuf_0_fft_clk`` to that load
went from 15.2 to 68.1 ps (slew 54.0 to 204.5 ps), while the driver's
output stayed at 193 ps. With that pad's own 43 ps (at 204.5 ps of input
slew, against the 26.7 ps assumed) and a second pad lower down (34 ps),
``clknet_leaf_28_fft_clk``'s sinks went from 512.3 to 634.0 ps, for a
target of 564.6 ps. In round 1 the same net had come back 41 ps
slower to ``clkbuf_2_1_0_fft_clk``, which took no pad itself. Legalization
did not cause it: the new cells moved 0.5 to 0.7 um on average (at most
7.5 um).

The upper nets of the FFT branch are long on their global routes. A probe
of the tree database's global route (no balance) gave these, among the
clock nets with the slowest slew:

.. code-block:: text

   net                          pins  HPWL (um)  routed (um)  max slew (ps, SS)
   clknet_2_1_0_fft_clk            5       80.6        242.8        278.4
   clknet_4_5__leaf_fft_clk       12       94.1        296.4        290.4
   clknet_4_7__leaf_fft_clk       10       85.2        240.5        143.2
   clknet_4_15__leaf_fft_clk      17      157.2        387.0        355.2
   clknet_0_hog_clk               17      159.3        328.9        227.3

So a pad on such a net moves its route by tens of ps either way, and the
balance, which predicts each pad at about 27 ps, cannot foresee it.

The balance now checks each round: for every net that took pads, the wire
delay from its driver to each of its loads (the new first pads and the
loads that took none) is compared with the same load's before the round;
where one grew by more than 10 ps, the round's pads on that net are taken
out again (their loads go back on the net) and the net takes no more
pads, so later rounds pad below it (``flow/scripts/clock_balance.tcl``,
3144de5 to the head). A scratch run from the trace's database after
round 3 (66.3 ps of skew, read back with its global routes) ran rounds 4
and 5 with the check: round 4 ended at 91.7 ps with nothing taken out
(its earliest sinks came 14 ps earlier than before it), and round 5 took
9 cells out of ``clknet_4_8__leaf_fft_clk`` (32.5 ps slower) and ended at
60.2 ps.

Make started the floorplan again
--------------------------------

When the clone was pulled to 50bf4e7 and ``make -C flow cts`` was asked
for, make ran the floorplan and then the grid stage, which were stopped.
The stage hashes had been written at 13:30:44, all in the first second of
the run: their recipe had no prerequisites, so under ``-j`` make ran each
at the start, before the stages ahead had written the databases that the
hash takes in. Every hash after synthesis therefore held the inputs of the
run before (none, in a clean clone), and the next make found them all
changed. This is also what restarted the floorplan in runs/023. A stage's
inputs are now the prerequisites of its hash, and the two recipes that
write two files are grouped targets (2f37eb6). The next ``make -C flow
cts`` ran from the grid stage (the floorplan database had been rewritten
by the stopped run) to the tree, and ``make -C flow hold`` then started
at the global-route stage, as it should. The databases of the run at
7adce4d were overwritten, so they could not be compared; the global
route of the new tree gave the trial's figures to the digit (sinks 296.6
to 545.9 ps before the balance, 426 pads and 124.3 ps after round 1).

Resumed run
-----------

The release clone was pulled to each commit of the balance in turn and the
stages were run with ``make -C flow``. The global-route stage of 3144de5
and of 9bbf913 stopped in the balance's first reroute check, on two faults
of the check itself (a net looked up by a name that the database did not
find, and a node whose lack rounds to no pad); that of efecb4c was stopped
for the check of 9bbf913, which also compares the loads that took
no pad. The stage ran through at 22e2ea1 (12 threads, wall clock):

.. list-table::
   :header-rows: 1

   * - Stage
     - Done at
     - Figures
   * - grid, scan, global placement, stitch, placement (again, see above)
     - 17:53
     -
   * - tree (50bf4e7)
     - 18:02
     - 10 upper nets given a far repeater; -7.1 ps SS after repair, as in
       the trial
   * - global route, clock balance, repair
     - 19:27 (57 minutes)
     - 0 congested gcells; sinks 296.6 to 545.9 ps before the balance; skew
       after rounds 1 to 5: 124.3, 99.0, 68.0, 59.4, 57.8 ps, with 42, 0,
       5, 25 and 0 cells taken out after rounds 1 to 5 (8 nets frozen,
       ``clknet_0_fft_clk`` among them, 41.1 ps slower in round 1); sinks
       499.1 to 556.9 ps at the end (release 1.0: 499.0 to 551.9, skew
       52.9); setup repair ended at -6.6 ps against its 10 ps margin
   * - hold (func and shift)
     - 19:35 (8 minutes)
     - 12,789 endpoints, 13,720 hold buffers (RSZ-0064), at global route:
       setup -52.8 ps SS (TNS -212.8), hold -37.5 ps SS and -24.8 ps FF
       (release 1.0: setup -2.1, hold -28.2 and -55.5)
   * - detailed route (the release command from here)
     - 20:37 (58 minutes; 55.9 in the router)
     - 0 violations after five iterations: 58,762, 6,847, 4,434, 164, 0
       (release 1.0: seven, 58,032 to 0 in 77 minutes); 47.8 GB peak
   * - ECO before its route
     - 21:00 (extraction 20:39)
     - routed and extracted: setup -39.8 ps SS (TNS -361.0), hold -35.3 ps
       SS and -36.3 ps FF, 167 slew violators at SS (31 at TT, 23 at FF);
       65 input and 16 output port buffers, 34 slew buffers, setup repair to
       -6.7 ps (TNS -6.7), no useful-skew buffer, 2 clock repeaters and 2
       leaf buffer copies, hold repair with the 28 ps guard at 207 register
       clock pins: 615 hold buffers (release 1.0: 1,743), setup -6.7 ps
       (TNS -8.0) SS, hold +10.1 ps SS and +10.0 ps FF, no slew,
       capacitance or fanout violator in func or shift at SS, TT or FF;
       1,593 cells new, resized or moved, 3,026 nets to route again
   * - ECO route (whole die over the guides)
     - 21:56 (56.2 minutes in the router)
     - 0 violations after six iterations: 59,331, 6,909, 4,315, 120, 1, 0;
       47.7 GB peak
   * - final stage (end caps, grid pads, extraction, VT swap, GDS)
     - 22:14
     - 758 grid V5 pads narrowed; flow STA on the final extraction: setup
       -34.9 ps (TNS -147.0) SS, hold +2.8 ps SS and -2.5 ps FF
       (``u_bank_read/n_bin[22]``, a scan input); the VT swap took 22 cells
       to SLVT in two rounds, the capturing flops ``u_fft/fin_im[*]`` among
       them, and stopped with 5 paths under its margin and no LVT cell left
       on them: setup -31.4 ps (TNS -75.2) SS

The first attempt's hold stage had put in 13,742 buffers at 111.9 ps of
skew, so the count is set by the shift-mode checks and the margins more
than by the skew (runs/016: 13,120 and 2,617 in func and shift).

Setup at global route is missed on one SRAM read path, ``u_dbank.u_ram``
to ``u_fft/fin_im[11..16]`` (-52.8 to -11.3 ps), and by -16.3 and -11.9 ps
at ``addr_in[7]`` of two fbank SRAMs, with 6 ps misses in
``u_update``. Release 1.0's last VT swap was on the same path. A probe with a fresh
global-route estimate of ``grt.odb`` gives the same figures. On
``fin_im[13]`` the SRAM's clock arrives at 518.0 ps (192.6 ps of slew at
its pin, over the 110 um net ``dbank_clk`` from its clock gate at the die
centre) and the register's at 533.8 ps late, 461.6 ps early: the two
branches part 58 ps from the port, so the 5% early and late derates cost
about 70 ps, with 6.9 ps of reconvergence credit. The last gate
(``OA211x2``) drives 32.2 fF of wire to the register (72.7 ps). The
ECO stage's setup repair on the extracted parasitics, its useful-skew
step and the final stage's VT swap (which took ``fin_im[14]`` to SLVT in
release 1.0) are what acts on it next; the detailed route was started
with this miss, since it lies on a handful of endpoints (TNS -212.8 ps).

The routed database
-------------------

.. image:: pictures/025_final_layout.png
   :alt: final database of runs/025, wires without the supply nets

``make layout-picture`` on ``final.odb`` (22:14). The final stage's STA
on its own extraction leaves two misses:

.. code-block:: text

   setup, SS (after the VT swap)                     slack (ps)
     u_dbank.u_ram -> u_fft/fin_im[12]  (SDFHx1 SL)    -31.37
     u_dbank.u_ram -> u_fft/fin_im[13]  (SDFHx1 SL)    -20.59
     u_dbank.u_ram -> u_fft/fin_im[16]  (SDFHx1 SL)    -15.18
     u_dbank.u_ram -> u_fft/fin_im[15]  (SDFHx1 SL)     -8.02
   hold, FF
     u_bank_read/n_bin[22]/SI                           -2.47

Every data cell on the setup paths is SLVT already, the capturing flops
too. The SRAM's clock-to-output is 218 ps whatever its clock slew (a
constant in its Liberty view, 239.8 ps with the 10% derate), so a sharper
clock at its pin would not shorten the path; what sets it is the time
between the SRAM's clock and the capturing flops' early clock. A probe on
``final.odb`` (placement estimates, so only the margins between these
paths count) gives 271.2 ps of setup slack into the SRAM's inputs at SS
and 3.2 ps of hold slack at ``wd_in[12]`` at FF; from its outputs, 87.1 ps
of hold slack at FF. An earlier clock at ``u_dbank.u_ram`` therefore
gains setup on the read path and hold at the write inputs, and spends
only setup into the SRAM, which has room. The balance aims every SRAM
20 ps before the registers; this SRAM's read path needs about 35 ps more.

Sign-off of this database was not run in full: the release command's
``signoff run --record`` was stopped at its start, since the flow's own
STA already misses setup and hold and the run (1 h 42 min for release 1.0)
could not end within the time at hand; the hand-off views and the own
scripts of the same command were stopped too, since the database is to
change. ``signoff run --only slack,clocks,electrical`` (12 jobs, own
output folder) on the final database gave:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1596 s
   FAIL  slack        33 of 36 items passed, 1599 s
     fail setup/func/SS: -0.031366 ns, u_dbank.u_ram/rd_out[84] to u_fft/fin_im[12]$_SDFF_PP0_/D; 4 of 69584 endpoints miss, by 0.07515 ns in all
     fail hold/func/FF: -0.00247 ns, u_corr/cross_carry[0][20]$_DFF_P_/QN to u_bank_read/n_bin[22]$_DFF_P_/SI; 1 of 69577 endpoints miss
     fail hold/shift/FF: -0.00247 ns, the same path; 1 of 103519 endpoints miss

   PASS  clocks       16 of 16 items passed, 2984 s
   figures: clock_slew_ps 51.3 (TT), clock_skew_ns 0.0628, clock_latency_ns 0.4782 (SS);
            setup slack func TT +75.0 ps, FF +129.5 ps; hold func SS +11.8 ps, TT +8.1 ps

so sign-off's slack equals the flow's STA to the tenth of a ps, and the
clock slew at TT (51.3 ps of 60) passes with ``dbank_clk`` as it is
(release 1.0: 54.3 ps).

ECO step for the read path
--------------------------

The ECO stage now advances the clock of an SRAM whose read paths miss
setup (``flow/scripts/eco.tcl``, 8676fc6): it walks up from the SRAM's
clock pin while each net has one load, takes balance pads out of that
stretch, and stops at the setup into the SRAM (less the ECO's margin),
the hold from its outputs (less the hold margin) and the plan's 30 ps
before the mean core_clk register clock. A trial of the stage (a scratch
copy of the committed script's edits, the ECO run from this run's
``route.odb`` and its extraction, stopped before writing) printed:

.. code-block:: text

   after setup repair: setup WNS -6.7 ps, TNS -6.7 ps SS; hold WNS -35.3 ps SS, -36.3 ps FF
   SRAM clock advance: u_dbank.u_ram read setup -6.7 ps, room 28.3 ps (write setup 189.0, output hold 146.0, clock 510.7 ps, register mean 512.4); 3 exclusive pads (25.9 20.1 20.4); 1 out (25.9 ps)
   after the SRAM clock advance: setup WNS 5.4 ps, TNS 0.0 ps SS; hold WNS -35.3 ps SS, -36.3 ps FF
   after hold repair: setup WNS -1.4 ps, TNS -1.4 ps SS; hold WNS 10.1 ps SS, 10.0 ps FF

The trial left out fabric_clk registers by their clock arrival (under
200 ps); the committed step leaves them out by their clock source. Its
figures are the ECO's, on the extraction of the routed database with the
changed nets estimated from placement; the route, the final extraction
and the VT swap that follow have not run with it.

The ECO stage run again
-----------------------

The chain was then resumed in the same clone at 219f3b0 (``make -C flow
final``): it started at the ECO stage, whose script had changed, and ran
the ECO, the ECO route and the final stage from this run's routed
database, at 12 threads, beside other work on the machine (the route's
memory went into swap).

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figures
   * - ECO
     - 00:34
     - as in the trial above up to the hold repair: one pad (25.9 ps) out
       of ``u_dbank.u_ram``'s clock path, setup -6.7 to +5.4 ps; 348 hold
       buffers; after the hold repair setup -1.4 ps SS, hold +10.1 ps SS
       and +10.0 ps FF, no slew, capacitance or fanout violator; 1,592
       cells new, resized or moved, 3,025 nets routed again
   * - ECO route
     - 01:39 (62 minutes)
     - 0 violations after six iterations: 58,725, 6,570, 4,191, 137, 3, 0;
       46.8 GB peak
   * - final stage
     - 01:57
     - flow STA on the final extraction: setup -9.2 ps (TNS -28.1) SS on
       ``u_fft/fin_im[12]``, hold +11.3 ps SS and -2.3 ps FF, again at
       ``u_bank_read/n_bin[22]/SI``; the VT swap took 12 cells to SLVT in
       two rounds and stopped at setup -5.6 ps (TNS -5.6) SS with one path
       under its margin and no LVT cell left on it

The clock advance took the read path from -31.4 to -5.6 ps. Sign-off was
not run on this database, since the flow's STA still misses both.

The hold miss is the same endpoint as before, a scan hop from
``u_corr/cross_carry[0][20]`` through the ECO's buffer ``hold29740``, with
65 ps between the two clock arrivals at FF:

.. code-block:: text

   277.36  clock network delay (propagated), launch
    44.69  322.05 v u_corr/cross_carry[0][20]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    20.97  347.27 v hold29740/Y (BUFx2_ASAP7_75t_L)
     4.00  351.27 v u_bank_read/n_bin[22]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
   342.91  clock network delay (propagated), capture
           -2.33   slack (VIOLATED)

The ECO read this path at +12.4 ps after its hold repair and at +14.9 ps
after its legalization (a second trial of the stage, stopped before the
route), so legalization did not take the margin. The nets that the ECO
changes are timed on placement estimates, and on this path they were
heavy: ``u_corr/_02509_`` 11.26 fF estimated against 7.12 fF extracted,
the buffer's output 6.66 against 5.31 fF, and the data arrived 17.1 ps
later than on the final extraction (368.39 against 351.27 ps). Over 714
sampled signal nets of 2 to 6 pins on the final database, the estimated
wire capacitance was 0.99 times the extracted one at the median and 0.79
to 1.28 times between the 10th and 90th percentiles, so the estimate has
no bias but a spread that a 10 ps margin does not cover for hold. A hold
margin of 20 ps for the whole ECO was tried in runs/026 and taken back,
since 22,166 endpoints fell under it.

Open
----

- This database is not signed off. After the second ECO the flow's STA
  misses setup by 5.6 ps at SS (``u_fft/fin_im[12]``, no LVT cell left on
  the path) and hold by 2.3 ps at FF (``u_bank_read/n_bin[22]/SI``). The
  RTL has since taken two more mends, so the layout goes on in runs/026.
- On the final extraction (probe, SS) the register clocks average
  511.9 ps and end at 545.9 ps; ``u_dbank.u_ram``'s clock arrives at
  510.9 ps with 196.4 ps of slew (the other SRAMs 491.0 to 508.4 ps, 48.1
  to 64.9 ps of slew). Within the plan its clock can come about 29 ps
  earlier, one of the three pads that lead to it alone, against a miss of
  31.4 ps there (36.4 with the ECO's margin); the ECO's own setup repair
  took the path to -6.7 ps in both runs, so the one pad is expected to
  be enough, but only the final extraction will tell. The insertion delay
  (544 ps on release 1.0, a pending row) is what makes the 5% derates
  cost about 70 ps on this path, whose two clock branches part 58 ps from
  the port.
- The dbank SRAM's clock net ``dbank_clk`` runs 110 um from its clock
  gate at the die centre with no buffer (197.5 ps of slew at SS,
  extracted); the tree stage keeps an SRAM that has a gate of its own on
  that gate's net. Sign-off's clock check passes with it (above); the
  SRAM's view gives the same clock-to-output at any clock slew.
