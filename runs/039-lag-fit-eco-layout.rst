039 Lag-fit ECO on release 2.3's routed database, first layout and sign-off
===========================================================================

The RTL patch of the lag fit (commit aaf8d71) was synthesized with the
grade's settings, compared with the grade's netlist, proved equal to the
patched RTL and carried into a copy of release 2.3's final database by
``make fit-eco-final`` (flow/fit_eco.mk), in ``build/iqc_1200_fit_eco``,
at THREADS=8. The grade's own database was not touched. Sign-off ran on the
result with ``--record``.

Netlist and proof
-----------------

The first comparison of the two netlists stopped: four registers outside the
changed units differed, the RAM enable and the issued flag of a pair read in
each snapshot ring::

   eco diff: outside the changed units: u_chain0.u_snapshot.capture_issued D
   eco diff: outside the changed units: u_chain0.u_snapshot.ram_enable D
   eco diff: 4 points outside the changed units differ

The ring's arbiter takes the lag search's read request, whose timing the
fit changes, so those registers' logic changes with it. The rings joined the
changed units, and the frozen exceptions name those two registers of each
ring alone. The patch then covers 6,400 register and macro inputs: 4,522
flops added, 744 removed, 24,004 cells of new logic, 12,993 start cells left
without loads. The patched netlist was proved equal to the patched RTL in
20 minutes (EQUIVALENT, registers free). The size goals were derived from the
cone report before the layout (``make fit-eco-goals``) and stand in the
configuration.

Layout
------

Two faults of the patch stage showed up on the way, and the scripts were
corrected:

- A removed lag register ended scan chain 4, which the patch did not
  handle. The scan output's buffers now take the flop ahead of it
  (``flow/eco_chain_share.tcl``), and ``scan_out[4]`` is a frozen exception.
- The output step put 242 delay cells on 92 DAC and envelope outputs, which
  it read 60 ps short of hold at FF, and the routed block then missed setup
  on those outputs by 44 ps. The step ran while the 4,522 added flops still
  hung on their neighbours' clock leaves. Run once the added flops had
  leaves of their own (``ECO_OUTPUT_HOLD_AFTER_LEAVES``), it found no output
  short and added no cell. Release 1.2's patch keeps its order.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.3 (run 033)
     - ECO
   * - Cells added, removed
     - \-
     - 28,526 by the patch (17 by its repair), 12,221 removed; 292 hold
       buffers after routing
   * - Nets routed again
     - \-
     - 35,560, then 315 for setup, with no router marker left
   * - Setup WNS at SS, sign-off
     - +21.3 ps (lag search comparator)
     - +9.7 ps (lag fit's ``margin_clear``), +9.9 ps on the correction
       datapath of chain 1, outside the ECO
   * - Hold WNS at FF, func and shift
     - +10.7 ps
     - +10.0 ps
   * - core_clk insertion and skew at SS, with the SRAM pins
     - 246.8 ps, 21.9 ps
     - 298.4 ps, 71.9 ps (limits 350 and 80)
   * - Hold buffers, SLVT share
     - 2.62 %, 3.2 %
     - 2.18 %, 5.7 %
   * - Scan chains
     - 929 to 930 flops
     - 929 to 1,278 flops, every chain shifting as recorded
   * - Power at TT on ``test=workload``, static drop
     - 74.9 mW, 2.20 %
     - 84.9 mW, 2.21 % VDD and 2.16 % VSS

The setup margin against 2.3's (K4): the serial comparator is gone, and the
worst path of the lag search is now the margin's comparison at +9.7 ps. The
ECO took 12 ps from the block's margin rather than adding to it, and the
endpoints outside the changed units lost up to 107.7 ps at SS (5,786 of
9,940 within 5 ps, ``make fit-eco-slack``), most of it through the clock
tree: the added flops raised core_clk's insertion by 52 ps and its skew from
21.9 to 71.9 ps.

Sign-off
--------

::

   signoff run signoff/iqc_1200_fit_eco.toml -j 8 --record --out build/signoff/iqc_1200_fit_eco

Bench 17 of 17, coverage, mutants (survivors 4 and 106, in the snapshot and
the estimator's divider), gate-level simulation 24 of 24, equivalence, LVS,
DRC, routing, static drop, power, the size goals (10 of 10) and the timing
checks passed. The run ended with SIGNOFF FAIL after 100 minutes, setup
+9.7 ps, hold +10.0 ps, 92,417 synthesized cells, 15,533 um2 of cells and
657,670 um of wire. Four checks failed:

- ``faults`` passed 24 of 29. Four layout faults could not build, since the
  ECO's database keeps the cells that it did not change from repair and the
  database refused to edit them (``tools/log``); the SLVT fault left those
  cells on their master and so stayed under the share. The fault scripts now
  free every cell of the damaged copy first (``tests/faults/common.tcl``),
  and the faults check alone then passed 29 of 29 in 1,031 s
  (``--only faults --out build/signoff/iqc_1200_fit_eco.faults``).

- ``rebuilt`` ran before the views were copied into ``views/`` and could not
  compare. Run alone after ``make fit-eco-update-views``, it passed 8 of 8.
- ``frozen`` failed two items: ``scan_out[4]``'s logic (the chain end above)
  and two registers listed as changed scan inputs whose new input came
  through a BUFx6f repair buffer, which the exceptions script did not trace.
  Both were corrected, and ``frozen`` alone passed 8 of 8.
- ``clocks`` failed the clock slew at TT in both modes::

     fail slew/func/TT: 103.93 ps (at most 60), u_chain1.u_pair.u_lag.numerator_sum[35]$_DFFE_PP_/CLK; 222 of 18656 pins over

  The patch hangs each added flop on the nearest leaf with fewer sinks than
  the largest leaf of 2.3's tree (31), whatever that leaf's driver. In a
  timing session on the final database fifteen leaves have a worst clock
  slew over 70 ps. Eleven of them are driven by a BUFx4 or a BUFx6f, nine of
  those at 31 sinks. The item stands in ``signoff/pending`` as the first
  of three attempts. Sizing or splitting those leaf buffers in a scripted
  stage on the routed database is the next.

The project's own checks on the ECO's database (``make fit-eco-checks``)
passed: scan shift, four-state simulation, clock tree, SRAM clock pins, hold
buffers, SLVT share, port margins (every DAC and envelope output at least
10 ps of hold at FF without the clock path credit), outline and the timing
models.

After the patch stage's change (the environment switch of the output step),
``make eco-final`` ran release 1.2's patch stage again in the working build.
Its routed database left the content stamps of every later stage unchanged,
so nothing after it was redone, and 1.2's GDS and DEF stay e423a669 and
9d0a680f, equal to their notes.

CI (``.ci/run`` from a clean clone of a8a2960, empty HOME) passed 14 of 14 in
1,206 s, beside this sign-off at eight jobs. At 8c1d862,
beside lighter work, it took 923 s.

