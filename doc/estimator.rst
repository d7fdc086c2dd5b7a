Estimator algorithm
===================

The estimator (``u_est``, module ``iqc_est``) runs on axi_clk and serves one
chain at a time. It starts a collection on the chain, reads the collected
pairs from the chain's bin RAM, measures the residual image ratio of each
amplitude bin, fits a polynomial in the envelope level to those ratios and
loads the shadow bank with the old coefficients minus a fraction of the fit.
It then asks the chain to swap. Every step below is integer arithmetic, so a
reference model written from this note gives the shadow values bit for bit.

We write K = POLY_ORDER + 1 for the number of coefficients, ``>>`` for an
arithmetic shift right (rounding toward minus infinity) and ``<<`` for a shift
left. A shift by a negative amount means a shift the other way. bitlen(v) is
the number of bits of the magnitude of v (bitlen(0) = 0, bitlen(5) = 3,
bitlen(-4) = 3).

Model and sign convention
-------------------------

The chain sends y = x + c(u) conj(x) to the DAC, with x the uncorrected
reference sample and u = e / 4096 its envelope level. The observation path
returns z = g y + h(u) conj(y). In terms of x this is z = G x + H conj(x) with
G = g + h conj(c) and H = g c + h. The estimator measures the total image
ratio d = H / G against the uncorrected reference. For small images
d = c + h / g, which is zero at the ideal coefficient c = -h / g, so the
update c' = c - mu d moves every level toward it. With mu = 1 one update
removes the image up to measurement noise, and smaller steps average the
noise over several updates.

Update sequence
---------------

An update starts on EST_CMD.START while idle, or on its own after the
previous update when EST_CTRL.AUTO is set. It samples EST_CTRL (CHAIN and
MU_SHIFT), EST_CFG and EST_COND at its start and keeps them to its end.

1. Collect. The estimator toggles the chain's collection start and waits for
   the collection to end. A collection that ends with a capture code other
   than 1 (done) ends the update with code 4.
2. Read. For b = 0 to 7 and slot s = 0 to n_b - 1, with n_b the bin count of
   the chain (at most 32), it reads the bin RAM word at address {b, s}, that
   is 32 b + s. The word is {z_q, z_i, x_q, x_i}, 16 bits each, two's
   complement. Words beyond the count are not read.
3. Measure. Each bin gets an image ratio d_b or is excluded (below).
4. Fit. The polynomial p(u) = sum p_k u^k is fitted to the bins. Fewer than
   K measured bins end the update with code 2 and leave the shadow bank
   unchanged. A numerical overflow in the fit ends it with code 3.
5. Load. The estimator reads the chain's active coefficients c_k, computes
   c'_k = c_k - 2^-m p_k for every k and part, and ends the update with code
   3 if any of them falls outside the 18-bit range. Otherwise it raises the
   chain's load-busy level, writes the 2K shadow parts in the order
   k = 0, 1, ..., real part first (address 2k + part), requests a swap and
   waits for the chain's answer.
6. Finish. A swap answered as done ends the update with code 1 and adds one
   to UPDATES. A refused or dropped swap gives code 6, and a swap cancelled
   because the chain saw a swap after the collection ended, or a core reset
   during the update, gives code 5. A swap during the collection restarts
   the collection instead ("Capture, pairing and binning"). Load-busy falls
   when the answer arrives.

On the 1.2 GHz grade from release 2.4 a capture can also end without a lag,
with CAPTURE_CODE 7 ("Capture, pairing and binning", Lag fit of the 1.2 GHz
grade). It is not an abort, and the chain hands the estimator code 1 for it,
so step 1 goes on to read the bins that the collection's other captures
filled. When no capture of the collection found a lag, every bin is empty and
the update ends with code 2 in step 4, with the shadow bank unchanged. The
estimator itself does not change.

Codes 1 to 6 end the update. DONE pulses with code 1, ERROR with codes 2 to
6. MEASURED_BINS takes the mask of measured bins when an update that reached
step 4 ends, whatever its code, and keeps its old value after an update that
ended earlier. If AUTO is set when an update ends with a code other than 7,
the next update starts on the chain then selected, without a new START.

Bin sums
--------

