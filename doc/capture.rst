Capture, pairing and binning
============================

Each chain measures its own transmitter by pairing feedback samples with the
reference samples that caused them. The feedback arrives on fb_clk, is packed
into a two-clock FIFO and drained on core_clk, where every sample of a capture
is numbered. Reference samples wait in the snapshot ring. A lag search at the
start of each capture fixes the alignment, and aligned pairs are then sorted
by envelope level into eight bins of 32 in the bin RAM, which the estimator
reads. This note gives the rules exactly enough for a reference model. Where
the arrival of feedback words in the core domain makes the outcome depend on
timing, it says which properties hold exactly.

Notation: x_n is the reference sample with index n (the sample on the edge 0
registers, zero when its valid was low), z_m is feedback sample m of the
running capture, and D is LOOP_DELAY after its clamp to 480. Index arithmetic
is modulo 2^32.

Feedback packing and FIFO
-------------------------

The feedback input registers take ``fb_data`` and ``fb_valid`` on every fb_clk
edge. Valid samples are kept in arrival order, sample 0 of a beat before
sample 1, and packed two to a word {q_b, i_b, q_a, i_a}, a being the older.
A lone sample waits in the packer for the next valid one. A beat can complete
at most one word, so the FIFO is written at most once per fb_clk cycle.

The FIFO is the 64-word two-clock RAM, with Gray-coded write and read
pointers that cross through two-flop synchronizers. A word that finds the FIFO
full is dropped and raises OVERFLOW. The core side reads a word in every cycle
in which the synchronized write pointer shows one, and the read data is
registered, so a word's two samples reach the capture logic together two
core cycles after its read. Outside a capture the core side discards the words
without reading the RAM, by moving its read pointer to the synchronized write
pointer in every cycle. FIFO_CLEAR does the same.

The feedback reset and the core reset (seen in the feedback domain) clear the
write pointer and the packer, and the feedback reset (seen in the core domain)
and the core reset clear the read pointer, so both sides restart empty
whichever reset is asserted. Each side zeroes its pointer only while the
other is held, in the order given in the specification (Feedback FIFO).

Capture start and numbering
---------------------------

A capture starts in one core cycle. In that cycle the read pointer is moved to
the synchronized write pointer, which flushes every word then visible, and n0
is taken as the reference index n of that cycle. While the FIFO is being
cleared after a reset the start waits, because feedback is still dropped then
and a later flush would misalign every pair. A capture that meets the
beginning of a feedback reset in its first five cycles goes back and waits in
the same way (Specification, Resets). Samples drained after the
flush are numbered m = 0, 1, 2, ... in order, the older sample of a word
first. The capture ends when sample CAPTURE_LEN - 1 has been drained (or
earlier, see below). Sample m is paired with reference

   r(m, L) = n0 + m - D - L

where L is the capture's lag. Which feedback sample becomes m = 0 depends on
when the flush meets the feedback words in flight, so the testbench must not
predict n0 or the first sample. Over a capture the feedback is frequency
locked to the reference, so z_m observes x at a fixed offset within the
capture, and the lag search looks for it (see What LAG shows).

The offset is the loop delay only when feedback is already flowing at the
flush. If the observation path starts to deliver after it, for example just
after the transmitter has been switched on, m = 0 observed a later reference
than the numbering assumes, and every pair of the capture is misaligned as
with a wrong D. The observation path must therefore deliver the feedback of
every reference from n0 - D - 4 on.

Each capture of a collection samples LOOP_DELAY, CAPTURE_CFG and
LAG_MIN_ENERGY at its start and keeps them until it ends.

Magnitude measure
-----------------

The energy of the reference in the lag search is counted with a 10-bit
magnitude taken by four vectoring steps, which is within 0.2% of \|x\| at every
angle. For a sample (i, q) let X = max(\|i\|, \|q\|) and Y = min(\|i\|, \|q\|),
as 16-bit unsigned values (so \|-32768\| = 32768). For s = 1, 2, 3, 4 in turn:

* if Y >= 0: X' = X + (Y >> s) and Y' = Y - (X >> s);
* otherwise: X' = X - (Y >> s) and Y' = Y + (X >> s);

where >> is an arithmetic shift (floor division by 2^s). Then a = floor(X / 64)
with X after step 4. a lies in 0 to 842 and carries the steps' gain of about
1.1637, which the peak below does not depend on. A zero sample has a = 0.
Release 1.0 also took a of the feedback samples and compared magnitudes.

Lag search
----------

The lag L is searched over -4 to +4. From release 2.4 the 1.2 GHz grade
judges the windows by a fit instead (Lag fit of the 1.2 GHz grade). The
search uses every sixteenth feedback sample, in windows of 32 such samples:
window w uses

   m = 512 w + 16 j,  j = 0 .. 31

For each used sample and each L, with x = x_r(m,L) and z = z_m, the reference
is cut to 10 bits and the feedback rounded to 8 bits,

   x'_i = x_i >> 6,  z'_i = min((z_i + 128) >> 8, 127)

and likewise for the q parts. A cut would bias a weak feedback by half a step.
The window sums are

   R_L += x'_i z'_i + x'_q z'_q
   I_L += x'_i z'_q - x'_q z'_i
   E_L += a(x)^2

so that R_L + j I_L is the sum of z' conj(x'), which the loop phase turns
without changing its size. The sums start at zero in each window. R_L and I_L
are signed and at most 4,194,304 (32 x 2 x 512 x 128) in size, and E_L fits
25 bits unsigned (at most 32 x 842^2 = 22,686,848). A window is judged when
its last sample has been accumulated:

