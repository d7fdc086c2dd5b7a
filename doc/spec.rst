Alzey-IQC specification
=======================

Alzey-IQC corrects the transmit IQ image of the two uplink chains of a
handset modem whose power amplifier runs under envelope tracking. Because the
PA supply follows the envelope, the image changes with envelope level. Each
chain therefore takes one complex sample per core_clk cycle, derives a 12-bit
envelope level e for the ET modulator, evaluates a complex polynomial c(e),
and sends the DAC y = x + c(e) conj(x). A shared least-squares estimator
learns the polynomial from the chain's observation path and loads it into a
shadow coefficient bank, which swaps in between two samples.

The block is closed to GDS in ASAP7 at 1.125 GHz as one flat level of about
71,800 cells at POLY_ORDER 2 and six SRAM macros. What is seen at the pins
and registers is given in Interface. The exact capture rules are in
"Capture, pairing and binning" and the estimator's arithmetic in "Estimator
algorithm".

Levels and names
----------------

We harden one level. The two chains are identical instances, placed flat
with the estimator, because the block is small and hold closes best with one
tree per clock.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Top module and sign-off level
     - ``iqc``
   * - Modes
     - ``func``, ``shift``
   * - Clocks
     - ``core_clk``, ``axi_clk``, ``fb_clk`` in func, ``scan_clk`` in shift
   * - Chains
     - ``u_chain0``, ``u_chain1`` of ``iqc_chain``
   * - Shared units
     - ``u_est`` (estimator), ``u_regs`` (AXI4-Lite slave and registers),
       ``u_clkrst`` (reset synchronizers)
   * - Wrappers
     - ``iqc_sram_256x64``, ``iqc_sram_2clk_64x64``, ``iqc_clock_gate``,
       ``iqc_sync``, ``iqc_reset_sync``
   * - Sizing parameter
     - ``POLY_ORDER``, 2 to 4

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 28 42

   * - Clock
     - Period
     - Source
     - Relation
   * - core_clk
     - 888.889 ps
     - transmit PLL
     - reference
   * - axi_clk
     - 1777.778 ps
     - same PLL
     - synchronous, rising with every second core_clk edge, timed both ways
   * - fb_clk
     - 1666.667 ps
     - observation receiver
     - asynchronous to both
   * - scan_clk
     - 10 ns
     - tester, on all three clock pins
     - shift mode only

scan_clk has no pin of its own. In scan shift the clock controller above us
drives core_clk, axi_clk and fb_clk with one 100 MHz clock, and the shift
constraints create scan_clk on all three ports. The block has no clock mux.
In func ``test_mode`` and ``scan_en`` are 0, and in shift both are 1.
``test_mode`` drives the test enable of every ``iqc_clock_gate``, so every
gate is transparent in test.

Crossings follow three rules:

* An axi_clk to core_clk signal leaves an axi_clk register and is captured by
  a core_clk register within one core period. The path is timed.
* A core_clk to axi_clk signal is a level held for at least two core cycles,
  also timed.
* fb_clk and core_clk cross through ``iqc_sync`` (two flops) as Gray pointers
  or toggles, bounded by one core period.

An event crosses as a toggle that the far side compares with its registered
copy, which gives exactly one pulse.

Resets
------

Each reset pin is sampled by exactly one ``iqc_reset_sync`` of three flops,
and every other domain that the reset clears follows that synchronizer's
decision rather than the pin. So a pulse of any length is taken by every
domain that it concerns or by none. Assertion and release are both sampled,
because no ASAP7 scan flop has an asynchronous reset, so a synchronized
reset follows its pin by three to four edges.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Pin
     - Sampled by
     - Other domains
   * - ``core_rst_n``
     - core_clk
     - The axi side takes ``core_busy`` through axi_clk registers as a
       synchronous path (``axi_core_pend``, ``axi_core_rst``), and the
       feedback side through a three-flop synchronizer (``fb_core_rst``).
   * - ``axi_rst_n``
     - core_clk
     - The axi side takes the held request (``core_axi_busy``) through one
       axi_clk register as a synchronous path (``axi_rst``).
   * - ``fb_rst_n``
     - fb_clk
     - The core takes the held request (``fb_busy``) through a three-flop
       synchronizer (``core_fb_rst``).

core_clk and axi_clk come from one PLL and every axi_clk edge is a core_clk
edge, so core_clk samples every pulse that axi_clk would. Each request
register rises one core_clk edge after its synchronizer's third flop, so the
axi_clk register after it changes at the third axi_clk edge after the pin,
as an axi_clk synchronizer of the pin would, in either phase of the pin
change. Every interface between two domains is cleared when either side is
reset.

A pulse that a synchronizer samples low at all is held for the minimum
pulse from that sample: 16 core cycles for ``core_rst_n``, 8 core cycles
(4 axi cycles) for ``axi_rst_n`` and 4 fb cycles for ``fb_rst_n``. A shorter
pulse therefore acts exactly as one of the minimum length, and only a pulse
shorter than two cycles of the sampling clock can be missed, by every
domain together.

The core reset is the delicate one. Core logic enters reset ten core cycles
after its synchronizer asserts, at core edge 13 or 14 after the pin falls.
``core_busy`` rises at core edge 4 or 5, and the axi side's first register
of it raises ``axi_core_pend`` at axi edge 3 or 4, which is core edge 5 to
8. The pending level therefore leads the core reset by at least five core
cycles, more than the one axi cycle that an access in flight needs to
finish. Its third register holds the level until three axi edges after
``core_busy`` falls, once the core reset has ended. With a shorter pulse the
core logic is in reset for eight core cycles from edge 13 or 14 after the
pin falls, and every core_clk unit, the estimator (through
``axi_core_pend``) and both sides of each feedback FIFO take it together.

The feedback side resets at the third fb edge after ``fb_rst_n`` falls and
drops feedback from the next fb edge. The core learns of that reset only
through fb_clk registers. The FIFO's read side enters clear when it sees the
feedback side in clear, through ``fb_cleared`` and a two-flop synchronizer,
at the third or fourth core edge after the feedback side's reset edge, and
``core_fb_rst`` follows one core edge later, through ``fb_busy`` and the
three-flop synchronizer. Synchronizer resolution can add an edge to each.
``RESET_STATUS[1]`` and the abort of a running capture follow
``core_fb_rst``, so they follow the reset that the feedback side and its
FIFO actually took.

A capture can therefore start in the core cycles between the feedback side's
reset and the core's view of it, on a FIFO that no longer receives feedback.
``iqc_pair`` counts the first five core cycles of each capture. A capture
that sees the read side's clear or ``core_fb_rst`` in them, before its lag
search has decided, returns to its start without an event: CAPTURE_BUSY
falls, COLLECT_BUSY stays high, and the capture starts again once the FIFO
has been cleared, with a new n0 and the settings of the new start. A capture
that sees the reset later ends with code 2. Five cycles cover the latest
view of a reset taken just after a start (four core edges in simulation)
and one edge of synchronizer resolution. So a capture that started after the
feedback side's reset always starts again, and one that started more than
two core cycles before it always ends with code 2. One that started in the
two core cycles before it can do either, because the core cannot tell it
from one that started just after.

