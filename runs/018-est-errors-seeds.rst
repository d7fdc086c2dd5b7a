018 est_errors misses at seeds 10, 44, 69 and 100
==================================================

Run 015 listed four seeds of ``test=est_errors`` that fail outside the
sign-off's seed 1. We reproduced them and traced each to its cause. None is
a fault of the RTL against the specification. All four come from the bench's
stimulus, and the first three also show a gap in the specification. No RTL,
bench or patch was changed.

Reproduction
------------

The bench was built by the sign-off on the patched sources at ce8a29e::

   make eco-sources
   signoff run signoff/iqc_lag_eco.toml -j 4 --only design,bench --out build/signoff/est

   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        17 of 17 items passed, 33 s

Its binary was then run alone, as the sign-off runs it, with
``+verilator+seed+N +test=est_errors +period_ns=0.88889``. The sources of
1.0 (``rtl`` and ``tb`` unpatched) were built with the sign-off's simulator
options into a scratch folder. Seeds 1 to 100 of both gave exactly the
misses of run 015:

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Seed
     - Release
     - Report line
   * - 10
     - 1.1
     - ``MEASURED_BINS 0x06 in unmeasurable case 2``
   * - 44
     - 1.1
     - ``MEASURED_BINS 0x03 in unmeasurable case 2``
   * - 69
     - 1.1
     - ``MEASURED_BINS 0x01 in unmeasurable case 2``
   * - 100
     - 1.1
     - ``chain 1: constant image of 1/8 gave c0 = (-15982, 0)``, c1 -1,768,
       c2 1,700
   * - 100
     - 1.0
     - ``chain 1: constant image of 1/8 gave c0 = (-15986, 0)``, c1 -1,757,
       c2 1,691

To see inside, we added two monitors to scratch copies of both benches (not
committed). They draw no random numbers, and every seed gave the same result
with them as without.

* At every lag decision the lag monitor rebuilds R_L, I_L, E_L and the 1.0
  sum C_L from the samples that the search used, with the formulas of
  "Capture, pairing and binning" (Lag search). It compares them with the
  lag unit's registers. It finds the true lag by looking up the reference
  edge that each used feedback sample observed.
* At the end of every update the estimator monitor takes the pairs that the
  solver read and runs the bench's own estimator model on them. It also
  checks that each pair's feedback was observed from its own reference.

In the 100 runs of each release, the sums equalled the formulas at all 1,500
lag decisions. LAG and LAG_NONE followed the window rules every time. The
measured bins and the end code equalled the model's in all 1,800 updates
that read pairs. The 100 decisions with no known true lag are those of case
0, whose feedback is zero.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - est_errors, seeds 1 to 100
     - 1.0
     - 1.1
   * - failing seeds
     - 100
     - 10, 44, 69, 100
   * - lag decisions, with a known true lag
     - 1,500, 1,400
     - 1,500, 1,400
   * - decisions that missed the true lag
     - 0
     - 3, all case 2
   * - case 2 captures that the other metric would have missed
     - 1 (1.1 metric, seed 96)
     - 0 (1.0 metric)

Seeds 10, 44 and 69: an image above the direct term
---------------------------------------------------

Case 2 drives chain 1 with references of levels 10 to 1500 in random phases
and feedback z = x + 1.5 conj(x) (gain 1, image 1.5). The bench sets MIN_PAIRS
to 8 and takes one capture of 2048 samples. On an aligned capture every pair
gives d = 1.5, and each bin is excluded as saturated because its \|N_re\| >= D
("Estimator algorithm", Image ratio of a bin, step 6). That is why the bench
expects MEASURED_BINS 0. At seed 1 the 96 pairs are all aligned and no bin is
measured.

In the three failing captures the search did not find the true lag:

.. list-table:: P_L / E_L of the case 2 window, 1.1 (true lag in bold)
   :header-rows: 1
   :widths: 10 18 18 18 18

   * - L
     - seed 10
     - seed 44
     - seed 69
     - seed 1
   * - -4
     - 8,227
     - 9,189
     - 1,111
     - 446
   * - -3
     - 1,112
     - **9,099**
     - 3,598
     - 377
   * - -2
     - 1,005
     - 2,648
     - 1,098
     - 2,048
   * - -1
     - 870
     - 1,308
     - 201
     - **29,793**
   * - 0
     - 1,050
     - 1,454
     - 1,517
     - 490
   * - +1
     - **6,157**
     - 301
     - **3,413**
     - 91
   * - +2
     - 801
     - 19
     - 1,007
     - 377
   * - +3
     - 331
     - 3,969
     - 356
     - 1,033
   * - +4
     - 1,136
     - 3,202
     - 53
     - 279
   * - LAG, LAG_NONE
     - 0, 1
     - 0, 1
     - -3, 0
     - -1, 0