1. Energy. The window is accepted only when every E_L, L = -4 .. +4, is at
   least max(LAG_MIN_ENERGY, 1). Otherwise the sums are cleared and the next
   window is used, so the search starts once the reference has enough energy.
   E_L is in units of a^2 (a constant envelope of (32767, 0) gives a = 595
   and E_L = 11,328,800).
2. Peak. The metric of lag L is P_L / E_L with P_L = R_L^2 + I_L^2. It is
   compared without division: the lags are scanned from -4 to +4, and lag L
   replaces the best lag B when P_L E_B > P_B E_L, computed exactly in 70
   bits. A tie keeps the earlier lag, so the lowest of equal lags wins.
3. Interior. When the best lag is -3 to +3 it becomes the capture's LAG and
   LAG_NONE is 0. When it is -4 or +4 the capture uses L = 0 and LAG_NONE is
   set.

Release 1.0 used the magnitude correlation C_L = sum of a(x) a(z_m) and the
metric C_L^2 / E_L, with the same windows, energy rule and interior rule. The
image of an unconverged chain could move its peak (see What LAG shows), and
release 1.1 correlates the complex samples instead.

The decision is made 452 core cycles after the window's last sample has been
accumulated. Feedback drained meanwhile is numbered but not used, and pairing
starts with the first sample drained after the decision. If the capture ends
before a window has been decided, a decision still running included, LAG is
0, LAG_NONE is set and the capture has no pairs, so
CAPTURE_LEN must be well above 512 for a capture to yield pairs (the reset
value is 4096).

The offset between n0 and the first numbered sample changes by up to about
four samples from capture to capture, because the flush meets two-sample
words, the packer can hold a sample back and the pointer synchronizers add up
to one fb_clk cycle (about two samples). The search absorbs it, so D should be
programmed within about two samples of the true loop delay.

What LAG shows
~~~~~~~~~~~~~~

LAG and LAG_NONE always follow the window rules above. Whether they give the
true lag T, the lag at which z_m observed x, depends on the samples:

* With T in -3 to +3 and a reference whose magnitude or phase changes from
  sample to sample by much more than the feedback departs from a fixed complex
  multiple of it, LAG = T and LAG_NONE is 0.
* With T = -4 or +4 the peak is on the edge, so LAG is 0 and LAG_NONE is 1.
* With T outside -4 to +4 the peak falls on the nearer edge, which gives
  LAG 0 and LAG_NONE 1, or on an interior lag with LAG_NONE 0. LAG_NONE 0
  therefore does not show that the lag is right.
* The transmitter's image, h conj(y) in the feedback, adds about h times the
  sum of conj(x)^2 to R_L + j I_L at the true lag. Where the reference phase
  varies over the window, that sum is small against the sum of \|x\|^2, so
  the image hardly moves the peak. In the magnitudes of release 1.0 the image
  was a ripple at twice the reference phase, by up to 2 \|h\| of the feedback
  level. Where the envelope changed by less than that between neighbouring
  samples, the peak could move to a wrong interior lag with LAG_NONE 0.
* An image comparable to the direct term is another matter, because h times
  the sum of conj(x)^2 can then cancel much of the sum of \|x\|^2 at the
  true lag, and a wrong interior lag can win with LAG_NONE 0. On references
  of levels 10 to 1500 in random phases, with gain 1 and a constant real
  image h, the search was seen to find the true lag up to h = 1 (no miss in
  5,000 windows at each of h = 0, 0.1, 0.25, 0.5, 0.75 and 1). It missed 5
  windows at h = 1.25, 40 at h = 1.5 and 417 at h = 2 (the complex metric
  in the study script of run 018, repeated in run 019). A chain whose image
  reaches the direct term can therefore have misaligned captures.
* A single tone, whose envelope and phase step are constant, gives every lag
  the same metric up to rounding, so LAG is arbitrary and LAG_NONE need not
  be set.

The testbench shows each case on a sawtooth envelope, rising by 13.75
levels a sample for 256 samples with up to 50 levels of jitter, its phase
advancing by random steps of 0.05 to 0.35 rad. Without an image it gives
every true lag of -3 to +3 and LAG_NONE at -4 and +4, while a true lag of -6
gave LAG -2 with LAG_NONE 0 on chain 0 (test=lag_ramp, seed 1). With the
modelled image of -29 to -32 dBc it gives the true lag in all 72 captures
with T in -4 to +4 over four seeds of the sawtooth (test=lag_image, ramp
seeds 1 to 4). The magnitude metric of release 1.0 missed it in 6 of the 18
captures of seed 1, so the captures of a loop that started from a large image
on slowly varying traffic could be misaligned by one or two samples. A
constant envelope whose phase moves in random steps gives the true lag
(test=lag_ramp). The captures of test=est_errors whose bins must stay
unmeasured search on feedback z = x and take their image only after the
decision, and each must give its true lag.

The search reads the nine references of a used sample from the ring, five
words, in free ring cycles. A read waits until the ring word holding its
reference has been written. The first used sample of a window waits until
every sample ahead of it has been accumulated, so that it cannot change the
sums of a window being judged. When a reference has already left the ring at its
read, or when used samples arrive faster than the reads allow (more than four
waiting), the window is abandoned like a window with too little energy. With D
at most 480 and feedback at the specified rate neither happens, and the lag
depends only on the sample values.

Lag fit of the 1.2 GHz grade
----------------------------