At the pins: with the estimator idle and the chain's ring ready, a capture
starts six core cycles after the axi_clk edge that accepts the START write,
which is later than the third fb edge after a fall of ``fb_rst_n`` before
that axi_clk edge, at 1.125 GHz and at 1.2 GHz with fb_clk at 600 MHz. When
the pin falls away from an fb_clk edge, as in simulation, a START accepted
at the first axi_clk edge after the fall or later therefore waits for the
clear and runs. When it falls close to one, the feedback side can take the
reset an fb edge later, and a START at the first axi_clk edge after the fall
can then start its capture up to two core cycles before the reset. A START
accepted five axi_clk edges or more before the fall ends with code 2.

The minimum pulses given in Interface (Resets) follow from the slowest clock
that each pin must reach:

* ``core_rst_n``, 16 core cycles: 13 to 14 edges to enter reset, after which
  the logic stays in reset for at least five cycles until the release
  reaches it. The same 14.2 ns is 8 axi_clk cycles, above the four edges of
  that synchronizer. ``core_busy`` lasts at least 17 core cycles (8.9
  fb_clk cycles), above the four edges of the fb_clk synchronizer.
* ``axi_rst_n``, 4 axi cycles (7.1 ns): four axi edges, and 8 core edges for
  core_axi_rst. The hold of a short pulse gives exactly this length.
* ``fb_rst_n``, 4 fb cycles (6.7 ns): four fb edges, held for a short pulse,
  and ``fb_busy`` lasts as long, 7.5 core cycles, above the four core edges
  of core_fb_rst's synchronizer.

Correction datapath
-------------------

The datapath never stalls, so both latencies are fixed. Edge 0 is the edge at
which the input registers capture the sample.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Step
   * - 0
     - input registers (I, Q, valid; a low valid makes I = Q = 0)
   * - 1
     - byte products of I and Q (high byte squared, high times low, low
       squared)
   * - 2
     - I^2 and Q^2
   * - 3
     - p = I^2 + Q^2, clamped to 2^30 - 1, and floor(p / 64)
   * - 4 to 8
     - e = isqrt(floor(p / 64)), three result bits at edges 4 and 5 and two
       at edges 6 to 8; u2 = floor(p / 2^18) travels beside it
   * - 9
     - envelope output registers
   * - 10
     - u2 e and, for order 4, u2^2, each as two products with six bits of
       its second factor, from edge-9 copies of u2 and e
   * - 11
     - u3 = floor(u2 e / 2^12) and u4 = floor(u2^2 / 2^12)
   * - 12
     - c_k times the low and the high six bits of u_k, for each k and part;
       the active bank is read between edges 11 and 12
   * - 13
     - sums of the low and of the high products per part, with c_0 and the
       rounding constant in the low sum
   * - 14
     - s and c(e), rounded and saturated
   * - 15
     - cr and ci times the low and the high byte of I and of Q
   * - 16
     - cross sums by byte, with x and the rounding constant
   * - 17
     - y = x + c(e) conj(x), rounded and saturated
   * - 18 and 19
     - y delayed
   * - 20
     - DAC output registers

A sample on the input pins in the cycle before edge 0 leaves the envelope
registers after edge 9 and the DAC registers after edge 20. The port
latencies are therefore 10 and 21 cycles, against the specification's limits
of 10 and 22. The workload run measures both at the pins. Every power of e
comes from p, e or u2, so orders 2, 3 and 4 have the same latency, and the
one spare cycle on the DAC side can go where placed timing asks. The
corrected sample y is formed at edge 17 and delayed to edge 20, because the
pipeline is narrowest there. The valid bit runs beside the data to both
output registers.

Fixed-point widths
~~~~~~~~~~~~~~~~~~

Every u_k is an unsigned fraction of 4096 (u1 = e), so the polynomial runs on
the normalized level e / 4096.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Value
     - Format
     - Derivation
   * - I, Q
     - signed 16
     - -32768 to 32767
   * - I^2, Q^2
     - unsigned 31
     - at most 2^30, for -32768
   * - p before the clamp
     - unsigned 32
     - at most 2^31
   * - p
     - unsigned 30
     - clamped to 2^30 - 1
   * - floor(p / 64)
     - unsigned 24
     - radicand of the square root
   * - e = u1
     - unsigned 12
     - isqrt of a 24-bit value, equal to floor(sqrt(p) / 8), at most 4095
   * - u2
     - unsigned 12
     - floor(p / 2^18) of the clamped p, at most 4095
   * - u3, u4
     - unsigned 12
     - top 12 bits of a 24-bit product, at most 4094
   * - c_k parts
     - signed 18, Q1.17
     - -1 to 1 - 2^-17
   * - t_k parts, c_0 x 4096
     - signed 30
     - 18 x 12 signed by unsigned, units of 2^-29, magnitude at most 2^29
   * - s
     - signed 32 (order 2, 3), 33 (order 4)
     - sum of POLY_ORDER + 1 terms of at most 2^29
   * - c(e) parts
     - signed 18, Q1.17
     - sat18((s + 2^11) >>> 12), rounded half up
   * - cr I, ci Q, ci I, cr Q
     - signed 34
     - 18 x 16, magnitude at most 2^32
   * - cross sums
     - signed 35
     - magnitude at most 2^33
   * - rounded correction
     - signed 18
     - (sum + 2^16) >>> 17, magnitude at most 2^16
   * - y before saturation
     - signed 19
     - x plus the rounded correction
   * - y
     - signed 16
     - sat16, to -32768 to 32767

The corrected sample is

* y_i = sat16(I + ((cr I + ci Q + 2^16) >>> 17))
* y_q = sat16(Q + ((ci I - cr Q + 2^16) >>> 17))

with c(e) = cr + j ci. Both roundings are half up, by adding half an LSB and
shifting arithmetically.

We chose Q1.17 for the coefficients for two reasons. The range of plus or
minus 1 covers any image that a real transmitter can have, with c_0 alone
able to cancel a 0 dBc image. The estimator's smallest useful step, mu =
2^-7 times a -60 dBc residual (0.001), is 7.8e-6, which is 2^-17, and an
18-bit part is also what the 18 x 12 and 18 x 16 multipliers take. A
coefficient error of half an LSB moves a full-scale output by at most
2^15.5 x 2^-18, about 0.18 LSB, so coefficient rounding stays below the
output rounding.

Saturation
~~~~~~~~~~

Three values saturate:

* p, whenever the magnitude of x reaches 32768, the full scale of one
  axis, which diagonal samples such as (30000, 30000) exceed. e and u2
  come from the same clamped p, so both stop at 4095 together and u3 and
  u4 follow.
* c(e), when the polynomial leaves -1 to 1 - 2^-17 (for example c_0 = c_1 =
  0.75 at e = 4095 gives 2^17 - 1).
* y, when the correction pushes a sample past 16 bits (for example x =
  (32767, 0) with c = 0.5 gives y_i = 32767).

