Runs
====

One row a run that decided something. Slack is in ps at the slow corner
(setup) or the fast corner (hold), for core_clk unless noted; area is the
standard-cell area in um2. A dash means the run did not reach that stage.

.. list-table::
   :header-rows: 1
   :widths: 8 10 14 9 10 8 9 8 10 14

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS (ns)
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
   * - 001
     - b442db1
     - synthesis, orders 2 to 4
     - -136 (est.)
     - -8.8 (est.)
     - \-
     - \-
     - \-
     - 12,609
     - `001-trial-synthesis.rst`_
   * - 002
     - 4b06229
     - placement, order 2
     - -298
     - -17.2
     - \-
     - 0
     - \-
     - 13,536
     - `002-first-placement.rst`_
   * - 003
     - e6a6cc1
     - placement, order 2
     - -18.3
     - -0.1
     - \-
     - 0
     - \-
     - 13,444
     - `003-placement-after-rtl-fixes.rst`_
   * - 004
     - 8fd8a86
     - GDS
     - +72.6
     - 0
     - +5.3
     - 0
     - 0
     - 12,083
     - `004-routing-closure.rst`_
   * - 005
     - 8fd8a86
     - whole sign-off
     - +72.6
     - 0
     - +5.3
     - 0
     - 0
     - 12,083
     - `005-first-whole-signoff.rst`_
   * - 006
     - 983483c
     - make signoff, clean checkout
     - +72.6
     - 0
     - +5.3
     - 0
     - 0
     - 12,083
     - `006-clean-signoff.rst`_
   * - 007
     - 40c1438
     - sign-off mutants only
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `007-mutant-survivors.rst`_
   * - 008
     - 2d6c841
     - whole sign-off, re-closed after the third review
     - +70.2
     - 0
     - +11.0
     - 0
     - 0
     - 12,151
     - `008-reclosure.rst`_
   * - 009
     - 28d36d6
     - sign-off mutants only
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `009-mutant-survivors.rst`_
   * - 010
     - 629bbf6
     - make signoff --release, clean checkout of 629bbf6
     - +70.2
     - 0
     - +11.0
     - 0
     - 0
     - 12,151
     - `010-release.rst`_
   * - 011
     - 4a806b3
     - bench checks only, after release 1.0
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `011-bench-after-release.rst`_
   * - 012
     - c4df8ff
     - lag metric for 1.1: study, bench on the patched RTL, lag unit synthesized alone
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `012-lag-metric.rst`_
   * - 013
     - 28de553
     - 1.0 rebuilt after the tools and view-header changes
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `013-rebuild-after-hooks.rst`_
   * - 014
     - e0a6d39
     - lag-search ECO: bench checks pass; detailed route of the patch, 3,790 to 4,548 markers
     - \-
     - \-
     - \-
     - 865 tracks
     - 3,790
     - \-
     - `014-lag-eco-attempt.rst`_
   * - 015
     - ddafade
     - ECO sign-off, bench, coverage and mutants only
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `015-eco-mutant-survivors.rst`_
   * - 016
     - c2f64a7
     - lag-search ECO routed, whole sign-off of iqc_lag_eco (SIGNOFF PASS) and own checks, working build
     - +14.8
     - 0
     - +10.1
     - 2 tracks
     - 0
     - 12,787
     - `016-lag-eco-layout.rst`_
   * - 017
     - c2f64a7
     - release run of 1.1 from a clean checkout: SIGNOFF PASS for iqc and iqc_lag_eco, own checks on both
     - +14.8 (ECO), +70.2 (1.0)
     - 0
     - +10.1 (ECO), +11.0 (1.0)
     - \-
     - 0
     - 12,787
     - `017-release-1.1.rst`_
   * - 018
     - 53c233e
     - bench, test=est_errors only, seeds 1 to 100 on the sources of 1.0 and 1.1
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `018-est-errors-seeds.rst`_
   * - 019
     - 460a4ea
     - bench, coverage and mutants of the ECO; test=est_errors alone at seeds 1 to 100
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `019-est-errors-fixed.rst`_
   * - 020
     - 16c8f68
     - ECO confined to the changed units, whole sign-off of iqc_lag_eco on the working build
     - +28.2
     - 0
     - +10.0
     - 18 edges
     - 0
     - 12,669
     - `020-confined-eco.rst`_
   * - 021
     - a693607
     - release run of 1.2, both configurations from a clean checkout
     - +28.2
     - 0
     - +10.0
     - \-
     - 0
     - 12,669
     - `021-release-1.2.rst`_
   * - 022
     - 35f60eb
     - hold path to ``u_chain1.u_fb_fifo.out_word[31]`` traced at FF on the final databases of 1.0 and 1.2, scratch session
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `022-hold-trace-out-word.rst`_
   * - 023
     - 4023719
     - trial synthesis and placement of the 1.2 GHz grade; RTL frozen
     - +40.2
     - 0
     - \-
     - 0.8 % of die
     - \-
     - 12,252
     - `023-grade-trial.rst`_
   * - 024
     - e2c3aca
     - 1.2 GHz grade from synthesis to GDS, whole sign-off and own checks on the working build
     - +20.0
     - 0
     - +12.2
     - \-
     - 0
     - 12,537
     - `024-grade-layout-signoff.rst`_
   * - 025
     - 3f050a8
     - release run of 2.0, three configurations from a clean checkout
     - +20.0
     - 0
     - +12.2
     - \-
     - 0
     - 12,537
     - `025-release-2.0.rst`_
   * - 026
     - 0204b32
     - the grade's func timing models written at each reset and scan port's own clock slew; model check passing
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `026-grade-timing-models.rst`_
   * - 027
     - c2e3d77
     - synchronizer MTBF of the grade and of 1.0: first-stage flop simulated near its metastable point at SS and TT, slacks from the final databases (``make mtbf``)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `027-synchronizer-mtbf.rst`_
   * - 028
     - 0204b32
     - release run of 2.1, three configurations from a clean checkout
     - +20.0
     - 0
     - +12.2
     - \-
     - 0
     - 12,537
     - `028-release-2.1.rst`_
   * - 029
     - 8e08a2e
     - the grade's feedback at 600 MHz with every slot valid, in a patched copy of the bench (``make grade-fb600``), 21 runs passing
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `029-grade-feedback-600.rst`_
   * - 030
     - 7c78043
     - the grade's sign-off bench, coverage, mutant and gate-level checks with only the overflow flood scaled to 0.9 core periods, scratch clone: every run passes on the RTL and both netlists, 98.16 % / 98.11 % coverage, 96.7 % mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `030-grade-bench-scaled-flood.rst`_
   * - 031
     - de78c75
     - the grade with its FIFO full at 32 words (its RTL patch) and a port buffer on test_mode, built from synthesis and signed off on the working build: every check passing (faults after the fix of 3b53633), own checks passing
     - +41.8 (lag search)
     - 0
     - +10.3
     - 1
     - 0
     - 12,593
     - `031-grade-fifo-full-level.rst`_
   * - 032
     - 1db4c5a
     - release run of 2.2, three configurations from a clean checkout: SIGNOFF PASS for ``iqc``, ``iqc_lag_eco`` and ``iqc_1200``, own checks passing on all three
     - +41.8
     - 0
     - +10.3
     - 1
     - 0
     - 12,593
     - `032-release-2.2.rst`_
   * - 033
     - 641795f
     - the grade at 600 MHz feedback: pairing patch in place of the FIFO's 32-word level, its own bench patch, fb_clk timed at 1666.67 ps; lag search regions tried at placement and dropped; built from synthesis and signed off on the working build, every check passing, own checks passing
     - +21.3 (lag search)
     - 0
     - +10.7
     - 7
     - 0
     - 12,538
     - `033-grade-600mhz-pairing.rst`_
   * - 034
     - 1955b0b
     - release run of 2.3, three configurations from a clean checkout: SIGNOFF PASS for ``iqc``, ``iqc_lag_eco`` and ``iqc_1200``, own checks passing on all three
     - +21.3
     - 0
     - +10.7
     - 7
     - 0
     - 12,538
     - `034-release-2.3.rst`_
   * - 035
     - a3b0650
     - reading of the signed-off databases of 2.2 and 2.3 (no build): the grade's setup margin went into the lag search comparator's select registers and their buffer trees, sized weaker in 2.3, not into placement or the clock tree
     - +41.8 (2.2), +21.3 (2.3)
     - 0
     - \-
     - \-
     - \-
     - \-
     - `035-grade-setup-scatter.rst`_
   * - 036
     - 24e5ba0
     - corrections of 2.3's hand-off without a layout change: the grade signed off again on the corrected bench (power 74.9 mW on the workload alone, drop 2.20 %), port-margin floors per configuration, MTBF at the worst fixed phase
     - +21.3
     - 0
     - +10.7
     - 7
     - 0
     - 12,538
     - `036-grade-hand-off-corrections.rst`_
   * - 037
     - aaf8d71
     - lag fit of 2.4: the study script behind the specification, a unit test of the RTL patch against it (0 mismatches in 6,454 windows judged) and a trial synthesis of the patched grade (+3,778 registers, +15,138 cells, +2,519 um2); no layout
     - -92.6 (fan-out estimate)
     - \-
     - \-
     - \-
     - \-
     - 16,504 (synthesized)
     - `037-lag-fit-study-and-trial.rst`_
   * - 038
     - a3f4d8d
     - lag-fit ECO bench on the RTL patch: sign-off's bench 17 of 17, ``test=est_errors`` at seeds 1 to 100 without alignment, mutants 96.7 % and 95 %, sixteen faults seen failing; no layout
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `038-lag-fit-bench.rst`_
   * - 039
     - 7d0cbe6
     - lag-fit ECO on 2.3's routed database: netlist proved, patch of 28,526 cells, sign-off with the clock slew at TT failing on 222 pins (pending), frozen and rebuilt passing when run again, own checks passing
     - +9.7 (lag fit)
     - 0
     - +10.0
     - 0
     - 0
     - \-
     - `039-lag-fit-eco-layout.rst`_
   * - 040
     - 3cc49f5
     - bench cases of reset pulses that one clock samples: failing on the former synchronizers in all four configurations, passing on the mended ones
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `040-reset-pulses.rst`_
   * - 041
     - 761564b
     - new layouts of iqc and the grade with the reset mend and both ECOs on them, four sign-offs: SIGNOFF PASS for iqc_1200 and, in whole runs after their fixes, both ECOs; iqc short of the timing-model check on one arc
     - +49.3 (iqc), +12.2 (lag ECO), +46.0 (grade), +13.0 (fit ECO)
     - 0
     - +10.6, +10.2, +11.0, +10.0
     - 0
     - 0
     - 12,130 (iqc), 15,589 (fit ECO)
     - `041-reset-mend-layouts.rst`_
   * - 042
     - 40a4e2d
     - timing models of all four configurations written again, check values aligned with the timer, reset and scan arcs at their registers' slews: the model check passes in all four
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `042-model-check-alignment.rst`_
   * - 043
     - 4a46cca
     - release run of 2.4: SIGNOFF PASS for iqc, iqc_lag_eco, iqc_1200 and iqc_1200_fit_eco, every own check passing, files equal to run 041's
     - +49.3 (iqc), +12.2 (lag ECO), +46.0 (grade), +13.0 (fit ECO)
     - 0
     - +10.6, +10.2, +11.0, +10.0
     - 0
     - 0
     - 12,130 (iqc), 15,589 (fit ECO)
     - `043-release-2.4.rst`_
   * - 044
     - 0716feb
     - capture restart after a feedback reset, make fb-start, new layouts of iqc and the grade and both ECOs on them: SIGNOFF PASS for iqc, iqc_lag_eco and iqc_1200; the lag-fit ECO short of the port-margin check on one DAC bit
     - +50.9 (iqc), +14.8 (lag ECO), +42.5 (grade), +13.6 (fit ECO)
     - 0
     - +10.5, +10.2, +5.0, +9.8
     - 0
     - 0
     - 12,127 (iqc), 15,686 (fit ECO)
     - `044-capture-start-restart.rst`_
   * - 045
     - 205f2ab
     - lag-fit ECO's outputs timed again against the patched tree's reference register, one delay cell ahead of dac0_i[11]: SIGNOFF PASS for iqc_1200_fit_eco
     - +13.6 (fit ECO)
     - 0
     - +9.8
     - 0
     - 0
     - 15,686 (fit ECO)
     - `045-fit-eco-output-reference.rst`_
   * - 046
     - acba193
     - release run of 2.5, four configurations in two lanes: SIGNOFF PASS for all four, every own check passing, every file equal to the working build of runs 044 and 045
     - +50.9 (iqc), +14.8 (lag ECO), +42.5 (grade), +13.6 (fit ECO)
     - 0
     - +10.5, +10.2, +5.0, +9.8
     - 0
     - 0
     - 12,127 (iqc), 15,686 (fit ECO)
     - `046-release-2.5.rst`_