From release 2.4 the 1.2 GHz grade decides the lag by a fit instead of a
correlation. Release 1.2 and the grade's releases up to 2.3 keep the search
above. The windows, the used samples, the ring reads, the energy rule and the
interior rule are unchanged. What changes is what the search sums for each
lag, how it judges a window, and what a capture without a lag does.

At each lag the search fits the window's feedback with the estimator's own
model, z' = g x' + h conj(x'), by least squares, and takes the lag whose fit
explains the most feedback energy. The image is a term of the fit, so a large
image is explained instead of cancelling the direct term, and the true lag
wins at any image ratio. With the window sums below, the energy that the fit
at lag L explains is::

   Q_L = [E_L (|A_L|^2 + |B_L|^2) - 2 Re(A_L C_L conj(B_L))] / (E_L^2 - |C_L|^2)

This follows from the normal equations A_L = g E_L + h conj(C_L) and
B_L = g C_L + h E_L. Every lag fits the same feedback samples, so the lag with
the largest Q_L leaves the smallest residual.

Sums of the fit
~~~~~~~~~~~~~~~

The feedback is rounded to 8 bits as in release 2.3. The reference is now
rounded as well, and saturated::

   x'_i = max(-511, min(511, (x_i + 32) >> 6))

and likewise for the q part. A cut would bias x' by half a step, and without
the saturation full scale (32767) would round to 512 and wrap to -512. For
each used sample and each L the search adds

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Sum
     - Term
     - Meaning
   * - A_re, A_im
     - x'_i z'_i + x'_q z'_q, x'_i z'_q - x'_q z'_i
     - z' conj(x'), release 2.3's R_L and I_L with x' rounded
   * - B_re, B_im
     - x'_i z'_i - x'_q z'_q, x'_i z'_q + x'_q z'_i
     - z' x'
   * - E
     - x'_i^2 + x'_q^2
     - reference energy of the fit
   * - C_re, C_im
     - x'_i^2 - x'_q^2, 2 x'_i x'_q
     - x'^2
   * - U
     - a(x)^2
     - release 2.3's E_L, for the energy rule only

and once per used sample, whatever the lag, the feedback energy
F = sum of z'_i^2 + z'_q^2. Every sum starts again with the first used sample
of a window. C_im is held as half its value (sum of x'_i x'_q, 24 bits) and
doubled when its mantissa is taken. The energy rule keeps U, so
LAG_MIN_ENERGY keeps its units and meaning. The fit cannot use U, because a^2
cannot be brought to the units of \|x'\|^2: x = (80, 0) and (56, 56) both
have a = 1, against \|x'\|^2 of 1 and 2.

The nine references of a used sample come from five ring words, read in the
free ring cycles as in release 2.3, and each lag is accumulated in the cycle
after its word has arrived. In that cycle the lag's seven products (four of
10 by 8 bits, three of 10 by 10 bits) are formed in parallel and added to its
seven sums, and F is added at the first lag from two 8 by 8 squares. A used
sample thus keeps the sums busy for ten of the 16 core cycles before the next
used sample, as in release 2.3.

Judging a window
~~~~~~~~~~~~~~~~

A window whose used samples have all been accumulated is first held to the
energy rule of release 2.3 (every U_L at least max(LAG_MIN_ENERGY, 1)). A
window that passes it is decided as follows, in exact integer arithmetic,
with >> an arithmetic shift and bitlen(v) the number of bits of \|v\|.

1. Exponents. f is the largest of \|A_re\|, \|A_im\|, \|B_re\| and \|B_im\|
   over the nine lags, and sF = max(0, bitlen(f) - 15). E_max is the largest
   E_L, and sE = max(0, bitlen(E_max) - 15). One pair of exponents serves
   every lag, so the lags stay comparable without alignment.
2. Mantissas of 16 bits, for each lag: a = A_L >> sF and b = B_L >> sF (each
   part), e = E_L >> sE, and c = C_L >> sE (each part).
3. For each lag, exactly::

      D = e^2 - c_re^2 - c_im^2
      P = a_re^2 + a_im^2 + b_re^2 + b_im^2
      T_re = a_re b_re + a_im b_im
      T_im = a_im b_re - a_re b_im
      N = e P - 2 (T_re c_re - T_im c_im)

4. Conditioning. The window is refused when any lag has 16 D <= e^2, that is
   \|C_L\|^2 of at least 15/16 of E_L^2, or when any lag has 8 e below the
   largest e of the window. D is signed and compared as a signed value,
   because the cut makes it negative for a lag whose reference has one fixed
   phase (a reference on the q axis alone gives c_re = -(e + 1) and
   D = -(2 e + 1)).
5. Quotients. q_L = min(floor(N / D), 2^30 - 1) for each lag. Q_L is
   q_L 2^(2 sF - sE) up to the truncation of the mantissas. A lag with
   D <= 0 is ill-conditioned by step 4, so the quotients matter only when
   every D is positive.
6. Best lag. q_best is the largest q_L, and the best lag is the lowest lag
   that has it. q_next is the largest q_L of the other eight lags.
7. Margin. With t = 2 + sE - 2 sF, let t0 = 2^t when t >= 0 and t0 = 0
   otherwise, and::

      lead = q_best - q_next - (q_best >> 11) - t0

   With e_best the mantissa e of the best lag, the window is refused unless
   lead e_best > (q_best << 5) >> sE. In units of z'^2 the best fit must
   explain more than 4 + 2^-11 Q + 32 Q / E beyond every other lag, with Q
   and E the best lag's explained energy and reference energy. Equal
   quotients therefore never decide, and the tie rule of step 6 cannot reach
   LAG.