The corner samples of the design review land as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 10 10 18

   * - x = (I, Q)
     - I^2 + Q^2
     - p
     - e
     - u2
     - u3, u4
   * - (32767, 0)
     - 1,073,676,289
     - same
     - 4095
     - 4095
     - 4094
   * - (-32768, -32768)
     - 2,147,483,648
     - 1,073,741,823
     - 4095
     - 4095
     - 4094
   * - (30000, 30000)
     - 1,800,000,000
     - 1,073,741,823
     - 4095
     - 4095
     - 4094
   * - (23170, 23170)
     - 1,073,697,800
     - same
     - 4095
     - 4095
     - 4094

Coefficient banks
-----------------

Each chain has an active bank, read by the term stage in one cycle at edge
12, and a shadow bank with 2 (POLY_ORDER + 1) parts of 18 bits. Software and
the estimator both write the shadow bank, and CTRL.SRC picks the one that may.
A change of source waits until the estimator is not loading that chain,
because a change in the middle of a load would put a half-fitted polynomial
live.

The shadow bank is complete when the selected source has written every part
since the last swap, the last change of the effective source or the core
reset. A write from the other source is dropped and only raises its flag, so
a stray write cannot block a bank that the selected source has finished. A
swap copies the shadow into the active bank between two samples and records
SWAP_INDEX. A swap of an incomplete bank is refused, and an estimator swap is
cancelled when a swap has happened after its collection ended, or a core
reset after the collection began, because its result was measured on a bank
that is no longer live. A swap during the collection restarts the collection
on the new bank instead.
Reset clears both banks to zero, which passes samples through unchanged. The
register-level rules are in Interface (Coefficient banks).

Feedback FIFO
-------------

Each chain packs its valid feedback samples two to a 64-bit word
{q_b, i_b, q_a, i_a} and writes them into ``iqc_sram_2clk_64x64`` (64 words,
write clock fb_clk, read clock core_clk). The pointers are 7-bit Gray counts
(six address bits and a wrap bit) crossing through ``iqc_sync``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Feedback slots
     - 600 MHz x 2 = 1.2 G samples/s
   * - Valid samples, average
     - 15 in 16, that is 1.125 G samples/s, locked to the transmit rate
   * - Words written, worst case
     - 0.6 G words/s (every slot valid)
   * - Words read, at most
     - 1.125 G words/s (one a core cycle)

The core side reads whenever the FIFO is not empty, so it drains almost
twice as fast as the worst write rate and the FIFO holds only the few words
in flight through the pointer synchronizers. A word is read only after its
write pointer has crossed, so a read never meets a write on one address. A
word that finds the FIFO full is dropped and raises OVERFLOW. The specified
rates cannot fill the FIFO, so OVERFLOW points to a fault of the observation
path or its clock.

A core reset or a feedback reset clears both sides of the FIFO, and the
pointers stay Gray through it. A side in clear neither moves its pointer nor
uses the other side's, and it zeroes its pointer only while it knows the
other side to be in clear. Each side's clear level crosses to the other side
through a two-flop ``iqc_sync``. The clearing runs in this order:

* The reader stops at the first synchronized sample of its reset
  (``core_busy`` for a core reset, core_fb_rst for a feedback reset), or when
  it sees the feedback side in clear, whichever comes first.
* The feedback side stops writing on its own reset (fb_rst, or fb_core_rst,
  which follows ``core_busy``). After six fb_clk cycles in clear, longer than
  the round trip of the two clear levels, it zeroes the write pointer and the
  overflow toggle once it sees the core side in clear.
* The core side zeroes the read pointer once it sees the feedback side in
  clear. It stays in clear while it sees the feedback side in clear and four
  core cycles longer, so the zeroed write pointer has crossed before it
  reads again.
* The feedback side stays in clear until it sees the read pointer at zero,
  then writes again.

Words written before the reset are discarded, and feedback samples are
dropped from the first synchronized sample of the reset until the feedback
side leaves clear. For a core reset that is a few fb_clk cycles after the
core logic leaves reset, long before the ring can serve a capture again.
After a feedback reset a capture can be requested at once, so its start waits
until the core side leaves clear and feedback flows again.

Snapshot ring
-------------

Every reference sample x (after the input register, zero when not valid) is
written two to a word {q(n+1), i(n+1), q(n), i(n)}, n even, into
``iqc_sram_256x64`` at word (n / 2) mod 256. The ring holds the last 512
samples. Ring writes take one RAM cycle in two and have priority. The
SNAP_DATA read and the pairing unit share the free cycles, SNAP_DATA first.

The pairing unit needs reference n0 + m - D - lag while it drains feedback
sample m. Because feedback is locked to the transmit rate, that reference is
about D + lag + 10 samples old, the 10 being the packer, the Gray crossing,
the RAM read and the pairing pipeline. At D = 480 and lag = +4 the oldest
reference is about 494 samples old, which leaves 18 of the 512 before the
slot is overwritten.

Capture and collection
----------------------

A collection, started by the estimator, runs captures on one chain until
every bin is full or MAX_CAPTURES captures have run. A capture flushes the
FIFO, numbers every drained feedback sample m and pairs it with reference
n0 + m - D - lag. The lag comes from a search over -4 to +4 at the start of
each capture, once the reference window holds LAG_MIN_ENERGY. From release
1.1 its metric is (R_L^2 + I_L^2) / E_L, the complex correlation of the
feedback with the conjugate reference, compared by cross-multiplication
(release 1.0 compared magnitudes as C_L^2 / E_L). Only an interior peak is
taken, otherwise the lag is 0 and LAG_NONE is set. The search can miss the
true lag with LAG_NONE clear when that lag lies outside -4 to +4, on a
constant envelope, and under an image larger than the direct term
("Capture, pairing and binning", What LAG shows). A capture is at most 4096
samples, so a 10 ppm rate error moves the pairing by under 0.05 samples.

Pairs are taken at most one every two cycles and at least PAIR_SPACING
feedback samples apart, so that a bin spans enough phase to separate image
from gain. A pair is dropped when its reference is zero or older than
SWAP_INDEX. It goes to bin b = level[11:9] of its reference, decided exactly
by comparing I^2 + Q^2 with (4096 k)^2 for k = 1 to 7, at bin RAM word
{b, count_b}. A full bin (32 pairs) drops further pairs. A feedback reset,
FIFO_CLEAR, an overflow or FREEZE aborts a running capture and discards the
collection's bins, and a swap during a collection clears them and restarts
the collection from the swap.

The exact window, widths and magnitude measure are in "Capture, pairing and
binning".

Estimator
---------

``u_est`` runs on axi_clk and serves one chain at a time. It reads a chain's
bins through a core_clk read port in the chain and accumulates, per bin,
R11 = sum (I^2 + Q^2), R12 = sum conj(x)^2, p1 = sum conj(x) z and
p2 = sum x z. The residual image of the bin is

   d_b = (R11 p2 - conj(R12) p1) / (R11 p1 - R12 p2).

