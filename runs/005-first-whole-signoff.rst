005 First whole sign-off run
============================

The routed design of run 004 (commit 8fd8a86, built in a clean folder) was
judged by the whole sign-off run, ``signoff run signoff/iqc.toml --record``,
in both modes at SS, TT and FF. The run took 21 minutes on eight cores.

Verdict: SIGNOFF FAIL, on two items of configuration only::

   FAIL  structure    6 of 7 items passed, 68 s
           fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input":
           s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
   FAIL  crossings    2 of 3 items passed, 357 s
           fail unlisted/func: 6572 crossings with no [[crossing]] entry: u_chain0.est_collect_done_toggle
           (core_clk) to u_regs.irq_status[17] (axi_clk), ...
   SIGNOFF FAIL iqc (not signed off): 26 passed; failed: structure, crossings

Every other check passed: bench, coverage (97.8 % of lines, 97.9 % of
branches), mutants (29 of 30, and 14 of 20 in control logic), gatesim,
equiv, rtl, placement, macros, grid, routing, power, ir, drc, lvs, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions and goals.

Cause and fix
-------------

* The two address bits below the 32-bit word of each AXI address channel
  reach no logic, as AXI4-Lite registers are word aligned. They are now
  listed as unread inputs with that reason.
* Almost all of the 6,572 crossings ran between axi_clk and core_clk, which
  come from one PLL with aligned edges and are timed together by the
  constraints. The configuration now declares the two clocks related, so
  those transfers are left to timing, and lists the Gray pointers and the
  overflow toggle of each feedback FIFO as synchronizers.

With both entries (commit 4441a80), ``--only structure,crossings`` on the
same database passed: 7 of 7 and 4 of 4 items.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst of func at SS, TT, FF
     - +72.6 ps (SS, lag search accumulator)
   * - Hold slack, worst of both modes
     - +5.3 ps (FF, address input of chain 0's snapshot RAM)
   * - Shift mode, setup and hold at SS
     - +4.77 ns, +30.8 ps
   * - Clock skew, worst clock
     - 22 ps; clock pin slew 24 ps at TT
   * - Insertion, mean arrival at SS
     - 230 ps
   * - Power on test=workload at TT
     - 70.6 mW, of which 30.3 mW in the SRAMs
   * - Static IR drop, VDD and VSS
     - 2.09 % and 2.02 % (limit 3 %)
   * - Router and DRC deck markers
     - 0 and 0 (35,777 markers of rules that stock blocks also break)
   * - Wire length
     - 471,495 um
   * - Cells after synthesis
     - 71,775

Figures on paths through the SRAMs rest on their typical-only timing views
and are estimates. The IR figure feeds the grid at its M9 pins.
