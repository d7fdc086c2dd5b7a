038 Lag-fit ECO bench on the RTL patch
======================================

The ECO's bench patch (``eco/iqc_1200_fit_bench.patch``) was brought to the
amended specification (commit 50f2360) and run on the RTL patch of commit
aaf8d71, with the ECO's sources made by ``make fit-eco-sources``. No layout
was involved.

Model against the study
-----------------------

The bench's model of the fit gave the same outcome, best lag and nine
quotients as ``python3 tests/cases/lag_fit.py --vectors`` on all 1,944 of
its windows (1,116 decided, 84 refused by the feedback floor, 150 by
conditioning, 530 by the margin and 64 by the share floor), and on 240 more
windows, decided by the study's own model, that tell the new conditioning
limits from the old ones. Wrong copies of the model were caught: without
the share floor 64 windows differ, with a 30-bit unsigned D 50, with the
share floor's shift wrong 1,550, and with the limits of e957a10 160 and 80 of
the extra windows. Nothing in either set separates the share floor's +1 from
its absence.

Sign-off's bench, seeds and mutants
-----------------------------------

::

   signoff run signoff/iqc_1200_fit_eco.toml --only lock,design,bench -j 4 --out <scratch>
   PASS  bench   17 of 17
   make fit-eco-seeds FIT_SEEDS_JOBS=1
   PASS, 100 seeds
   signoff run signoff/iqc_1200_fit_eco.toml --only design,bench,mutants -j 3 --out <scratch>
   PASS  mutants  29 of 30 (96.7 %), control 19 of 20 (95 %), 2 proved equivalent

In ``test=est_errors`` at seeds 1 to 100, on captures that the bench does not
align, case 0 (no feedback) ended with code 7 at every seed, and cases 1 to 3
took the true lag at every seed, their updates ending with codes 2, 2 and 1.
On release 2.3's RTL the same target fails at every seed: it misaligned
case 1 (pure image) at 55 seeds, case 3 at 71 and case 2 (image 1.5) at seed
61 (LAG 3 at a true lag of 1).

The two surviving mutants lie outside the ECO's units:
``u_chain1.u_snapshot.capture_issued`` stuck at 1 and the divider's
``start`` inverted, in the snapshot and the estimator's divider, the units of
the survivors argued in runs 007 and 015.

.. list-table:: The twelve runs, simulated time against the 400 us watchdog
   :header-rows: 1

   * - Run
     - us
   * - ``workload``
     - 37
   * - ``pair_phase+gap_updates``
     - 327
   * - ``corners+fb_sweep+fb_restart+fb_reset_long+est_errors``, seed 100
     - 347
   * - ``reset_min+reset_short+resets+reset_lone+axi+survivors+control+busy_snap+release_edge``
     - 341
   * - ``sources+est_exact+swap+pair_exact+fit_codes``
     - 285
   * - ``est_errors+est_limits+capture+fb_stall``
     - 340
   * - ``lag+lag_ramp+lag_image``
     - 315
   * - ``lag+lag_ramp+lag_image +slot_gaps``
     - 314
   * - ``est_errors+fit_image+fit_pairs``, seed 10
     - 303
   * - ``est_errors+fit_image+fit_refused``, seed 44
     - 331
   * - ``est_errors+fit_image+fit_refused``, seed 69
     - 323
   * - ``fit_levels``, seed 100
     - 366

``fit_levels`` measured the weakest window of the sawtooth at a quarter of
the receiver gain at an rms of 2,546 LSB, above the specified 2,500, with 84
captures a gain and none refused or wrong. ``fit_pairs`` gave 1,561 pairs in
each capture at eight receiver phases.

Bench errors that the RTL exposed
---------------------------------

Five checks of the bench were wrong and were corrected, each time the
specification and the model agreeing with the RTL: residue patterns of
``est_limits`` that held only low bins, which the spread limit refuses; the
bin-threshold pattern of ``test=capture``, a tone at a quarter of the sample
rate; the capture after the FREEZE refill, which may end with code 7; the
wrong-lag bins check of ``fit_image`` at an image on the ratio's limit; and
the search for n0, whose pattern repeated every 64 samples. The locked lines
that the patch removes or changes are listed in the release notes of 2.4.

Faults
------

Sixteen deliberate test bugs, fifteen in the bench patch and one in the RTL
patch (pairing on an edge lag), were each seen failing their own check. They
are ``[[fault]]`` entries of ``signoff/iqc_1200_fit_eco.toml``, which the
faults check of a whole sign-off runs.

Not run
-------

The ID register over AXI, a narrow carrier at exactly 2 % of the sample rate
(the bench's filtered noise only approximates it), and an edge peak counted
against MAX_CAPTURES are not cases of the bench. The pattern captures of
``est_limits`` and ``est_exact`` are not checked window by window against the
model.