8. Feedback floor and share. The window is refused when F < 512, or when::

      (q_best + 1) << (2 sF + 1) <= F << sE

   that is when the best fit explains less than half of the feedback energy
   (2 Q_best < F). The quotient is a floor, so q_best + 1 bounds it from
   above, and the test refuses only windows that the mantissas themselves
   put below one half.
9. Decision. A window that is not refused ends the search. A best lag of -3
   to +3 becomes LAG with LAG_NONE 0. A best lag of -4 or +4 gives LAG 0 and
   LAG_NONE 1, as in release 2.3, and the capture takes no pairs.

The refusals of steps 4, 7 and 8 have the same effect, so their order does not
matter. The Widths table gives every quantity of steps 1 to 8 with its sign
and range. A refused window ends its decision as a decided one would (Decision
time), and the search goes on with the next whole window.

Thresholds
~~~~~~~~~~

The thresholds are constants of the RTL. No register is added, CAPTURE_CFG
and LAG_MIN_ENERGY keep their fields, and a capture has nothing new to sample
at its start. The figures below come from the study script
(``python3 tests/cases/lag_fit.py``, about 30 s at four processes), whose
model of steps 1 to 9 is bit-exact and is checked by its ``--self-check``
against a second model written from this text. The study uses LAG_MIN_ENERGY
0.

* Margin of 32 Q / E. For a single tone a shift of the reference is a
  rotation, which g and h absorb, so every lag fits equally well except for
  the rounding of x'. That rounding error, a sixth of a step squared per
  sample, reaches the feedback through the fit's power gain Q / E, which is
  about \|g\|^2 / 16 + \|h\|^2 / 16 since x' and z' are steps of 64 and 256.
  Each lag's fit falls short by about 32 / 6 of that gain, by a different
  amount at each lag. The study's tone windows led by up to 6.28 units at a
  gain of 1 with an image of 2, where Q / E is about 0.31 and this part of
  the margin about 10.
* Margin of 4. The part that does not scale with the gain, mostly the
  rounding of z' against that of x', gave leads of up to 1.28 units at
  gains of 1/4 and 1/2. 4 is the power of two above it. Over all 600,000
  tone windows (levels 100 to 3800, gains 1/4 to 1, images up to 2, five
  frequencies) no window with unclipped feedback was accepted, and in exact
  arithmetic no lead reached 0.41 of the whole margin.
* Margin of 2^-11 of the best fit. It takes up the truncation of the
  mantissas where neighbouring lags are close (Mantissa width), and part of
  the spread of feedback that clips. A tone whose feedback clips (an image
  of 1 or 2 at levels of 2000 and above, well beyond full scale) separates
  its lags by up to 346 units, up to 1.07 of the margin, and 2 of its
  windows were accepted. The lag fit is therefore specified for feedback
  that does not clip, which the model does not describe. The sawtooth of the
  bench leads with its true lag by at least 0.0016 of its fit, more than
  three times 2^-11. A relative part of 2^-10 would refuse 2 of its 5,120
  windows at the lowest specified feedback, and 58 and 146 with an image of
  1.5.
* Feedback floor of 512. F = 512 is an rms of 4 steps of the 8-bit feedback
  (1,024 LSB of z, -30.1 dBFS). Below it the rounding of z' is no longer a
  noise independent of the signal, as the margin's derivation assumes.
* Share floor of one half. On an aligned window the best fit explains nearly
  all of the feedback energy, at least 0.9970 of F on the sawtooth and the
  workload down to the lowest specified feedback and 0.9961 with an image of
  1.5. When no lag fits (the true lag beyond the edges, see
  Range of D), the best fit of random traffic explained at most 0.362 of F.
  One half lies between them with room on both sides.
* Conditioning limit of 15/16. The largest \|C\|/E of a window, over its
  nine lags, has a median of 0.482 on the sawtooth (99% below 0.877, largest
  0.940, 115 of 25,600 windows above 0.9) and 0.382 on the workload (largest
  0.786), so normal traffic stays below 0.968. The limit refuses a reference
  of one fixed phase (real samples, for example), where C = E and the fit
  cannot tell the image from the direct term, and it keeps D above
  e^2 / 16.
* Spread of 1/8. The largest E over the smallest E of one window was 3.40 in
  the study. A lag with under 1/8 of the reference energy of the strongest
  lag would be fitted from a mantissa of 12 bits or fewer. With both limits
  q stays below 2^26 whenever sE > 0, and the saturation at 2^30 - 1 only
  bounds the divider for references too small to need a shift. The largest
  q in the study was 99,752.

Lowest specified feedback
~~~~~~~~~~~~~~~~~~~~~~~~~

The lag search is specified down to an rms of 2,500 LSB of z over the 32 used
samples of every window (-22.4 dBFS, with 0 dBFS a complex sample of magnitude
32,767), with a direct gain of at least 0.15 against the reference. Rounding
moves each \|z'\| by at most 0.71 of a step of 256, so at that level F is at
least 32 (2500 / 256 - 0.71)^2 = 2,626, which is 7.1 dB above the floor of
512. No window at or above the lowest level is refused by the floor.

The sawtooth at the receiver gains of the study over four (direct gains of
0.15 and 0.18) has windows of 2,534 LSB and more. There its true lag led the
next by at least 1.21 times the margin, and no window was refused. The
workload at the same gains reached down to 1,922 LSB in its weakest window and
was decided in every window.

