029 ECO on the routed extraction (flow trial)
=============================================

A trial of the flow change of bf8f057, not a release run. The stages
from synthesis to the detailed route ran with ``make -C flow route`` in a
clean clone of f1f6571 (RTL, model, constraints and flow up to the route
those of 447b0a1 and runs/028), at the pinned 12 threads, from 14:34 on
2026-12-29. The clone was then pulled to bf8f057 and ``make -C flow final``
went on from the routed database: ECO, ECO route and final stage. Beside
the chain, OpenROAD trial sessions of the ECO code and of the clock step ran on
copies of its databases at nice 5 (listed below), so the stage times are
longer than in runs/028.

What bf8f057 changes
--------------------

- ``flow/scripts/eco_parasitics.tcl``: after each repair of the ECO stage
  the routed extraction (``eco_route.spef``) is read again for every net,
  and only the nets whose pins changed since the route are estimated from
  placement. In runs/028 the resizer's placement estimates stayed on every
  net that it had touched.
- ``flow/scripts/eco.tcl``: the setup repair runs again while the
  restored figures miss and the last pass gained; the hold repair runs a
  second pass if the restored figures miss; the closing slew, capacitance
  and fanout repair with the margins always runs, and setup and hold
  repairs follow it where needed.
- ``flow/scripts/clock_vt.tcl``: core_clk skew at SS by clock buffers'
  VT (SLVT to LVT above the earliest sink), in the ECO ahead of its hold
  repair (aim 64 ps) and in the final stage on the final extraction (aim
  72 ps).

Stages
------

From the stage logs and the databases' times (wall clock):

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figures
   * - synthesis
     - 14:39
     -
   * - floorplan to stitch
     - 14:45
     -
   * - placement
     - 15:26
     -
   * - clock tree
     - 15:40
     - after repair setup -9.5 ps SS, hold -40.0 ps SS and -66.5 ps FF
       (runs/028 the same)
   * - global route, clock balance and repair
     - 16:36
     - balance rounds 110.0, 97.7, 75.7 ps; round 4 (76.1 ps) undone,
       66.4 ps (runs/028 the same); 0 congested gcells
   * - hold repair at global route
     - 16:45
     - 11,289 hold buffers (runs/028: 11,274); hold -24.7 ps SS and -29.0
       ps FF, setup -11.9 ps SS after it
   * - detailed route
     - 18:16 (88 minutes in the router, beside the trial sessions)
     - 0 violations, 42.9 GB peak
   * - ECO (extraction 18:19)
     - 19:33
     - see below
   * - ECO route (whole die over the guides)
     - 20:50 (73.5 minutes in the router)
     - 0 violations after seven iterations: 55,788, 6,729, 3,998, 93,
       12, ..., 0; 46.5 GB peak
   * - final stage
     - 21:18 (VT step)
     - flow STA on the final extraction: setup -18.3 ps (TNS -39.1) SS,
       hold +8.4 ps SS and +3.1 ps FF; clock skew step 73.0 to 67.1 ps at
       SS (``wire1985``, the FFT branch's root buffer, to LVT), setup then
       -13.1 ps; the VT swap took 9 cells to SLVT: setup **-8.7 ps (TNS
       -8.7)** SS, hold +12.2 ps SS and +4.9 ps FF; one pin over the slew
       limit at SS, ``u_bank_read/_2620_/A2``, the same as in runs/028

The ECO stage
-------------

Each line is the flow's STA at SS (and FF for hold) after the step, on
the restored parasitics (``build/flow/eco.log``):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (TNS), ps
     - Hold SS, FF, ps
   * - routed, extracted
     - -46.6 (-608.5)
     - -40.7, -36.7
   * - 65 input and 16 output port buffers, 33 slew buffers (two rounds)
     - -43.1 (-550.6)
     - -35.5, -36.7
   * - setup repair (68 cells resized); the restored figures were worse
       than before it, so no second pass ran
     - -44.5 (-225.4)
     - -35.5, -36.7
   * - useful skew: 21 register clock buffers in two rounds
     - -39.3 (-136.7)
     - -35.5, -36.7
   * - SRAM clock advance: one pad (24.2 ps) out of ``u_dbank.u_ram``'s
       clock path; room 32.6 ps, bound by the plan's 30 ps before the
       register mean
     - -20.1 (-77.2)
     - -35.5, -36.7
   * - clock slew step: 2 repeaters, 4 leaf buffer copies
     - -20.1
     -
   * - clock skew step: 80.8 to 73.3 ps (aim 64); one leaf buffer to
       LVT, two upper buffers taken back for their loads' slew (62.9 and
       63.0 ps at SS against 62), then the earliest sink had no buffer left
     - -20.1 (-77.2)
     - -35.5, -36.7
   * - hold repair, 28 ps guard at 329 register clock pins: 527 buffers
     - -20.1 (-77.2)
     - +11.0, +10.0
   * - closing repair, then two setup passes (18 cells resized)
     - -19.0 (-31.1)
     - +11.0, +10.0
   * - legalization (3 cells moved over 1 um, their nets estimated)
     - -19.0 (-30.9)
     - +11.5, +7.4

