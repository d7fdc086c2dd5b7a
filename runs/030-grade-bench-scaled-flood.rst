030 The grade's bench items with the overflow flood scaled
==========================================================

The grade's four pending sign-off items (bench, coverage, mutants and
gatesim) wait on one step: ``test=capture+fb_stall`` floods the feedback FIFO
from a fixed 0.8 ns clock, which cannot overflow it at 833.33 ps. This run
asked whether that step is the only thing between the grade's RTL and those
checks. It is not a sign-off of the grade, and the release configuration is
unchanged.

Set-up
------

A scratch clone of commit 7c78043, outside the project's folder, with one
more patch in the clone's ``GRADE_PATCHES`` after the two lag patches. It
changes only the flood clock of the capture test, to 0.9 core periods, which
is exactly 1.0's 0.8 ns at 888.9 ps and 0.75 ns at the grade. The feedback
clock stays at the bench's 15/8 of the core period with one gap slot in 16::

   @@ -2941,7 +2941,7 @@
          flood[chain] = 1'b1;
   -      fb_period = 0.8;
   +      fb_period = 0.9 * core_period;
          wait_cycles(900);
   @@ -2959,7 +2959,7 @@
            flood[chain] = 1'b1;
   -        fb_period = 0.8;
   +        fb_period = 0.9 * core_period;
            wait_cycles(150 + 37 * burst);

Then, in the clone::

   make grade-sources
   signoff run signoff/iqc_1200.toml -j 8 --only design,bench,coverage,mutants --out build/signoff/flood

Result
------

It took 4.1 minutes. Every bench run passed, ``test=capture+fb_stall`` among
them, and the coverage and mutant checks ran. Each check then failed only on
its pending row, which sign-off refuses once nothing fails under it::

   FAIL  bench        17 of 18 items passed, 34 s
           fail pending/run/test=capture+fb_stall: nothing fails under the pending row iqc_1200:bench:run/test=capture+fb_stall: remove the row
   FAIL  coverage     3 of 4 items passed, 38 s
           fail pending/*: nothing fails under the pending row iqc_1200:coverage: remove the row
   FAIL  mutants      2 of 3 items passed, 242 s
           fail pending/*: nothing fails under the pending row iqc_1200:mutants: remove the row
           note: survivor 4 (all): build/iqc_1200/src/rtl/iqc_snapshot.sv:131: u_chain1.u_snapshot.capture_issued stuck at 1
           note: survivor 105 (control): build/iqc_1200/src/rtl/iqc_est_div.sv:53: u_est.u_solve.u_div.start inverted as the condition of 'if (start) begin', in the logic of u_est.u_solve.u_div.divisor_q

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade, flood at 0.9 core periods (this run)
     - 1.2 at 888.9 ps (run 021)
   * - Line coverage
     - 98.16 %
     - 98.16 %
   * - Branch coverage
     - 98.11 %
     - 98.11 %
   * - Mutants killed, all and control
     - 96.7 %, 95.0 %
     - 96.7 %
   * - Survivors
     - 4, 105
     - 4, 105

The survivors are 1.2's, argued in runs 009 and 015. So with the flood kept
at 1.0's ratio to the core clock, the grade's RTL passes the bench, coverage
and mutant checks of sign-off with 1.2's figures, and the overflow step is
the only cause of the bench, coverage and mutant items.

Gate-level simulation
---------------------

A second run in the same clone, with copies of the working build's
synthesized netlist and final DEF and GDS (SHA-256 787f978ae7ce and
aa6fa8a11856, release 2.1's), ran ``--only design,gatesim --out
build/signoff/flood-gatesim`` in 9.7 minutes. Every run passed on both
netlists, and the check failed only on its two pending rows::

   FAIL  gatesim      24 of 26 items passed, 581 s
           fail pending/synth/test=capture+fb_stall: nothing fails under the pending row iqc_1200:gatesim:synth/test=capture+fb_stall: remove the row
           fail pending/final/test=capture+fb_stall: nothing fails under the pending row iqc_1200:gatesim:final/test=capture+fb_stall: remove the row

So the overflow step is the only cause of all four pending items.

Not done
--------

The release configuration keeps the locked bench, the four items stay
pending, and the patch was not committed as a sign-off input, since the bench
of the grade is the locked one. No other sign-off check was run in the
clone.
