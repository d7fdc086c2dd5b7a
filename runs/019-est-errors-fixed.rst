019 est_errors at seeds 1 to 100 after the bench fix
====================================================

Run 018 traced the four ``test=est_errors`` misses to the bench. At seeds 10,
44 and 69 a case 2 capture (image 1.5 times the direct term) was misaligned
by the lag search of release 1.1, so bins that the bench expected excluded as
saturated were measured from unrelated pairs. At seed 100 bin 7 of the
constant image check got 7 pairs, below MIN_PAIRS, and its d = 0 pulled the
fit 298 units off. Case 1 (pure image) never reached the estimator. The
design was right against the specification, and it is not changed here: the
fix is in the ECO's bench patch alone, and the RTL patch is byte for byte that
of release 1.1.

Fix
---

* The unmeasurable cases run on aligned captures. Chain 1 is aligned once as
  on the ramp (n0 from the energy rule, feedback sample 0 from random data
  at D = 100, both confirmed by the window rules). Each case then starts on a
  planned edge with D set for a known true lag (-1, 0, +1), searches on
  feedback z = x over levels 10 to 1500, and switches to the limits pattern
  in bins 0 to 2 and its own feedback at reference n0 - D + 720, between
  window 0 and the first pair.
* LAG and LAG_NONE of every such capture are checked against the window
  rules and against the true lag, and a miss is reported as a misaligned
  capture.
* The bench's estimator model names the step that ends each bin. Every
  case compares the bin counts with the pattern (32 a bin, capture 4096 at
  PAIR_SPACING 7), the step with the case (no cross terms, zero divisor,
  saturated ratio) and MEASURED_BINS with the model.
* A new case 3 puts the pure image in bins 0 to 2 beside K bins with an
  image of 1/8. Its update (code 1, MEASURED_BINS 0x38 at order 2) is
  compared with the model bit for bit, so a bin wrongly measured after the
  zero divisor changes the fit. With every bin unmeasured it would not: the
  weights step then drops such a bin again.
* The constant image check collects up to 15 captures and requires
  MEASURED_BINS 0xFF before it compares the coefficients.
* ``signoff/iqc_lag_eco.toml`` runs ``test=est_errors`` at seeds 10, 44, 69
  and 100 as an extra bench.

Commands
--------

On the bench patch of commit 9d7b071, at four threads::

   make eco-sources
   signoff run signoff/iqc_lag_eco.toml -j 4 --only design,bench --out build/signoff/bench1
   build/signoff/bench1/bench/obj/bench +verilator+seed+N +test=est_errors +period_ns=0.88889

for N = 1 to 100, and the same on release 1.1's bench
(``build/signoff/base``, built the same way before the change).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - test=est_errors, seeds 1 to 100
     - 1.1 bench
     - 1.2 bench
   * - failing seeds
     - 10, 44, 69, 100
     - none
   * - seed 10
     - ``MEASURED_BINS 0x06 in unmeasurable case 2``
     - pass, case 2 LAG 1 at true lag 1
   * - seed 44
     - ``MEASURED_BINS 0x03 in unmeasurable case 2``
     - pass, case 2 LAG 1 at true lag 1
   * - seed 69
     - ``MEASURED_BINS 0x01 in unmeasurable case 2``
     - pass, case 2 LAG 1 at true lag 1
   * - seed 100
     - chain 1 c0 = -15,982, c1 -1,768, c2 1,700
     - pass, c off by at most 7 units
   * - aligned captures with LAG at the true lag
     - not checked
     - 400 of 400
   * - constant image, largest error of c_k
     - 298 units at seed 100
     - 11 units (limit 32), all 200 updates with 0xFF

In all 100 runs cases 0 to 2 ended with code 2 and MEASURED_BINS 0x00, case 3
with code 1 and 0x38, and every case with 32 pairs in each bin of its
pattern. The alignment found n0 at command edge + 9 in every run and
feedback sample 0 at lag -1 (97 runs) or -3 (3 runs). A run took 131 to 155
us of simulated time and under 0.75 s.