At seed 10 lag -4 won with R = -58,644, I = 25,231 and E = 495,405. The
true lag +1 had R = 48,256, I = -18,117 and E = 431,540, against R =
117,646 at seed 1's true lag. So the capture used L = 0 while the true lag
was +1. At seed 44 the true lag -3 lost to the edge by 1 %. At seed 69 lag
-3 beat the true lag +1. The pairs were therefore misaligned by 1, 3 and 4
samples, and the monitor found that none of the 96 pairs had been observed
from its own reference. Each ratio is then the quotient of two unrelated
sums, and a bin whose ratio has both parts inside plus and minus 1 can be
measured:

* seed 10: bins 1 and 2, d = (0.889, -0.506) and (0.608, 0.516)
* seed 44: bins 0 and 1, d = (0.316, 0.444) and (0.243, -0.487)
* seed 69: bin 0, d = (0.637, 0.685)

Fewer than three bins were measured each time, so every update still ended
with code 2. Had all three bins been measured (K = 3 at order 2), the update
would have loaded a step computed from unrelated pairs. No run showed this,
and it needs an image beyond any that the documents model.

The cause is the 1.1 metric on feedback that is mostly image. At the true lag
the sum of z' conj(x') is the sum of \|x\|^2 plus 1.5 times the sum of
conj(x)^2. For 32 samples of these levels, the second sum has a random phase
and a typical size of 0.36 of the first, so it can cancel much of it. At a
wrong lag both terms are unrelated, with a typical size of 0.32 of the direct
sum. One of eight wrong lags then wins in about 1 % of windows. The 1.0 metric
correlates \|z\| = \|x\| \|1 + 1.5 e^(-2j phase)\| with \|x\|, which stays
positive, and it would have found the true lag in all three windows, with
margins of 1.37, 1.21 and 1.20 over the best other lag. The failing seeds
carry no meaning of their own. The two releases reach case 2 at different
times, so they draw different references, and on 1.0's case 2 captures the 1.1
metric would have missed seed 96 instead. The study script gives the rates on
this stimulus (``python3 tests/cases/lag_metric.py --image-ratio 5000``, 90
s)::

   image h, gain 1    1.0: C^2/E  1.1: |C|^2/E
   0.00                   0/5000       0/5000
   0.10                   0/5000       0/5000
   0.25                   0/5000       0/5000
   0.50                   0/5000       0/5000
   0.75                   0/5000       0/5000
   1.00                  11/5000       0/5000
   1.25                   0/5000       5/5000
   1.50                   0/5000      40/5000
   2.00                   0/5000     417/5000

The simulator's 4 misses in 200 case 2 windows at h = 1.5 (3 in 1.1's
captures, 1 in 1.0's) agree with 40 in 5,000 within the small sample. The
1.0 metric has its own weak point at h = 1, where the feedback 2 x_i is real
and its magnitude follows the phase.

The design is right against the specification. "What LAG shows" promises
the true lag only where the reference changes much more than the feedback
departs from a fixed complex multiple of it. An image of 1.5 times the
direct term is far outside that. The bench is weak because case 2 depends on
a correct alignment that it neither arranges nor checks. The specification
has a gap, because neither note says how large an image the lag search
tolerates. It also does not say that a chain whose image reaches the direct
term can have misaligned captures, and so measured random ratios instead of
excluded saturated ones. The images that the documents use, the modelled
image of -29 to -32 dBc and \|h\| <= 0.1 in the estimator's accuracy check,
lie far below h = 0.75.

Fix for a later release, not made here:

* Bench: in the three unmeasurable cases, keep the feedback at z = x until
  the lag decision and switch to the case's feedback before the first pair.
  The alignment is then certain whatever the metric, and the cases test the
  estimator's exclusions. The bench should also check LAG against the true
  lag, so that a misaligned capture is reported as one.
