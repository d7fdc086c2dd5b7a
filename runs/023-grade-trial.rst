023 Trial of the 1.2 GHz grade and its RTL freeze
==================================================

Run at commit 4023719 in the working build with ``make grade-place`` and
``make grade-eq`` (eight threads), order 2. The sources are release 1.2's,
``rtl/`` with the lag patch of ``eco/``, synthesized and placed at
core_clk 833.33 ps and axi_clk 1666.67 ps with the grade's constraints
(``constraints/iqc_1200``), scan flops, the RTL's clock gates, 5% derates and
25 ps of setup uncertainty. The flow is release 1.0's, pointed at the grade's
folder.

Results
-------

Placement times setup at SS with ideal clocks and wires estimated from the
placement, as for release 1.0 (run 008).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 at 888.9 ps (its placed database, as rebuilt in run 021)
     - Grade at 833.33 ps
   * - Cells after synthesis
     - 71,867
     - 77,293
   * - Registers
     - 14,894
     - 14,876
   * - Synthesized area
     - 13,495.6 um2
     - 14,042.9 um2
   * - Synthesis estimate before repair, worst
     - -76.7 ps
     - -214.3 ps (``u_chain0.u_pair.u_lag.acc[74]``)
   * - Placed WNS, core_clk
     - +52.5 ps
     - +40.2 ps
   * - Placed WNS, axi_clk
     - +65.2 ps
     - +123.5 ps
   * - Placed WNS, fb_clk
     - +744.3 ps
     - +744.7 ps
   * - Failing endpoints after placement
     - 0
     - 0
   * - SLVT share after placement
     - 3.1 % (2,289 cells)
     - 26.0 % (20,795 of 79,963)
   * - Die
     - 198.99 x 143.64 um (28,583 um2)
     - 202.77 x 146.34 um (29,673 um2)
   * - Core, utilization at the scan floorplan
     - 194.67 x 139.32 um, 53.9 %
     - 198.45 x 142.02 um, 53.9 %
   * - Scan chains
     - 930 to 931 flops, 2 lockup latches
     - 929 to 930 flops, 2 lockup latches
   * - Global-route estimate, tightest area
     - 119 %, 0.6 % of the die above 100 %
     - 121 %, 0.8 % of the die above 100 %

The worst placed path of the grade is in the lag search, from
``u_chain1.u_pair.u_lag.lane_second`` to ``product_cross[17]``::

    u_chain1.u_pair.u_lag.lane_second$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)     63.3
    rebuffer954/Y (BUFx3_ASAP7_75t_SL)       fanout 17                103.1
    ...
    _137714_/Y (INVx1_ASAP7_75t_SL)                                   665.5
                              40.2   slack (MET)

The equivalence check proved the synthesized netlist equal to the patched
RTL, and the placed netlist (scan held off) equal to the synthesized one.

Cause and decision
------------------

The plan expected 1.0's logic at about +15 ps and the lag search's new logic
about 28 ps short at 833.33 ps. Both estimates carried release 1.0's cells,
sized for 888.9 ps. Synthesized for 833.33 ps, the netlist has 5,426 more
cells, and the placer's timing-driven repair keeps SLVT where slack is short:
the SLVT share at placement is 26.0 %, against 3.1 % for release 1.0. The
axi_clk paths gained, because the estimator's multiply-accumulate was mapped
with faster cells as well.

Placed WNS at SS is +40.2 ps, above the bar of -42 ps (5 % of the period)
below which long paths go into an RTL patch, and no endpoint fails. The grade
therefore has no RTL patch of its own. Its RTL froze with this run, at
commit 4023719: ``rtl/`` and ``eco/lag_rtl.patch`` as they stand there. A
later RTL change needs a reason from a report, a review or a failing test.

The SLVT share leaves 2 points to the limit of 28 %. It is watched through the
tree and routing (run 024).

Not checked here
----------------

The bench on the grade's RTL and netlist, the tree, routing and hold belong
to run 024.
