046 Release run of 2.5
======================

``make signoff SIGNOFF_ARGS=--release THREADS=8 SIGNOFF_JOBS=7`` was run in a
fresh clone of commit acba193 (release 2.5), placed in the project's folder so
that the locked files resolve, with an empty build folder. ``make signoff``
runs two lanes side by side: the first built ``iqc`` from the RTL and signed
it off with the project's checks while the lag-search ECO was built beside
it, then signed off ``iqc_lag_eco`` and ran ``make eco-checks``; the second
built the 1.2 GHz grade, signed it off while the lag-fit ECO was built beside
it, ran ``make grade-checks``, then signed off ``iqc_1200_fit_eco`` and ran
``make fit-eco-checks``. Each sign-off ran on 7 cores. The run took 138.9 minutes (8,334 s) and ended with exit status 0.
Used memory peaked at about 35 GB of 47 in the samples taken once a minute.

Verdicts, from the run's log and the grade lane's log::

   SIGNOFF PASS iqc: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS iqc_lag_eco: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS iqc_1200: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS iqc_1200_fit_eco: 32 passed; not applicable: antenna, levels
   Own checks passed: scan-shift xcheck clock-tree hold-buffers vt-share port-margins outline check-model macro-clocks

The last line was printed by ``make eco-checks``, ``make grade-checks`` and
``make fit-eco-checks``. ``iqc``'s own checks ran one by one, each printing
PASS, with ``make reset-pulses`` (three cases in each of the four
configurations) and ``make fb-start`` (21 of 21 starts after the fall in
every configuration, and in the grade's and the lag-fit ECO's runs with
``+slot_gaps`` too). No line of the run's log or of the grade lane's log
begins with FAIL. In each configuration the lock check passed 3 of 3 items,
the record check 18 of 18 and the rebuilt check 8 of 8. The faults passed 16
of 16 (``iqc``, ``capture_no_restart`` among them), 1 of 1 (``iqc_lag_eco``),
22 of 22 (``iqc_1200``) and 29 of 29 (``iqc_1200_fit_eco``).

Files against the working build
-------------------------------

Every GDS, final DEF, synthesized netlist, hand-off netlist and SPEF of the
four configurations equals the working build's, compared by SHA-256: run
044's for ``iqc``, ``iqc_lag_eco`` and ``iqc_1200``, and run 045's for
``iqc_1200_fit_eco``. The release notes give them (Views and hashes of 2.5).
Sign-off's figures of ``iqc``, ``iqc_lag_eco`` and ``iqc_1200`` in this run
equal those of run 044 in every entry but the RTL simulation's time, and
those of ``iqc_1200_fit_eco`` equal run 045's in the same way, so the README's
figures stand for the release. Run 045's sign-off of the lag-fit ECO passed
31 items, since its record item only wrote the figures; here the record
check compared them and passed.

CI
--

CI was not run beside the release run. ``.ci/run`` passed 16 of 16 steps on a
fresh clone of 205f2ab (run 045), and the commits from there to acba193
change documents, generated tables and the lag-fit ECO's picture only.
