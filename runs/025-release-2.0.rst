025 Release run of 2.0
======================

``make signoff SIGNOFF_ARGS=--release THREADS=8 SIGNOFF_JOBS=8`` was run in a
fresh clone of commit 3f050a8 (release 2.0), placed in the project's folder so
that the locked files resolve, with an empty build folder. It built release
1.0's database from the RTL and signed off ``iqc`` with the project's checks,
while it built the lag-search ECO (1.2) and the 1.2 GHz grade beside it, then
signed off ``iqc_lag_eco`` and ``iqc_1200`` and ran the project's checks on
each database. It took 102.5 minutes and ended with exit status 1, from the
grade's sign-off and one of its own checks.

The verdicts::

   SIGNOFF PASS iqc: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS iqc_lag_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF FAIL iqc_1200 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels

Release 1.0 and release 1.2 signed off as in run 021, with the lock check
passing (3 of 3 locked files for each configuration), faults 14 of 14 for
``iqc`` and the record check passing on the 18 figures of each.

The grade's lines::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 3 s
   FAIL  bench        16 of 17 items passed, 344 s
   ERROR coverage     1 of 2 items passed, 268 s
   ERROR mutants      0 of 1 items passed, 1006 s
   FAIL  gatesim      22 of 24 items passed, 1527 s
   PASS  slack        36 of 36 items passed, 417 s
   PASS  power        5 of 5 items passed, 742 s
   PASS  ir           2 of 2 items passed, 1127 s
   PASS  drc          3 of 3 items passed, 1461 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       15 of 15 items passed, 272 s
   PASS  record       18 of 18 items passed, 0 s

The four failing checks are the pending items of ``signoff/pending``, which
``--release`` does not accept: ``test=capture+fb_stall`` fails its overflow
step at 833.33 ps on the RTL and on both netlists (code 2 where the bench
expects 4), and coverage and mutants do not run while a bench run fails
(run 024). Every other check passed, among them setup, hold, the clocks, the
electrical limits, the SDC and exceptions, equivalence, DRC, LVS, power, IR
drop, the die goal, the 15 faults and the record. The figures line equals run
024's (setup +20.0 ps, hold +12.2 ps, 75.224 mW, 508,472 um of wire, die
29,493 um2).

The project's own checks on the grade's database::

   SCAN SHIFT PASS: 16 chains of 929 to 930 flops shift as recorded
   XCHECK PASS: 14 control outputs known at 3649 core_clk falling edges from 14.2 to 3257.3 ns, 283 AXI accesses
   ok   hold buffers 322.9 um2 are 2.58 % of standard-cell area, budget 8 % (1003.0 um2)
   ok   SLVT 2095 of 85078 standard cells, 2.5 % against at most 28 %
   ok   func FF: 0 DAC and envelope output bits with less than 10 ps of hold without the clock path credit
   ok   die of final.odb equals that of scan.def
     fb_rst_n max differs by +5.0 ps (top 689.4 ps, flat 684.4 ps)
   FAIL func SS: 1 differences beyond 5 ps or missing arcs
   Own checks failed: check-model

Every own check passed on 1.0's and on 1.2's databases, and on the grade's
every one but ``check-model`` (run 024 gives its cause).

Built files against the notes and against the working build of run 024:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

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
     - release 1.2's notes
   * - ``build/eco/views/iqc.v``, ``iqc_SS.spef``, ``build/eco/netlist/iqc.v``
       (1.2)
     - ``11e5d5020fddc95a``, ``78b21aab76b1b548``, ``e5af57a470f31eb4``
     - release 1.2's notes
   * - ``build/iqc_1200/pnr/final.gds``, ``final.def`` (2.0)
     - ``b10312ab9652ecb1``, ``aa6fa8a11856ccb5``
     - run 024's working build
   * - ``build/iqc_1200/views/iqc.v``, ``iqc_SS.spef``,
       ``build/iqc_1200/synth/iqc.v`` (2.0)
     - ``4239d2d25d4ceecf``, ``a47ef4c65cfdf6ca``, ``787f978ae7ce09d9``
     - run 024's working build

CI (``.ci/run`` with an empty home folder, in a fresh clone) passed its 12
steps on commit e2c3aca (7.8 minutes) and on the release's documents at
commit 2a177de (10.1 minutes, beside this run).

After the release run, a whole sign-off of the grade without ``--release``
on the working build at commit fe857fc, whose grade database equals this
run's, read::

   SIGNOFF OPEN iqc_1200 (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels

Not run: the grade's coverage and mutant checks, which wait on the failing
bench run, and the pattern of 600 MHz feedback with every slot valid, which
the locked bench cannot make.
