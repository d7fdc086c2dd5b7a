015 Mutant survivors of the ECO bench
=====================================

The mutant check of the ECO's sign-off configuration in run 014 left three
survivors. Survivor 4 is the one argued in run 007. The other two, 95 in the
estimator's solver and 105 in its divider, had no test or argument in the
ECO's draw. Each changes a register only at times when nothing reads it, so
no input sequence tells it from the design, and no test was added. The
arguments are below. They are arguments, not proofs. The bench patch is
unchanged.

Each mutant was first applied by hand to a scratch copy of the patched RTL to
see what it changes. The copies are not committed. The mutant check was then
run twice on commit ddafade, at four threads::

   signoff run signoff/iqc_lag_eco.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/mut

   PASS  bench        17 of 17 items passed, 78 s
   PASS  coverage     3 of 3 items passed, 78 s
   PASS  mutants      2 of 2 items passed, 316 s
     all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
     control  95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
     survivor 4 (all): .../eco/src/rtl/iqc_snapshot.sv:131: u_chain1.u_snapshot.capture_issued stuck at 1
     survivor 105 (control): .../eco/src/rtl/iqc_est_div.sv:53: u_est.u_solve.u_div.start inverted ... divisor_q

The second run (``--out build/signoff/mut2``) gave the same figures and
survivors, with the mutant check in 335 s.

.. list-table::
   :header-rows: 1
   :widths: 8 36 12 12 32

   * - Mutant
     - Change
     - Run 014
     - Run 015
     - Answer
   * - 95
     - bit 0 of ``pivot`` set when the fit ends with code 2 (too few
       measured bins)
     - survived
     - proved equivalent
     - changes no output, argument below
   * - 105
     - divisor register loaded in every cycle without a start, held in the
       start cycle
     - survived
     - survived
     - changes no output, argument below (the mutant argued as 103 in run
       007)

The control figure rose from 18 of 20 (90 %) to 19 of 20 (95 %) only because
the sign-off's own proof of 95 closed in both runs, in well under a second.
Run 014 left the same mutant of the same sources a survivor, and its proof log
was not kept, so we do not know why. A later draw can list 95 again, and the
argument below then answers it. The proof of 105 stopped at its CPU limit
without an answer (an empty proof log) in both runs.

Two mutants that change no output
---------------------------------

Survivor 95. When the count step finds fewer than K measured bins, the solver
ends the fit with code 2 and returns to idle. The mutant also sets bit 0 of
``pivot`` there, which changes the register whenever that bit was low.
``pivot`` is read only by the steps after the count: the normal equations,
the elimination, the back substitution and the store of each quotient that
the back substitution starts. Every path into them passes the count's other
branch, which sets ``pivot`` to zero. The bin steps, the weights and the count
itself do not read it, and neither a reset nor a cancel does. The changed
value is therefore always overwritten before it is read. The statement is the
one of 1.0's survivor 93 in run 007, twelve lines further down after the
zero-padded reads of the lag patch.

The mutation sits on the multiplexer input that keeps ``pivot`` on the code-2
branch. A scratch copy that sets bit 0 on the branch into the fit instead
fails ``test=sources+est_exact`` at once ("estimator while software is
selected: estimator code 2, expected 6"). The sign-off's own mutated build
with mutant 95 selected passes all twelve runs at seed 1, so the drawn mutant
is the code-2 one.

Survivor 105. The mutant loads the divisor register in every cycle without a
start and holds it in the start cycle. During a division it therefore holds
the divisor input of the cycle before, where the design holds the input of
the start cycle. The register is read only through the remainder subtraction
while the divider is busy. The solver writes the divisor once a bin's
denominator is known, five cycles before the first of that bin's two
divisions starts, and at the first product of each back-substitution step, at
least three cycles before that step's division starts. It writes nothing while
it waits for a division. A STOP, or the end of an update without AUTO, resets
the divider at the next edge through the solver's reset. Only an update ended
with code 5 while AUTO is set leaves a division running with the solver idle,
and the next update then collects and reads pairs before its first divisor
write, far longer than the 39 cycles of the longest division. The divisor
input is thus the same from the cycle before a start to the end of the
division, and both registers hold the same value whenever it is read. Neither
the divider nor the solver's divisor writes are touched by the lag patch, so
this is the argument of run 007 for the same mutation.

Simulation of the mutants
-------------------------

As a check on the two arguments, not a proof, we built four scratch copies
of the patched sources as the sign-off builds the bench: the design, the
design with monitors, and each mutant written into the source. Each of them
printed the solver's outputs (idle, result, the measured mask, pair ready,
the coefficient address and the new value) whenever they changed. All twelve
runs at seeds 1 to 10, with random initial values as in the sign-off's mutant
runs, gave the same logs for the mutants as for the design, apart from paths
and run times, 53,463 lines of the solver's outputs at seed 1 alone.

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Monitor in the design copy, 120 runs
     - Count
   * - code-2 ends with ``pivot[0]`` low, where the mutant changes the
       register
     - 1,590
   * - fit steps while that value stands
     - 0
   * - divisions with busy cycles
     - 20,023
   * - cycles in which the divisor differs from the start cycle's, from the
       cycle before a start to the end of the division
     - 0
   * - busy divider cycles while the solver is not waiting for it
     - 0

Both monitors were seen to fire when inverted. No bench run leaves a division
running after a code-5 end with AUTO set. A scratch copy of ``test=control``
whose core reset in AUTO starts two axi_clk cycles into a division, instead
of in the collection, does: the divider ran on for 10 cycles with the solver
idle, and the run passed on the design and on mutant 105 at seeds 1 to 4 with
the same logs. The bench itself keeps the reset in the collection.

Other findings
--------------

The scratch runs also showed a miss of the patched sources that does not
depend on either mutant. ``test=est_errors+est_limits`` failed at seed 10 in
every copy, the design's included, and ``test=est_errors`` alone, at seeds 1
to 100, failed at seeds 10, 44 and 69::

   ERROR 48295.181 ns, core cycle 54332: MEASURED_BINS 0x06 in unmeasurable case 2

This is the case of an image of 1.5 above a gain of 1, which must leave every
bin unmeasured. The lag search of chain 1 ends that capture with LAG_NONE at
seeds 10 and 44 and with lag -3 at seed 69, where seed 1 finds lag -1. We did
not check the true lag of each seed, so the cause is not known. Release
1.0's sources pass at those seeds. At seed 100 both fail the constant image
of 1/8 (c0 of chain 1 at -15,982 in the patch and -15,986 in 1.0, against
-16,384). The sign-off's bench runs seed 1 only, where both pass. Neither miss
was worked on here. Run 018 traces both to the bench's stimulus.

Not run here: the bench on the netlists, equivalence and the rest of the
sign-off, and the ECO's layout, which stays as in run 014.