A fit over the bins at their centres u_b = (2b + 1) / 16, weighted by R11,
gives p_k for k = 0 to POLY_ORDER. The shadow bank is loaded with
c_k - 2^-m p_k, rounded to the coefficient grid, and a swap is requested.

A bin is left out of the measurement when it has fewer than MIN_PAIRS pairs,
a zero divisor, a saturated d_b, or R11^2 - \|R12\|^2 at most COND_FRAC /
2^16 of R11^2. A bin left out still enters the fit as d_b = 0 with weight
MIN_WEIGHT, so that the polynomial keeps its correction at levels that were
not measured. Fewer than POLY_ORDER + 1 measured bins, or a new coefficient
outside the 18-bit range, ends the update before any shadow write. One
shared multiplier and one divider under a sequencer do the arithmetic. The
fixed-point steps and their widths are given in "Estimator algorithm".

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 26 20 14 22 18

   * - Instance
     - Macro
     - Size (um)
     - Clocks
     - Content
   * - ``u_chainC.u_snap_ram``
     - fakeram_256x64
     - 16.72 x 42.0
     - core_clk
     - reference ring
   * - ``u_chainC.u_bin_ram``
     - fakeram_256x64
     - 16.72 x 42.0
     - core_clk
     - pairs {z_q, z_i, x_q, x_i}, 8 bins of 32
   * - ``u_chainC.u_fb_ram``
     - fakeregfile_64x64
     - 8.36 x 28.0
     - fb_clk write, core_clk read
     - feedback FIFO

The macro inside each wrapper is ``u_macro``. The SRAM views are typical
only and carry a 10% derate in sign-off. They give 218 ps from clock to
output and 50 ps of setup and hold on every input at every corner, so every
figure below that rests on them is an estimate. All macro pins are on the
west edge on M4, and the supplies are M4 strips. The platform's behavioural
models are not used: its fakeregfile model has the wrong ports, and its
fakeram_256x64 model ORs each write into the old word and starts at X. Our
own models replace the word on a write and hold the read data while the
macro is not enabled.

Size
----

The plan estimated about 42,800 cells at order 3 and 48,200 at order 4, and
POLY_ORDER was to be set within 2 to 4 to come nearest 50,000 cells at the
first synthesis. Every order came out above that (run 001: 65,457, 68,069 and
72,650 cells at orders 2, 3 and 4), so POLY_ORDER is 2. The correction
datapath was close to its estimate and grows by only about 1,300 cells a
chain from order 2 to 4. The excess is in two units:

* the estimator, about 15,700 cells against the 7,000 planned,
* the lag search, about 7,500 cells a chain, where the plan gave 4,000 to the
  whole capture side.

Pipelining the datapath and the capture units for placed timing then added
about 3,300 registers (run 003). The netlist of release 1.0 has 71,867 cells,
of which 14,894 are registers (run 008). No function was cut or padded to move
the count.

The floorplan is sized from the standard-cell area of the netlist, with flops
counted at the size of their scan twins. A cell counts with the first
register or macro whose input cone holds it.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Unit
     - Plan, order 3 (um2)
     - Order 2, run 004 (um2)
   * - Correction datapath and coefficient banks, per chain
     - about 2,130
     - 1,793
   * - Feedback, snapshot, lag search, pairing and binning, per chain
     - about 1,200
     - 2,479
   * - Estimator and AXI registers
     - about 2,900
     - 2,775
   * - All standard cells
     - about 8,200
     - 11,342
   * - Six macros
     - 3,277
     - 3,277

Cells and macros take 14,619 um2. At the starting utilization of 54% and
1.4:1 the core would be 194.7 x 139.1 um. It is rounded to an even number of
rows, 516 rows of 0.27 um by 3,605 sites of 0.054 um, which gives a core of
194.67 x 139.32 um at 53.9%. A margin of 2.16 um (eight rows) on every side
makes the die 198.99 x 143.64 um.

Floorplan
---------

Data flows west to east in two chain bands, chain 0 along the north edge and
chain 1 along the south edge. The middle band between them holds each
chain's macros and capture logic and, in its centre, the estimator with the
AXI registers.

Every band and region is sized at the mean cell density of the core outside
the macro keep-outs, which is 11,342 um2 of cells over 23,152 um2, or 49.0%.

* Each chain band holds one correction datapath with its coefficient banks,
  1,793 um2 at 49.0% across 194.67 um, or 18.8 um. Band edges go on the
  2.16 um pitch on which rows (0.27 um) and M4 tracks meet, so the chain
  bands are 19.44 um.
* The middle band keeps the remaining 100.44 um. It holds the six macros
  with their halos, the two capture units (2,479 um2 each) and the estimator
  with the registers (2,775 um2), at 49.6%.

Macro groups
~~~~~~~~~~~~

Each chain's three macros form one group in a row: reference ring, feedback
FIFO and bin RAM. Every macro has its pins on its west edge, so a macro is
mirrored (MY) where its pins must face east. The ring and the FIFO face one
channel, which holds the pairing logic that reads both. The bin RAM faces a
second channel, which holds the bin unit. Both channels are 14.04 um, above
the 12 um that about three hold buffers on each of the 74 inputs of a 256x64
and the 78 of a regfile need.

* Chain 0's group hangs from the top of the middle band at the west end.
* Chain 1's group stands on the bottom of the middle band at the east end,
  as the mirror image of chain 0's.
* Rows stop 1.08 um short of every macro edge. Macro corners go on the
  2.16 um pitch in y, so that the M4 pins land on tracks, and on the site
  width in x.

Each group sits in the half of the middle band next to its own datapath
band, so that a chain's traffic (reference samples into the ring, the
capture logic between its macros, pairs into the bin RAM) stays beside its
own datapath. In the floorplan of run 003 the FIFOs were the other way
round, and each chain's capture logic settled beside the other chain's
datapath (run 004). The groups stand at opposite ends, which leaves each
chain a free stretch of its half for its capture strip and the centre to the
estimator.

Capture strips and the centre
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A chain's capture region covers its macro group to the halo (43.2 um deep)
  and a strip along its own datapath band over the rest of the width. The
  strip is 31.86 um high, so that the region holds the chain's capture logic
  at the middle band's density.
* The estimator and AXI registers take the centre, between the two strips
  (about 36.7 um) and beside the macro groups. The centre is equally near
  both chains, which the estimator serves in turn. It is about 50 um from
  the AXI pins, across chain 0's band and strip, a distance that the 953 ps
  of room of the AXI inputs (Port budgets) covers.
* The regions steer global placement only. They are removed before
  legalization, because repair, clock and hold buffers join no region and a
  region closed to them would push them away from their loads. Placement
  aims at a density of 0.55.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Edge
     - Ports
     - Placement
   * - West
     - ``dfeC_*``
     - at the height of chain C's band, 1 um inside its edges
   * - East
     - ``dacC_*``, ``envC_*``
     - at the height of chain C's band, 1 um inside its edges
   * - South
     - ``fbC_*``
     - centred under chain C's FIFO, one pin each 0.432 um (nine M5
       tracks)
   * - North, centre
     - ``fb_clk``, ``core_clk``, ``axi_clk``
     - together at the die centre, 0.864 um apart
   * - North, west of centre
     - resets, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - resets next to the clocks, test and scan ports further west
   * - North, east of centre
     - ``s_axi_*``, ``irq``
     - one pin each 0.432 um