Release 1.0's bench is not changed. Built by hand with the sign-off's
simulator options on ``rtl`` and ``tb``, it still fails at seed 100 (c0 =
-15,986, c1 -1,757, c2 1,691) and passes at seed 1.

The image-ratio rates of the lag search were repeated with the study script
(``python3 tests/cases/lag_metric.py --image-ratio 5000``). They equal those of
run 018: the complex metric missed no window of 5,000 up to h = 1, then 5 at
1.25, 40 at 1.5 and 417 at 2.

Each new check fails
--------------------

Each check was run once on a bad input, in scratch copies (not kept) built
with the sign-off's simulator options:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Bad input
     - First report lines
   * - case feedback already in the lag search, seeds 1 to 100
     - case 2 at seeds 25, 59 and 99 (as in 1.1): ``misaligned capture, LAG
       -2 and LAG_NONE 0 at true lag 1``, then ``MEASURED_BINS 0x03 in case
       2, the pattern gives 0x00``
   * - lag search keeping the worse lag (RTL)
     - ``case 0: LAG 0, LAG_NONE 0, the window rules give -1, 0`` and
       ``misaligned capture``
   * - capture of 2048 samples
     - ``case 0: bin 0 holds 17 pairs, the pattern 32``
   * - pure image of 0.75 in case 1
     - ``case 1: the model ends bin 0 with outcome 6`` (saturated, not zero
       divisor)
   * - image of 0.5 in case 2
     - ``case 2: the model measures bins 0x07``
   * - no reference in the lag search
     - ``case 1: window 0 below the energy threshold``
   * - zero-divisor bin marked measured (RTL)
     - ``MEASURED_BINS 0x3f in case 3, the pattern gives 0x38`` and three
       shadow values; the 1.1 bench passes on it
   * - constant image with MAX_CAPTURES 1
     - ``chain 0: constant image measured bins 0x7f, bin counts 32 32 32 32
       32 32 32 7``

Removing the zero-divisor test altogether (RTL) passes: such a bin reaches D
= 0 at step 6 and is excluded there, so the first test changes no output.

Coverage and mutants
--------------------