For the pairs (x, z) of bin b, with x = x_i + j x_q and z = z_i + j z_q,
the estimator forms the exact sums

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Sum
     - Per pair
     - Range over 32 pairs
   * - R11
     - x_i^2 + x_q^2
     - 0 to 2^36, 38 bits signed
   * - R12 (re, im)
     - x_i^2 - x_q^2, -2 x_i x_q
     - -2^36 to 2^35, 38 bits signed
   * - p1 (re, im)
     - x_i z_i + x_q z_q, x_i z_q - x_q z_i
     - -2^36 to 2^36, 38 bits signed
   * - p2 (re, im)
     - x_i z_i - x_q z_q, x_i z_q + x_q z_i
     - -2^36 to 2^36, 38 bits signed

A part of one pair lies within -2^31 to 2^31 because every sample part lies
within -2^15 to 2^15 - 1, and 32 pairs add five bits. The sums are taken in
38 bits so that they are exact for every input.

Image ratio of a bin
--------------------

A bin is excluded when n_b < max(MIN_PAIRS, 1). For the other bins the
ratio d_b = (R11 p2 - conj(R12) p1) / (R11 p1 - R12 p2) is computed from
block-normalized 24-bit operands. Because d_b does not change when R11 and
R12 are scaled together, or p1 and p2 together, each group gets a shift of
its own.

1. Normalize the correlations. If R11 = 0 the bin is excluded.
   sR = bitlen(R11) - 23, and a = R11 >> sR, B = R12 >> sR (each part).
   Then 2^22 <= a < 2^23, and B fits 24 bits because |R12| <= R11.
2. Normalize the cross terms. If p1 and p2 are all zero the bin is excluded.
   sP = bitlen of the largest of |p1_re|, |p1_im|, |p2_re|, |p2_im|, minus
   23. q1 = p1 >> sP and q2 = p2 >> sP, so every part fits 24 bits.
3. Condition test. The bin is excluded when

   a^2 - B_re^2 - B_im^2 <= 64 * max(COND_FRAC, 1) * (a^2 >> 22).

   This is the test R11^2 - |R12|^2 <= COND_FRAC / 2^16 * R11^2 on the
   normalized values. A COND_FRAC of 0 acts as 1, because a bin of one pair,
   or of pairs of one phase, is singular in exact arithmetic but can leave a
   small positive residue after step 1. The bound 64 (a^2 >> 22) is at least
   2^28, and that residue is below 2^26.
4. Numerator and divisor, exact in 49 bits:

   - n_re = a q2_re - (B_re q1_re + B_im q1_im)
   - n_im = a q2_im - (B_re q1_im - B_im q1_re)
   - v_re = a q1_re - (B_re q2_re - B_im q2_im)
   - v_im = a q1_im - (B_re q2_im + B_im q2_re)

   The bin is excluded (zero divisor) when v_re = v_im = 0.
5. Normalize the quotient. sD = bitlen of the largest of |n_re|, |n_im|,
   |v_re|, |v_im|, minus 23, and n, v are shifted right by sD (each part).
6. Divide. N_re = n_re v_re + n_im v_im, N_im = n_im v_re - n_re v_im and
   D = v_re^2 + v_im^2, each within 48 bits. The bin is excluded (saturated
   d_b) when D = 0, |N_re| >= D or |N_im| >= D. Otherwise each part is

   d = sign(N) * floor(|N| * 2^17 / D),

   an 18-bit value in units of 2^-17 within -(2^17 - 1) to 2^17 - 1, the
   format of the coefficients.

Every bin that reaches step 6 without exclusion is measured.

A bin is excluded as saturated only on an aligned capture. When the lag search
has missed the true lag ("Capture, pairing and binning", What LAG shows), z and
x of a pair are unrelated, and d_b is the quotient of two unrelated sums. Both
of its parts can then lie within plus and minus 1, so the bin can be measured
even under an image above the direct term.

The 24-bit operands bound the error of d_b. A truncation of one unit in 2^22
moves d_b by about 2^-22 / (1 - |R12|^2 / R11^2), which is 2^-14 at the reset
COND_FRAC of 2^-8 and well below the noise of a bin of 32 pairs.

Weights
-------

Let E be the largest bitlen(R11_b) over the measured bins. A measured bin
gets the weight w_b = R11_b >> (E - 16), so the largest weight lies in
2^15 to 2^16 - 1. A measured bin whose weight comes out as zero is excluded
after all. An excluded bin enters the fit with d_b = 0 and w_b = MIN_WEIGHT,
so a level that was not measured keeps its present correction instead of
following an extrapolated polynomial. MIN_WEIGHT is thus relative to the
strongest bin: the reset value 0x0080 gives an excluded bin between 1/512
and 1/256 of its weight. With MIN_WEIGHT = 0 excluded bins have no effect.

