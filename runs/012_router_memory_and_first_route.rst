012 Router memory, and the first detailed route of the current RTL
==================================================================

Router memory does not follow the thread count
-----------------------------------------------

runs/011 stopped the trial netlist's detailed route at 20% of its first
iteration with 4 threads and read the memory growth as a rate. The same
database (trial netlist of runs/010, global route without repair) was
routed again with 8 threads, with the memory of the process logged every
30 s:

.. code-block:: text

   threads  10%                    20%                    30%        50%        60%
   4        08:50  19,791 MB       22:32  32,740 MB       32,876 MB
   8        04:13  20,453 MB       10:21  33,580 MB       33,486 MB  38,244 MB  38,229 MB

The memory at each tenth is the same with 4 and 8 threads, and twice the
threads took half the time. The router's source explains it: the first
iteration splits the die into a checkerboard of four sets of workers,
creates every worker of a set, routes them in parallel and writes their
results back only when the whole set is done. A quarter of the die's
workers is held at once, whatever the thread count. Between the sets the
memory stays where it was and then climbs again: the run with 8 threads
reached 42.7 GB at about two thirds of the first iteration and was stopped
by the kernel, as it was meant to be (its OOM score had been raised so that
the flow's own stage beside it would survive).

So the earlier reading, that the flat block cannot be routed on this
machine, was wrong in its cause. The router needs more than the 47 GB of
memory, but the held workers are written once and read once, so swap can
hold them. A 40 GB swap file on the local disk was added for the runs
below (``swapon``; it is part of the machine, not of the repository).
``route.tcl`` and ``eco.tcl`` now refuse to start the router with less than
``FLOW_ROUTE_MEMORY_GB`` (64 GB) of free memory and swap, so that the
kernel cannot stop a route half-way; the check fails as it should when the
figure is raised to 200 GB. ``route.tcl`` also stops after 20 iterations
(the ECO stage follows) and writes no maze log.

Global route and repair of the current RTL
------------------------------------------

Commit b7ab1a9's tree database, ``make -C flow grt`` with 6 threads.
The first attempt also repaired hold at this stage and was stopped: with
global-route parasitics, hold repair of 2,007 endpoints had printed no
progress line after 32 minutes, because every inserted buffer is routed
again before the next one is judged. Hold repair now happens in the ECO
stage with extracted parasitics (commit 56d225f), and the stage was run
again with 8 threads, in 63 minutes:

.. code-block:: text

   global route: 0 congested gcells
   global route, slow corner: WNS -347.7 ps, TNS -169322.8 ps
   global route, fast corner: hold WNS -249.8 ps
   [INFO RSZ-0038] Inserted 635 buffers in 380 nets.          (repair_design, about 30 minutes)
   final |  15 | 511 | 45 | 2 | 26 | +0.0% | -34.284 | ...    (repair_timing -setup, about 9 minutes)
   slow corner: WNS -43.9 ps, TNS -501.1 ps
   slow corner: hold WNS -108.3 ps
   fast corner: hold WNS -125.4 ps
   Design area 50475 um^2 54% utilization.
   global route: 0 congested gcells after repair

The worst setup path is the same FFT write-data path as before repair
(``u_fft/f_wdata[18]``), and the worst hold endpoints are FFT write-data
and pack registers at the fast corner, on D and SI pins alike, where the
FFT branch of the tree arrives up to 300 ps after the bank-read branch.

Checks on the b7ab1a9 tree database
-----------------------------------

While the stage ran, the logic checks and two own scripts were repeated on
the tree database of the current RTL (``signoff run --only
gatesim,equiv,size,structure,crossings -D stage=cts``, ``make scan-shift
SCAN_DB=build/flow/cts.odb``, ``make power-ratio POWER_DB=build/flow/cts.odb``):

.. code-block:: text

   OPEN  size         1 of 2 items passed, 118 s
   PASS  structure    7 of 7 items passed, 137 s
   PASS  equiv        6 of 6 items passed, 201 s
   PASS  crossings    10 of 10 items passed, 308 s
   FAIL  gatesim      0 of 22 items passed, 2753 s
   PASS: every chain returns scan_in after its length
   POWER standard cells: busy 74.988 mW, idle 7.523 mW, idle/busy 0.1003 (limit 0.15)

The gate-level bench passed 22 of 22 on f14de29 (runs/007) and fails every
item now, each the same way:

.. code-block:: text

   BENCH FAIL res_unexpected at 1.263 ns: result beat ffffffffffffffff (dx -1 dy -1 scale -1 peak -1 exp -1 seq 15) with none expected

33 of the 88 runs fail: all 22 in which every flop starts at 1, and 11
with one of the three random starts on the synthesized netlist. Every
later beat of those runs matches the model. The cause is the change of
b03d8dd that synchronizes the assertion of ``core_rst_n`` as well as its
release, so that the stream handshakes change only at a clock edge. At
power-up the synchronizer's flops hold whatever they start with, and
``res_tvalid`` keeps its power-up value until the synchronizer has passed
the low reset through, up to three edges. The RTL bench starts its flops at
X and does not see it. The interface describes the ports after a fall of
``core_rst_n`` but not before the synchronizer has seen it low at power-up,
so this is left open in ``signoff/pending`` until the interface says what
the ports must do then and the RTL follows.

Detailed route of the b7ab1a9 netlist
-------------------------------------

``make -C flow route NUM_CORES=14`` on that global-route database, with
the 40 GB swap file. The memory check passed (83.8 GB of memory and swap
free), and the first iteration ran as on the trial netlist, now to its end:

.. code-block:: text

   Completing 10% with 0 violations.      elapsed time = 00:04:18, memory = 21064.02 (MB).
   Completing 20% with 10079 violations.  elapsed time = 00:11:50, memory = 34015.31 (MB).
   Completing 60% with 29163 violations.  elapsed time = 00:31:26, memory = 38953.55 (MB).
   Completing 100% with 51851 violations. elapsed time = 01:03:33, memory = 41984.42 (MB).
   [INFO DRT-0199]   Number of violations = 80140.
   [INFO DRT-0267] cpu time = 11:17:24, elapsed time = 01:03:52, memory = 41145.38 (MB), peak = 44444.31 (MB)

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    482      0    170      0     51      0      4      0
   EOL                  0      0   3849      0    818      0    279      0     39      0     16      0      0
   Metal Spacing      267      0   1552      0   3319      0    147      0    212      0    756      0      0
   Recheck             70      0  16638      0   9467      0   1562      0    401      0    131      0     20
   Short                0      1   6731    217   8260     29    220     30    131     23     96      0      1
   eolKeepOut           0      0  20610      0   2162      0   1198      0    100      0     80      0      0

The second iteration took as long again and brought the count down to
16,643, now mostly shorts and spacing on M3 and end-of-line keep-out on M2,
with a peak of 46.1 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16643.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0    154      0     85      0     17      0      3
   EOL                  0    875      0    186      0    101      0     13      0      2      0
   Metal Spacing      122    190      0   1478      0     42      0     35      0      6      0
   Recheck             42    985      0    734      0     79      0      0      0      0      0
   Short                0    565     15   6062      5     53      2      7      0      3      0
   eolKeepOut           0   3729      0    540      0    456      0     47      0     10      0
   [INFO DRT-0267] cpu time = 11:42:59, elapsed time = 01:02:58, memory = 41065.58 (MB), peak = 46084.02 (MB)

The third iteration took 35 minutes and left 14,299, so the count falls
slowly from here. The run was still in its fourth iteration when this
record was written and was not kept.

About 6 GB went to swap at the first peak, and up to 20 GB while the
global-route trials below ran beside the second iteration. The machine's CPU use stayed between
a quarter and a half (a clean-clone CI run was going on beside it, at low
priority), so the router did not keep 14 threads busy. The 1,435,581 um of
wire and 2,282,911 vias of the first iteration sit mostly on M2 and M3 (330
and 440 mm), and so do 73,407 of the 80,140 violations. Global routing had M2 at 37% and M3 at 30% of their
capacity with the platform's uniform adjustment of 0.25 on M2 to M7, which
leaves the detailed router too little room between the dense cell rows.

Room on M2 and M3 at global route
---------------------------------

To give the detailed router more room on the two crowded layers, the same
tree database was routed globally with larger adjustments on M2 and M3
(M4 to M7 kept at 0.25), without repair, 4 threads:

.. list-table::
   :header-rows: 1

   * - Adjustment M2, M3
     - Overflow
     - M2 demand, usage
     - M3 demand, usage
     - M4 usage
     - Wire
   * - 0.25, 0.25 (flow)
     - 0
     - 684,387, 37.3%
     - 719,726, 30.0%
     - 18.9%
     - 1,775,638 um
   * - 0.5, 0.4
     - 0
     - 525,656, 43.2%
     - 642,967, 35.1%
     - 25.2%
     - 1,796,561 um
   * - 0.6, 0.5
     - 0
     - 418,346, 46.4%
     - 606,440, 38.1%
     - 29.8%
     - 1,827,340 um

Both settings route without overflow and move a quarter to a third of the
M2 demand up to M4 to M6, for 1% and 3% more wire. Whether that brings the
detailed router's violations down is not known yet; the next route is to
be started from a global route with such a setting.

What was not run
----------------

The route did not finish before this record was written, so there is no
routed database, DRC count at the end, extracted timing or layout picture
of the routed design. The ECO stage, the final stage, the GDS, IR drop,
DRC, LVS and a sign-off run on a routed design were not reached.
