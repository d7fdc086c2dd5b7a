036 Corrections of the grade's hand-off, signed off again without a layout change
================================================================================

The corrections of release 2.3's hand-off (design review J3 to J8 and K1 to
K6) changed the grade's bench patch, its design file, the faults of its
sign-off configuration, the port-margin check's floor scope, the MTBF script
and documents. 2.3's layout was not touched: the grade's databases in the
working build are run 034's. This record holds the runs that judged the
corrections.

Sign-off of the grade on the corrected bench
--------------------------------------------

::

   signoff run signoff/iqc_1200.toml -j 6 --record --out build/signoff/iqc_1200

took 78 minutes beside other work and passed every check but ``faults``,
which could not run: two fault entries named the same patch
(``pair_grant_feedback.patch``, for sign-off's bench and for the probe runs)
and neither had a name of its own, which sign-off refuses as a whole::

   ERROR faults       0 of 1 items passed, 0 s
           error run: each [[fault]] needs a name, or a patch, of its own

The four probe-run faults got names, and the faults check alone ran again::

   signoff run signoff/iqc_1200.toml -j 4 --only faults --out build/signoff/iqc_1200.faults
   PASS  faults       22 of 22 items passed, 814 s

So every check of the grade passed on the corrected bench, in two runs. The
whole run's report, from which ``make grade-tables`` writes the power table,
keeps its verdict FAIL for the faults entry. The power of the first bench run, now ``test=workload`` alone::

   total: 74.91 mW on the run test=workload, mode func, corner TT
   drop/VDD: 2.2023 % (at most 3), 15.4 mV at u_chain0.u_fb_fifo.u_fb_ram.u_macro (37.12, 108.96)
   drop/VSS: 2.1536 % (at most 3), 15.1 mV at u_chain0.u_fb_fifo.u_fb_ram.u_macro (37.12, 108.96)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 033 (2.3 as released)
     - Run 036
   * - Power at TT, sign-off's workload
     - 68.6 mW on ``workload+pair_phase``
     - 74.9 mW on ``workload`` (internal 52.2, switching 13.9, leakage
       0.9; clock 9.0, macros 31.6)
   * - Supply current at 0.70 V
     - 98.0 mA
     - 107.0 mA
   * - Static drop
     - 2.20 %
     - 2.20 % VDD, 2.15 % VSS
   * - Bench
     - 17 of 17
     - 17 of 17, twelve runs, the largest at 354 us of the 400 us watchdog
   * - Samples a cycle, envelope and output latency
     - 1.000, 10, 21
     - 1.000, 10, 21, on the workload alone
   * - Coverage, mutants
     - 98.16 % and 98.11 %; 96.7 % and 90 %
     - as run 033; 96.7 % and 90 %, survivors 4, 95 and 105
   * - Setup and hold WNS
     - +21.3 ps, +10.7 ps
     - the same database: +21.3 ps, +10.7 ps

The drop sits at chain 0's FIFO RAM, whose current the sign-off sets from the
macro's fixed power, so it did not move with the total. The ``--record`` run
renewed the grade's power in ``runs/signoff.csv``. The other figures were
equal.

Bench, probes and faults
------------------------

Sign-off's bench alone passed 17 of 17 before the whole run, and the mutant
check gave 96.7 % overall and 90 % on control with the same three
survivors. The B1 and B2 packer swaps failed ``pair_phase+gap_updates``,
``sources+est_exact+swap+pair_exact`` and the lag run with ``+slot_gaps``
(B2 also the ``est_errors`` runs at seeds 10, 69 and 100). The grant-cycle
feedback error (``pair_grant_feedback``) failed seven runs of sign-off's
bench, ``pair_exact`` among them, while the clean bench passed. In a scratch
run at seed 1 it passed ``workload`` and ``pair_phase``, so 2.3's bench could
miss it.

``make grade-fifo-fill`` passed its five runs in 14 s. The pair monitor
checked 21 and 24 takes in consecutive cycles on the two chains of the 1.99
run, with no error in any run. Each branch failed on its fault, by hand on a
scratch copy: the flood at 32 words, the within-rates fill with a drain of
one word in three cycles (64 words, words dropped), the pair content and the
consecutive takes (2.2's take rule).

Port-margin floor scope
-----------------------

.. list-table::
   :header-rows: 1

   * - Database
     - Scope
     - Smallest hold without the credit
   * - 1.0
     - none
     - 1.82 ps (``dac1_i[10]``, func FF), as released
   * - 1.2
     - every port bit, both modes
     - 14.72 ps (``fb0_data[50]``, shift FF); 16.01 ps at func FF
       (``dac0_q[14]``)
   * - Grade
     - DAC and envelope outputs
     - 25.42 ps (``dac1_i[14]``, func FF); at every bit 13.98 ps
       (``scan_in[10]``, shift FF)

Each check took about 40 s a database, and the three tables equal the
committed ones. The fault ``dfe_hold_floor_eco`` put ``dfe0_valid`` at
5.5 ps, which the full scope failed (``FAIL func FF: 1 port bits with less
than 10 ps``) and the outputs' scope passed.

MTBF at the worst fixed phase
-----------------------------

``make mtbf`` took 10 minutes. The cell's fits were as before (tau 12.01 and
11.84 ps at SS). With every data edge inside the window the MTBF is
exp(t_r / tau) over the data rate, a factor of about 225 below the average:

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Averaged
     - Worst fixed phase
   * - Grade, block
     - 6.5e10 years
     - 2.9e8 years
   * - Grade, chain 1's write pointer (693.6 ps to resolve)
     - 2.0e11 years
     - 8.9e8 years

Not run
-------

The faults of ``iqc_lag_eco`` were not run through sign-off; the new fault
ran by hand. The grade's own checks other than the port margins were not
run again, since their inputs did not change.