Below the lowest level windows are refused, never taken wrong. The levels of
``test=est_errors`` (10 to 1500 in random phases) at a direct gain of 0.15
give a median of 1,046 LSB, and the floor refused 797 of 2,000 such windows.
Taking windows 0, 2, 4 and 6 as independent, about 2.5% of such captures
end with code 7 and about 37% decide late with at most 1,049 pairs (an
estimate from the window rate). At the receiver gains over eight the
sawtooth (1,275 LSB and up) decided 269 captures late and refused 9, and over
sixteen the floor refused every window. No wrong lag was taken at any level.

Mantissa width
~~~~~~~~~~~~~~

The mantissas are 16 bits. A mantissa that is too short moves the quotients
by more than 2^-11 and takes wrong lags on the sawtooth, whose neighbouring
lags differ by a few tenths of a percent. The study compares steps 1 to 9 at
each width with the same rules in exact rational arithmetic.

.. list-table:: Wrong lags / windows that differ from the exact comparison
   :header-rows: 1
   :widths: 30 10 10 10 10 10 10 10

   * - Case, windows
     - exact
     - 8 bits
     - 10 bits
     - 12 bits
     - 13 bits
     - 14 bits
     - 16 bits
   * - sawtooth, gain 1/4, 1,280
     - 0
     - 303 / 776
     - 8 / 57
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - sawtooth, gain 1, 1,280
     - 0
     - 291 / 794
     - 9 / 49
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - sawtooth, image 1.5, 1,280
     - 0
     - 276 / 713
     - 26 / 178
     - 1 / 13
     - 0 / 14
     - 0 / 6
     - 0 / 2
   * - workload, gain 1/4, 1,280
     - 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - est_errors levels, image 2, 2,000
     - 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0

At 16 bits the two windows that differ lie on the margin, refused on one side
and accepted on the same lag on the other. 13 bits is the narrowest width
without a wrong lag, and 16 keeps three bits in hand.

The error that the cut brings into q_L follows from the fit. With t the
vector of the fit's coefficients (g, h) in mantissa units and M the 2 by 2
matrix of e and c, the explained energy is t^H M t. To first order the cut
moves it by t^H dM t through e and c and by 2 Re(t^H dv) through a and b.
Each part is cut by less than one unit, and the smaller eigenvalue of M is
e - \|c\|, about (1 - r) e with r = \|C\|/E, so that::

   |dq_L| / q_L < 2.42 / ((1 - r_L) e_L) + 4 / sqrt(q_L (1 - r_L) e_L) + 1 / q_L

The first term dominates. It reaches this bound only when the fit's image
cancels its direct term along the reference's main phase, and it is about
1 / e_L when the image is small against the direct term. The limits of step
4 keep 1 - r above 0.032 and e above 2^11, where the bound is far above
2^-11. For q_best and q_next together the bound exceeds 2^-11 on more than
half of the sawtooth's windows (median 8.9e-4, largest 3.2e-3), so no limit
on r and e that brought it under 2^-11 would pass the sawtooth, and a wider
relative part refuses sawtooth windows (Thresholds). The relative margin
therefore covers the cut as measured, not by the bound. The study measures the error of q_best and q_next together
against the exact fit, on the windows that pass the floor and step 4.

.. list-table:: Cut of the mantissas at 16 bits, in shares of the best fit
   :header-rows: 1
   :widths: 34 14 14 14 14

   * - Case, windows judged
     - largest \|C\|/E of a window, median
     - error
     - bound
     - differ from exact
   * - sawtooth, gain 1/4, 1,280
     - 0.486
     - 2.0e-4
     - 3.2e-3
     - 0
   * - sawtooth, image 1.5, 1,280
     - 0.486
     - 5.0e-4
     - 3.4e-3
     - 2
   * - workload, gain 1/4, 1,280
     - 0.385
     - 1.9e-4
     - 8.6e-4
     - 0
   * - nearly fixed phase, image 2, 258
     - 0.967
     - 4.1e-4
     - 1.3e-2
     - 0
   * - nearly fixed phase, image 1, 2,999
     - 0.906
     - 1.2e-3
     - 9.8e-3
     - 0
   * - nearly fixed phase, image 1, 2,448
     - 0.956
     - 9.1e-4
     - 2.0e-2
     - 6

The nearly fixed phase is a sawtooth envelope at one angle with Gaussian phase
jitter of 0.15, 0.3 and 0.2 rad, at direct gains of 1/3, 0.3 and 0.15. On
slowly varying references with a small image, where neighbouring lags are
close, the error stayed below 2^-12 for both lags together. It exceeded
2^-11 only with an image comparable to the direct term, and most on a nearly
fixed phase. No window of the study took a wrong lag at 16 bits, and every
decision that differs from the exact one lies on the margin, refused on one
side and accepted on the same lag on the other.

The products then fit the decision's datapath (Widths). N is formed in an
accumulator of 50 bits against the 52-bit adder of release 2.3's
comparator. Exact operands would need products of about 70 by 48 bits, which
a bit-serial comparison takes about 2,000 cycles to form.

Decision time
~~~~~~~~~~~~~

The decision keeps release 2.3's time. It is made 452 core cycles after the
window's last sample has been accumulated, whether the window is decided or
refused. The RTL's datapath needs 342 of them. It forms the products of one
lag on one signed multiplier of 18 by 17 bits, as two partial products of 18
by 9 bits added in the next cycle, since the high half of P reaches 2^16 and
needs 18 bits signed. P, T and D are summed in accumulators of 33 and 32
bits, and N in a carry-save accumulator of 50 bits that is resolved in two
halves of 25 bits, so the widest carry chain of the decision is 35 bits,
against the 52-bit adder of release 2.3's comparator. One restoring divider with a 31-bit
subtraction forms the 30 quotient bits of a lag, one a cycle, while the
products of the next lag are formed. The margin's product lead e_best, the
feedback floor and the share test follow the last division. A counter holds
the decision, and the return to the search after a refused window, to
exactly 452 cycles, and the 110 cycles left are a reserve for the placement
of the ECO. Feedback drained
during the decision is numbered but not used, as before.

