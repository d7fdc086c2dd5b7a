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
and a later flush would misalign every pair. Samples drained after the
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

The lag L is searched over -4 to +4. The search uses every sixteenth feedback
sample, in windows of 32 such samples: window w uses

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
starts with the first sample drained after the decision. If the capture ends before a window is
accepted, LAG is 0, LAG_NONE is set and the capture has no pairs, so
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

Pairing
-------

After the decision, a drained sample m with m < CAPTURE_LEN is taken as a pair
when all of the following hold:

* m is at least m_next, which starts at 0 and becomes m + PAIR_SPACING when
  sample m is taken (PAIR_SPACING 0 acts as 1);
* no taken pair is still waiting for its ring read.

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
event. A capture ended this way had no accepted window, so LAG is 0 and
LAG_NONE set, even when it ends in its first cycle. A collection ended in the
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
     - the feedback reset is asserted in the core domain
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
   * - m
     - 13
     - 0 to 4095
   * - n0, r, SWAP_INDEX
     - 32
     - modulo 2^32
   * - count_b
     - 6
     - 0 to 32
