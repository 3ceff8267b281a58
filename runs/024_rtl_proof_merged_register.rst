024 Proof against the RTL: one merged register, and ECO 1
==========================================================

The ``rtl`` check has failed on every final netlist since runs/010, with
about 9,870 of 33,842 register next states, 4 outputs and 27 macro inputs
unproved (9,866 on the release database of runs/023). The equivalence of
the final netlist with the synthesized one passes, and the gate-level
bench passes on both, so we took the netlist to be right and looked for
the cause on reduced cases.

Reduced cases
-------------

Each case is a small project of its own, synthesized with the block's
settings (ORFS, ``SYNTH_HIERARCHICAL``, ``-noabc``, the same cells) and
put in a floorplan for ``files.odb``, and then run through
``signoff run --only rtl`` (signoff 1.6d).

.. list-table::
   :header-rows: 1

   * - Case
     - rtl
   * - an output register of ``u_fft`` on a top-level net of another name (``fft_rd_chan``), into ``u_bank_read``
     - pass
   * - equal read-data registers merged into one flop (the ``ahb_hrdata[24..30]`` case), also in a second clock domain
     - pass
   * - the channel counter with its compare, one-hot shift and part-select, into ``trk_bank_read``
     - pass
   * - ``trk_bank_read``, ``trk_fft`` (7,287 registers), ``trk_hog``, ``trk_recip``, ``trk_peak``, ``trk_scale``, ``trk_update``, ``trk_seq``, ``trk_result``, ``trk_regs``, each alone at 6 channels
     - pass
   * - ``trk_corr`` alone at 6 channels
     - fail: 8 of 319 outputs, 30 of 2,051 registers
   * - ``trk_fft`` and ``trk_corr`` side by side, not connected
     - fail, in both units
   * - the whole block, synthesized again (netlist equal to ``build/flow/synth.v`` apart from attributes)
     - fail, as in runs/023: 4 outputs, 9,869 registers, 27 macro inputs

So the names that the full run lists first (``fft_rd_chan``,
``u_fft.chan``, ``bin_select``, ``u_hog.state``) are not causes. They
fail only when ``trk_corr`` is in the same design.

The smallest failing case is ``runs/cases/024_merged_register`` (75
lines, ``build.sh`` in that folder synthesizes it and runs the check in
about half a minute). In ``trk_corr`` the register ``den_valid[0]`` loads
``issuing && chan == DEN_CHANNEL`` under the same reset as
``f_ce[DEN_CHANNEL]``, so the two are equal, and synthesis keeps one flop
(``f_ce[3]`` at 6 channels). The case has the same structure:

.. code-block:: text

   FAIL  rtl          4 of 5 items passed, 13 s
           fail registers: 2 of 20 registers' next states differ from the RTL: recip_valid, den_valid

The netlist of this case equals its RTL. A Yosys miter of the two with
every input free holds for 260 cycles from reset, and every state that
the case can reach is reached within about 195 cycles of reset (one run
of 192 cycles, then the drain). The induction step does not close. With the run cut from 32 rows to 4
(``row == 5'd3``) and nothing else changed, the check passes:

.. code-block:: text

   PASS  rtl          5 of 5 items passed, 14 s

The command's help says that merged registers are handled, and here the
verdict depends on how long the counter runs. We therefore take it as a
fault of the command on this structure and list the row of the frozen
RTL as ``tool:`` in ``signoff/pending``. Other merged registers of the
block pass (the read-data bits in their own case, and ``f_ce`` with
``n_ce`` in ``trk_corr`` once ``den_valid`` is gone), so what sets this
one apart has not been found.

ECO 1
-----

The copy is not needed. ``eco/trk_corr_den_valid.patch`` makes
``den_valid`` a single register loaded from ``f_ce[DEN_CHANNEL]``, which is
the old ``den_valid[1]``. It applies to a copy of the frozen RTL
(``make eco-rtl``, in ``build/eco/rtl``), and ``rtl/`` stays as it is.
Since synthesis had already merged the removed register, the final
database needs no change. ``signoff/wesel_trk_eco.toml`` signs off the
same database against the patched RTL, with a ``[frozen]`` table that
compares it with the final stage's netlist. The settings shared by both
configurations moved to ``signoff/wesel_trk_block.toml``.

Our own proof (``make eco-equiv``, ``scripts/eco/equiv.sh``) shows the
patched ``trk_corr`` equal to the frozen one with Yosys's equivalence
passes, from matching start states, at 6, 8 and 10 channels. It pairs
signals of one name and proves what the unpaired ``den_valid`` feeds over
three cycles of logic:

.. code-block:: text

   ECO EQUIV PASS trk_corr at 6 channels: 17490 equivalences
   ECO EQUIV PASS trk_corr at 8 channels: 17524 equivalences
   ECO EQUIV PASS trk_corr at 10 channels: 17558 equivalences

``make eco-equiv-bad`` takes ``den_valid`` from channel 0 instead, and the
proof then fails with one unproven equivalence. Both targets run in CI's
function lane (about 90 s).

On the reduced cases, ``trk_corr`` with the patch passes ``rtl`` alone, and
the whole block resynthesized with it passes too (7 of 7 items, 1,981 s;
4 of 104,050 points rest on the command's random runs). The patch assumes
``NUM_CHANNELS`` of at least 3, as ``DEN_CHANNEL`` already does.

Sign-off of ECO 1 on the release database
-----------------------------------------

``signoff run signoff/wesel_trk_eco.toml -j 12`` at f10b334, in the
clean clone of runs/023 after ``make eco-rtl`` (1 h 32 min): 28 checks
pass and only ``record`` fails, because ``runs/signoff.csv`` had no row of
this configuration before its first run with ``--record``. That run
followed (1 h 32 min) and ended **SIGNOFF PASS**, with every check
passing and the figures written to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS wesel_trk_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 214 s
   PASS  equiv        6 of 6 items passed, 264 s
   PASS  rtl          7 of 7 items passed, 2988 s
           note: not a full proof: 4 of 104046 compare points rest on 20000 random cycles (u_scale.denominator_left[4], u_scale.energy_shift[5], u_scale.record[61] and 1 more)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for wesel_trk_eco: run once with --record, and commit it
   SIGNOFF FAIL wesel_trk_eco (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults

Every other check gave the figures of runs/023 (the same database):
setup +3.1 ps at SS, hold +1.4 ps at FF, clock slew 54.3 ps at TT, 0
routing violations, no judged DRC rule failing, LVS, IR, gatesim 22 of
22, bench 15 of 15, coverage and mutants. The four points on random
cycles are registers of ``u_scale`` that the proof did not decide, not
differences.

.. list-table::
   :header-rows: 1

   * - RTL
     - rtl on the runs/023 database
   * - frozen (b03d8dd)
     - open: 4 of 101 outputs, 9,866 of 33,842 next states, 27 of 2,021 macro inputs
   * - with ECO 1
     - pass: 7 of 7 items

Not done: the equality of the patched RTL with the frozen one is proved
for ``trk_corr`` alone, the only file that the patch touches, and not for
the whole block. The reduced cases were synthesized without scan, placement
or routing. Why the command misjudges this merge and not the others has
not been found.
