009 Mutant survivors of run 008
===============================

The RTL changes for run 008 moved the mutant draw, and the new draw left five
survivors. Survivors 4 and 103 are the two argued in run 007 and stay as they
were. The other three are answered here: 11 and 90 by two new directed tests,
and 111 by an argument that no input sequence tells it from the design. Each
mutant was first applied by hand to a scratch copy of the RTL, 11 and 90 in
chain 0 alone as drawn, to find what the ports show. The copies are not
committed. The sign-off's mutant check was then run alone on commit 28d36d6,
with the same draw as run 008, at four threads::

   signoff run signoff/iqc.toml -j 4 --only mutants --out build/signoff/mutants2

   PASS  mutants      2 of 2 items passed, 332 s
     all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
     control  90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
     survivor 4 (all): rtl/iqc_snapshot.sv:131: u_chain1.u_snapshot.capture_issued stuck at 1
     survivor 103 (control): rtl/iqc_est_div.sv:53: u_est.u_solve.u_div.start inverted ... divisor_q
     survivor 111 (control): rtl/iqc_est_solve.sv:679: the case match for 'if (phase == 2'd3) begin' stuck at 1 ... measured

.. list-table::
   :header-rows: 1
   :widths: 8 36 12 12 32

   * - Mutant
     - Change
     - Run 008
     - Run 009
     - Answer
   * - 11
     - chain 0's packer writes a word on an empty beat while it holds a
       lone sample
     - survived
     - caught
     - ``test=fb_stall``, in the run ``test=capture+fb_stall``
   * - 90
     - chain 0's feedback side ignores the feedback reset and is cleared
       only by the core reset
     - survived
     - caught
     - ``test=fb_reset_long``, in the run
       ``test=corners+fb_sweep+fb_restart+fb_reset_long``
   * - 111
     - a bin's measured flag cleared in every cycle of the last P1 step
       while its magnitudes are still zero, not only in the step's last cycle
     - survived
     - survived
     - changes no output, argument below

The "all" figure rose from 28 of 30 (93.3 %) to 29 of 30, and the control
figure from 17 of 20 (85 %) to 18 of 20.

Two new tests
-------------

Survivor 11. With the mutant the packer raises its word valid on a beat with
no valid sample whenever it holds a lone sample, so the last word is written
again. The bench's observation model sends the feedback of each reference at
the transmit rate, about 1.9 samples per fb_clk beat, so an empty beat came
only in its beat-gap mode. There the 30 slots before each gap carry exactly 30
samples, and the packer is always empty at the gap. ``test=fb_stall`` stops
the observation path in mid-capture on chain 0. The capture must then wait
with CAPTURE_BUSY high for 2500 core cycles, and again after one lone sample
has been sent, so one of the two checks finds a sample held in the packer. It
ends with a STOP and code 7. On the mutant the repeated words feed the
capture, which ends within the wait. At seeds 1 to 30 the first check failed,
and at seeds 1 to 3 a copy of the test that sent a lone sample before the
first check failed at the second, so both checks were seen to fail.

Survivor 90. With the mutant chain 0's packer and FIFO write side go on
taking feedback through a feedback reset, while the read side is held by the
reset seen in the core domain and does not move its pointer. The feedback
resets of the bench last four fb_clk cycles, far too few to fill the FIFO, and
the read side skips the words written in them once it leaves its clear. A
sample held in the packer moves the next capture's first sample by one, which
the lag search absorbs. ``test=fb_reset_long`` holds ``fb_rst_n`` low for 200
fb_clk cycles, three times the FIFO's depth, with every feedback slot valid on
both chains and no capture running, and requires IRQ_STATUS to be zero
200 core cycles later. On the mutant the FIFO fills in the reset, and the words
that still find it full after the read side has left its clear raise chain 0's
OVERFLOW. The test failed on it at seeds 1 to 30, with IRQ_STATUS 0x00000020
at seeds 1 to 3.

A mutant that changes no output
-------------------------------

Survivor 111. The mutant clears ``measured[bin]`` in each cycle of the
fourth P1 step of a bin while the magnitudes of the steps so far are zero,
where the design clears it only in that step's last cycle. The clear is
therefore early or extra, and it touches only the flag of the bin being
solved. Every path from that step writes the same flag again before the solver
is idle: to 0 at the zero tests of P1, COND, NV1 and DEN and at a divider
overflow, or to 1 when the second division of the bin ends. A stop, a cancel
or the end of the update clears all eight flags. The flags are read only by
the fit steps (weights, count and the right-hand side), which start from idle
after the eighth bin, and by the estimator's control when the solver is idle
in the fit wait. Both versions thus hold the same flags whenever they are
read.

The sign-off's proof stopped at its CPU limit without an answer (an empty
proof log), so 111 stays a survivor. As a check on the argument, not a proof,
a scratch copy of the mutant and one of the design printed the flags whenever
the solver was idle and they had changed. All twelve runs at seeds 1 to 3 gave
the same trace for both, and the mutant's extra clear took effect 12 times in
each seed's ``test=est_errors+est_limits``, in bins that the design also
cleared. No run reached a bin whose magnitudes were zero up to the fourth step
and nonzero at its end, so that case rests on the argument alone.

Bench time and what was not run
-------------------------------

``test=fb_stall`` takes 0.03 to 0.06 s and ``test=fb_reset_long`` 0.01 s of
wall time. The twelve runs, built in Verilator, pass at seeds 1, 2 and 3 in
12.5, 13.3 and 13.6 s in sum, and both new tests passed alone at seeds 1 to 30.
The mutant check above also ran every run without a mutant, which passed. Not run here: the bench on the netlists,
coverage, and the rest of the sign-off.
