002 First placement at order 2
==============================

The first full placement of the order-2 netlist, on the designed floorplan
with scan flops swapped in and the 16 chains stitched. Run at commit 4b06229
with ``make place`` (four threads). Placement took 29 s from the netlist.

Floorplan and utilization
-------------------------

* Core 187.3 x 133.9 um (aspect 1.40), sized for 54 % starting utilization
  with flops counted at their scan-flop size. 55.8 % after repair and
  legalization.
* The datapath bands came out at 17.3 um rather than the plan's 25 um,
  because the correction datapath measured 1,569 um2 a chain in synthesis.
  The middle band is 99.4 um and holds the six macros, both capture units and
  the estimator with the registers.

Congestion
----------

Global routing converged to zero overflow after six passes (817 tracks short
on the first). Layer usage at the end:

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage
   * - M2
     - 17.5 %
   * - M3
     - 39.7 %
   * - M4
     - 25.1 %
   * - M5
     - 38.8 %
   * - M6
     - 22.6 %
   * - M7
     - 41.1 %

The densest spot is the estimator region (about 120 % of its routing
resource on the first pass), which we watch once the clock tree and hold
buffers go in (review R11).

Axi-to-core transfers
---------------------

1,177 core_clk endpoints are launched from axi_clk registers. The distance
from launching to capturing flop is 71 um at the median, 115 um at the 90th
percentile and 178 um at most, because the registers sit in the middle band
and the coefficient banks in the chain bands. At these lengths the wire is
a small part of the 888.9 ps budget.

Timing at SS
------------

WNS -297.9 ps, TNS -17.2 ns, 130 endpoints below -45 ps (5 % OCV, 25 ps
uncertainty, placement parasitics). The worst paths::

     -297.9  u_chain0.u_coef_bank.swap_index[0]$_DFFE_PP_/QN                        -> u_chain0.u_pair.tag_keep[0]$_DFF_P_/D
     -140.5  u_regs.g_chain[0].u_chain_regs.loop_delay[1]$_SDFFE_PP0P_/QN           -> u_chain0.u_pair.origin[29]$_DFFE_PP_/D
     -138.1  u_regs.g_chain[0].u_chain_regs.loop_delay[1]$_SDFFE_PP0P_/QN           -> u_chain0.u_pair.origin[24]$_DFFE_PP_/D
     -126.4  u_regs.g_chain[0].u_chain_regs.loop_delay[1]$_SDFFE_PP0P_/QN           -> u_chain0.u_pair.origin[25]$_DFFE_PP_/D
     -120.4  u_regs.g_chain[0].u_chain_regs.loop_delay[1]$_SDFFE_PP0P_/QN           -> u_chain0.u_pair.origin[30]$_DFFE_PP_/D
     -110.5  u_regs.g_chain[0].u_chain_regs.loop_delay[1]$_SDFFE_PP0P_/QN           -> u_chain0.u_pair.origin[31]$_DFFE_PP_/D
     -107.0  u_regs.g_chain[0].u_chain_regs.loop_delay[1]$_SDFFE_PP0P_/QN           -> u_chain0.u_pair.origin[23]$_DFFE_PP_/D
     -106.4  u_regs.g_chain[0].u_chain_regs.loop_delay[1]$_SDFFE_PP0P_/QN           -> u_chain0.u_pair.origin[28]$_DFFE_PP_/D
     -103.6  u_regs.g_chain[0].u_chain_regs.loop_delay[1]$_SDFFE_PP0P_/QN           -> u_chain0.u_pair.origin[20]$_DFFE_PP_/D
     -101.8  u_regs.g_chain[0].u_chain_regs.loop_delay[1]$_SDFFE_PP0P_/QN           -> u_chain0.u_pair.origin[19]$_DFFE_PP_/D
      -98.0  u_regs.g_chain[0].u_chain_regs.loop_delay[1]$_SDFFE_PP0P_/QN           -> u_chain0.u_pair.origin[18]$_DFFE_PP_/D
      -88.1  u_regs.g_chain[0].u_chain_regs.loop_delay[1]$_SDFFE_PP0P_/QN           -> u_chain0.u_pair.origin[21]$_DFFE_PP_/D

Diagnosis and what follows
--------------------------

Every path below -45 ps is logic depth in the RTL, not placement:

* The swap-index compare in the pairing unit is a 32-bit magnitude compare
  in one cycle, which synthesis built as a ripple chain (-298 ps at order 2,
  -117 ps at order 3, where synthesis happened to pick a faster structure).
* The loop delay setting crosses from axi_clk and goes straight into about
  20 levels of address arithmetic (-140 ps).
* The synchronous core reset drives several thousand flops from one flop.
* The squarer of the bin unit is done in one cycle (-87 ps); the lag search
  magnitude and multiply-accumulate, and the correction's term, sum and
  conjugate stages miss by 55 to 85 ps.

The fixes go into the RTL: the crossing and the compare are registered, the
reset gets a local register in each unit, and the arithmetic is spread over
the spare cycles of the correction delay line and over added stages in the
capture units. The target for the trial netlist is WNS no worse than -45 ps
after placement.

Placement settings tried on an order-3 netlist of the same RTL, before this
run: without the soft regions for the capture and control registers WNS was
-100 ps but each chain's pairing logic spread into the other chain's band;
routability-driven placement lowered congestion (21.8 to 19.9 % of the die
flagged) but cost 13 ps of WNS; regions sized at the mean cell density moved
the estimator away from the AXI pins. The per-chain regions were kept.

Not run: clock tree, routing, hold.
