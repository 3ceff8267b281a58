010 Proof against the RTL with FSM recoding off
=================================================

``signoff run signoff/wesel_trk.toml --only rtl`` on the synthesized netlist
of the RTL at 2246a61, synthesized again with FSM recoding off (the
``fsm_encoding`` attribute set to ``none`` on every wire, commit 0263830).
5,062 s.

Why
---

The proof on the tree database (runs/007) left 9,678 register next states
unproved. Among the registers without a partner were state registers that
Yosys extracts as state machines (``u_hog.state``, ``u_corr.state``,
``u_scale.divide_state``), and recoding was the first suspect.

Result
------

.. code-block:: text

   OPEN  rtl          3 of 6 items passed, 5062 s
         fail outputs: 4 of 101 outputs differ from the RTL: ahb_hrdata[24], ahb_hrdata[25], ahb_hrdata[26], ahb_hrdata[30]
         fail registers: 9850 of 33619 registers' next states differ from the RTL: u_corr.den_stage[2], u_fft.col_done_1, ...
         fail macros: 27 of 2021 macro inputs differ from the RTL: g_chan[5].u_fbank.u_ram/ce_in, ...
         note: 613 registers of the RTL have no partner: u_scale.rate[16], u_scale.keep[0], ...
         note: 198 registers of the final netlist have no partner: u_bank_read.bin_select[0], ...

Recoding was not the cause: the figures are about the same as before. What
the points list shows instead:

* ``ahb_hrdata[24]``, ``[25]``, ``[26]`` and ``[30]`` are listed as "only in
  the RTL". Their next states are equal (the ID value's set bits), and
  synthesis merged them into ``ahb_hrdata[28]``.
* ``u_hog.state[0..2]`` appear both as "only in the RTL" and as "only in the
  final netlist", so registers of the same name on both sides stay
  unpaired. The same holds for ``u_fft.chan``.
* 4,032 bits of ``u_fft.ring`` and most of the FFT and HOG pipelines stay
  unmatched, downstream of those registers.

Not yet known
-------------

Why equal names stay unpaired. The netlist stores each flop through a QN
output, and registers with a synchronous reset become scan flops with the
reset in logic; either could defeat the pairing. Merged equal registers are
a second cause, for the four read-data bits at least. The gate-level bench
passes on the same netlists (runs/007) and equivalence with synthesis is
proved, so no functional difference has been seen, but the check stays
failed and listed.
