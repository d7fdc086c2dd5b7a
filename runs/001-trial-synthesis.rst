001 Trial synthesis and the polynomial order
============================================

We synthesized the whole block at the slow corner (SS, 888.9 ps core
clock, LVT base with SLVT offered for logic, registers kept as written) at
each polynomial order the specification accepts, to set POLY_ORDER from the
cell count. Run at commit b442db1 with ``make synth POLY_ORDER=N``.

.. list-table::
   :header-rows: 1

   * - POLY_ORDER
     - Cells
     - Registers
     - Area (um2)
     - Worst slack, synthesis estimate (ps)
   * - 2
     - 65,457
     - 11,589
     - 12,215
     - -182
   * - 3
     - 68,069
     - 11,761
     - 12,609
     - -136
   * - 4
     - 72,650
     - 12,213
     - 13,217
     - -92

Every order lies above the planned 50,000 cells. The correction datapath
moves little with the order (about 1,300 cells a chain from 2 to 4). Most of
the excess over the plan's estimate is elsewhere: the estimator synthesized
alone is about 15,700 cells against 7,000 planned, and each chain's lag
search about 7,500. The specification sets the order that comes nearest to
50,000, so POLY_ORDER is 2 from this run on. No function was cut or padded to
move the count.

The slack figures are synthesis's own estimate with wires by fan-out, before
placement, and only rank the orders. The worst paths were in the lag search
(order 2 and 3) and the correction's conjugate stage (order 4).

Not run here: placement of orders 3 and 4.
