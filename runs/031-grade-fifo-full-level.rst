031 The grade's FIFO full level, and its layout built again
=============================================================

Releases 2.0 and 2.1 left four sign-off items of the grade open (bench,
coverage, mutants, gatesim), all behind one failing bench run:
``test=capture+fb_stall`` floods the feedback FIFO from a fixed 0.8 ns clock
and expects OVERFLOW, and at 833.33 ps the 64-word FIFO never filled (runs
024, 025 and 028). That failing test is the reason for an RTL change after
the grade's freeze (run 023). This run made the change, built the grade again
from synthesis, and signed it off on the working build.

The RTL change
--------------

``eco/iqc_1200_rtl.patch`` (commit e7f16b5) is the grade's own RTL patch,
applied after the two lag patches. It changes one line of ``iqc_fb_fifo``:
the write side counts the FIFO as full once the write pointer leads the
synchronized read pointer by 32 words (``FULL_LEVEL``), in place of 64. The
RAM, its addressing, the pointers, the synchronizers and the drain are
release 1.2's. 1.0 and 1.2 do not take the patch.

Before the change, a bind probe on the FIFO's write side (scratch, in the
simulator, the locked bench at the grade's period) measured the fill during
the capture test's flood:

.. list-table::
   :header-rows: 1

   * - Case
     - Fill rate in the flood
     - Reaches its full level
     - Bench
   * - 1.2's RTL at 1.0's period (888.9 ps), 64 words
     - 0.125 words/ns
     - about 490 ns into the 800 ns flood
     - passes
   * - 1.2's RTL at 833.33 ps, 64 words
     - 0.05 words/ns
     - never, largest fill 41 words
     - fails (code 2, expected 4)
   * - Grade's RTL at 833.33 ps, full at 32
     - 0.05 words/ns
     - about 580 ns into the 750 ns flood
     - passes

``make grade-fifo-fill`` (commit 0bbcb61, ``tests/probes/fifo_fill.sv``,
``scripts/fifo_fill.mk``) keeps the probe as a check. It runs the three bench
runs that drive the FIFO, once with sign-off's bench and once with the
600 MHz copy of ``make grade-fb600``, and needs at most 8 words within the
specified rates and a flood that reaches the full level and drops a word.
Its output in this session, at 1db4c5a::

   PASS signoff/workload: u_chain0 3 words, 0 dropped, u_chain1 3 words, 0 dropped
   PASS signoff/corners+fb_sweep+fb_restart+fb_reset_long: u_chain0 5 words, 0 dropped, u_chain1 6 words, 0 dropped
   PASS signoff/capture+fb_stall: u_chain0 32 words, 1 dropped, u_chain1 32 words, 1 dropped
   PASS fb600/workload: u_chain0 3 words, 0 dropped, u_chain1 3 words, 0 dropped
   PASS fb600/corners+fb_sweep+fb_restart+fb_reset_long: u_chain0 5 words, 0 dropped, u_chain1 5 words, 0 dropped
   PASS fb600/capture+fb_stall: u_chain0 32 words, 1 dropped, u_chain1 32 words, 1 dropped
   PASS grade-fifo-fill: 6 runs at 0.83333 ns, full level 32, at most 8 words within the specified rates (20 s)

It was seen to fail on the sources without the grade's patch
(``FIFO_FILL_PATCHES="eco/lag_rtl.patch eco/lag_bench.patch"``): the flood
ended at 41 words with no word dropped. CI runs it.

The layout built again
----------------------

The patch changes the netlist, so the grade was built again from synthesis
with the flow, floorplan rules and settings of release 2.1. The first build
(commit e7f16b5, working build) passed every sign-off check that judges the
design, and failed three that compare it with what was committed:
``rebuilt`` (the committed views were 2.1's), ``record`` (the figures of
``runs/signoff.csv`` were 2.1's) and the fault ``model_arc``, whose check
must fail on the damaged model and pass on the clean one. The clean model
failed: the project's model check found the shift model's ``test_mode``
setup at FF 5.2 ps (SS: 5.1 ps) short of the block's own timing, beyond its
5 ps tolerance.

Cause: ``buffer_ports`` leaves out the inputs that case analysis holds, and
``test_mode`` is held in func. It reached the enable of the one clock gate
(``u_est.u_solve_gate.u_icg``) over 101 um of wire with no buffer, and a
timing model can give the top that wire only as one lumped load on the port,
where the block times it as RC. In 2.1's layout the same port side differed
by -3.8 ps, inside the tolerance (run 026).

Fix (commit de78c75): the layout script gives each input named in
``case_port_buffers`` the port buffer that every other input gets, moved
beside its pin and kept from repair, since setup repair after the tree had
removed it on a path that func does not time. The grade names ``test_mode``;
the list is empty for 1.0 and the ECO, whose layouts are unchanged. With it
the model check's worst difference in shift is -0.7 ps (``s_axi_arready``)
and in func within 1.0 ps.

The second build (de78c75) was deterministic: every committed view was equal
byte for byte to the views of the build before it, and the GDS SHA-256 is
``5707cda43c83``. Its sign-off, with ``--record``::

   signoff run signoff/iqc_1200.toml -j 8 --record --out build/signoff/iqc_1200

took 52 minutes beside the rebuild of 1.0 and the ECO, and every check
passed except ``faults`` at 14 of 15. The build of the fault
``slvt_past_share`` failed, which sign-off counts as no catch: the router's
database refused to change the master of a cell kept from repair
(``dont_touch``), and the new port buffer of ``test_mode`` is such a cell.
The line is kept in ``tools/log/fault_slvt_swap.txt``.

The fault's script now leaves such cells on their master (commit 3b53633;
1.0 and the ECO have none). The faults check alone, run again at 3b53633::

   signoff run signoff/iqc_1200.toml -j 8 --only faults --out build/signoff/iqc_1200.faults
   PASS  faults       15 of 15 items passed, 558 s

