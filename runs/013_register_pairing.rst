013 Why registers stay unpaired in the proof against the RTL
============================================================

The proof of runs/010 left 613 RTL registers and 198 netlist registers
without a partner, and most of the 9,850 failing next states lie
downstream of them. We sorted the unpaired names of that run's points list
by cause, comparing the register names of an own Yosys elaboration of the
RTL with the flops of the synthesized netlist (HEAD RTL, b7ab1a9):

.. list-table::
   :header-rows: 1

   * - Cause
     - Registers
     - Examples
   * - Equal registers merged by synthesis, kept apart on the RTL side
     - 418 RTL
     - ``resp_data`` = ``u_fft.d_wdata[111:96]``, ``corr_n_ce`` =
       ``u_corr.f_ce``, ``u_hog.pend_data`` = ``beat_data``,
       ``ahb_hrdata[24,25,26,30]`` = ``[28]``, about 190 sign-extension
       copies in the ``u_scale`` adders
   * - Same name on both sides, still unpaired
     - 97 RTL, 57 netlist
     - ``u_bank_read.bin_select``, ``u_fft.chan``, ``u_hog.state``,
       ``valid_line`` of two FFT stages
   * - Constant after gate-level optimization
     - 40 RTL
     - ``sum_row`` of the twiddle and update multipliers
   * - Memory words
     - 55 RTL
     - ``col_exp`` top bits, one ``label_store`` word, ``den_row``
   * - All 32 words of ``u_corr.e_r`` built for a 5-bit index
     - 120 netlist
     - ``u_corr.e_r_reg[17..31]``
   * - Flops without a name next to memory read ports
     - 21 netlist
     - ``u_fft._41814_``, 16 in ``u_hog``

Of the 418 merged bits, 24 are the fanout copies of ``acc_patch``,
``hold_patch`` and ``line_patch`` in ``trk_hog``, which the RTL marks
``keep``. A keep attribute on the register does not stop Yosys from
merging equal flops, so synthesis has been removing copies that the RTL
means to keep; their timing has not been looked at.

The macro ``ce_in`` pins of the F banks are driven through ``fft_f_ce``,
which has no partner, so the macro contents and the FFT and HOG pipelines
behind them fail as well (``u_fft.ring`` alone is 4,032 bits).

Trial
-----

``runs/patches/013_register_pairing_trial.patch`` (not applied) keeps the
state registers binary in the RTL as well (``fsm_encoding = "none"``),
writes ``e_r`` word by word for its 17 entries, replaces the duplicated
``n_ce`` and ``resp_data`` registers by wires, and gives each HOG fanout
copy a kept always block of its own. The corr, fft and hog unit tests pass
on it (5,733, 68,970 and 469,144 checks). Synthesis in 803 s, then
``signoff run --only rtl -D stage=synth -j 1`` in 5,191 s:

.. list-table::
   :header-rows: 1

   * -
     - runs/010
     - Trial
   * - Flops, cells, area after synthesis
     - 33,773, 192,394, 45,362.7 um2 (HEAD)
     - 33,691, 191,980, 45,311.6 um2
   * - Outputs differing
     - 4
     - 4 (the same ``ahb_hrdata`` bits)
   * - Register next states differing
     - 9,850 of 33,619
     - 8,967 of 33,857
   * - Macro inputs differing
     - 27
     - 21
   * - Registers without partner, RTL and netlist
     - 613 and 198
     - 573 and 83

The trial helps at the margin and does not pass. The same-name group
(``u_hog.state``, ``u_fft.chan``, ``bin_select``) stays unpaired with equal
names and binary encoding on both sides, and ``u_hog.send_count`` is newly
unpaired. That group is the likely start of the cascade, and its cause is
still unknown. The bench, gatesim, equivalence and timing were not run on
the trial RTL, so it is kept as a patch and the RTL is unchanged.