After a refused window w, window w + 1 is lost, because its first used sample
is drained 16 samples after the last used sample of w, during the decision.
Window w + 2 starts 528 samples after it, when the decision has ended at the
grade's feedback rate, so the search goes on with w + 2. A window that fails
the energy rule is not decided, and the search goes on with w + 1, as before.

.. list-table:: Pairs of a capture at CAPTURE_LEN 4096 and PAIR_SPACING 2
   :header-rows: 1
   :widths: 30 30 20

   * - Window decided
     - First sample after the decision
     - Pairs
   * - 0 (release 2.3 and 2.4)
     - 974
     - 1,561
   * - 2, after one refusal
     - 1,998
     - 1,049
   * - 4, after two
     - 3,022
     - 537
   * - 6, after three
     - 4,046
     - 25

The decision on window 0 lands on sample 974 as in release 2.3, so a capture
that decides on its first window takes the same 1,561 pairs (about
(4096 - 974) / 2). An exact comparison of about 2,000 cycles would have moved
the first pair to about sample 2,530 and left about 780.

Captures without a lag
~~~~~~~~~~~~~~~~~~~~~~

A capture takes pairs only after a window has been decided on an interior
lag, so the pairing rule reads "after a decision on an interior lag" on the
grade from release 2.4. A capture whose decided window peaks on the edge, or
that ends before any window has been decided, takes no pairs and ends
normally with CAPTURE_CODE 7 and LAG 0 and LAG_NONE 1. A decision that is
still running when the capture ends counts as no decision. A capture on a
reference of one fixed phase, such as a constant real sample, ends with code
7, because step 4 refuses each of its windows, and so does a capture shorter
than its first window.

Code 7 is not an abort. It raises no CAPTURE_ABORT, it keeps the collection's
bins, and the capture counts toward MAX_CAPTURES like one that ends with code
1. The chain hands the estimator code 1 for it, so a collection that ends
with such a capture ends complete with the bins that its other captures
filled. A collection in which no capture found a lag ends with eight empty
bins, and the estimator ends its update with code 2 and leaves the shadow
bank unchanged. Code 1 now marks a capture that was decided on an interior
lag. Codes 2 to 6 keep their meaning, and a collection ended by the
estimator's stop or an AXI reset leaves CAPTURE_CODE unchanged, as before.

What LAG shows with the fit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

LAG and LAG_NONE follow steps 1 to 9 for every window. Whether the lag is the
true lag T depends on the samples, and the study gives the following for T in
-3 to +3.

* Images up to twice the direct term. On the levels of 10 to 1500 in random
  phases of run 018's study, with gain 1 and a constant image h, real or
  turned by (0.6, 0.8), the fit took the true lag in every window and refused
  none, at h = 0, 0.5, 1, 1.25, 1.5 and 2 (5,000 windows each). On the same
  windows release 2.3's metric missed 4, 65 and 397 at h = 1.25, 1.5 and 2
  with a real h and 4, 66 and 427 with a turned one (run 018's own draws gave
  5, 40 and 417 for a real h).
* The modelled image of -29 to -32 dBc on the sawtooth and on the workload,
  at the receiver gains of both chains scaled by 1, 1/2 and 1/4: every one of
  the 1,280 captures of each case decided on its first window with the true
  lag.
* An image of 1.5 on the sawtooth, with the direct gain cut to 1/2.5 of the
  receiver's: 2 of 5,120 windows were refused and one capture decided on its
  second window, with no wrong lag.
* A single tone explains the same energy at every lag, so its windows are
  refused by the margin and the capture ends with code 7 and no pairs. No
  tone window of the study with unclipped feedback was accepted.

Range of D
~~~~~~~~~~

For a capture to find its lag, its true lag must lie in -3 to +3. The delay
at which the feedback of each capture observes the reference, with the offset
of up to about four samples that the flush adds from capture to capture (Lag
search), must therefore lie within three samples of D. The observation path
must deliver the feedback of every reference from n0 - D - 4 on (Capture
start and numbering). A path that starts to deliver later acts exactly like a
wrong D.

Outside that range the lag is not found, and the outcome depends on the
traffic:

* With T = -4 or +4 the peak is on the edge, so LAG is 0, LAG_NONE is 1 and
  the capture ends with code 7 (320 of 320 captures on the sawtooth and on
  the workload).
* On random traffic with T from -8 to -5 or +5 to +8 no lag fits, and the
  best fit explained at most 0.362 of the feedback energy. The share floor
  refused every window, and all 320 captures at each T ended with code 7.
* On slowly varying references a neighbouring lag still fits nearly as well
  as the true one, so wrong interior lags can be taken with LAG_NONE 0 and
  the capture pairs misaligned samples. The share floor cannot refuse them,
  because their fits explain 0.82 to 0.997 of the feedback energy. On the
  sawtooth at half the receiver gains, of 1,280 windows at each T, 8 and 11
  were decided on an interior lag at T = -5 and +5, 74 and 62 at -6 and +6,
  112 and 132 at -7 and +7 and 166 and 212 at -8 and +8 (2, 25, 36 and 45
  captures of 320 at -5, -6, -7 and -8, and 2, 20, 29 and 53 at +5 to +8).

LAG_NONE 0 therefore shows the right lag only within the range above.

Narrow carriers
~~~~~~~~~~~~~~~