If fewer than K bins are measured, the update ends with code 2.

Polynomial fit
--------------

The fit minimizes sum_b w_b |d_b - p(u_b)|^2 at the bin centres
u_b = (2b + 1) / 16. It is solved in the centred variable t = 2u - 1, whose
bin values are t_b = v_b / 8 with v_b = 2b - 7, and converted to powers of u
at the end. The centred basis keeps the normal matrix well conditioned, as
the condition numbers below show for the largest order (K = 5). In the
last row bins 0 to 3 are measured at weight R11 and the others enter at 1/256
of the largest weight.

.. list-table:: Condition number of the 5 x 5 normal matrix
   :header-rows: 1
   :widths: 30 20 20 20

   * - Weights
     - u basis
     - t basis
     - t basis, diagonal scaled
   * - equal
     - 8.0e5
     - 559
     - 167
   * - R11, all bins
     - 6.0e6
     - 2.6e3
     - 1.1e3
   * - measured 0 to 3
     - 1.1e7
     - 1.4e4
     - 1.1e3

In the u basis a 31-bit matrix would leave few valid bits in the last pivot.
In the t basis the last pivot keeps about 17 bits in the worst row of the
table, and the elimination below scales each remaining row back to 31 bits
after every step.

Normal equations
~~~~~~~~~~~~~~~~

With tau(b, n) = v_b^n * 8^(8 - n), which is t_b^n * 2^24 and exact within
25 bits, and sigma(b, j) = v_b^j * 8^(4 - j), which is t_b^j * 2^12:

- M_n = sum_b w_b tau(b, n) for n = 0 to 2K - 2 (exact, at most 44 bits)
- S_j = sum_b w_b sigma(b, j) d_b for j = 0 to K - 1, each part (exact, at
  most 49 bits)

With sA = bitlen(M_0) - 30 the normalized system is

- A[j][k] = M_(j+k) >> sA, 31 bits signed, with 2^29 <= A[0][0] < 2^30
- s[j] = S_j >> (sA + 5), each part, which must fit 40 bits signed

The solution alpha of A alpha = s is then the fitted polynomial in t,
p(u) = sum_j alpha_j t^j, because A carries the scale 2^24 and s the scale
2^29. An s outside 40 bits ends the update with code 3.

Elimination
~~~~~~~~~~~

Only the upper triangle of A is kept. For j = 0 to K - 1 in turn:

1. The pivot is P = A[j][j]. P <= 0 ends the update with code 2.
2. For every row i > j and every k >= i, with a = A[j][i]:

   - A[i][k] = P A[i][k] - a A[j][k]
   - s[i] = P s[i] - a s[j], each part

   using the values of A and s from before this step.
3. If j < K - 1, let T be the largest A[i][i] for i > j. T <= 0 ends the
   update with code 2. With sT = bitlen(T) - 30, every A[i][k] with
   j < i <= k and every part of s[i] with i > j is shifted right by sT. An
   A entry outside 31 bits signed then ends the update with code 2, and an s
   part outside 40 bits signed with code 3. The A entries are checked
   first, so code 2 wins when both overflow.

Multiplying a row by P and shifting rows i > j by a common amount leaves the
solution unchanged, so the elimination needs no division.

Back substitution
~~~~~~~~~~~~~~~~~

For j = K - 1 down to 0, each part separately:

   num = (s[j] << 28) - sum over k > j of A[j][k] alpha_k

   alpha_j = sign(num) * floor(|num| / A[j][j])

alpha_j is in units of 2^-28. A pivot A[j][j] <= 0 ends the update with code
2, and |alpha_j| >= 2^39 with code 3.

Conversion to powers of u
~~~~~~~~~~~~~~~~~~~~~~~~~

Because t = 2u - 1, the coefficient of u^k is, exactly and in units of 2^-28,

   P_k = sum over j = k to K - 1 of (-1)^(j - k) * C(j, k) * 2^k * alpha_j

with C the binomial coefficient. The factors lie within -32 to 24.

Shadow load
-----------

With m = MU_SHIFT and c_k the active coefficient part in units of 2^-17:

   X_k = (c_k << 11) - (P_k >> m)

   c'_k = (X_k + 2^10) >> 11

that is c - 2^-m p rounded half up to the coefficient grid. If any c'_k lies
outside -2^17 to 2^17 - 1 the update ends with code 3 before any shadow
write, so the shadow bank is never loaded with a saturated polynomial.

