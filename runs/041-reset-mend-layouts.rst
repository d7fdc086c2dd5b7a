041 New layouts of iqc and the grade with the reset mend, and the two ECOs on them
==================================================================================

The reset mend (ff99133) changes ``iqc_clkrst``, which every configuration
holds. ``iqc`` and ``iqc_1200`` were laid out again from the mended RTL by
their own flows, and the lag-search ECO and the lag-fit ECO were carried
again into those databases by their own flows, in an empty build folder at
THREADS=8. The flow is that of commit 761564b. Releases 1.0, 1.2 and 2.3 stay
buildable from their commits and are unchanged. Each configuration was signed
off with ``--record``, and the items that failed were run again with
``--only`` after their fix, each in its own folder. The two ECOs were then
signed off again in whole runs, without ``--record``.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Configuration
     - Whole run
     - Items run again
   * - ``iqc``
     - SIGNOFF FAIL, 27 passed; rtl, rebuilt, faults failed
     - rebuilt 8 of 8 and rtl 7 of 7 after the views were renewed and the
       multiplier's slice array was listed under ``[[retimed]]``. faults
       still fails: its fault ``model_arc`` needs ``make check-model`` to
       pass on the clean design, and it does not (below). Listed in
       ``signoff/pending``
   * - ``iqc_lag_eco``
     - SIGNOFF FAIL, 28 passed; rtl, frozen, faults failed
     - frozen 8 of 8 once the exceptions listed the clock leaves that the
       patch sized up; faults 1 of 1 once the floor fault was cut again for
       the new database; rtl 7 of 7 with the slice array listed as for
       ``iqc``. The whole run after these fixes: SIGNOFF PASS, 32 passed
   * - ``iqc_1200``
     - SIGNOFF PASS, 30 passed, faults 22 of 22
     - none
   * - ``iqc_1200_fit_eco``
     - SIGNOFF FAIL, 29 passed, faults 29 of 29; frozen and clocks failed
     - frozen 8 of 8 with the new exceptions; clocks 16 of 16 once the two pending
       rows of run 039, whose slew now passes, were removed. The whole run after
       these fixes: SIGNOFF PASS, 32 passed, faults 29 of 29

The own checks (``make signoff``'s list, and ``make eco-checks``, ``make
grade-checks``, ``make fit-eco-checks``) passed on every database but for
``check-model`` on ``iqc`` and ``iqc_lag_eco``.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``iqc``
     - ``iqc_lag_eco``
     - ``iqc_1200``
     - ``iqc_1200_fit_eco``
   * - Setup WNS, func SS
     - +49.3 ps
     - +12.2 ps
     - +46.0 ps
     - +13.0 ps
   * - Hold WNS, FF (func and shift)
     - +10.6 ps
     - +10.2 ps
     - +11.0 ps
     - +10.0 ps
   * - Placed standard cells
     - 80,481
     - 85,870
     - 84,837
     - 102,989
   * - Hold buffers, share of cell area
     - 2.85 %
     - 2.70 %
     - 2.74 %
     - 2.34 %
   * - core_clk insertion and skew, SS
     - 281.6, 33.1 ps
     - 281.8, 32.9 ps
     - 255.0, 24.2 ps
     - 268.9, 33.6 ps
   * - SLVT share
     - 0.6 %
     - 1.6 %
     - 2.5 %
     - 5.3 %
   * - Scan chains
     - 931 to 932 flops
     - 761 to 976
     - 930 to 931
     - 930 to 1,279
   * - Static IR drop, VDD and VSS
     - 2.09, 2.03 %
     - 2.09, 2.03 %
     - 2.20, 2.15 %
     - 2.21, 2.16 %
   * - Power, workload at TT
     - 71.2 mW
     - 71.5 mW
     - 75.0 mW
     - 85.5 mW
   * - Die
     - 199.26 x 143.64 um
     - as ``iqc``
     - 202.12 x 145.80 um
     - as ``iqc_1200``

