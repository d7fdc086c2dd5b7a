029 Feedback at 600 MHz on the 1.2 GHz grade
=============================================

Run at commit 8e08a2e in the working build with ``make grade-fb600``
(``scripts/fb600.mk``), four threads a simulation and two simulations side by
side. The first runs, on an earlier form of the patch, were made at commit
0204b32 and are named below where their figures are quoted.

The grade asks the observation receiver for a valid sample in every slot at
600 MHz (specification, Speed grade at 1.2 GHz, Feedback and resets). The
locked bench derives fb_clk as 15/8 of the core period with a gap in every 16
slots, 640 MHz at 833.33 ps, so that case had not been simulated (review G1).
The target copies the grade's patched bench to ``build/iqc_1200/fb600``,
applies ``tests/cases/fb600_bench.patch`` and runs the sign-off's runs
that go through the feedback path on the grade's RTL at
``+period_ns=0.83333``. It also runs ``test=workload`` on the grade's
synthesized netlist (``build/iqc_1200/synth/iqc.v``, SHA-256 787f978ae7ce,
sign-off's ``files.synth`` of release 2.0) with the kit's RVT cell models.

Bench changes
-------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change in the copy
     - Reason
   * - fb_clk period is ``fb_ratio`` core periods, 2 unless the plusarg
       ``fb_ratio`` gives another (``FB600_RATIO``)
     - 600 MHz at 833.33 ps, locked to core_clk; the plusarg makes a
       receiver that is off its rate
   * - No gap slot: the observed samples go out in every slot, and
       ``fixed_slots``, ``gap_slot`` and ``beat_gaps`` are no longer applied
     - every slot valid; the flood and the lost-sample case stay
   * - The capture test's restore of fb_clk after a flood uses ``fb_ratio``
     - otherwise the clock would return to 15/8
   * - The flood of the overflow steps of ``test=capture`` (the 900-cycle
       flood and the three bursts before a feedback reset) runs at 0.9 core
       periods instead of 0.8 ns
     - 0.8 ns is 0.9 of 1.0's core period, so the step keeps 1.0's ratio of
       flood to drain and a drop about every nine core cycles. The fixed
       0.8 ns cannot overflow the FIFO at 833.33 ps (release notes, Known
       limits of 2.0)
   * - The tone of ``test=est_errors`` turns 0.0005 rad a sample instead of
       0.001
     - see Pairing at a locked phase below
   * - ``test=workload`` prints ``FIGURE feedback_samples_per_slot`` for each
       chain and fails on an empty slot during its updates
     - shows that the runs are the grade's case

The rest of the bench was read for what depends on the slot pattern and the
clock ratio, and left as it is:

* The observation model turns every DAC output cycle into one feedback sample
  and queues it for the next free slot. At two core periods two samples join
  the queue and two slots leave it in each fb_clk cycle, so no slot is empty
  once the feedback flows.
* Pairing and the reference model count valid samples, not slots.
  ``FEEDBACK_PATH`` (29) stays: the true lag at D = 100 is -1 or -3 at
  600 MHz (chain 0 in 40 seeds of ``test=lag``: 29 and 11) as at 640 MHz
  (27 and 13), inside the interior of the search.
* The lag tests take their alignment from a capture of random data, and their
  15-edge axi pattern holds at 2:1, where every axi edge has one phase to
  fb_clk.
* The reset tests size fb_rst_n in fb_clk periods. Four periods are 6.67 ns
  at 600 MHz, the grade's minimum, where the 640 MHz bench gives 6.25 ns.

Results
-------

At exactly two core periods the phase of fb_clk to core_clk stays where the
seed puts it, so each run was made at the simulator's seeds 1 and 2. The
seeded estimator runs use the sign-off's numbers as the simulator's seeds,
which draw another stimulus than the sign-off's simulator does with them.

.. list-table:: DAC outputs checked, every run BENCH PASS
   :header-rows: 1

   * - Run
     - Seed 1
     - Seed 2
   * - ``workload``
     - 87,228
     - 102,412
   * - ``corners+fb_sweep+fb_restart+fb_reset_long``
     - 534,804
     - 534,756
   * - ``reset_min+reset_short+resets+reset_lone``
     - 445,890
     - 456,134
   * - ``sources+est_exact+swap``
     - 405,320
     - 417,500
   * - ``est_errors+est_limits``
     - 412,590
     - 469,294
   * - ``axi+survivors+control+busy_snap+release_edge``
     - 367,852
     - 370,760
   * - ``capture+fb_stall``, with the overflow steps
     - 433,886
     - 430,814
   * - ``lag+lag_ramp+lag_image``
     - 758,616
     - 731,616
   * - ``est_errors`` at seeds 10, 44, 69 and 100
     - 288,688, 360,984, 313,516, 380,532
     -
   * - ``workload`` on the synthesized netlist
     - 87,228
     -

::

    PASS rtl/workload.seed1 (1 s): 87228 DAC outputs checked, envelope_latency_cycles 10,
      output_latency_cycles 21, feedback_samples_per_slot 1.0000 (chain 0, 41368 samples
      in 41368 slots), feedback_samples_per_slot 1.0000 (chain 1, 41368 samples in 41368
      slots), samples_per_cycle 1.000
    PASS grade-fb600: 21 runs at 0.83333 ns, fb_clk = 2 core periods, every slot valid (38 s)

The whole target took 38 and 44 s at commit 8e08a2e, beside a release run.
The overflow step of ``test=capture`` then read the overflow code with the
flood at 0.75 ns on both chains at both seeds, so the grade's overflow
detection, its event and the feedback reset after overflows were seen to
work. The figures below and the extra seeds come from the earlier form of the
patch at 0204b32, which left the overflow steps out and was otherwise the
same. The grade's
unchanged bench (640 MHz, 15 valid slots in 16) was run at the same seeds for
comparison, with scratch monitors of the pair selection and the FIFO pointers
that were not committed:

.. list-table::
   :header-rows: 1

   * - Figure (``test=workload`` unless named)
     - 640 MHz, 15 of 16
     - 600 MHz, every slot
     - Netlist, 600 MHz
   * - Envelope and output latency
     - 10, 21 cycles
     - 10, 21 cycles
     - 10, 21 cycles
   * - Corrected samples per chain per cycle
     - 1.000
     - 1.000
     - 1.000
   * - Feedback samples per slot during the updates
     - not counted
     - 1.0000 (41,368 and 48,960 slots a chain)
     - 1.0000
   * - Worst image after two updates, chain 0 and 1, seed 1
     - -62.5, -76.3 dBc
     - -68.5, -77.8 dBc
     - -68.5, -77.8 dBc
   * - Pairs taken every 2nd / 4th sample (6 seeds)
     - both in every seed, 50 to 64 % every 2nd
     - all every 2nd in 4 seeds, all every 4th in 2
     - not monitored
   * - FIFO words written and not yet read, at most (4 seeds)
     - 2
     - 2
     - not monitored
   * - ``test=capture``: collection with every bin fed, chain 0 and 1
     - 1,946 and 2,170, 2,016 and 1,792 cycles
     - 1,652 and 1,876, 2,366 and 2,394 cycles
     - not run

Beyond the target, seeds 3 to 24 of the eight runs without a seed of their
own passed with the same patch (176 runs), so the 600 MHz case was seen at 24
phases.

Pairing at a locked phase
-------------------------

The first version of the patch left the tone of ``test=est_errors`` as it
was. Three runs of the target failed then, each at the same step::

    FAIL rtl/est_errors+est_limits.seed2 (2 s): BENCH FAIL 1 errors, 1 error lines,
      first: ERROR 34761.538 ns, core cycle 41714: the single-phase bin 5 was measured
    FAIL rtl/est_errors.seed44 (2 s): ... the single-phase bin 5 was measured
    FAIL rtl/est_errors.seed100 (2 s): ... the single-phase bin 5 was measured

A taken pair waits for its ring read, ring writes take every other core
cycle, and a word that arrives while a pair waits is passed over
("Capture, pairing and binning", Pairing). At two core periods every
feedback word reaches the capture logic two core cycles after the one
before, at a phase that the seed fixes. At about half of the phases the pair
taken from one word is granted its ring read only in the cycle in which the
next word arrives, so that word is passed over and every capture pairs every
fourth sample at PAIR_SPACING 2. At 640 MHz the words drift across the ring
phase and both spacings occur in every run. In 16 seeds of ``test=est_errors``
the six that failed were exactly the six whose pairs came every fourth
sample.

The step feeds bin 5 from 64-sample blocks of a tone that turns 0.001 rad a
sample. At one pair in four samples its 32 pairs span two blocks, 128 tone
samples and 0.128 rad, and R11^2 - \|R12\|^2 is then about 0.0055 of R11^2
(estimate for a uniform spread), above the bench's COND_FRAC of 1/256, so the
bin is measured as "Estimator algorithm" says it must be. The design follows
its specification here, and the check's premise of one phase does not hold.
The patch halves the tone's rate, which keeps the 32 pairs within 0.064 rad at
either spacing. With it all 16 seeds pass, and the target passes.

The finding stands for the grade itself: at about half of the receiver's
phases a capture takes one pair in four samples at PAIR_SPACING 2, so its bins
fill at half the rate once the lag is decided. In ``test=capture`` the
collection with every bin fed took 1,652 and 1,876 cycles at seed 1, whose
pairs came every second sample, and 2,366 and 2,394 cycles at seed 2, whose
pairs came every fourth, against the bench's limit of 4,096. A pairing unit
that takes a word in the cycle of the waiting pair's grant would keep every
second sample; that is an RTL change and was not made.

Failing input
-------------

``make grade-fb600 FB600_RATIO=2.02`` runs the receiver 1 % slower than the
transmit rate. At commit 8e08a2e it failed as below (59 s); the figures
quoted first come from the same run at 0204b32, which failed the same 19 runs. The bench's receiver queues what it cannot send, so the
feedback falls behind its references by 1 % of the elapsed time. The run
failed, with make's exit 2 and 19 of 21 runs failing::

    FAIL rtl/workload.seed1 (1 s): BENCH FAIL 8 errors, 8 error lines, first: ERROR
      18959.934 ns, core cycle 22752: chain 1 update 0: estimator code 3, expected 1
    FAIL rtl/lag+lag_ramp+lag_image.seed1 (3 s): BENCH FAIL 110 errors, 30 error lines,
      first: ERROR 10684.967 ns, core cycle 12822: chain 0: random data gave lags -3 and
      0 at one phase
    FAIL rtl/est_errors.seed10 (2 s): BENCH FAIL 22 errors, 22 error lines, first: ERROR
      20463.261 ns, core cycle 24556: one-pair bin: estimator code 3, expected 1
    FAIL netlist/workload.seed1 (7 s): BENCH FAIL 8 errors, ...
    FAIL grade-fb600: 19 of 21 runs failed at fb_clk = 2.02 core periods (27 s): ...

The workload's images ended at -20.1 and -27.0 dBc against the limit of
-45 dBc. Only ``capture+fb_stall`` passed at both seeds, since its checks
count codes and pairs, which do not depend on the alignment. At
``FB600_RATIO=1.98``, 1 % faster, 9 of 21 runs failed, the workload with
``chain 0: 456 of 45624 feedback slots empty during the updates``. The target
also failed, with a line for each run, on a missing netlist, on a time-out of
one second and on a source file with a syntax error.

Not checked here
----------------

* The overflow steps of ``test=capture`` as the locked bench draws them,
  with the 0.8 ns flood. They ran here with the flood at 0.75 ns.
* The sign-off's own simulator and its seeds, coverage and mutants. The
  sign-off's bench and the constraints' fb_clk at 1562.5 ps are unchanged.
* The netlist run is ``test=workload`` alone, on the synthesized netlist
  without delays; the final netlist was not simulated.
* FIFO levels and pair spacing come from scratch monitors, since the bench
  reports neither.