Every read of the extraction took 158 to 195 s (350 MB, three corners),
twelve of them, so the stage took 74 minutes (runs/028: 20).

After the ECO the worst path (a session on ``eco_placed.odb`` with
``eco_route.spef``; nets with changed pins estimated) is the read of
``u_dbank.u_ram/rd_out[112]`` into ``u_fft/fin_im[16]`` at -18.3 ps:
the SRAM's clock passes nine balance pads and reaches its pin at 457.1
ps, the read net takes 122.2 ps of wire to its first gate, every data
cell is SLVT, and the capturing flop is ``SDFHx1`` LVT (31.9 ps of setup)
on ``clkbuf_leaf_50_fft_clk``, whose clock arrives 65 ps before the
latest sink. The useful-skew step did not pad it.

OpenROAD trial sessions on the routed database
----------------------------------------------

On ``route.odb`` with ``eco_route.spef``, each repair's own view against
the whole extraction read again (nets with changed pins estimated):

.. list-table::
   :header-rows: 1

   * - Repair
     - Resizer's view
     - Extraction read again
   * - setup (75 cells resized)
     - setup -43.86 ps
     - setup -47.88 ps
   * - hold (391 buffers)
     - setup -47.88, hold +10.12 SS, +10.03 FF
     - the same
   * - repair_design in flow and shift modes
     - setup -46.11, hold +10.12 SS, -3.05 FF
     - setup -46.11, hold +10.12 SS, +4.10 FF

So the setup repair and repair_design leave nets on estimates that the
extraction corrects, and the hold repair does not. A read of only the
sections of the nets of changed cells (a subset SPEF) gave figures 85 to
120 ps off the whole read on this database, although it matched on a
small routed test design, so the stage reads the whole file.

A second trial session, with the resizer's parasitics source set to
``detailed_routing`` so that it keeps every net's extraction, stopped in
a pin swap (``GlobalRouter::addDirtyNet``, signal 11); that session had not
started the incremental global route, and the way was not followed up.

The final database
------------------

The ECO's figures before its reroute now foretell the final extraction:
setup -19.0 ps in the ECO after legalization against -18.3 ps on the final
extraction (runs/028: +5.3 against -40.1), and core skew 73.3 ps in the
ECO against 73.0 ps on the final extraction, both at SS. The worst path
is the same dbank read into ``u_fft/fin_im[16]``; ``fin_im[13]`` and two
SRAM address inputs of ``g_chan[0].u_fbank.u_ram`` and
``g_chan[1].u_fbank.u_ram`` followed (-4.9, -9.0 and -5.4 ps before the
VT step), which the VT step closed.

Own scripts on the final database (``scripts/metrics``, run one by one
at 21:19): core skew 67.0 ps at SS, 54.8 ps at TT, 60.3 ps at FF (all
within 80; at SS the earliest sink ``u_fft/ring[1686]`` at 450.5 ps, the
latest ``u_bank_read/f_bin[3]`` at 517.5 ps), registers alone 67.0 and
SRAMs alone 37.2 ps at SS; insertion 517.5 ps at SS (mean 485.7 ps), over
350; SLVT 11.63% (26,253 of 225,766 cells).

No ``signoff run`` was made on this database, and no layout picture was
taken; the database is a trial of the flow and is not handed over.

Open
----

- Setup at SS: -8.7 ps on one endpoint after the VT step, the read of
  ``u_dbank.u_ram`` into ``u_fft/fin_im[16]``. Its capture leaf is among
  the earliest sinks; a step that makes the capture clock later by the
  VT of the clock buffers above it, from the leaf up, within the latest
  sink's guard and with setup, hold and slew checked after each swap, is
  in ``flow/scripts/clock_vt.tcl`` (``clock_setup_step``). ``vt.tcl`` of
  the commit that adds it, run on a copy of this run's final database and
  its SPEFs (21:19 to 21:30), found the skew within its aim (no swap),
  nothing left for the data VT step, and took ``clkbuf_leaf_50_fft_clk``
  to LVT: setup -8.7 to **-3.5 ps** at SS, hold +12.4 ps SS and +4.9 ps
  FF, skew 67.0 ps; the next buffer up (``clkbuf_4_5__f_fft_clk``) went
  back for its loads' slew (81.7 ps at SS against the 62 ps rule), and no
  other buffer qualified. That copy is not this run's database.
- The slew pin ``u_bank_read/_2620_/A2`` (BUFx2 SLVT driver) is over 320
  ps at SS after the reroute in both runs, while the ECO, on the restored
  extraction, counts no miss there; not traced.
- The clock skew step stops when the earliest sink has no SLVT buffer
  left whose subtree can take the delay; two upper buffers went back for
  their loads' slew at SS (62.9 and 63.0 ps against 62). A step on the
  latest side (LVT pads and useful-skew buffers to SLVT) is in
  ``clock_vt.tcl``; on the copy above the skew was within the aim, so that
  side has not acted on any database yet.
- The ECO takes 74 minutes (twelve whole reads of the extraction at about
  170 s each); the release command then needs about 6 h to the GDS
  before its sign-off.