A reference whose bandwidth is small against the sample rate gives nearly the
same fit at neighbouring lags, and the margin then refuses its windows. This
is a limit of release 2.4. Band-limited noise on a carrier was decided in
every window down to 4% of the sample rate, in 597 of 600 at 3%, in 261 of
600 at 2% and in 31 of 600 at 1.7% (20 MHz at the grade), with no wrong lag.
Taking the windows of a capture as independent, a capture of 4096 then
decides in about 90% of cases at 2%, with 1,013 pairs on average, and in about
one case of five at 1.7%, with 158 pairs on average against 1,561. Bins then
stay below MIN_PAIRS, and a loop on a narrow carrier alone updates rarely.
With AUTO most of its updates end with code 2 and EST_ERROR.

Refusing is right here, because a lag taken on such a reference would turn
the image. On a carrier with an angular step of w a sample, x at n - L is
about x at n turned by -w L, so the pairs of a lag that is L samples off are
fitted by g turned by w L and h turned by -w L, an image turned by 2 w L
against the direct term. At a carrier 20 MHz from the band centre (w = 0.105
rad) one sample turns the image by 0.21 rad, and a correction with that turn
leaves 21% of the image, 13.6 dB of rejection where the loop should converge.

Pairing
-------

After the decision, a drained sample m with m < CAPTURE_LEN is taken as a pair
when all of the following hold:

* m is at least m_next, which starts at 0 and becomes m + PAIR_SPACING when
  sample m is taken (PAIR_SPACING 0 acts as 1);
* no taken pair is still waiting for its ring read.

On the 1.2 GHz grade from release 2.4 pairing starts only after a decision
on an interior lag (Captures without a lag).

When both samples of a drained word qualify, the older is taken. A taken pair
reads x_r, r = r(m, LAG), from the ring in the next free ring cycle. A ring
cycle is free when the ring is not written in it, which is every other cycle,
and a SNAP_DATA read has the free cycle first. So pairs are at most one every
two cycles and at least PAIR_SPACING samples apart, and which samples are
taken depends on the arrival of the feedback words.

The 1.2 GHz grade relaxes the second condition: a pair that is granted its
ring read in a cycle no longer counts as waiting in that cycle, so a sample
drained in the grant cycle can be taken. At the grade a word arrives every
second cycle and a free ring cycle comes every second cycle, and without the
relaxation a word that arrives in the grant cycle would be passed over at
about half of the receiver's phases, halving the pairs at PAIR_SPACING 2.
With it, ring reads stay at most one every two cycles while the ring is
written, and two takes can fall in consecutive cycles when the FIFO delivers
two words back to back. At a fixed phase of the receiver and without
SNAP_DATA reads, every word that meets the first condition is taken, so a
capture of L samples after the decision at PAIR_SPACING s of 2 or more takes
every s-th sample, about L / s pairs, at every phase. A SNAP_DATA read that
takes a waiting pair's free cycle, or a phase slip that brings two words
back to back while a pair waits, passes over one word. Under FREEZE the ring
is not written, so two pair reads can fall in consecutive cycles, and the
abort discards both.

A taken pair is dropped, without a bin write, when

* its reference has left the ring at the read (more than 512 samples behind
  the ring head), which cannot happen with D at most 480;
* x_r is zero (both parts), which covers idle and invalid slots;
* x_r is older than SWAP_INDEX, that is r precedes the first sample corrected
  with the active bank, because z_m then shows the old bank;
* a swap is completed between the pair being taken and its bin write;
* its bin is full.

A read of a reference that has not yet been written waits for it, as in the
lag search.

Binning
-------

The bin of a pair is that of its reference, b = level[11:9] of x_r. It is
computed exactly from p = x_i^2 + x_q^2 without the square root: b is the
number of k in 1 .. 7 with p >= (4096 k)^2, that is with floor(p / 2^24) >=
k^2. The clamp of p at 2^30 - 1 in the datapath does not change b, because
(4096 x 7)^2 is below it.

The pair word {z_q, z_i, x_q, x_i} (x_i in bits [15:0]) is written to the bin
RAM at address 32 b + count_b, and count_b then rises by one. A bin holds 32
pairs, and a pair for a full bin is dropped. BIN_COUNT shows count_b, 0 to 32.
The estimator reads word 32 b + k for k < count_b.

Collections
-----------

The estimator starts a collection. The start clears the eight counts and
starts the first capture. A capture that ends with code 1 is followed by the
next one, once its last pair has been written, until MAX_CAPTURES captures
(0 acts as 1) have ended with code 1. When all eight bins are full, the
running capture ends at once with code 1 and so does the collection. At the
end the estimator receives the code 1 and the eight counts.

A swap completed during a collection clears the counts, and the collection
starts afresh at the swap. The capture then running keeps its lag and goes on,
but it does not count toward MAX_CAPTURES, so MAX_CAPTURES whole captures
follow the swap unless the bins fill first. Pairs older than SWAP_INDEX are
dropped as above, so a collection never holds pairs of two banks and is
measured against the bank that is active when it ends. A swap is taken as
during the collection when COLLECT_BUSY is still set in the core cycle after
the swap. A later swap cancels the estimator's update instead (see Interface,
Coefficient banks). A start while a collection runs is ignored. The
estimator's stop, and an AXI reset, end the collection at once with its counts
cleared, CAPTURE_BUSY and COLLECT_BUSY low, CAPTURE_CODE unchanged and no
event. A capture ended this way before its decision has LAG 0 and LAG_NONE
set, even when it ends in its first cycle, and one ended after its decision
keeps the decided LAG and LAG_NONE. A collection ended in the
cycle it starts, before its capture, leaves LAG and LAG_NONE as they were.