Widths
------

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Quantity
     - Bits
     - Reason
   * - bin sums
     - 38
     - 32 pairs of 16-bit samples, exact
   * - a, B, q1, q2, normalized n and v
     - 24
     - error of d_b below 2^-14 at the reset COND_FRAC
   * - n, v before normalization
     - 49
     - sum of three 24 x 24 products
   * - N, D
     - 48
     - sum of two products of 24-bit values
   * - d_b
     - 18
     - coefficient format, |d| < 1 per part
   * - w_b
     - 16
     - same width as MIN_WEIGHT
   * - M_n
     - 44
     - 8 bins of 16 x 25 bits
   * - A
     - 31
     - last pivot keeps about 17 bits at a condition number of 1.4e4
   * - s, alpha
     - 40
     - solutions up to 2^11 with 28 fraction bits
   * - elimination products
     - 72
     - 40 x 31 bits, two terms
   * - P_k
     - 48
     - sum of up to five alpha times a factor of at most 32

The widest multiplication is an s entry (40 bits) by a pivot (31 bits), so
the estimator uses one signed 40 x 32 multiplier for all products, and one
restoring divider with a 48-bit divisor for d_b (17 quotient bits) and
alpha_j (39 quotient bits).

Datapath and timing
-------------------

The arithmetic is a sequencer around the multiplier, the divider and a
register file of 40-bit words, with the image ratios and weights of the eight
bins held beside it. Each product is issued in one cycle and reaches the
76-bit accumulator two cycles later. The multiplier forms four 40 x 8-bit
slices in one stage and adds them to the accumulator in the next, so that no
path between flops needs more than about 1400 ps. Every normalizing shift
and range check works on the accumulator, and a store writes one register
word per cycle.

Each pair costs seven products, and the read of the next pair overlaps
them, so a pair takes about nine cycles while the chain answers a read within
five axi_clk cycles. The image ratio of a bin takes about 60 cycles and two
divisions of 17 cycles, and the fit a few hundred cycles. With full bins and
the collection left out, an update takes about 3,800 axi_clk cycles at order
2 and 4,400 at order 4. The arithmetic is clocked through a clock gate only
while an update runs.

Shadow writes leave the estimator every third axi_clk cycle, the first three
cycles after load-busy has risen, and the swap request follows two cycles
after the last write. The load takes this time in every update, the first one
after a reset included.

A bin without pairs takes exactly eight axi_clk cycles, and with no bin
measured the update ends twelve cycles after the last bin. An update whose
collection is one capture of one sample (CAPTURE_LEN 1, MAX_CAPTURES 1)
therefore sets IRQ_STATUS.EST_ERROR at the 80th or 81st axi_clk edge after
the edge at which BVALID of the START write rises, and ``irq`` one edge later,
when feedback is valid in every slot. The one-cycle spread
is the wait for the first feedback word after the flush.

Cancellation, STOP and resets
-----------------------------

- STOP ends a running update with code 7 at once and asks the chain to stop
  a running collection. A STOP in the load phase can leave the shadow bank
  partly written, and no swap is requested. A STOP after the swap request
  still ends the update with code 7, and the chain may carry out the swap.
  STOP and START together act as STOP.
- A core reset, seen as the core-reset pending level in the axi domain,
  ends a running update with code 5 and raises ERROR. The estimator holds
  its toggles toward the chain while the level is high, and an update that
  starts, by START or by AUTO, while the level is high waits for it to fall
  before its collection starts. The chain's copies follow the
  toggles through its own reset, so nothing that the pending level does
  reaches the chain as a request.
- An AXI reset returns the estimator to idle with code 0, UPDATES 0 and
  MEASURED_BINS 0. The chain abandons its collection by its own copy of the
  reset.

Accuracy
--------

We checked the algorithm against a floating-point fit on the same bins and
weights, and in a closed loop with a modelled transmitter. The transmitter
had a random gain of 0.4 to 0.8, an image polynomial of order POLY_ORDER
with |h(u)| <= 0.1, and white feedback noise 40 dB below full scale. The
fixed-point fit stayed within 33 units of 2^-17 of the floating-point fit at
the bin centres over 200 random updates at orders 2 to 4. Measured as image
power over a uniform amplitude distribution, the loop went from between -21
and -33 dBc to between -54 and -63 dBc after one update at mu = 1, and
passed -45 dBc within four updates at mu = 1/2. Within a bin the image ratio
is averaged over the bin's amplitude range and weighted toward its top, so
even without noise a steep image leaves a floor between about -52 and -80
dBc, depending on its curvature.