The lines of the whole run, apart from ``faults``::

   PASS  lock         3 of 3      PASS  rebuilt      8 of 8
   PASS  size         2 of 2      PASS  structure    7 of 7
   PASS  placement    4 of 4      PASS  design       14 of 14
   PASS  crossings    5 of 5      PASS  grid         7 of 7
   PASS  coverage     3 of 3      PASS  bench        17 of 17
   PASS  lvs          7 of 7      PASS  parasitics   3 of 3
   PASS  electrical   13 of 13    PASS  slack        36 of 36
   PASS  corners      11 of 11    PASS  equiv        6 of 6
   PASS  exceptions   3 of 3      PASS  constrained  19 of 19
   PASS  clocks       16 of 16    PASS  sdc          24 of 24
   PASS  gatesim      24 of 24    PASS  drc          3 of 3
   PASS  power        5 of 5      PASS  mutants      2 of 2
   PASS  rtl          7 of 7      PASS  ir           2 of 2
   PASS  goals        5 of 5
   N/A   record       16 figures were written to runs/signoff.csv, not compared

The mutant check left three survivors: 4 and 105, as in runs 021 and 030,
and 95 (``u_est.u_solve.pivot[0]`` stuck at 1 on the code-2 end of a fit),
which run 014 drew on the ECO and run 015 argued: the changed value is always
overwritten before it is read. The control figure is therefore 90 % (18 of
20) where run 030 gave 95 %. The grade's patch touches none of the three.

Every own check passed on the database (``make grade-checks``)::

   SCAN SHIFT PASS: 16 chains of 929 to 930 flops shift as recorded
   XCHECK PASS: 14 control outputs known at 3649 core_clk falling edges from 14.2 to 3257.3 ns, 283 AXI accesses
   ok   core_clk func  SS  insertion  235.2 ps (limit 350)  skew  14.7 ps (limit 80)  11426 sinks
   ok   scan_clk shift SS  insertion  244.6 ps (limit 350)  skew  24.1 ps (limit 80)  14884 sinks
   ok   hold buffers 348.1 um2 are 2.76 % of standard-cell area, budget 8 % (1007.5 um2)
   ok   SLVT 2238 of 85502 standard cells, 2.6 % against at most 28 %
   ok   func FF: 0 DAC and envelope output bits with less than 10 ps of hold without the clock path credit
   ok   aspect 1.397 against 1.40 +- 0.05, core 198.45 x 142.02 um, die 202.77 x 146.34 um
   ok   starting utilization 53.9 % against 54 % +- 2, 15192 um2 of cells and macros in scan.def over 28184 um2
   ok   func SS: 0 differences beyond 5 ps or missing arcs
   Own checks passed: scan-shift xcheck clock-tree hold-buffers vt-share port-margins outline check-model macro-clocks

Global route ended with one track of overflow on one gcell edge (3,238
tracks after the first routes), which detailed routing resolved with no
router violation, as in run 008. No path failed after routing and hold
repair, so the scripted ECO stage was not needed and did not run.

Before and after
----------------

