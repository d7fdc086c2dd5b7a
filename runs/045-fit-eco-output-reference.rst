045 Lag-fit ECO: output hold against the patched tree's reference register
==========================================================================

Run 044 left the lag-fit ECO (``iqc_1200_fit_eco``) at SIGNOFF FAIL: its
``dac0_i[11]`` kept 9.2 ps of hold at FF without the clock path credit, below
the project's 10 ps floor, so the port-margin check failed on the clean
design and the two faults that need it could not run. This run found the
cause, mended the ECO patch and signed the lag-fit ECO off again.

Cause
-----

The DAC and envelope output delays count from the register that lies
nearest the mean clock arrival (the constraints' ``at_mean_arrival``), and
sign-off and the port-margin check pick that register on the final database
behind its extracted wires. The patch stage reads the constraints once, on
the start database, and its output step timed the outputs against the
start's register, ``u_chain1.u_bin.x2[21]``. The lag-fit ECO adds 4,522
flops on their own clock leaves, which moves the mean clock arrival, and
the patched tree's register has a later clock.

Probes on the lag-fit ECO's databases, with the layout's timer at FF in
func, without the credit:

.. list-table::
   :header-rows: 1
   :widths: 52 20 28

   * - Where
     - ``dac0_i[11]``
     - Reference register, its clock at FF
   * - Start database, the start's SPEF (the output step's view)
     - 13.9 ps
     - ``u_chain1.u_bin.x2[21]``, 169.6 ps
   * - Run 044's patch stage after the leaves, as it ran
     - 15.35 ps
     - the start's
   * - Patch stage after its setup repair, in the session (an instrumented
       copy of the stage)
     - 16.6 ps
     - ``u_chain1.u_bin.x2[21]``, 169.9 ps
   * - The same database saved there and loaded again, constraints read
       before the wires are extracted
     - 10.0 ps
     - ``u_chain0.u_pair.u_lag.corr_imag[0][12]``, 176.2 ps
   * - The same, constraints read again behind the extracted wires
     - 10.8 ps
     - ``u_chain0.u_pair.u_lag.queue_az[3][1]``
   * - Run 044's routed database, extracted
     - 10.0 ps
     - as loaded
   * - Run 044's port-margin check, sign-off's extraction
     - 9.2 ps
     - sign-off's pick

The data path of the bit (its register, ``hold6661``, ``_093947_`` and the
port buffer ``output3236``) has the same cells in the grade and in the ECO.
Run 044's record put the loss on routing and repair; that was wrong.

Two first attempts at the mend were run and taken out again: a second
output step before the setup repair, and one after it, both timed in the
patch's session against the start's register. Neither found a bit short of
the aim, and the lag-fit ECO's DEF stayed bit-identical to run 044's. That
result led to the instrumented copy above.

Mend
----

After its setup repair the patch now reads the constraints again behind its
extracted wires and runs the output step a second time (d693089): any DAC or
envelope bit below the 15 ps aim at FF without the credit takes delay cells
ahead of its port buffer, with setup held at SS, and the cells are placed and
routed with the repair's own. The port buffer is a frozen start cell by then,
and insert_buffer refused it (``RSZ-3017 ... output3236 is under
dont_touch``) on the first build, so its dont_touch is lifted for the
insertion and set again after. The step writes
``pnr/reports/eco_outputs_routed.txt``.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 14 22

   * - Port
     - Hold at FF
     - With the cell
     - Setup at SS
     - With the cell
     - Cell
   * - ``dac0_i[11]``
     - 10.6 ps
     - 22.4 ps
     - 161.8 ps
     - 135.6 ps
     - ``eco_out_hold_dac0_i_11_12822``, HB1xp67

The lag-search ECO's second step found no bit short of the aim. Rebuilt with
the mended patch (at 7 threads, where run 044 used 8), its final DEF
(``4c0e4c0e...``) and netlist (``adddbe14...``) are bit-identical to run
044's, which signed it off.

The lag-fit ECO's size goal ``cells_added`` now allows four delay cells for
one output bit (``make fit-eco-goals FIT_ECO_OUTPUT_BITS=1``): 31,810. Its
frozen exceptions came out unchanged (12,707 cells by name, one register
input left to the frozen check, as in run 044), and its views were renewed
(205f2ab).

Sign-off
--------

``signoff run signoff/iqc_1200_fit_eco.toml -j 7 --record`` on the working
build at commit 205f2ab gave, from its log::

   PASS  faults       29 of 29 items passed, 809 s
   SIGNOFF PASS iqc_1200_fit_eco: 31 passed; not applicable: antenna, levels, record

``make fit-eco-checks`` then printed ``Own checks passed: scan-shift xcheck
clock-tree hold-buffers vt-share port-margins outline check-model
macro-clocks``, and ``make fit-eco-tables`` wrote the ECO's tables in
``doc/generated/iqc_1200_fit_eco/`` from this database, replacing run 041's.
CI passed 16 of 16 steps on a clean clone of 205f2ab in 1,284 s, beside the
sign-off.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure, ``iqc_1200_fit_eco``
     - Run 044
     - Run 045
   * - Verdict
     - SIGNOFF FAIL, 30 passed, faults 27 of 29
     - SIGNOFF PASS, 31 passed, faults 29 of 29
   * - ``dac0_i[11]`` hold at FF without the credit (port-margin check)
     - 9.2 ps
     - 20.9 ps
   * - Smallest DAC or envelope hold at FF without the credit
     - 9.2 ps (``dac0_i[11]``)
     - 19.6 ps (``dac1_q[14]``)
   * - Setup WNS, func SS
     - +13.6 ps
     - +13.6 ps
   * - Hold WNS (shift, FF; func FF)
     - +9.8 ps
     - +9.8 ps; +10.0 ps
   * - Cells added, removed, resized, moved; nets rerouted
     - 31,622, 13,082, 336, 211; 52,766
     - 31,623, 13,082, 336, 211; 52,768
   * - Power at TT, IR drop VDD and VSS
     - 85.5 mW, 2.21 %, 2.16 %
     - 85.5 mW, 2.21 %, 2.16 %
   * - core_clk insertion and skew at SS
     - 293.3 ps, 34.3 ps
     - 293.3 ps, 34.3 ps

The other three configurations keep run 044's sign-offs: the mend changes
only the ECO patch, ``iqc`` and ``iqc_1200`` do not run it, and the
lag-search ECO's files are those of run 044. Release run 046 signed all four off
again from one commit (acba193).