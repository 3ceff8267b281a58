030 release command of 40cc3de (stopped)
========================================

The release command, ``make -j 3 -k signoff SIGNOFF_ARGS=--record``, from
a clean clone of 40cc3de with an empty build folder, at the pinned 12
threads, started at 06:34:40 on 2027-01-01 (log ``release.log`` beside the
clone). RTL, model and constraints are those of 38bec91, as in runs/028;
the flow up to the detailed route is that of runs/028 and runs/029. It was
stopped at 11:55 in its detailed route, 5 h 21 min in, at 60% of the
second iteration (55,857 violations after the first), so it is no release
and has no final database or sign-off.

Beside the chain, OpenROAD sessions of an own smoke script ran on copies
of its clock-tree and global-route databases (08:37 to 10:57, on two or
three cores at nice 5 and 10; below), and CI on clean clones of 919196b
(10:00 to 10:45) and a356814 (11:05 to 11:52) at nice 10, so the stage
times from the clock tree on are somewhat longer than alone.

What 40cc3de changes against runs/029's flow (bf8f057)
-------------------------------------------------------

- ``flow/scripts/clock_vt.tcl`` (d31617c, first run here): the clock
  skew step also takes LVT pads and useful-skew buffers above the latest
  sink to SLVT, and ``clock_setup_step`` makes a failing endpoint's
  capture clock later by the VT of the clock buffers above it. The skew
  and setup steps judge a swap by the slew at the register and SRAM
  clock pins below the buffer (62 ps at SS) and, for a buffer that drives
  other clock buffers, by no new load over Liberty's limit; before, every
  load of the buffer was held to 62 ps, which refused
  ``clkbuf_4_5__f_fft_clk`` in runs/029 at 81.7 ps on an upper net.
  ``sram_clock_step`` takes the LVT balance pads left on an SRAM's own
  clock path to SLVT, one at a time, while its read paths miss setup,
  within the plan's window (0 to 30 ps before the register mean), the
  skew aim, and the setup into the SRAM and hold from its outputs. The
  ECO calls it after its whole-pad advance, the final stage after the
  data VT rounds.
- ``flow/scripts/eco_parasitics.tcl`` and ``eco.tcl``: the routed
  extraction is read again only after the resizer's repairs (a setup pass
  reads the slow corner, the typical and fast corners once after the last
  pass); steps that edit the netlist otherwise, and the hold repair,
  estimate only the nets whose pins changed. runs/029 read the whole
  extraction twelve times at about 170 s.
- ``eco.tcl``: the electrical repair also buffers instance pins over 90%
  of the 320 ps slew limit (``FLOW_ECO_SLEW_MARGIN`` = 10) in func or
  shift at any corner, since the reroute moves wires:
  ``u_bank_read/_2620_/A2`` was under the limit on the ECO's extraction
  and 327.0 ps after the reroute in runs/028.

Stages
------

From the stage logs and the databases' times (wall clock):

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figures
   * - synthesis
     - 06:46 (ABC 487 s)
     -
   * - floorplan to stitch
     - 06:58
     - 25,792.3 um2 of cells, 2,493.1 um2 added by scan replacement of
       34,199 flops, 20,365.0 um2 of macros: utilization 52.44% (runs/028
       the same)
   * - placement
     - 08:13 (75 minutes; runs/028: 45)
     - setup -5.5 ps SS, hold +7.8 ps FF
   * - clock tree
     - 08:36
     - after repair setup -9.5 ps SS, hold -40.0 ps SS and -66.5 ps FF
       (runs/028 and runs/029 the same)
   * - global route, clock balance and repair
     - 09:58 (82 minutes; runs/028: 50)
     - 0 congested gcells; balance rounds 148.6, 93.9, 76.2 ps, round 4
       (77.5 ps) undone, 67.8 ps left; setup -29.6 ps SS after repair on
       ``u_fft/fin_im[13]`` (runs/028: -14.5 ps)
   * - hold repair at global route
     - 10:16
     - 13,017 hold buffers (runs/028: 11,274; runs/029: 11,289); hold
       -33.6 ps SS and -31.0 ps FF, setup -72.6 ps (TNS -423.9 ps) SS
       after it
   * - detailed route
     - stopped at 11:55
     - 55,857 violations after the first iteration (about 50 minutes), 29,876 at 60% of the second; 42.7 GB at the stop