Release 2.1 (run 024's database, the same in 2.1) against this run's
database (de78c75), from sign-off and the own checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1
     - This run
   * - Setup at SS, worst
     - +20.0 ps (chain 1's lag search)
     - +41.8 ps (chain 1's lag search)
   * - Hold at FF, worst (func and shift)
     - +12.2 ps
     - +10.3 ps (a scan wire from chain 0's snapshot into its correction)
   * - Bench runs passing
     - 16 of 17 (``test=capture+fb_stall`` fails)
     - 17 of 17
   * - Coverage, lines and branches
     - not run
     - 98.16 %, 98.11 %
   * - Mutants caught, all and control
     - not run
     - 96.7 %, 90 %
   * - Gate-level simulation
     - 22 of 24
     - 24 of 24
   * - Synthesized cells (logic cells)
     - 76,508 (76,192)
     - 77,298 (76,996)
   * - Standard cells placed
     - 85,078
     - 85,502
   * - Die
     - 202.28 x 145.80 um, 29,493 um2
     - 202.77 x 146.34 um, 29,673 um2
   * - Wire
     - 508,472 um
     - 494,032 um
   * - core_clk insertion and skew at SS
     - 252.1 ps, 22.6 ps
     - 235.2 ps, 14.7 ps
   * - Hold buffers
     - 2.58 % (322.9 um2)
     - 2.76 % (348.1 um2, 5,602 cells)
   * - SLVT share
     - 2.5 %
     - 2.6 %
   * - Power at TT, static drop
     - 75.22 mW, 2.24 %
     - 75.33 mW, 2.23 %
   * - Timing models, worst difference
     - -3.8 ps (``test_mode``, shift FF)
     - -0.7 ps (``s_axi_arready``, shift SS)

The outline follows from the netlist by the floorplan rules: with 790 more
synthesized cells the core is 28,184 um2 at 53.9 %, two rows taller and
0.49 um wider than 2.1's, and the die lies inside the goal of 28,000 to
31,770 um2.

Setup at SS by path class, from the slack of every register and output in a
scratch session on the final database (``scripts/endpoint_slack.tcl`` at SS
with the grade's constraints; its worst, 41.3 ps, lies 0.5 ps below
sign-off's) and, for ports, from the port-margin check without the clock
path credit:

.. list-table::
   :header-rows: 1

   * - Path class
     - 2.1 (run 024)
     - This run
   * - core_clk, lag search
     - +20.0 ps
     - +41.3 ps (``u_chain1.u_pair.u_lag.u_reference_mag.y2[16]``)
   * - core_clk, correction datapath
     - +23.1 ps
     - +44.7 ps (``u_chain1.u_corr.u_conj.im_high_q[19]``)
   * - axi_clk, estimator
     - +83.4 ps
     - +90.2 ps (``u_est.u_solve.u_mac.acc[75]``)
   * - Front-end inputs
     - +130.4 ps
     - +134 ps (``dfe1_valid``)
   * - DAC outputs
     - +107.0 ps
     - +99 ps (``dac0_valid``)
   * - Envelope outputs
     - +38.6 ps
     - +57 ps (``env0_level``, credit 11 ps)
   * - Feedback inputs (at 1562.5 ps)
     - +584.0 ps
     - +558 ps (``fb0_data``)

The port figures are those of ``doc/generated/iqc_1200/port_margins.rst``,
which rounds to the picosecond. At FF every DAC and envelope output keeps at
least 27 ps of hold beyond the DAC's 30 ps without the credit (``dac0_i``,
``dac0_q``), the inputs keep 80 ps beyond their 60 ps minimum (front end)
and 116 ps beyond 100 ps (``fb0_data``), and in shift the smallest hold at
a port is 12 ps (``fb0_data``).

Built files of the working build:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - File
     - SHA-256 (start)
   * - ``build/iqc_1200/pnr/final.gds``, ``final.def``
     - ``5707cda43c834007``, ``70ce267fe6780ec9``
   * - ``build/iqc_1200/views/iqc.v``, ``iqc_SS.spef``, ``synth/iqc.v``
     - ``2727755cc90688ff``, ``04c2c4db700c337e``, ``d001c5bedc1e3158``
   * - ``build/pnr/final.gds`` (1.0)
     - ``6acefc4184c68a07``, release 1.0's notes
   * - ``build/eco/pnr/final.gds``, ``final.def`` (1.2)
     - ``e423a669dab769c6``, ``9d0a680fcc5f6e5c``, release 1.2's notes

The same working build rebuilt 1.0 and the ECO with ``make`` at de78c75, so
the new ``case_port_buffers`` step leaves their layouts as they were.

Synchronizer MTBF
-----------------

``make mtbf`` (15 minutes, four simulator processes) wrote
``doc/generated/mtbf.rst`` again from this run's database and release 1.0's.
The cell was simulated again and fitted with tau of 12.01 and 11.84 ps at SS,
within run 027's 11.8 to 12.0 ps. At SS:

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1 (run 027)
     - 2.2 (this run)
   * - Worst write pointer
     - 1.6e11 years (691.6 ps to resolve)
     - 1.8e11 years (``u_chain1``, 693.2 ps)
   * - Worst synchronizer
     - overflow toggle, 688.7 ps
     - ``u_chain0.u_fb_fifo.u_overflow_sync``, 657.6 ps, 9.4e9 years
   * - Whole block
     - 4.5e10 years
     - 8.4e9 years (8.9e9 with fb_clk at 600 MHz)

The overflow toggle is counted as changing once an fb_clk cycle, which is
its bound, not its rate: it toggles only when a word is dropped.