Pins are on M4 on the west and east edges and on M5 on the north and south
edges. The clock pins stand together at the centre so that every tree starts
from the middle of the die. Feedback must enter on the south edge, and chain
0's FIFO is in the upper half of the middle band, so the ``fb0_*`` wires
cross the lower half (Feedback crossing).

The floorplan, macro and pin placement are scripts that find instances,
macros and ports by query.

Feedback crossing
~~~~~~~~~~~~~~~~~

Chain 0's feedback crosses chain 1's band, its capture strip and the
estimator's region on the way to its FIFO. We take that crossing on the
fb_clk write side, inside the input paths. Each ``fb0_*`` pin has its input
buffer beside it, and the 66 first registers (``beat_data`` and
``beat_valid`` in ``iqc_fb_pack``, on fb_clk) are placed just south of the
FIFO macro, 77 to 89 um from their pins, with 79 to 93 um of routed wire on
each bit. The packing registers (``held``, ``word``) and the read data
registers (``out_word``) stay beside the macro. The pointers and their
synchronizers are placed about 50 um east of it, in chain 0's capture strip,
so the write and read addresses run along the top of the middle band and
cross neither chain 1 nor the estimator. Chain 1's pins are 20 to 28 um from
its first registers and serve as the short case.

The input paths are the right side for the wire because they have the most
room for it:

* An input path has 892 ps at SS (Port budgets). Chain 0's worst uses
  134.7 ps and keeps 700.5 ps of setup slack, against 711.2 ps on chain 1,
  so the crossing costs about 11 ps of it.
* The read side runs on core_clk at about half the period and starts behind
  the SRAM's 218 ps from clock to output, 240 ps with the 10% derate. Its
  address and enable paths are already the tightest at the FIFO, with
  244 ps of setup slack at SS, and the 64 read bits would cross as well.
* The wire only adds delay to a path whose hold rests on the 100 ps input
  minimum. The worst input hold slack at FF is 110.1 ps on chain 0 and
  111.5 ps on chain 1, so the crossing costs no hold.

.. list-table:: Chain 0's feedback stages, worst slack in ps
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Stage
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - Pins to first registers (fb_clk)
     - 700.5
     - 125.5
     - 789.5
     - 110.1
   * - fb_clk registers to the FIFO write inputs
     - 1081.2
     - 96.8
     - 1316.7
     - 22.4
   * - core_clk registers to the FIFO read inputs
     - 244.0
     - 84.9
     - 505.3
     - 21.6
   * - FIFO read data to core_clk registers
     - 538.7
     - 196.0
     - 572.7
     - 191.4

These figures come from ``make feedback-crossing`` on the final database of
release 1.0, with the parasitics that sign-off extracts. That layout was made
in run 008 at commit 2d6c841, its DEF has the SHA-256 3daa81ff09b0... and its
GDS 6acefc41... (Release 1.0). The paths into
and out of the SRAM rest on its typical-only view and are estimates.

Clock plan
----------

The core_clk, axi_clk and fb_clk trees are built to one insertion target,
at most 350 ps, with skew at most 80 ps per clock at every corner. Matching
all three serves two needs. The skew between the core and axi trees is the
hold budget of every axi-to-core transfer, and in shift the three trees
together carry scan_clk, whose own skew must stay within 80 ps. The modem
top builds the front-end and DAC trees to the same insertion cap, so hold is
never bought by lengthening or skewing a branch.

* Each tree is built with LVT buffers (BUFx4 to BUFx16f, with BUFx16f at the
  root), sinks clustered within 15 um, and a skew aim of 40 ps, half the
  limit, which leaves the rest to routing.
* The trees are then matched at their roots. A tree whose mean latency at SS
  is below that of the latest tree gets BUFx4 delay buffers between its
  clock pin and its root, one at a time, until it is within 5 ps. Every
  branch of the tree moves alike.
* SRAM clock pins are taken off the clock nets before the trees are built,
  because the tree builder would give the macros a tree of their own,
  clocked well before the registers that feed them. Each is then driven by
  its own copy of the nearest register leaf buffer, which shares that
  buffer's input.
* Clock trunks route on M5 to M7 with double width and double spacing. Leaf
  nets route on M2 to M4, because the router applies the clock layer range
  to trunks only.
* Clock gates are ``iqc_clock_gate`` (ICG cells) with their test enable on
  ``test_mode``.

SRAM clock pins in a later layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The copied leaf buffers keep the SRAM clock pins outside the tree builder's
bound. In release 1.0 every macro clock pin arrives 3.4 to 10.7 ps after all
of its registers at SS, and on the worst address hold endpoint the macro clock
comes 26.5 ps after the launching register as the path is timed, with the
derates (integration notes, SRAM clock pins). No SRAM output relies on that
lateness, but it costs hold on every SRAM input. The ECOs keep the tree
frozen, so the change belongs to the next layout job:

* The macro clock pins stay on the clock nets while the trees are built, so
  that the builder takes them as sinks with their pin load and balances them
  against the registers under its 40 ps aim. Where it still builds them a
  tree of their own, their latency is matched to the register tree before
  routing.
* If the pins are still taken off first, each is reconnected after the tree
  to a leaf buffer on the branch that clocks its own launching registers,
  sized and placed so that its delay matches that branch's register leaves,
  rather than to a copy of whichever leaf driver lies nearest.
* The skew figure and limit cover every macro clock pin, the two FIFO write
  clocks included, and ``make macro-clocks`` holds the pins to the
  registers' arrivals with a bound of 40 ps, half the limit, as now.

With the pins inside their registers' spread, release 1.0 would gain:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure (release 1.0)
     - Now
     - Macro pins balanced
   * - core_clk skew, SS
     - 28.4 ps
     - about 19.2 ps (registers)
   * - core_clk insertion, SS
     - 245.0 ps (a macro pin)
     - about 235.8 ps
   * - fb_clk skew, SS
     - 18.5 ps
     - about 8.2 ps
   * - Worst SRAM input hold slack, FF
     - 11.1 ps
     - 16.1 ps, more where a macro shares its registers' leaf
   * - Worst input hold slack of each macro, SS
     - 71.3 to 96.8 ps
     - 6.4 to 12.2 ps more
   * - Worst SRAM output hold slack, balanced
     - 187.1 ps
     - at least 182.8 ps

A macro that shares the leaf of its launching registers also keeps most of
the derate difference (up to 26.5 ps at SS) in the reconvergence credit. The
SRAM inputs hold 19.6% of the hold-buffer area, and some of those cells would
no longer be needed. We have not estimated how many, since that takes a new
tree and hold repair.

Power plan
----------

* M1 and M2 rails follow every row.
* Straps on M5 and M6 at 5.4 um pitch, and on M7 (0.544 um wide) at 10.8 um,
  carry the rails up to the mesh.
