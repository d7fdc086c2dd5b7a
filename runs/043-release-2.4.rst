043 Release run of 2.4
======================

``make signoff SIGNOFF_ARGS=--release THREADS=8 SIGNOFF_JOBS=7`` was run in a
fresh clone of commit 4a46cca (release 2.4), placed in the project's folder so
that the locked files resolve, with an empty build folder. From commit
5b2d21c ``make signoff`` runs two lanes side by side: the first built
``iqc`` from the RTL and signed it off with the project's checks while the
lag-search ECO was built beside it, then signed off ``iqc_lag_eco`` and ran
``make eco-checks``; the second built the 1.2 GHz grade, signed it off while
the lag-fit ECO was built beside it, ran ``make grade-checks``, then signed
off ``iqc_1200_fit_eco`` and ran ``make fit-eco-checks``. Each sign-off ran on
7 cores. The run took 139.5 minutes and ended with exit status 0; release
2.3's run of three configurations, one after another, took 205 minutes. Used
memory peaked at about 25 GB of 47 in the samples taken.

Verdicts, from the run's log::

   SIGNOFF PASS iqc: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS iqc_lag_eco: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS iqc_1200: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS iqc_1200_fit_eco: 32 passed; not applicable: antenna, levels
   Own checks passed: scan-shift xcheck clock-tree hold-buffers vt-share port-margins outline check-model macro-clocks

The last line was printed by ``make eco-checks``, ``make grade-checks`` and
``make fit-eco-checks``. ``iqc``'s own checks ran one by one, each printing
PASS, with ``make reset-pulses`` (three cases in each of the four
configurations). No line of the run's log or of the grade lane's log begins
with FAIL. In each configuration the lock check passed 3 of 3 items, the
record check 18 of 18 and the rebuilt check 8 of 8. The faults passed 15 of
15 (``iqc``, ``model_arc`` among them), 1 of 1 (``iqc_lag_eco``), 22 of 22
(``iqc_1200``) and 29 of 29 (``iqc_1200_fit_eco``).

Files against the working build
-------------------------------

Every GDS, final DEF, synthesized netlist, routed netlist and SPEF of the four
configurations equals the working build's of run 041 (views: run 042),
compared by SHA-256; the release notes give them (Views and hashes of 2.4).
Sign-off's figures of ``iqc`` and ``iqc_1200`` in this run equal those of
run 041 in every entry but the RTL simulation's time, so the README's figures
of run 041 stand for the release.

CI
--

``.ci/run`` on a fresh clone of 4a46cca, with ``env -i`` and an empty HOME,
beside the release run: 15 passed, 0 failed, in 760 s (12.7 minutes).
