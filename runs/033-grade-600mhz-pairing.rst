033 The grade at 600 MHz feedback, pairing in the grant cycle
==============================================================

Release 2.2 signed off the grade against a bench that clocked the
observation path at 15/8 of the core period (640 MHz, a gap slot in 16), and
its constraints timed fb_clk there. The grade's own operating point, 600 MHz
with a sample in every slot, ran only in a patched copy outside sign-off
(``make grade-fb600``), where about half of the receiver's phases paired
every fourth sample (run 029). 2.2's one RTL patch counted the FIFO as full
at 32 words so that the bench's fixed 0.8 ns flood would overflow it, which
served the stimulus rather than the function. This run moved the grade's
bench, constraints and RTL to the specified clocks, built the layout again
from synthesis and signed it off on the working build.

Changes
-------

- RTL (``eco/iqc_1200_rtl.patch``, commit 8395ce0): the pairing unit takes a
  feedback word in the cycle in which the waiting pair is granted its ring
  read. ``iqc_fb_fifo`` is release 1.2's again, full at 64 words.
- Constraints (b6741c1): fb_clk at 1666.67 ps.
- Bench (``eco/iqc_1200_bench.patch``, new, applied after the lag bench
  patch on the grade's copy only): fb_clk at two core periods with a sample
  in every slot and a random phase for each seed, floods at 0.9 core
  periods with a check that OVERFLOW comes only after 56 words above the
  drain, and the case ``pair_phase``. ``designs/iqc_1200.json`` runs it as
  ``+test=workload+pair_phase``, since sign-off allows at most twelve runs.
  ``make grade-fb600`` and its patch are retired, and ``make
  grade-fifo-fill`` now runs the grade's bench alone at a full level of 64.

Lag search regions, judged at placement
---------------------------------------

Each chain's lag search is the grade's worst path, and in 2.2's placement its
cells spread along the whole capture strip: chain 0's from x = 73 to 199 um
and chain 1's from 2 to 154 um, while their reference ring and FIFO stand at
one end. The trial gave each lag search an INCLUSIVE region of its own, the
full width of its macro column and just below it (chain 0) or above it
(chain 1), sized at the middle band's mean density. The region's area came
out of the control region beside the column, and the capture strips gave the
same area back in the centre. Variant A moved the cells that the lag search's
registers own (1,548 um2 a chain, regions 44.55 um deep, strips from 34.29
to 9.99 um). Variant B moved the whole pairing unit (1,844 um2, 52.92 um,
strips 5.40 um). Both were placed from this run's netlist beside the
baseline, and every figure below is from the placed databases with
estimated wires at SS (``place_paths.txt`` of each, and a scratch timing
session for the lag searches' own endpoints):

.. list-table::
   :header-rows: 1

   * - Placement
     - Worst setup
     - Worst in the lag searches (chain 0, chain 1)
     - TNS
     - HPWL after legalization
     - Global route estimate
   * - Baseline, no lag regions
     - +46.3 ps (chain 1's lag search)
     - +57.3, +46.3 ps
     - 0
     - 433,195 um
     - 660,820 um
   * - A, lag search in its region
     - -62.4 ps (chain 1's ``word_m`` to ``m_next``)
     - +52.7, +32.9 ps
     - -129.3 ps
     - 455,710 um (+5.2 %)
     - 681,175 um (+3.1 %)
   * - B, pairing unit in the region
     - -8.8 ps (chain 0's correction datapath)
     - +38.4, +44.6 ps
     - -25.0 ps
     - 441,747 um (+2.0 %)
     - 668,164 um (+1.1 %)

Neither variant pays. The lag search's own paths got worse in both, since its
critical paths lie inside the search (``bits_best`` to ``acc`` in the final layout) and gain
nothing from the RAMs' nearness, while a compact block 44 to 53 um deep
lengthens its internal nets in y. Variant A also cut the pairing unit from
the lag search's ``word_m``, and the thin strips of both pushed other units
apart. The regions were dropped, and the layout keeps 2.2's floorplan rules.
The trial's change to ``flow/macros.tcl`` (a ``lag_regions`` setting, owner
``u_lag`` under ``u_pair``, a box under or over each macro column and the
control region's boxes shortened by its depth) was not committed.

The bench
---------

The bench patch was written against the specification, then read by a
reading that had no part in it (B1 and B2 of the design review), and
extended for its findings and for G15. Runs in the simulator at 0.83333 ns on
the grade's RTL with the patch, before sign-off:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - The twelve sign-off runs at seeds 1, 2 and 3 (the seeded
       ``est_errors`` runs at 10, 44, 69 and 100)
     - all pass, 3 to 7 s each; ``workload+pair_phase`` ends at 329.3 us of
       simulated time against the 400 us watchdog
   * - ``pair_phase``, 32 fixed phases, 64 captures
     - 201 pairs in every capture; the two fast steps at 1.99 core periods
       199 or 200
   * - ``pair_phase`` without the grade's RTL patch
     - fails at seeds 1, 2 and 3: 101 pairs in 32 of 64 captures, 150 to 151
       in the fast steps
   * - ``capture+fb_stall`` with 2.2's RTL patch (FIFO full at 32)
     - fails: "OVERFLOW with 30 words offered above the drain, so the FIFO
       held fewer than 64" on both chains; with 64 words 61 to 62 words
   * - Packer mutant B1 (held sample met by a one-slot beat, samples
       swapped)
     - fails ``workload+pair_phase`` and ``sources+est_exact+swap`` at
       seeds 1, 2 and 3
   * - Packer mutant B2 (odd alignment, word order swapped)
     - fails ``workload+pair_phase`` and ``sources+est_exact+swap`` at
       seeds 1, 2 and 3

``make grade-fifo-fill`` on the grade's sources, at 6281bfe::

   PASS workload: u_chain0 3 words, 0 dropped, u_chain1 3 words, 0 dropped
   PASS corners+fb_sweep+fb_restart+fb_reset_long: u_chain0 5 words, 0 dropped, u_chain1 5 words, 0 dropped
   PASS capture+fb_stall: u_chain0 64 words, 1 dropped, u_chain1 64 words, 1 dropped
   PASS grade-fifo-fill: 3 runs at 0.83333 ns, full level 64, at most 8 words within the specified rates (10 s)

With 2.2's RTL patch in ``FIFO_FILL_PATCHES`` the same target fails::

   FAIL capture+fb_stall: u_chain0 32 words, 1 dropped, u_chain1 32 words, 1 dropped (the flood did not hold a FIFO at 64 words with a word dropped, no BENCH PASS)

Sign-off allows at most twelve bench runs; the first sign-off of this run
had ``pair_phase`` as a thirteenth and failed ``design`` (``bench/runs: 13
runs (at most 12)``), and its bench rejected two FIGURE lines with text after
the number. Both were fixed before the sign-off below. The three short floods
before the feedback reset of ``test=fb_stall`` never overflow, since no
capture runs then; that step of the locked bench is not exercised, as in
1.0.

Layout and sign-off
-------------------

``make grade-final`` from synthesis at b6741c1 (the pairing patch and the
600 MHz constraint), with 2.2's flow, floorplan rules and settings, then
``signoff run signoff/iqc_1200.toml --record`` on the working build at
6281bfe with the views of 641795f, and ``make grade-checks``::

   SIGNOFF PASS iqc_1200: 30 passed; not applicable: frozen, antenna, levels, record
   Own checks passed: scan-shift xcheck clock-tree hold-buffers vt-share port-margins outline check-model macro-clocks

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.2 (run 031)
     - 2.3 (run 033)
   * - Setup WNS at SS
     - +41.8 ps (chain 1's lag search)
     - +21.3 ps (chain 0's lag search, ``bits_best`` to ``acc``)
   * - Correction datapath, bin unit, estimator at SS
     - +44.7, not taken, +90.2 ps
     - +33.5, +32.3, +110.8 ps
   * - Worst path into the pairing unit's take enables (G13)
     - not taken
     - +61.9 ps
   * - Hold WNS, every corner and mode
     - +10.3 ps (FF)
     - +10.7 ps (shift FF), +13.4 ps (func FF)
   * - Bench, coverage, mutants, gate-level simulation
     - 17 of 17; 98.16 and 98.11 %; 96.7 and 90 %; 24 of 24
     - 17 of 17; 98.16 and 98.11 %; 96.7 and 90 %; 24 of 24
   * - Synthesized cells, logic cells
     - 77,298; 76,996
     - 76,763; 76,414
   * - Die
     - 202.77 x 146.34 um, 29,673 um2
     - 202.39 x 145.80 um, 29,509 um2
   * - Wire length
     - 494,032 um
     - 501,380 um
   * - Clock insertion and skew at SS, core_clk with the SRAM pins
     - 235.2 ps, 14.7 ps
     - 246.8 ps, 21.9 ps
   * - Hold buffers
     - 2.76 % (348.1 um2)
     - 2.62 % (328.8 um2, 5,233 cells)
   * - SLVT share
     - 2.6 %
     - 3.2 %
   * - Power at TT, static drop
     - 75.3 mW, 2.23 %
     - 68.6 mW, 2.20 %
   * - Timing models, worst difference
     - 1.0 ps
     - 1.0 ps
   * - Smallest DAC or envelope hold at FF without the credit
     - 27 ps
     - 25 ps (``dac1_i``)
   * - Synchronizer MTBF at SS, block
     - 8.4e9 years
     - 6.5e10 years (``make mtbf``)

Global route ended with 7 tracks of overflow on 7 gcell edges (4 after the
incremental route of the repair), which detailed routing resolved with no
router violation. No path failed after routing and hold repair, so the
scripted ECO stage was not needed and did not run.

The power figures are not alike: sign-off takes its workload from the first
bench run, which is now ``workload+pair_phase``, and that run also has the
pair_phase captures and a round at 15/8 (its mean fb_clk period was
1.6604 ns). The power of ``test=workload`` alone at 600 MHz was not taken.

The G13 figure comes from a scratch timing session on the final database at
SS with the extracted wires, whose worst path (+20.9 ps) matched sign-off's
within 0.4 ps. It reports the worst path into the D pins of ``pending_r``,
``pending_z``, ``m_next`` and ``pending`` of each chain. The session loads the
flow's settings and the final stage as the own checks do, and ran in the
layout tool with PNR_DIR, NETLIST, GRADE_SETTINGS=flow/iqc_1200.tcl and the
layout hooks of tools/ set as in flow/grade.mk::

   source flow/settings.tcl
   set ::build_dir build/iqc_1200/pnr
   load_stage final
   set ::clock_tree_built 1
   read_sdc $::func_sdc
   set_propagated_clock [all_clocks]
   read_spef build/iqc_1200/pnr/final.spef
   foreach chain {0 1} {
     foreach reg {pending_r pending_z m_next pending} {
       set pins [get_pins -quiet -hierarchical u_chain${chain}.u_pair.${reg}*/D]
       foreach path [find_timing_paths -path_delay max -to $pins -group_path_count 1 -sort_by_slack] {
         set worst [format %.1f [expr {[$path slack] * 1e12}]]
         set start [get_full_name [$path startpoint]]
       }
       puts "G13 chain $chain $reg ([llength $pins] pins): worst $worst from $start"
     }
   }
   report_checks -path_delay max -group_path_count 1 -format end

Its output, of which the two worst lines stand here::

   G13 chain 0 pending_z (32 pins): worst 63.3 from u_chain0.u_snapshot.head[9]$_DFFE_PP_/QN
   G13 chain 1 pending_r (32 pins): worst 61.9 from u_chain1.u_pair.word_m[10]$_DFFE_PP_/QN

What was not run: the gate-level netlist outside sign-off's own gatesim, and
a whole-block power run on ``test=workload`` alone.
