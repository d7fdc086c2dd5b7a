003 Placement after the RTL timing fixes
========================================

Run at commit e6a6cc1 from a clean checkout with ``make synth place``
(four threads), order 2.

What changed since run 002
--------------------------

* Synthesis now aims 200 ps inside the core_clk period and 150 ps inside
  the axi_clk period. It times ideal wires, plain flops and no derate, and
  met every path of run 002 with ripple adders that placement then missed.
  The constraints themselves are unchanged.
* The correction datapath uses the former delay cycles: byte products for
  the squares over edges 1 to 3, a five-stage square root, half products for
  u3 and the terms, and the conjugate multiply spread over edges 15 to 17.
  Port latencies stay at 10 and 21 cycles.
* The capture side registers the loop delay in the core domain before the
  origin arithmetic, splits the swap-index compare and the reference index
  counter, takes the bin squares over three cycles and adds a stage a step in
  the lag magnitude. Each chain registers the core reset locally, one cycle
  earlier out of the reset block, so that the reset tree starts near its
  loads while the review R8 lead is kept.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002
     - Run 003
   * - Cells after synthesis
     - 65,457
     - 71,595
   * - Registers
     - 11,589
     - 14,847
   * - Utilization after placement
     - 55.8 %
     - 55.6 %
   * - WNS core_clk at SS (ps)
     - -297.9
     - -18.3
   * - TNS (ns)
     - -17.2
     - -0.1
   * - Endpoints below -45 ps
     - 130
     - 0
   * - Global route overflow at the end
     - 0
     - 0

The remaining failing paths::

      -18.3  u_chain0.u_corr.u_sum_re.value[9]$_DFF_P_/QN                           -> u_chain0.u_corr.u_conj.re_low_i[24]$_DFF_P_/D
      -13.8  u_chain0.u_corr.u_sum_re.value[9]$_DFF_P_/QN                           -> u_chain0.u_corr.u_conj.re_high_q[24]$_DFF_P_/D
      -13.4  u_chain0.u_bin.count[1][5]$_DFFE_PP_/QN                                -> u_est.state[0]$_SDFFE_PP0P_/D
      -12.7  u_chain0.u_corr.u_sum_re.value[9]$_DFF_P_/QN                           -> u_chain0.u_corr.u_conj.re_low_i[20]$_DFF_P_/D
      -10.0  u_chain0.u_corr.u_sum_re.value[9]$_DFF_P_/QN                           -> u_chain0.u_corr.u_conj.re_high_q[22]$_DFF_P_/D
       -8.9  u_chain0.u_corr.u_sum_re.value[9]$_DFF_P_/QN                           -> u_chain0.u_corr.u_conj.re_high_q[21]$_DFF_P_/D
       -7.3  u_chain0.u_corr.u_sum_re.value[9]$_DFF_P_/QN                           -> u_chain0.u_corr.u_conj.re_high_i[23]$_DFF_P_/D
       -3.5  u_chain0.u_corr.u_sum_re.value[9]$_DFF_P_/QN                           -> u_chain0.u_corr.u_conj.re_high_i[21]$_DFF_P_/D

The worst is the fan-out of the c(e) register into the conjugate byte
products, the next a core-to-axi read of a bin count into the estimator's
next-state logic. Both are within the trial netlist's target of -45 ps and
are left to timing repair after the clock tree.

The pipelining added 3,258 registers, so each scan chain now holds about 928
flops rather than the plan's 750. Synthesis still reports -88 ps by its own
estimate, which counts the 200 ps margin.

Not run here: clock tree, routing, hold, equivalence of this netlist.