The zero-divisor branch (``if (!divisor_nonzero && acc == '0)`` in the
solver) is the only branch that changed: uncovered on release 1.1's bench
(``--only coverage --out build/signoff/cov0``) and covered on this one.
A scratch copy of the solver that printed its exclusions showed bins 0 to 2
ended there in case 1 at seed 1.

::

   signoff run signoff/iqc_lag_eco.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/e4

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        17 of 17 items passed, 159 s
   PASS  coverage     3 of 3 items passed, 160 s
   PASS  mutants      2 of 2 items passed, 407 s
           note: survivor 4 (all): .../iqc_snapshot.sv:131: u_chain1.u_snapshot.capture_issued stuck at 1
           note: survivor 105 (control): .../iqc_est_div.sv:53: u_est.u_solve.u_div.start inverted ...
   SIGNOFF PARTIAL iqc_lag_eco (not signed off): 5 passed; not run: gatesim, ...

Lines rose from 98.01 % to 98.16 % (2,026 of 2,064) and branches from 98.01 %
to 98.11 % (935 of 953). Mutants are unchanged from run 015: 29 of 30 and 19
of 20, with survivors 4 and 105 as argued there. The four seeds ran in the
coverage and mutant checks and passed there, with and without random initial
values. Their mutant runs gave the same lines as the plain bench at the same
seed, while the coverage build draws other stimulus at the same seed.

Not run
-------

The sign-off's bench check runs the design's twelve runs only, and an extra
bench does not count at a release, so a release run checks the four seeds in
neither. Seeds 2 to 100 were run for ``test=est_errors`` alone, on RTL only.
No gate-level simulation and no check beyond mutants was run. The 1.0 bench
keeps its seed 100 miss.

The seeds as runs of the design's bench
---------------------------------------

The four seeds now stand in the design's own bench, so that the bench check
and a release run them. The bench already held the twelve runs that
sign-off allows, so four runs were freed by joining the shorter tests into
runs that already held others. Every test that opens a run opened one
before, with the same stimulus at seed 1.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Run
     - Simulated
     - CPU
   * - ``test=workload``
     - 41 us
     - 0.40 s
   * - ``test=corners+fb_sweep+fb_restart+fb_reset_long``
     - 228 us
     - 1.41 s
   * - ``test=reset_min+reset_short+resets+reset_lone``
     - 206 us
     - 1.88 s
   * - ``test=sources+est_exact+swap``
     - 183 us
     - 1.33 s
   * - ``test=est_errors+est_limits``
     - 194 us
     - 1.19 s
   * - ``test=axi+survivors+control+busy_snap+release_edge``
     - 166 us
     - 1.51 s
   * - ``test=capture+fb_stall``
     - 194 us
     - 1.43 s
   * - ``test=lag+lag_ramp+lag_image``
     - 332 us
     - 2.78 s
   * - ``test=est_errors +verilator+seed+N``, N = 10, 44, 69, 100
     - 131 to 150 us
     - 0.73 to 0.94 s

The bench's watchdog ends a run at 400 us, and the longest joined run takes
206 us. The sign-off passes ``+verilator+seed+1`` ahead of every run's
plusargs, and the simulator takes the later seed. A run given
``+verilator+seed+1 +test=est_errors +verilator+seed+10`` printed the same
lines as one given seed 10 alone, wall time aside. The extra bench held
exactly these four runs, so it was removed. Coverage and mutants give run
019's figures without it.

The first order tried, ``test=resets+reset_lone+reset_min+reset_short``,
passed but lost one branch (935 to 934 of 953): the saturation of the I part
in the lag search's feedback rounding (``word_low[15:7] == 9'h0ff`` in
``iqc_lag.sv``). Only random feedback reaches it, 4 times in
``test=reset_min+reset_short`` at seed 1, and a test that follows another
draws other stimulus. With ``reset_min`` first again the branch is covered.
The Q part's saturation is reached the same way, in that run and in
``test=capture+fb_stall``. Each joined run also passed at seeds 2 to 10
from random initial values (``+verilator+rand+reset+2``), run by hand on
the sign-off's bench build.

::

   make eco-sources
   signoff run signoff/iqc_lag_eco.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/seeds

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        17 of 17 items passed, 78 s
   PASS  coverage     3 of 3 items passed, 108 s
   PASS  mutants      2 of 2 items passed, 415 s
           note: survivor 4 (all): .../iqc_snapshot.sv:131: u_chain1.u_snapshot.capture_issued stuck at 1
           note: survivor 105 (control): .../iqc_est_div.sv:53: u_est.u_solve.u_div.start inverted ...
   SIGNOFF PARTIAL iqc_lag_eco (not signed off): 5 passed; not run: gatesim, ...

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Extra bench (run 019)
     - Design's bench
   * - bench runs with test=est_errors at seeds 10, 44, 69, 100
     - none (4 in the extra bench)
     - 4 of 12
   * - CPU time of the bench's runs
     - 12.3 s
     - 15.4 s (limit 40 s)
   * - lines
     - 98.16 % (2,026 of 2,064)
     - 98.16 % (2,026 of 2,064)
   * - branches
     - 98.11 % (935 of 953)
     - 98.11 % (935 of 953)
   * - mutants
     - 29 of 30 and 19 of 20
     - 29 of 30 and 19 of 20
   * - survivors
     - 4 and 105
     - 4 and 105

The CPU time before is that of the twelve runs on commit d7bccf3
(``--only design,bench --out build/signoff/base``), and both times were
taken on a shared machine. The uncovered lines and branches equal those of
the old arrangement, run again on d7bccf3 (``--only design,coverage --out
build/signoff/cov019``).

No gate-level simulation was run. It now takes the four seeds on both
netlists. Its three random starts append seeds of their own (4 to 6 at the
default seed), which the simulator takes, so only the start from all ones
runs seeds 10, 44, 69 and 100 there. Its time should grow with the RTL time
of the runs, by about a quarter from run 016's 1,462 s (an estimate). The
feedback saturation above is reached only by random stimulus, and no test
aims at it.
