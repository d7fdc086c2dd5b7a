034 Release run of 2.3
======================

``make signoff SIGNOFF_ARGS=--release`` was run in a fresh clone of commit
1955b0b (release 2.3), placed in the project's folder so that the locked
files resolve, with an empty build folder. It built release 1.0's database
from the RTL and signed off ``iqc`` with the project's checks, while it built
the lag-search ECO (1.2) and the 1.2 GHz grade beside it, then signed off
``iqc_lag_eco`` and ``iqc_1200`` and ran the project's checks on each
database. It took 205 minutes and ended with exit status 0. For
part of its first hour CI ran beside it (below).

Verdicts, from the run's log::

   SIGNOFF PASS iqc: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS iqc_lag_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS iqc_1200: 31 passed; not applicable: frozen, antenna, levels
   Own checks passed: scan-shift xcheck clock-tree hold-buffers vt-share port-margins outline check-model macro-clocks

The project's own checks passed on each of the three databases: 1.0's one
by one, the ECO's and the grade's through ``make eco-checks`` and ``make
grade-checks``, each of which printed the line above. In each configuration
the lock check passed 3 of 3 items and the record check 18 of 18, and the
grade's faults passed 15 of 15.

Files against their notes and the working build
------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - SHA-256, release run
   * - ``build/pnr/final.gds`` (1.0)
     - ``6acefc4184c68a07`` (start), equal to 1.0's notes
   * - ``build/eco/pnr/final.gds``, ``final.def`` (1.2)
     - ``e423a669dab769c6``, ``9d0a680fcc5f6e5c`` (start), equal to 1.2's
       notes
   * - ``build/iqc_1200/pnr/final.gds``
     - ``a51e03f46a9f24895599d4a2627836327e418d08d95819b33addbe1708f755b3``
   * - ``build/iqc_1200/pnr/final.def``
     - ``564b383a3e3e9e573bdd227d3e860cadde05e78adbbfe9b802c778bdaacc729e``
   * - ``build/iqc_1200/synth/iqc.v``
     - ``af8d7605da7f6fb46283d397d04d501731cb5cee57674edacf196c250ddde1dc``
   * - ``build/iqc_1200/views/iqc.v``
     - ``1903b7be0ef12974f9583acfe8995d370f50071431bb7be91615193c4bdfc288``
   * - ``build/iqc_1200/views/iqc_SS.spef``
     - ``ec397c3933885e121e23df2bd78117031ce4aa4ef1a05df2b8e5e0769d53400e``

The grade's five files are equal to the working build of run 033, so its
figures stand for the release.

CI
--

``.ci/run`` on a fresh clone of b7d5fe8 (the release notes' first commit),
with ``env -i`` and an empty HOME, beside the release run: 13 passed, 0
failed, in 1073 s (17.9 minutes). Its grade steps were the placement,
equivalence, early check, floorplan check, FIFO fill check (10 s) and the
grade's lock, design and bench checks (105 s).
