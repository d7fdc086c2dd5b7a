017 Release run of 1.1
======================

``make signoff SIGNOFF_ARGS=--release`` was run in a fresh clone of commit
c2f64a7 (release 1.1), placed in the project's folder so that the locked
files resolve, with an empty build folder and eight threads. It built 1.0's
database from the RTL, signed off ``iqc``, ran the project's checks on it,
built the ECO (synthesis of the patched RTL, the miter, the patch on 1.0's
final database, hold repair, fill, GDS and views), signed off
``iqc_lag_eco`` and ran the project's checks on the ECO's database. It took
92 minutes and ended with exit status 0. CI (``.ci/run`` with an empty HOME)
passed on the same commit in a clone of its own (7 passed).

The sign-off's lines for release 1.0's configuration::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 3 s
   PASS  mutants      2 of 2 items passed, 1604 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       14 of 14 items passed, 168 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS iqc: 31 passed; not applicable: frozen, antenna, levels

and for the ECO's::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 2 s
   PASS  frozen       6 of 6 items passed, 265 s
   PASS  mutants      2 of 2 items passed, 1341 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS iqc_lag_eco: 31 passed; not applicable: antenna, levels, faults

The lock check passed in both, since the clone stood where the locked copy
resolves. Every other check of either configuration passed. The ECO's
configuration lists no fault of its own; the project's checks that it runs
on the ECO's database are the same scripts whose faults ``iqc`` plants.

The project's own checks, first on 1.0's database and then on the ECO's::

   SCAN SHIFT PASS: 16 chains of 930 to 931 flops shift as recorded
   ok   core_clk func  SS  insertion  245.0 ps (limit 350)  skew  28.4 ps (limit 80)  11444 sinks
   ok   hold buffers 370.3 um2 are 3.05 % of standard-cell area, budget 8 % (972.1 um2)
   ok   SLVT 1642 of 81257 standard cells, 2.0 % against at most 28 %

   SCAN SHIFT PASS: 16 chains of 750 to 1140 flops shift as recorded
   XCHECK PASS: 14 control outputs known at 3649 core_clk falling edges from 14.2 to 3257.3 ns, 283 AXI accesses
   ok   core_clk func  SS  insertion  245.7 ps (limit 350)  skew  29.4 ps (limit 80)  11426 sinks
   ok   hold buffers 360.5 um2 are 2.82 % of standard-cell area, budget 8 % (1023.0 um2)
   ok   SLVT 7197 of 87477 standard cells, 8.2 % against at most 28 %
   ok   aspect 1.399 against 1.40 +- 0.05, core 194.89 x 139.32 um, die 199.21 x 143.64 um
   Own checks passed: scan-shift xcheck clock-tree hold-buffers vt-share port-margins outline check-model macro-clocks

The record check compared 18 figures of each configuration with
``runs/signoff.csv`` and found each within 2 %; the layout, timing and power
of both databases equal those of run 008 (1.0) and run 016 (the ECO).

Built files against the release notes:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (first 16)
     - Against the notes
   * - ``build/views/iqc.v``
     - ``8a3ca93ef7a8d625``
     - equal
   * - ``build/pnr/final.gds``
     - ``6acefc4184c68a07``
     - equal
   * - ``build/views/iqc_SS.spef`` (and TT, FF)
     - ``9c4c43f9330c4fe2``
     - equal
   * - ``build/eco/views/iqc.v``
     - ``ccb76fa6f96c1665``
     - equal to run 016's build
   * - ``build/eco/pnr/final.gds``
     - ``4062b1c81cddbf38``
     - equal to run 016's build
   * - ``build/eco/views/iqc_SS.spef`` (and TT, FF)
     - ``f9ff81452ae40383``
     - equal to run 016's build
   * - ``build/eco/pnr/final.def``
     - ``d47efdb220fd58da``
     - equal to run 016's build

So 1.0 rebuilds to the GDS of its release notes, and the ECO repeats exactly
at eight threads from a clean checkout.

The mutants' survivors are those of runs 007 and 015: in ``iqc`` 4, 103 and
111, in ``iqc_lag_eco`` 4 and 105, each argued. Not run here:
``test=est_errors`` at seeds other than 1 (run 018 lists its misses).