* Specification: in "What LAG shows", give the image ratio up to which the
  search was seen to find the true lag on random-phase traffic (h = 1 at
  gain 1, no miss in 5,000 windows). In the estimator note, add that bins
  are excluded as saturated only on an aligned capture.
* Design: no change for images in the specified range. In a scratch check
  (not kept), we added the sum of z' x' to the metric,
  \|sum z' conj(x')\|^2 + \|sum z' x'\|^2. It missed nothing up to h = 4,
  but it missed 708 of 1,280 sawtooth windows of run 012, so we do not
  propose it.

Seed 100: bin 7 short of MIN_PAIRS
----------------------------------

In the constant image check, both chains see z = x + conj(x) / 8 on
references that are multiples of 8, with levels 0 to 3600. The bench sets
MIN_PAIRS 8, MAX_CAPTURES 4 and MIN_WEIGHT 0x80, and one update at mu = 1
must give c = -1/8 within 32 units (PRECISION). The lag was not involved.
In both releases the four captures of chain 1 found their true lags (-1, +1,
-1, -1), and all 231 pairs were aligned. The measured bins gave 1/8 within
one unit.

Bin 7 received only 7 pairs, though, which is below MIN_PAIRS. It was
excluded and entered the fit at d = 0 with weight 128, against 42,864 for
bin 6. As "Estimator algorithm" (Weights) defines, that pulls the top level
toward its present correction, which is zero. The quadratic fit then missed
-1/8 by 298 units at the centre of bin 0 and by 239 at the centre of bin 7.
The bench's estimator model on the same pairs gives the design's values bit
for bit in both releases. The two releases differ by a few units only
because the 1.1 decision comes six cycles earlier (the feedback magnitude
delay is gone), so each capture takes slightly different pairs:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Chain 1 at seed 100
     - c0
     - c1
     - c2
   * - expected
     - -16,384
     - 0
     - 0
   * - 1.1, design and model
     - -15,982
     - -1,768
     - 1,700
   * - 1.0, design and model
     - -15,986
     - -1,757
     - 1,691
   * - 1.1 pairs, model with MIN_WEIGHT 0
     - -16,383
     - 0
     - 0
   * - 1.0 pairs, model with MIN_WEIGHT 0
     - -16,381
     - -7
     - 5

Bin 7 holds levels 3584 and up. The stimulus stops at 3600 so that 1.125 x
stays within 16 bits. Only 17 of the 3,601 levels therefore fall into bin 7,
and four captures gather few of them. Over the 200 constant image updates of
each release (seeds 1 to 100, both chains), bin 7 held a median of 20 pairs
(1.1) and 21 (1.0). The minimum was 7, at seed 100 chain 1 only, and 1.1 had
one more update with exactly 8.

This is a weakness of the stimulus. The design follows the estimator note,
and the tolerance suits the case that the bench intends, with all eight bins
measured. Its comment assumes that every bin measures 1/8, which fails about
once in 200 updates. For a later release, the check should set MAX_CAPTURES
to 15, because the collection ends early once all eight bins are full. It
should also require MEASURED_BINS 0xFF before it compares the coefficients,
so that a short bin is reported as such. Another option is to draw a share
of the references from levels 3584 to 3600.

Also found
----------

Case 1 (a pure image of small samples, meant to give a zero divisor) never
reaches the estimator's arithmetic. At levels 10 to 60 no lag window
reaches LAG_MIN_ENERGY 200,000, since a is at most 8 and E_L at most 2,048.
The capture therefore has no pairs, and the update ends with code 2 from
eight empty bins. In all 200 runs chain 1 made two lag decisions for the
three cases and none for case 1. Its check passes without testing the
divisor. The case needs a lower LAG_MIN_ENERGY and the aligned feedback
proposed above.

Not run
-------

Seeds 2 to 100 were run for ``test=est_errors`` alone, on RTL only, and no
other test was run at them. The 1.0 bench was built by hand with the
sign-off's simulator options, not by the sign-off. No gate-level simulation
was run, and no sign-off check beyond design and bench at seed 1. None of the
proposed bench changes was tried. The rates at h >= 1 are from the study
script, not from the simulator. The scratch monitors and the trial of the
second correlation sum are not kept in the repository.