From the clock tree on, the run left the path of runs/028 and runs/029,
which ran the same code to the detailed route: the clock tree's figures
are the same, and the global route's are not.

The worst path at global route
------------------------------

After the hold stage (global-route parasitics, ``build/flow/hold.log``),
five reads of ``u_dbank.u_ram`` into ``u_fft/fin_im[*]`` miss setup at SS
(-72.6 to -43.7 ps). On the worst one the SRAM's clock arrives at
502.5 ps and the capturing flop's at 413.6 ps, so the capture is 88.9 ps
early against the launch; the read net ``rd_out[117]`` feeds a
``BUFx6f`` LVT rebuffer (124.6 ps with its wire), and the last gate, an
``OA211x2`` SLVT, drives 33.7 fF to the flop's D pin (194.5 ps of slew,
48.7 ps of wire). The same SRAM read into ``fin_im[*]`` is the worst path
of runs/028 and runs/029.

Smoke sessions of the new procedures
------------------------------------

A script outside the flow sourced ``common.tcl``, ``electrical.tcl``,
``eco_parasitics.tcl`` and ``clock_vt.tcl`` of 40cc3de, wrote SPEFs from
placement estimates, and called the new and changed procedures on a copy
of ``cts.odb`` and of ``grt_setup.odb``:

- ``eco_restore_parasitics`` for the slow corner (24 s) and for the
  typical and fast corners (44 s), and ``eco_estimate_step`` (9 s), gave
  the same figures as the first read; a corner that is not one of the
  extraction's stops the session.
- ``electrical_margin_pins`` (copied from ``eco.tcl``) counted 462
  instance pins over 288 ps on ``cts.odb`` at placement estimates, and
  the exact count afterwards was 56, so the Liberty limit was back in
  force.
- ``clock_skew_step`` (aim 20 ps) swapped one buffer and took three back
  for clock pin slew; ``ck_tree_slew_violators`` returned on four
  buffers; ``ck_register_mean`` gave 400.8 ps; ``clock_setup_step``
  took 8 clock buffers to LVT above failing endpoints (setup -27.3 to
  -16.3 ps on those estimates) and took back those whose swap lost setup.
- ``sram_clock_step`` (setup margin 100 ps, no hold or floor bound) on
  ``grt_setup.odb`` took the four LVT balance pads above
  ``u_dbank.u_ram`` to SLVT, 3.1 to 4.5 ps each: the SRAM's read setup
  went from -26.4 to -12.3 ps, the design's setup from -26.4 to -15.1 ps
  (placement estimates).

These sessions show that the procedures run and act as written on this
design; they judge nothing on the routed extraction, where the flow uses
them.

What is open
------------

- The run was stopped at 11:55 in its detailed route, 5 h 21 min in, at
  60% of the second iteration (55,857 violations after the first), so the
  ECO, the ECO route and the final stage of 40cc3de have not run on a
  routed database, and there is no sign-off, hand-off view or own-script
  figure of this run. - From the global route on, the run left runs/028
  and runs/029 although the code up to the detailed route was the same:
  setup after the global-route stage's repair -29.6 ps against -14.5 ps,
  13,017 hold buffers against 11,274 and 11,289. Not traced. - Placement
  took 75 minutes and the global-route stage 82, against 45 and 50 in
  runs/028 on the same inputs. Placement ran with nothing else on the
  machine; the cause was not traced. - ``clock_setup_step`` of 40cc3de can
  read a path end that a swap has freed (the smoke session on ``cts.odb``
  stopped with signal 11); this run's final stage would have called it.
  4b29ab7 mends it, and the same session then ran to its end. - The case
  behind the proof's ``tool:`` row (``runs/cases/024_merged_register``)
  was run again with ``signoff`` 1.6d: ``rtl`` still fails on it (2 of 20
  registers' next states differ: ``recip_valid``, ``den_valid``). - CI
  (``.ci/run`` on clean clones, empty HOME) passed on 919196b in 45
  minutes and on a356814 in 47, at nice 10 beside this run's hold stage
  and detailed route.