Integration notes
=================

``iqc`` is handed to the modem top as one signed-off hard block with six
SRAM macros inside. The top places it between the digital front end (west),
the DAC and ET modulator interfaces (east), the observation receivers
(south) and the AXI interconnect (north). These notes give what the top must
provide and what it receives. Ports, registers and reset behaviour are in
Interface, and the budgets behind them in the specification (Port budgets).

What the top provides
---------------------

Clocks
~~~~~~

* core_clk at 1.125 GHz and axi_clk at 562.5 MHz from the transmit PLL, with
  every axi_clk rising edge aligned to a core_clk rising edge.
* fb_clk at 600 MHz from the observation receiver. Its phase is free, but
  its sample rate must be locked to the transmit PLL through the common
  reference, because pairing counts samples.
* In scan shift, one 100 MHz scan_clk on all three clock pins.

Our three trees are built to one insertion target. The front-end and DAC
trees of the top must be built to the same cap, and the top balances the
three against the insertion that the final database reports (see Figures
from the final database). The port budgets count from the mean arrival at
our port registers, so an imbalance at the top comes straight off the hold
margin of the 60 ps and 100 ps input minimums and of the 30 ps DAC hold.

Resets
~~~~~~

* Three active-low pins, each asserted asynchronously and held at least as
  long as Interface (Resets) requires: 16 core_clk cycles, 4 axi_clk cycles
  and 4 fb_clk cycles.
* ``axi_rst_n`` must be asserted together with the reset of the AXI master
  or interconnect port that drives the block, because an access in flight is
  dropped without a response.
* The reset pins are held high during scan shift.

ET and DAC timing
~~~~~~~~~~~~~~~~~

A sample on the front-end pins in core_clk cycle t reaches the envelope pins
in cycle t + 10 and the DAC pins in cycle t + 21. The envelope therefore
leads its corrected sample by exactly 11 cycles (9.78 ns) in every mode of
operation, and the top matches the ET modulator path to the RF path with that
figure. Both outputs are zero with valid low while the core is in reset and
until the first sample after it has come through.

Pins, drivers and loads
~~~~~~~~~~~~~~~~~~~~~~~

Pins are placed by edge: front end west, DAC and envelope east at the height
of their chain (chain 0 north, chain 1 south), feedback south under each
chain, and clocks, resets, AXI, ``irq`` and test near the centre of the north
edge. Every input must be driven by a cell no weaker than BUFx2_ASAP7_75t_R,
and every output sees at most 10 fF. The external delays at the pins must
stay within the budgets of Interface (Ports).

Address map and interrupt
~~~~~~~~~~~~~~~~~~~~~~~~~

The slave decodes 12 address bits, so the top gives it a 4 KB window aligned
to 4 KB at a base of its choice. Software can identify the block from the ID
register at offset 0x000 ([31:8] reads 0x495143). ``irq`` is a level, active
high, registered on axi_clk, and stays high until software clears the status
bits behind it.

Test
~~~~

``test_mode`` and ``scan_en`` are tied low in functional operation and driven
high in scan shift. ``scan_in[15:0]`` feeds 16 chains of about 750 flops, and
``scan_out[15:0]`` toggles in functional operation, where it must be ignored.
A chain may invert, and the stitching record that comes with the netlist
gives the inversion of each.

Power
~~~~~

The block brings its own M8 and M9 mesh, which the top connects to. Signals
and clocks use M1 to M7 inside the block, and the top routes nothing over
it. The static drop of 3% per rail is the block's own, measured from ideal
sources on its mesh. The drop of the top's grid down to that mesh adds to
it, and the top must budget its share so that the sum meets the chip's
limit. The six macros are estimated at 8.0 mW together (1.5 mW for each
256x64 and 1.0 mW for each regfile).

Hand-off views
--------------

The Makefile builds these views from the signed-off database, with the same
commands from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - merged layout of the block with its macros, fill and taps
   * - LEF
     - abstract with pins on their edges, obstructions on M1 to M9 and the
       M8 and M9 supply pins
   * - Liberty
     - one timing model per corner (SS, TT, FF), each written in a session
       of its own from the constraints without driving cells, so that the
       clock port's driver is not counted into every arc
   * - Netlist
     - routed Verilog netlist with scan, and the stitching record of the
       chains
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - constraints for ``func`` and for ``shift``

Timing that involves the SRAMs rests on their typical-only views, so the
Liberty arcs near the macros are estimates.

Figures from the final database
-------------------------------

Two figures were promised to the top's floorplan review. Both come from the
final routed database and its sign-off run, and neither has been measured
yet. They are written here from those reports and are not estimated in
advance.

.. list-table:: Setup and hold margin per port
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Interface
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - Front end (``dfeC_*``)
     - not measured
     - not measured
     - not measured
     - not measured
   * - DAC (``dacC_*``)
     - not measured
     - not measured
     - not measured
     - not measured
   * - Envelope (``envC_*``)
     - not measured
     - not measured
     - not measured
     - not measured
   * - Feedback (``fbC_*``)
     - not measured
     - not measured
     - not measured
     - not measured
   * - AXI inputs
     - not measured
     - not measured
     - not measured
     - not measured
   * - AXI outputs and ``irq``
     - not measured
     - not measured
     - not measured
     - not measured

.. list-table:: Hold-buffer area
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Budget
     - 8% of the standard-cell area (about 656 um2 at the planned 8,200 um2)
   * - Plan's estimate
     - about 350 um2
   * - Final database
     - not measured

The clock insertion of each tree at SS and FF, which the top balances
against, is reported beside these figures from the same database.