* A mesh of 1.6 um straps at 21.6 um pitch on M8 and M9 covers the whole
  core. The block is fed at its M9 pins, which is where the modem top
  connects.
* Over each macro, M5 straps at 5.4 um pitch join its M4 supply strips to
  the M6 straps, three pairs over a 256x64 and two over a regfile. M5 is the
  only vertical layer below M7 that signals can use over a macro, so the
  straps are no denser than the core's.
* Tap cells stand every 25 um in each row.

We budget 1.5 mW for each fakeram_256x64 and 1.0 mW for each
fakeregfile_64x64, 8.0 mW for the six (estimates), plus the logic power from
the workload run's activity. Static drop is at most 3% on each rail. Because
the top's own drop adds to ours, the integration notes give the share that
we take.

Port budgets
------------

The budgets follow the transfer bounds of *Solution Space Analysis* (Setup
and Hold Margin Calculations). An external delay is the far device's clock
to output plus its wire, counted from the mean arrival of the clock at our
port registers. What the period leaves after the external delay and 25 ps of
setup uncertainty is the room for our own path, including its 5% derate,
the setup time and the late skew of the port register against the mean.

.. list-table::
   :header-rows: 1
   :widths: 22 14 20 22 22

   * - Interface
     - Period
     - External delay
     - Room for our path
     - Hold requirement
   * - Front end, input
     - 888.9 ps
     - 360 ps max, 60 ps min
     - 504 ps
     - none beyond the register
   * - DAC, output
     - 888.9 ps
     - 440 ps
     - 424 ps
     - 30 ps
   * - Envelope, output
     - 888.9 ps
     - 490 ps
     - 374 ps
     - 0 ps
   * - Feedback, input
     - 1666.7 ps
     - 750 ps max, 100 ps min
     - 892 ps
     - none beyond the register
   * - AXI, input
     - 1777.8 ps
     - 800 ps max, 0 ps min
     - 953 ps
     - none beyond the register
   * - AXI and ``irq``, output
     - 1777.8 ps
     - 710 ps
     - 1043 ps
     - 0 ps
   * - Scan, in and out
     - 10 ns
     - 3.0 ns max, 0 min
     - 6.98 ns
     - 0 ps

The hold margins are

* input: min external delay + min path from pin to register - hold time +
  early skew of the register - 8 ps,
* output: min path from register to pin - early skew of the register - hold
  requirement - 8 ps,

with early skew the amount by which the port register's clock arrives
before the mean. A front-end input thus starts with 60 ps, feedback with
100 ps and AXI with none, which the input buffer and wire must make up. The
reset pins are not clocked and are bounded by 889 ps to their synchronizers.

Test
----

Full scan, with 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]`` of
about 930 flops each. Flops are swapped to SDFH cells after the floorplan
and stitched after a first global placement, so that the order follows the
placement:

* Flops are grouped by clock (fb_clk, core_clk, then axi_clk), so at most two
  chains cross between trees. A chain crosses only through a lockup latch
  (DLLx1).
* Within a clock, flops are taken in strips 10.8 um high from south to north,
  west to east in one strip and east to west in the next. Each chain then
  covers a compact stretch and its shift nets run along the rows.
* The stages of a synchronizer stay together and in order, so no chain ends
  on a first stage.
* A chain is cut between units when it reaches its share of the flops.

SDFH has only a QN output, so a chain may invert, and the scan shift
simulation allows for the inversion recorded at stitching. Shift paths are
repaired for hold at FF like every other path.

Timing exceptions
-----------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Exception
     - Reason
   * - ``test_mode`` and ``scan_en`` held at 0 in func, 1 in shift
     - They select the mode and are static within it.
   * - fb_clk to and from core_clk: max delay of one core period, ignoring
       clock latency, with hold not checked
     - The clocks are asynchronous. Two-flop synchronizers carry the Gray
       pointers and toggles, and the bound keeps the bits of a Gray pointer
       within one core period of each other.
   * - Reset pins: max delay of 889 ps to the synchronizers, hold not checked
     - The pins are asynchronous and are sampled by three flops in each
       domain.
   * - ``scan_in`` and ``scan_out`` in func: max delay of one core period,
       ignoring clock latency, with hold not checked
     - They carry data only in shift, where they are timed against
       scan_clk. The bound keeps every endpoint constrained in func.
   * - 10% cell derate on the six macros
     - Their views are typical only.

axi_clk and core_clk are synchronous and timed both ways with no exception.

Verification
------------

A bit-exact reference model, written from this specification before the
RTL, checks the block through a self-checking top-level testbench written by
someone other than the RTL's author. The runs and what each covers are listed
in the design review notes. The workload run drives both chains at full rate
and prints FIGURE samples_per_cycle, FIGURE envelope_latency_cycles and FIGURE
output_latency_cycles, measured at the pins.

Speed grade at 1.2 GHz
----------------------

The 1.2 GHz grade (``iqc_1200``, release 2.0) is release 1.2's function, the
RTL of release 1.0 with the lag-search patch and, from release 2.3, the
grade's own patch of the pairing unit (section RTL), implemented from
synthesis to GDS at the faster clock. Release 2.4 replaces the grade's lag
search by a fit (section Lag fit). Its bench is release 1.2's with the grade's own
bench patch, which runs the observation path at the grade's 600 MHz with a
valid sample in every slot (Feedback and resets). Everything in this
specification holds for the grade except what this section states.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 16 28 42

   * - Clock
     - Period
     - Source
     - Relation
   * - core_clk
     - 833.33 ps
     - transmit PLL
     - reference
   * - axi_clk
     - 1666.66 ps
     - same PLL
     - synchronous, rising with every second core_clk edge, timed both ways
   * - fb_clk
     - 1666.67 ps
     - observation receiver
     - asynchronous to both, exactly two core periods in operation
   * - scan_clk
     - 10 ns
     - tester, on all three clock pins
     - shift mode only, unchanged

The constraints give core_clk 833.33 ps and axi_clk 1666.66 ps, so that the
period stays within the specification's 0.83333 ns and axi_clk keeps exactly
two core periods. They time fb_clk at 1666.67 ps, the observation receiver's
600 MHz, which is also the feedback clock of the grade's bench, so sign-off's
bench, power workload and timing judge one set of clocks. Uncertainty (25 ps setup, 8 ps
hold) and the derates (5%, 10% on the macros) are those of release 1.0. The set_max_delay bounds of
Timing exceptions (feedback crossings, reset pins, and the scan ports in
func, which are not timed against a clock there) fall from 888.9 ps to
833 ps, one core period rounded down to the specification's 0.833 ns.

Port budgets
~~~~~~~~~~~~

The external delays are those of release 1.0 in ps, because they come from
the board-level transfers of the front end, the DAC, the observation receiver
and the AXI master, which do not follow our clock. The room for our own path
follows from the same method (*Solution Space Analysis*, Setup and Hold
Margin Calculations): the period less the external delay and 25 ps of setup
uncertainty. Every core_clk port loses 55.6 ps of room and every AXI port
111.1 ps. The hold requirements and the margin formulas do not depend on the
period, so they are those of release 1.0, and the margins are measured on the
grade's own layout.

