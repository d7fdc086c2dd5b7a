032 Release run of 2.2
======================

``make signoff SIGNOFF_ARGS=--release`` was run in a fresh clone of commit
1db4c5a (release 2.2), placed in the project's folder so that the locked
files resolve, with an empty build folder. It built release 1.0's database
from the RTL and signed off ``iqc`` with the project's checks, while it built
the lag-search ECO (1.2) and the 1.2 GHz grade beside it, then signed off
``iqc_lag_eco`` and ``iqc_1200`` and ran the project's checks on each
database. It took 212.5 minutes and ended with exit status 0. For
part of that time the working build ran ``make mtbf`` (15 minutes) and CI ran
in a clone of its own (22 minutes), and the run took about twice as long as
run 028 (101.8 minutes).

The verdicts::

   SIGNOFF PASS iqc: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS iqc_lag_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS iqc_1200: 31 passed; not applicable: frozen, antenna, levels

The lock check passed (3 of 3 locked files) and the record check passed on
the 18 figures of each configuration. ``iqc`` passed its faults 14 of 14 and
``iqc_1200`` 15 of 15.

The grade's lines::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      8 of 8 items passed, 4 s
   PASS  bench        17 of 17 items passed, 324 s
   PASS  coverage     3 of 3 items passed, 495 s
   PASS  slack        36 of 36 items passed, 623 s
   PASS  routing      6 of 6 items passed, 1367 s
   PASS  drc          3 of 3 items passed, 2704 s
   PASS  gatesim      24 of 24 items passed, 3035 s
   PASS  mutants      2 of 2 items passed, 3093 s
   PASS  faults       15 of 15 items passed, 617 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=77298 die_area_um2=29673 core_area_um2=28184 cell_area_um2=12593 wire_length_um=4.9403e+05 power_mw=75.329 period_ns=0.83333 setup_slack_ns=0.041795 hold_slack_ns=0.010324 ...

The other grade checks (size, structure, design, crossings, equiv, grid,
placement, macros, lvs, electrical, parasitics, corners, exceptions,
constrained, clocks, sdc, power, ir, rtl, goals) passed; frozen, antenna
and levels do not apply. The figures equal run 031's.

Every own check passed on all three databases, the grade's among them::

   SCAN SHIFT PASS: 16 chains of 929 to 930 flops shift as recorded
   XCHECK PASS: 14 control outputs known at 3649 core_clk falling edges from 14.2 to 3257.3 ns, 283 AXI accesses
   ok   core_clk func  SS  insertion  235.2 ps (limit 350)  skew  14.7 ps (limit 80)  11426 sinks
   ok   hold buffers 348.1 um2 are 2.76 % of standard-cell area, budget 8 % (1007.5 um2)
   ok   SLVT 2238 of 85502 standard cells, 2.6 % against at most 28 %
   ok   func FF: 0 DAC and envelope output bits with less than 10 ps of hold without the clock path credit
   ok   aspect 1.397 against 1.40 +- 0.05, core 198.45 x 142.02 um, die 202.77 x 146.34 um
   PASS check-model: func_SS func_TT func_FF shift_SS shift_FF within 5 ps of the flat margins
   Own checks passed: scan-shift xcheck clock-tree hold-buffers vt-share port-margins outline check-model macro-clocks

For 1.0 the own checks ran one by one after its sign-off and each passed
(scan shift of 930 to 931 flops, hold buffers 3.05 %, SLVT 2.0 %, aspect
1.399, the model check); the ECO's ended with the same ``Own checks
passed`` line.

Built files against the notes and against the working build of run 031:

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
     - release 1.2's notes
   * - ``build/iqc_1200/pnr/final.gds``, ``final.def``
     - ``5707cda43c834007``, ``70ce267fe6780ec9``
     - run 031
   * - ``build/iqc_1200/views/iqc.v``, ``iqc_SS.spef``, ``synth/iqc.v``
     - ``2727755cc90688ff``, ``04c2c4db700c337e``, ``d001c5bedc1e3158``
     - run 031
   * - ``build/iqc_1200/views/``, the eight committed files
     - equal content
     - ``views/iqc_1200/``

CI (``.ci/run`` in a fresh clone of af8a956 outside the project's folder,
with an empty HOME and a bare PATH) passed every step while this run went
on, in 1,338 seconds, 22.3 minutes, above the 20 minutes that CI is held
to; its steps alone took 9 to 10 minutes in earlier sessions, and the
slowest steps here (the bench, 801 s, and the ECO's bench, 995 s) shared the
machine with this run.

CI was then run again alone, in the same way on a fresh clone of 13223ba
(the release notes' commit, whose inputs to CI are 1db4c5a's): every step
passed in 996 seconds, 16.6 minutes, the slowest being the ECO's bench
(786 s) and 1.0's bench (638 s), which run beside the other steps.