Aborts and refusals
-------------------

A capture is checked for the conditions below in every cycle while it runs.
Each ends the capture and the collection at once, clears the counts, raises
CAPTURE_ABORT and returns its code to the estimator.

.. list-table::
   :header-rows: 1
   :widths: 10 60

   * - Code
     - Cause
   * - 2
     - the feedback reset is asserted in the core domain, after the capture's
       first five cycles (in them the capture starts again, see Capture start
       and numbering)
   * - 3
     - FIFO_CLEAR
   * - 4
     - an overflow reaches the core domain (an overflow up to five core cycles
       before the start can still be seen)
   * - 5
     - FREEZE is set
   * - 6
     - RING_READY is low when the capture would start (refused, no flush)

Code 1 marks a capture that ended normally and 0 that none has ended since the
core reset. A core reset ends every capture and collection without a code.

Freeze and refill
-----------------

While FREEZE is set the ring is not written, so it no longer holds the
references that later feedback needs. Setting FREEZE therefore aborts a
running capture (code 5) and clears RING_READY. Once FREEZE is clear again,
RING_READY rises after 512 more samples (256 words) have been written, and a
capture that would start before that is refused with code 6. RING_READY also
starts low after the core reset.

Exact properties
----------------

Whatever the timing of the feedback words, every collection that ends with
code 1 satisfies the following, which the testbench can check from the bin
RAM, the reference stream and the feedback stream.

* Every bin word is {z, x} where z is a feedback sample of one capture, in
  order of arrival, and x = x_r with r = n0 + m - D - LAG of that capture.
* x is nonzero, r is not older than SWAP_INDEX, and the bin of x is the bin
  of the word.
* Every count is at most 32, and the words of a bin are in order of m within
  a capture, and captures in order.
* Within a capture, the paired samples are at least PAIR_SPACING apart and
  none lies in a lag window or before the decision.
* LAG and LAG_NONE follow from the window rules above, given the feedback
  samples numbered from the first one drained after the flush.
* An end with code 2 to 6 leaves every count at zero.

On the 1.2 GHz grade from release 2.4 the following hold as well.

* LAG and LAG_NONE follow from the energy rule and steps 1 to 9 of the lag
  fit. The windows judged are window 0 and then, after a window refused by
  the fit, the window two later, and after a window that fails the energy
  rule or is abandoned, the next one.
* A capture that ends with code 1 was decided on an interior lag, with
  LAG_NONE 0. A capture that ends with code 7 has LAG 0, LAG_NONE 1 and no
  bin word.
* A collection whose captures all end with code 7 leaves every count at zero
  and ends with code 1 to the estimator.

Widths
------

.. list-table::
   :header-rows: 1
   :widths: 30 14 50

   * - Quantity
     - Bits
     - Range
   * - a(i, q)
     - 10
     - 0 to 842
   * - x'_i, x'_q
     - 10
     - -512 to 511
   * - z'_i, z'_q
     - 8
     - -128 to 127
   * - R_L
     - 24
     - -4,161,536 to 4,194,304
   * - I_L
     - 23
     - -4,177,920 to 4,177,920
   * - E_L
     - 25
     - 0 to 22,686,848
   * - P_L
     - 45
     -
   * - P_L E_B
     - 70
     -
   * - x'_i, x'_q of the fit (grade, 2.4)
     - 10
     - signed, -511 to 511
   * - A and B parts of the fit
     - 23
     - signed, -4,186,112 to 4,186,112
   * - E of the fit
     - 24
     - unsigned, 0 to 16,711,744
   * - C_re of the fit
     - 24
     - signed, -8,355,872 to 8,355,872
   * - C_im of the fit
     - 25
     - signed, -16,711,744 to 16,711,744, even (held as half its value in 24
       bits)
   * - F
     - 21
     - unsigned, 0 to 1,048,576
   * - U (release 2.3's E_L)
     - 25
     - unsigned, 0 to 22,686,848
   * - a, b, c (mantissas)
     - 16
     - signed, -32,768 to 32,767
   * - e (mantissa)
     - 16
     - signed, 0 to 32,767
   * - sF, sE
     - 4
     - unsigned, 0 to 7, 0 to 9
   * - t = 2 + sE - 2 sF
     - 5
     - signed, -12 to 11
   * - t0
     - 12
     - unsigned, 0 to 2^11
   * - D
     - 32
     - signed, above -2^18 and below 2^30, negative only for a lag that step 4
       refuses
   * - 16 D and e^2 (step 4)
     - 36, 30
     - signed, unsigned
   * - P
     - 33
     - unsigned, 0 to 2^32
   * - T_re, T_im
     - 33
     - signed, -2^31 to 2^31
   * - N
     - 50
     - signed, -2^48 to 2^49 - 1, and 0 to 2^48 - 1 when the lag is not
       ill-conditioned
   * - q_L, q_best, q_next
     - 30
     - unsigned, 0 to 2^30 - 1
   * - lead
     - 32
     - signed, -2^20 to 2^30 - 1
   * - lead e_best
     - 47
     - signed
   * - (q_best << 5) >> sE
     - 35
     - unsigned
   * - (q_best + 1) << (2 sF + 1)
     - 46
     - unsigned
   * - F << sE
     - 30
     - unsigned
   * - m
     - 13
     - 0 to 4095
   * - n0, r, SWAP_INDEX
     - 32
     - modulo 2^32
   * - count_b
     - 6
     - 0 to 32