.. list-table::
   :header-rows: 1
   :widths: 22 14 20 22 22

   * - Interface
     - Period
     - External delay
     - Room for our path
     - Hold requirement
   * - Front end, input
     - 833.3 ps
     - 360 ps max, 60 ps min
     - 448 ps
     - none beyond the register
   * - DAC, output
     - 833.3 ps
     - 440 ps
     - 368 ps
     - 30 ps
   * - Envelope, output
     - 833.3 ps
     - 490 ps
     - 318 ps
     - 0 ps
   * - Feedback, input
     - 1666.7 ps
     - 750 ps max, 100 ps min
     - 892 ps
     - none beyond the register
   * - AXI, input
     - 1666.7 ps
     - 800 ps max, 0 ps min
     - 842 ps
     - none beyond the register
   * - AXI and ``irq``, output
     - 1666.7 ps
     - 710 ps
     - 932 ps
     - 0 ps
   * - Scan, in and out
     - 10 ns
     - 3.0 ns max, 0 min
     - 6.98 ns
     - 0 ps

Every DAC and envelope output must keep at least 10 ps of hold at FF without
the credit for the clock path that it shares with its reference register, so
that the top has room for its own skew. The port-margin check holds the grade
to that floor.

Feedback and resets
~~~~~~~~~~~~~~~~~~~

Each chain transmits 1.2 G samples/s at the grade, which is every slot of the
observation path (600 MHz x 2). The observation receiver must therefore
deliver a valid sample in every slot, locked to the transmit rate, with no
spare slot. The FIFO is written at 0.6 G words/s and read at up to 1.2 G
words/s, exactly twice the write rate, so OVERFLOW cannot be reached in
operation. Pairing counts valid samples, so it does not depend on where the
valid slots fall.

The grade's bench is release 1.2's with the grade's own bench patch, applied
after the lag bench patch. It runs fb_clk at exactly two core periods with a
valid sample in every slot, at a random phase for each seed, and floods the
overflow steps at 0.9 core periods, which is 1.0's 0.8 ns at 888.9 ps scaled.
One update round of ``workload`` and the first three updates of
``est_exact`` keep release 1.2's pattern (15/8 of the core period, a gap slot
in 16), so that the feedback packer meets both alignments and its held
samples at every seed, as in 1.0.
The flood offers 1.11 words a core cycle against a drain of one, so the
64-word FIFO fills about 550 cycles into the 900-cycle flood. The overflow
step checks from the ports that OVERFLOW rises only after at least 56 words
above the drain have been offered, which is the 64 words less 8 for the
input register, the packer and the pointer synchronizers. The bench saw 61
to 62 words at the FIFO's 64, and 29 to 30 on a FIFO full at 32 (run 033).
Within the specified rates the write side saw at most 3 words in the
workload and 5 in the feedback sweep (``make grade-fifo-fill``, run 033).