.. _001-trial-synthesis.rst: 001-trial-synthesis.rst
.. _002-first-placement.rst: 002-first-placement.rst
.. _003-placement-after-rtl-fixes.rst: 003-placement-after-rtl-fixes.rst
.. _004-routing-closure.rst: 004-routing-closure.rst
.. _005-first-whole-signoff.rst: 005-first-whole-signoff.rst
.. _006-clean-signoff.rst: 006-clean-signoff.rst
.. _007-mutant-survivors.rst: 007-mutant-survivors.rst
.. _008-reclosure.rst: 008-reclosure.rst
.. _009-mutant-survivors.rst: 009-mutant-survivors.rst
.. _010-release.rst: 010-release.rst
.. _011-bench-after-release.rst: 011-bench-after-release.rst
.. _012-lag-metric.rst: 012-lag-metric.rst
.. _013-rebuild-after-hooks.rst: 013-rebuild-after-hooks.rst
.. _014-lag-eco-attempt.rst: 014-lag-eco-attempt.rst
.. _015-eco-mutant-survivors.rst: 015-eco-mutant-survivors.rst
.. _016-lag-eco-layout.rst: 016-lag-eco-layout.rst
.. _017-release-1.1.rst: 017-release-1.1.rst
.. _018-est-errors-seeds.rst: 018-est-errors-seeds.rst
.. _019-est-errors-fixed.rst: 019-est-errors-fixed.rst
.. _020-confined-eco.rst: 020-confined-eco.rst
.. _021-release-1.2.rst: 021-release-1.2.rst
.. _022-hold-trace-out-word.rst: 022-hold-trace-out-word.rst
.. _023-grade-trial.rst: 023-grade-trial.rst
.. _024-grade-layout-signoff.rst: 024-grade-layout-signoff.rst
.. _025-release-2.0.rst: 025-release-2.0.rst
.. _026-grade-timing-models.rst: 026-grade-timing-models.rst
.. _027-synchronizer-mtbf.rst: 027-synchronizer-mtbf.rst
.. _028-release-2.1.rst: 028-release-2.1.rst
.. _029-grade-feedback-600.rst: 029-grade-feedback-600.rst
.. _030-grade-bench-scaled-flood.rst: 030-grade-bench-scaled-flood.rst
.. _031-grade-fifo-full-level.rst: 031-grade-fifo-full-level.rst
.. _032-release-2.2.rst: 032-release-2.2.rst
.. _033-grade-600mhz-pairing.rst: 033-grade-600mhz-pairing.rst
.. _034-release-2.3.rst: 034-release-2.3.rst
.. _035-grade-setup-scatter.rst: 035-grade-setup-scatter.rst
.. _036-grade-hand-off-corrections.rst: 036-grade-hand-off-corrections.rst
.. _037-lag-fit-study-and-trial.rst: 037-lag-fit-study-and-trial.rst
.. _038-lag-fit-bench.rst: 038-lag-fit-bench.rst
.. _039-lag-fit-eco-layout.rst: 039-lag-fit-eco-layout.rst
.. _040-reset-pulses.rst: 040-reset-pulses.rst
.. _041-reset-mend-layouts.rst: 041-reset-mend-layouts.rst
.. _042-model-check-alignment.rst: 042-model-check-alignment.rst
.. _043-release-2.4.rst: 043-release-2.4.rst
.. _044-capture-start-restart.rst: 044-capture-start-restart.rst
.. _045-fit-eco-output-reference.rst: 045-fit-eco-output-reference.rst
.. _046-release-2.5.rst: 046-release-2.5.rst
