040 Reset pulses that one clock samples and another misses
==========================================================

Each reset pin was sampled by separate synchronizers in two clock domains
(``core_rst_n`` and ``axi_rst_n`` on core_clk and axi_clk, ``fb_rst_n`` on
fb_clk and core_clk), so a pulse shorter than a cycle of the slower clock
could be taken by one domain and missed by the other. Three such pulses were
written as bench cases and run on the RTL of every configuration, first on
``iqc_clkrst`` as it stood (53db3ed) and then on the mended one (ff99133).

Cause and mend
--------------

- ``core_rst_n`` around one core edge between two axi edges: the axi side's
  own synchronizer missed it, so ``axi_core_pend`` came only from three
  axi_clk flops of ``core_busy``, about axi edge 6, while the core still
  entered reset at axi edge 7. Swaps started at axi edges 1 and 2 answered
  OKAY and their SWAP_DONE or DROPPED_SW event was cleared by the reset.
- ``axi_rst_n`` around one core edge and no axi edge: the core's own
  synchronizer took it, so the chain abandoned its collection, while the
  AXI registers and the estimator stayed as they were and the estimator
  waited for an end of collection that never came.
- ``fb_rst_n`` around one fb edge at least Tc/4 from every core edge: the
  feedback side and the FIFO cleared, the core's own synchronizer missed it,
  and the capture went on numbering the samples after the gap as if none had
  been dropped.

The mend gives each pin one synchronizer, core_clk for ``core_rst_n`` and
``axi_rst_n``, fb_clk for ``fb_rst_n``, and the other domains take that
synchronizer's decision from a register. A pulse that the synchronizer
samples is held for the pin's minimum pulse. The axi_clk registers of
``core_busy`` and ``core_axi_busy`` change at the same axi edges as a
synchronizer of the pin did, in either phase of the pin change, so the
tables of Interface (Resets) are unchanged (Specification, Resets).

Results
-------

``make -j4 reset-pulses`` (scripts/reset_pulses.mk) applies
tests/resets/hook.patch to a copy of each configuration's patched bench and
runs the three cases at the configuration's core period, simulator seed 1.
The former arrangement was run with
``RESET_PULSES_CLKRST=<53db3ed's iqc_clkrst.sv>``:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Case
     - 53db3ed, in each of the four configurations
     - ff99133, in each of the four configurations
   * - ``pulse_core_only``, 24 swaps (two chains, SRC 0 and 1, start edges
       -1 to 4)
     - FAIL: last OKAY start at axi edge 2, first SLVERR at edge 3, 4 OKAY
       answers with the event lost
     - PASS: last OKAY start at edge 0, first SLVERR at edge 1, no event
       lost
   * - ``pulse_axi_core_only``, 6 pulses in a collection
     - FAIL, 6 of 6: the estimator still busy 40,000 cycles later with the
       registers kept
     - PASS: 6 taken whole
   * - ``pulse_fb_only``, 4 exact-coefficient updates
     - FAIL, 4 of 4: update code 3 with full bins, or code 1 with a wrong
       bank
     - PASS: 4 taken, update code 4 and CAPTURE_CODE 2

The mended RTL also passed the cases at simulator seeds 1 to 7 (84 runs),
and the former failed them at seeds 1 to 4. Every plusargs entry of each
configuration's sign-off bench (48 runs) passed on the mended RTL in the
simulator, and the four-state check passed on both versions. The fault
``tests/faults/reset_sync_each_domain.patch`` plants the former arrangement
in sign-off's copy and must make ``make reset-pulses-iqc`` fail.

Not covered: the "ignored" outcome of the AXI and feedback cases, which the
mended RTL never takes, is exercised only where it fails on the former one.
Pin changes close to a clock edge, where the interface allows a value one
edge later, are not simulated. In the 1.2 GHz configurations fb_clk is
exactly two core periods, so the feedback case shifts fb_clk by half a core
period before its pulse when the edges lie closer than Tc/4.