The lag-search ECO added 12,081 cells and removed 6,692 (goals 12,685 and
6,832), resized 63 and moved 18 (goal 7,995 each) and rerouted 26,147 nets
(goal 36,347). The lag-fit ECO added 31,274 cells and removed 13,122 (goals
31,529 and 13,305), resized 365 and moved 208 (goal 6,736 each) and rerouted
52,826 nets (goal 70,659). The lag-search ECO's worst path is the lag search's product register in chain
0 (``u_chain0.u_pair.u_lag.product_imag[15]``, +12.2 ps), inside the changed
units; release 1.2's layout had +28.2 ps there.

Clock leaves of the ECOs
------------------------

Run 039 had missed the clock slew at TT on 222 pins, because the patch hung
added flops on leaves of any buffer size up to the start tree's largest leaf.
A first fix held each leaf to the start tree's largest leaf of its own size
(0b81837). It sent 2,205 of the lag-fit ECO's flops to leaves further away,
and hold repair after routing then inserted 6,911 buffers::

   eco: 2279 added flops moved to the nearest CLK leaf with room, 2205 kept on their neighbour's
   [INFO RSZ-0032] Inserted 6911 hold buffers.

That layout was not signed off. In the second (761564b) the added flops go
to leaves nearby as before, and each leaf loaded past the start tree's
largest leaf of its size takes the smallest buffer whose largest leaf had as
many sinks: 266 clock and 99 scan-enable leaves in the lag-fit ECO, with 520
hold buffers, and 51 and 9 in the lag-search ECO, with 132. The lag-fit ECO's
clock slew then passed at every corner, its core_clk skew fell from 71.9 to
33.6 ps and its insertion from 298.4 to 268.9 ps, and the two pending rows of
run 039 went. The resized leaves are clock tree changes, which the frozen
exceptions now list by rule, and the size goals count every leaf buffer of
the start's trees as resizable.

Misses and weaknesses
---------------------

- ``make check-model`` fails on ``iqc`` and ``iqc_lag_eco``: the func and
  shift models at SS give ``s_axi_wvalid`` a hold margin 5.4 ps below the
  flat database (69.0 against 74.4 ps in func), beyond the 5 ps tolerance,
  and 3.8 and 2.9 ps below at TT and FF. The model is pessimistic for the
  top. Every other arc lies within 0.4 ps at SS. The input's worst hold path
  runs through an AO32 and two hold buffers to ``u_regs.w_strb[2]``; the
  model's fall hold constraint there is 136.6 ps at the top's slews where the
  flat path gives 131.5 ps. The cause inside the model writer was not found.
  The grade's and the lag-fit ECO's models pass.
- The register check (``rtl``) failed on ``iqc`` and ``iqc_lag_eco`` with
  196 registers of the multiplier's slice array unpaired (the netlist names
  them by element, the RTL reader by flattened bit) and 396 solver registers
  that they feed. The same names paired in the grade. They are listed under
  ``[[retimed]]``, so what they feed rests on the check's random runs; the
  equivalence proofs of the netlists stand.
- The lag-search ECO's setup margin fell from release 1.2's +28.2 ps to
  +12.2 ps on the same lag-search path.
- The floor fault of the lag-search ECO was cut for release 1.0's margins
  and no longer took ``dfe0_valid`` under 10 ps. Its minimum input delay is
  now -42 ps, for a margin of about 6 ps.

CI
--

``.ci/run`` on a fresh clone of 2a604e4, with ``env -i`` and an empty HOME,
on an otherwise idle machine: 15 passed, 0 failed, in 796 s (13.3 minutes).
The benches with coverage and mutants took 556 s (``iqc``), 632 s (the
lag-search ECO), 666 s (the grade) and 795 s (the lag-fit ECO), the reset
pulses 6 s. A first run at bc4d81a beside two whole sign-offs and an ECO
layout took 1,372 s.
