028 Release run of 2.1
======================

``make signoff SIGNOFF_ARGS=--release`` was run in a fresh clone of commit
0204b32 (release 2.1), placed in the project's folder so that the locked
files resolve, with an empty build folder. It built release 1.0's database
from the RTL and signed off ``iqc`` with the project's checks, while it built
the lag-search ECO (1.2) and the 1.2 GHz grade beside it, then signed off
``iqc_lag_eco`` and ``iqc_1200`` and ran the project's checks on each
database. It took 101.8 minutes and ended with exit status 2, from the
grade's sign-off alone.

The verdicts::

   SIGNOFF PASS iqc: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS iqc_lag_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF FAIL iqc_1200 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels

Release 1.0 and release 1.2 signed off as in runs 021 and 025, with the lock
check passing (3 of 3 locked files each), faults 14 of 14 for ``iqc`` and
the record check passing on the 18 figures of each.

The grade's lines::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 2 s
   FAIL  bench        16 of 17 items passed, 258 s
   ERROR coverage     1 of 2 items passed, 173 s
   ERROR mutants      0 of 1 items passed, 614 s
   FAIL  gatesim      22 of 24 items passed, 1304 s
   PASS  slack        36 of 36 items passed, 395 s
   PASS  drc          3 of 3 items passed, 1156 s
   PASS  faults       15 of 15 items passed, 228 s
   PASS  record       18 of 18 items passed, 0 s

The four failing checks are the pending items of ``signoff/pending``, which
``--release`` does not accept. ``test=capture+fb_stall`` fails its overflow
step on the RTL and both netlists, as in run 025::

   fail final/test=capture+fb_stall: ... overflow: estimator code 2, expected 4

Every other check passed. ``rebuilt`` compared the three new func models of
``views/iqc_1200/`` with the clean build, and ``faults`` ran ``model_arc`` on
the SS model. The figures line equals run 025's (setup +20.0 ps, hold
+12.2 ps, 75.224 mW, 5.0847e+05 um of wire, die 29,493 um2).

Every own check passed on all three databases, the grade's among them::

   SCAN SHIFT PASS: 16 chains of 929 to 930 flops shift as recorded
   XCHECK PASS: 14 control outputs known at 3649 core_clk falling edges from 14.2 to 3257.3 ns, 283 AXI accesses
   ok   hold buffers 322.9 um2 are 2.58 % of standard-cell area, budget 8 % (1003.0 um2)
   ok   SLVT 2095 of 85078 standard cells, 2.5 % against at most 28 %
   ok   func FF: 0 DAC and envelope output bits with less than 10 ps of hold without the clock path credit
   ok   die of final.odb equals that of scan.def
   PASS check-model: func_SS func_TT func_FF shift_SS shift_FF within 5 ps of the flat margins
   Own checks passed: scan-shift xcheck clock-tree hold-buffers vt-share port-margins outline check-model macro-clocks

The model check's worst differences were +0.9, +1.0 and -0.4 ps in func at
SS, TT and FF, and -3.2 and -3.8 ps in shift at SS and FF, as in run 026.

Built files against the notes and against the working build:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - File
     - SHA-256 (start)
     - Equal to
   * - ``build/pnr/final.gds`` (1.0)
     - ``6acefc4184c68a07``
     - release 1.0's notes
   * - ``build/views/iqc.v``, ``iqc_SS.spef`` (1.0)
     - ``8a3ca93ef7a8d625``, ``9c4c43f9330c4fe2``
     - release 1.0's notes
   * - ``build/eco/pnr/final.gds``, ``final.def`` (1.2)
     - ``e423a669dab769c6``, ``9d0a680fcc5f6e5c``
     - release 1.2's notes, run 025
   * - ``build/iqc_1200/pnr/final.gds``, ``final.def``
     - ``b10312ab9652ecb1``, ``aa6fa8a11856ccb5``
     - release 2.0's notes
   * - ``build/iqc_1200/views/iqc.v``, ``iqc_SS.spef``, ``synth/iqc.v``
     - ``4239d2d25d4ceecf``, ``a47ef4c65cfdf6ca``, ``787f978ae7ce09d9``
     - release 2.0's notes
   * - ``build/iqc_1200/views/iqc_func_SS.lib``, ``_TT``, ``_FF``
     - ``ae35525ef2f31430``, ``e4d47d4c8a4761c6``, ``abedd766c10fcfee``
     - ``views/iqc_1200/`` and the working build of run 026

Not run here: ``make grade-fb600`` and ``make mtbf``, which landed after the
release commit (runs 029 and 027) and change no input of this run.
