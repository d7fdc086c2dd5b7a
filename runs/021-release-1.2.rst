021 Release run of 1.2
======================

``make signoff SIGNOFF_ARGS=--release`` was run in a fresh clone of commit
a693607 (release 1.2), placed in the project's folder so that the locked
files resolve, with an empty build folder and eight threads. It built 1.0's
database from the RTL and signed off ``iqc`` with the project's checks on it,
while it built the ECO beside (synthesis of the patched RTL, the comparison,
the cones, the proof of the patched netlist, the patch on 1.0's final
database, hold repair, fill, GDS and views). It then signed off
``iqc_lag_eco`` and ran the project's checks on the ECO's database. It took
75 minutes and ended with exit status 0.

The sign-off's lines for release 1.0's configuration::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 3 s
   PASS  slack        36 of 36 items passed, 324 s
   PASS  mutants      2 of 2 items passed, 1478 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       14 of 14 items passed, 233 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS iqc: 31 passed; not applicable: frozen, antenna, levels

and for the ECO's::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 3 s
   PASS  equiv        6 of 6 items passed, 360 s
   PASS  slack        36 of 36 items passed, 409 s
   PASS  frozen       8 of 8 items passed, 518 s
   PASS  mutants      2 of 2 items passed, 1819 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS iqc_lag_eco: 31 passed; not applicable: antenna, levels, faults

Every check of either configuration passed. The ECO's bench ran
``test=est_errors`` at seeds 10, 44, 69 and 100 among its twelve runs. The
record check passed on the 18 figures of each configuration against
``runs/signoff.csv``, and the ECO's figures line equals run 020's (setup
+28.2 ps, hold +10.0 ps, 70.756 mW, 524,363 um of wire).

The equivalence check of the ECO's netlist (``build/eco/netlist/iqc.v``)
against the patched RTL, ahead of its layout, passed with exit status 0. Its
log is kept in ``tools/log/eco_netlist_proof.txt`` beside run 020's.

The project's own checks, first on 1.0's database and then on the ECO's::

   SCAN SHIFT PASS: 16 chains of 930 to 931 flops shift as recorded
   ok   hold buffers 370.3 um2 are 3.05 % of standard-cell area, budget 8 % (972.1 um2)
   ok   SLVT 1642 of 81257 standard cells, 2.0 % against at most 28 %

   SCAN SHIFT PASS: 16 chains of 792 to 975 flops shift as recorded
   XCHECK PASS: 14 control outputs known at 3649 core_clk falling edges from 14.2 to 3257.3 ns, 283 AXI accesses
   ok   hold buffers 360.2 um2 are 2.84 % of standard-cell area, budget 8 % (1013.5 um2)
   ok   SLVT 1850 of 86708 standard cells, 2.1 % against at most 28 %
   ok   func FF: 0 port bits with less than 10 ps of hold without the clock path credit
   Own checks passed: scan-shift xcheck clock-tree hold-buffers vt-share port-margins outline check-model macro-clocks

On 1.0's database the port-margin check also printed a hold floor of
-1e9 ps, which means none is set there; commit 3208af9 leaves that line out
where no floor is set. The verdicts are unchanged.

Built files against the release notes:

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
   * - ``build/eco/pnr/final.gds``
     - ``e423a669dab769c6``
     - run 020's build, release 1.2's notes
   * - ``build/eco/pnr/final.def``
     - ``9d0a680fcc5f6e5c``
     - run 020's build
   * - ``build/eco/views/iqc.v``, ``iqc_SS.spef``
     - ``11e5d5020fddc95a``, ``78b21aab76b1b548``
     - run 020's build, release 1.2's notes
   * - ``build/eco/netlist/iqc.v``
     - ``e5af57a470f31eb4``
     - run 020's build, release 1.2's notes

The Tcl patch of the ECO (``build/eco/pnr/eco_cones.tcl``) differs from
run 020's only in its first line, a comment that names the build folder.
