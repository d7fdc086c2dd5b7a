007 Mutant survivors of run 006
===============================

Run 006 left seven survivors in the mutant draw. Five of them are answered
here: three by directed tests in ``test=survivors``, and two by an argument
that no input sequence tells them from the design. The
sign-off's mutant check was then run alone on commit 40c1438, with the same
draw as run 006, at two threads::

   signoff run signoff/iqc.toml -j 2 --only mutants

   PASS  mutants      2 of 2 items passed, 616 s
     all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
     control  85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
     survivor 4 (all): rtl/iqc_snapshot.sv:131: u_chain1.u_snapshot.capture_issued stuck at 1
     survivor 93 (control): rtl/iqc_est_solve.sv:825: u_est.u_solve.pivot[0] stuck at 1 ...
     survivor 103 (control): rtl/iqc_est_div.sv:53: u_est.u_solve.u_div.start inverted ... divisor_q
     survivor 108 (control): rtl/iqc_fb_fifo.sv:52: u_chain1.u_fb_fifo.fb_clear stuck at 0

.. list-table::
   :header-rows: 1
   :widths: 8 36 12 12 32

   * - Mutant
     - Change
     - Run 006
     - Run 007
     - Answer
   * - 95
     - first shadow write one axi cycle earlier
     - survived
     - caught
     - first write at the same cycle before and after an AXI reset
   * - 100
     - settle wait one cycle shorter
     - survived
     - caught
     - update with empty bins ends 72 or 73 cycles after START, not 80 or 81
   * - 102
     - lag start for a collection abandoned in its start cycle
     - survived
     - caught
     - AXI reset swept across a collection start, LAG kept
   * - 4
     - ``capture_issued`` stuck at 1
     - survived
     - survived
     - changes no output, argument below
   * - 103
     - divisor register loaded whenever no division starts
     - survived
     - survived
     - changes no output, argument below

The control figure rose from 14 of 20 (70 %) to 17 of 20 (85 %). Survivors 93
(the pivot start) and 108 (``fb_clear``) belong to the findings on the
bit-exact fit and the feedback reset sweep and were not worked on here.

Two mutants that change no output
---------------------------------

Survivor 4. With ``capture_issued`` stuck at 1 the snapshot's capture read
valid is high in every cycle from the third after the capture reset, and its
data register follows the RAM output in every cycle. The only readers are the
pairing unit and the lag search. Each takes the data only when its own read
tag is set, and that tag is the reader's grant three cycles earlier. A grant
needs the snapshot's grant, which is what loads ``capture_issued``, and the
tags are cleared by the same capture reset as the snapshot's pipeline (and
also by a bin clear, a start or a stop, which only clear more). In the design
the tag therefore implies the valid, and in those cycles both versions loaded
the data register from the same RAM read a cycle earlier. The lag search's
second lane takes the data one cycle after a tagged read, which is again the
same word, and its magnitude and product pipelines carry their own active
flags. No port sees the extra valid cycles.

Survivor 103. The mutant loads the divisor register in every cycle without a
start and holds it in the start cycle. The register is read only through the
remainder subtraction while the divider is busy. The solver writes the divisor
in two places: once a bin's denominator is known, at least five cycles before
the first of that bin's two divisions starts, and at the first product of each
back-substitution step, at least three cycles before that step's division
starts. While a division runs the solver waits for it and writes nothing, and
a division left running by a cancelled update ends with the solver idle. The
divisor input is thus the same in the cycle before a start, at the start and
in every busy cycle, so both registers hold the same value whenever it is
read.

The sign-off's proof of both mutants stopped at its CPU limit without an
answer (empty proof logs), so each stays a survivor, as in run 006. As a check
on the two arguments, not a proof, a scratch copy of the RTL with monitors
(the read tag implies the valid in both readers, and the divisor is stable
into a start and through a division) ran all twelve bench runs, built as the
sign-off builds the bench, without a monitor firing. The monitors were seen to
fire when inverted. The copy is not committed.

A fault that the sweep found
----------------------------

The AXI reset one core cycle after a collection start ends its capture in the
cycle in which the lag search starts. The start had priority over the stop,
so STATUS showed LAG 0 with LAG_NONE 0, as if lag 0 had been found, where the
capture note gives LAG_NONE set for a capture that ends before any window. An
abort in that cycle takes the same path in the RTL, which was read but not
simulated. ``test=survivors`` failed on it at commit bc64ebf, and commit
40c1438 makes the stop win. The estimator note also gave the shadow writes
every second axi_clk cycle, two cycles after load-busy, while the design
writes every third cycle, the first three after it. The note now states the
design's timing, which the new run holds equal across updates but does not
measure from load-busy.

Not run here: the bench on the netlists, coverage, and the rest of the
sign-off. The twelve bench runs pass at seed 1, built as the sign-off builds
them, and ``test=survivors`` takes 0.2 to 0.3 s. It passed at seeds 1 to 100,
so at 100 feedback clock phases, with the empty-bin update at 80 cycles 215
times and at 81 cycles 185 times, and the three killed mutants failed it at
seeds 1 to 7. The mutant run above had ``test=survivors`` as a run of its
own. It now joins the AXI run (``test=axi+survivors``), so that the bench
keeps to the twelve runs that the sign-off takes, and the three mutants fail
that run too.