With the feedback at exactly half the core rate the words keep one phase to
the capture ring's write cycles. Before the grade's RTL patch, at about half
of the phases the next word arrived while the last pair still waited for its
ring read, so a capture paired every fourth sample at PAIR_SPACING 2 and its
bins filled at half the rate (run 029). The patch lets the pairing unit take
a word in the cycle in which the waiting pair is granted its read ("Capture,
pairing and binning", Pairing). The bench's case ``pair_phase`` steps the
receiver's phase 31 times by a sixteenth of a core period, so 32 phases cover
almost two core periods, and at each phase runs a capture of 1376 samples at
PAIR_SPACING 2 on both chains. The lag search decides at sample 974, and
every later word then gives one pair, 201 in all, so the case requires 199 to
203 pairs, one word either way for the start. Two more steps run the
receiver 0.5 % fast (1.99 core periods), where two words now and then arrive
back to back and two takes fall in consecutive cycles; a word that meets a
waiting pair in a ring write cycle is then passed over, so these steps
require 198 to 203. Without the patch 32 of the 64 captures at the fixed
phases made 101 pairs. With it every one made 201, and the fast steps 199 or
200 (run 033).

Every synchronizer's first stage is an SDFHx1. A transistor-level simulation
of the kit's cell resolves with a time constant of about 12 ps at SS
(0.63 V, 100 C). With the setup slack of the first stage into the second as
resolution time (at least 680.5 ps for the write pointers into core_clk at
the grade), each write pointer has an MTBF above 6e10 years at SS, and the
block as a whole 3.3e10 years, averaged over the phase, with no synchronizer
below 663 ps (``make mtbf`` on run 041's databases,
``doc/generated/mtbf.rst``).

The reset minimums of Resets are counted in cycles of the slowest clock that
each pin must reach, so they hold at the grade with these lengths: 16 core
cycles (13.33 ns) for ``core_rst_n``, 4 axi cycles (6.67 ns) for
``axi_rst_n``, and 4 fb cycles (6.67 ns) for ``fb_rst_n``, whose ``fb_busy``
lasts 8 core cycles. ``core_busy`` lasts at least 17 core cycles (8.5 fb cycles). The
bench sets its pulse lengths in core cycles from the period it runs at.

Other figures of the body that change at the grade: the AXI inputs have 842 ps
of room (953 ps in Floorplan), the reset pins are bounded by 833 ps (889 ps in
Port budgets), the core drains the FIFO exactly twice as fast as it is
written (almost twice in Feedback FIFO), and pairs read the ring at most one
every two cycles while two takes can fall in consecutive cycles (at most one
take every two cycles in Capture and collection).

Stage budget
~~~~~~~~~~~~

The latencies stay in cycles: 10 at most from a sample to the envelope
output and 22 at most to the corrected output, at one sample a chain a cycle.
The envelope path uses all ten cycles (edges 0 to 9 of Correction datapath),
so it can take no stage. The correction path uses 21, which leaves one
spare cycle for a stage that placed timing asks for.

RTL
~~~

The grade's own RTL patch applies after the lag patch. The trial synthesized
and placed release 1.2's RTL at the grade's clocks, with scan flops, clock
gates, 5% derates and 25 ps of uncertainty, and met setup at SS by 40.2 ps
(run 023), above the bar of -42 ps (5% of the period) below which long paths
go into the RTL. No long path went into the RTL, and the spare cycle of the
correction path stays unused. The RTL froze at that trial (run 023).

After the freeze, run 029 found the pairing unit passing over every other
feedback word at about half of the receiver's phases, at 600 MHz with every
slot valid (Feedback and resets). That report is the reason for the grade's
one RTL patch, which changes only ``iqc_pair``: a word can be taken in the
cycle in which the waiting pair is granted its ring read ("Capture, pairing
and binning", Pairing). The FIFO, the ring, the lag search and the bins are
release 1.2's. Release 2.2's patch, which counted the FIFO as full at 32 of
its 64 words so that the bench's fixed 0.8 ns flood would overflow it, is
withdrawn, since the grade's bench now floods at the grade's own ratio and
the FIFO overflows at its full depth.

Size and floorplan
~~~~~~~~~~~~~~~~~~

The grade's netlist has 76,763 cells, of which 14,876 are registers (run
033, with the pairing patch; 77,298 in run 031 with 2.2's FIFO patch and
76,508 in run 024 without a patch). It is larger than release 1.0's by the
lag search's new logic and by the faster cells that synthesis picks for
833 ps. The floorplan is derived again from it by the rules of Size and
Floorplan, not scaled from 1.0's. At 54% and 1.4:1 the core is 524 rows,
198.07 x 141.48 um at 54.0%, and the die 202.39 x 145.80 um (29,509 um2;
run 031: 202.77 x 146.34 um, 29,673 um2). The cells take 11,859 um2 at a
mean density of 49.3% outside the macro keep-outs (run 031: 11,915 um2,
49.2%; 1.0: 11,371 um2, 49.1%). The chain bands stay 19.44 um on the
2.16 um pitch, the middle band runs from 21.60 to 124.20 um, each capture
strip is 34.29 um (run 031: 34.02 um; 1.0: 31.86 um) and the macro columns
43.20 um deep (run 031: 43.74 um). The macro groups, their 14.04 um
channels, the pin edges and the pin order are release 1.0's. Regions that
kept each lag search beside its reference ring and FIFO were tried at
placement and lengthened both the wires and the lag search's own paths, so
the grade keeps these rules (run 033).

Clock tree
~~~~~~~~~~

The grade takes the first way of SRAM clock pins in a later layout: the macro
clock pins stay on the clock nets while the trees are built, and the tree
builder balances them with the registers. The skew figure and limit then
cover every macro clock pin, the two FIFO write clocks included, and ``make
macro-clocks`` still holds each pin to its registers' arrivals with a bound
of 40 ps. The other rules of Clock plan stand, with the trees matched at SS
and insertion at most 350 ps.

Port buffers
~~~~~~~~~~~~

Every input gets a buffer beside its pin, so that the top sees one cell's
input. The layout step that places them leaves out inputs that case analysis
holds, which in func is ``test_mode``. In the grade's layout ``test_mode``
then drove the enable of the one clock gate over 101 um of wire, which a
timing model can give the top only as a lumped load, and the shift model's
``test_mode`` setup at FF differed from the block's RC timing by 5.2 ps. The
grade therefore gives ``test_mode`` the same buffer beside its pin
(``case_port_buffers`` in its layout settings), kept from repair, and its
models lie within 1.0 ps of the block's timing there (runs 031 and 033). Releases 1.0
and 1.2 keep their layouts, whose models were within tolerance without it.

Lag fit
~~~~~~~

Release 2.4 changes how the grade's lag search judges a window, to close the
misaligned captures of a large image (the lag search missed the true lag in
5, 40 and 417 of 5,000 windows at images of 1.25, 1.5 and 2 times the direct
term, run 018). It is a functional ECO on release 2.3's routed database, in
the configuration ``iqc_1200_fit_eco``. Release 1.2 and releases 2.0 to 2.3
of the grade keep the search of release 1.1.

* The search fits the feedback at each lag with the estimator's model,
  z' = g x' + h conj(x'), and takes the lag whose fit explains the most
  feedback energy. A window is refused when no lag leads by a margin derived
  from the rounding (4 units of z'^2, 32 times the fit's power gain and
  2^-11 of the best fit), when a fit is ill-conditioned (\|C\|^2 of 15/16
  of E^2 or more, or a lag with under 1/8 of the strongest lag's reference
  energy), when the feedback is below the floor, or when the best fit
  explains less than half of the feedback energy. The sums, the arithmetic,
  the thresholds and their derivation are in "Capture, pairing and binning"
  (Lag fit of the 1.2 GHz grade).
* A capture without a decision on an interior lag takes no pairs and ends
  with CAPTURE_CODE 7, which is not an abort. The chain hands the estimator
  code 1 for it, so the estimator is unchanged.
* The decision keeps its 452 cycles, so a capture that decides on its first
  window pairs from sample 974 as before, 1,561 pairs at CAPTURE_LEN 4096
  and PAIR_SPACING 2. A refused window costs the next one too.
* The thresholds are constants. No register and no field is added, and ID
  keeps its value, because the ECO is confined to the lag search and the
  pairing unit (Interface, capture codes).
* The change lies in the lag search and in the pairing unit, which gates
  pairing on an interior lag and writes code 7. The estimator, the register
  unit and the correction datapath are unchanged.
* The lowest specified feedback for the lag search is an rms of 2,500 LSB of
  z over the used samples of every window (-22.4 dBFS), at a direct gain of
  at least 0.15 against the reference, and the feedback must not clip. Below
  that level windows are refused, never taken wrong.
* The true lag of every capture must lie in -3 to +3, so LOOP_DELAY must be
  within three samples of the loop delay, and the observation path must
  deliver from n0 - D - 4 on. Outside that range random traffic ends its
  captures with code 7, but slowly varying references can still take a wrong
  interior lag with LAG_NONE 0.
* Narrow carriers are a limit of release 2.4. References band-limited to
  about 2% of the sample rate or less are often refused, so a loop on a
  narrow carrier alone updates rarely. A lag taken there would turn the
  estimated image by about 2 w L, with w the carrier's step in radians a
  sample and L the lag error.

The ECO adds to each chain the sums below, beside the step pipeline and the
decision's datapath, which replaces release 2.3's serial comparator. The sum
widths are those of "Capture, pairing and binning" (Widths). The flops of the
step pipeline and of the decision are estimated from the schedules given
there (Sums of the fit, Decision time).

.. list-table:: Flops added per chain
   :header-rows: 1
   :widths: 40 20 20

   * - Item
     - Bits
     - Flops
   * - B_re, B_im, nine lags
     - 23 + 23
     - 414
   * - E, nine lags
     - 24
     - 216
   * - C_re, nine lags
     - 24
     - 216
   * - C_im held as its half, nine lags
     - 24
     - 216
   * - A_re, A_im against release 2.3's 25 and 23, nine lags
     - 23 + 23
     - -18
   * - F
     - 21
     - 21
   * - Step pipeline (x', seven products and sums in place of two)
     -
     - about 230
   * - Decision datapath, less the serial comparator
     -
     - about 190
   * - Pairing unit (interior decision)
     - 1
     - 1
   * - Total
     -
     - about 1,490

That is about 3,000 flops for the block against the 14,876 registers of
release 1.2's netlist. With three 10 by 10 multipliers a chain in the step
pipeline, five nine-way read multiplexers of 24 bits, and the decision's
17 by 17 multiplier, divider and shifters, we estimate 5,000 to 6,000 cells
a chain, 10,000 to 12,000 for the block, near the 11,060 cells that release
1.2's lag ECO added. The RTL came out larger. Its trial synthesis with the grade's
constraints (run 037) added 1,888 registers to each lag search and one to
each pairing unit, 3,778 in all, and 15,138 cells, 2,519 um2 or 18 % of the
grade's synthesized cell area.
