024 Layout and sign-off of the 1.2 GHz grade
=============================================

Run at commit e2c3aca in the working build: ``make grade-final`` (eight
threads), ``make grade-checks`` (four threads) and ``signoff run
signoff/iqc_1200.toml --record``. The RTL is run 023's. Between the two
runs the constraints changed: core_clk 833.33 ps and axi_clk 1666.66 ps
(sign-off refused 833.333 ps against its bar of 0.83333 ns), and fb_clk
timed at 1562.5 ps, the feedback clock of the bench at this core period
(specification, Speed grade at 1.2 GHz). Synthesis then gave 76,514 cells
(run 023: 77,293) and placement +50.7 ps.

Clock trees
-----------

The first layout of the grade (at commit 4023719) hung the SRAM clock pins on
copies of the nearest leaf buffer, as release 1.0 does. A trial tree on its
placed database with the pins left on the clock nets (``macro_clock_sinks
tree``, a scratch run of the clock stage) put every macro clock pin inside its
registers' arrivals, and the grade now builds its trees so.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Copied leaves, first layout
     - Pins on the tree, trial tree
     - Pins on the tree, this run
   * - core_clk insertion, skew (registers)
     - 255.9, 21.7 ps
     - 257.3, 13.8 ps
     - 252.1, 22.6 ps
   * - core_clk skew with the 6 macro pins
     - not measured
     - 13.8 ps
     - 22.6 ps
   * - fb_clk skew with the 2 FIFO write pins
     - not measured
     - 15.3 ps
     - 16.3 ps (``wclk`` 12.6 ps before its registers)
   * - Hold cells after the tree
     - 2.14 %
     - 2.09 %
     - 2.52 % after routing

``make macro-clocks`` passes at SS, TT and FF in both modes, with no macro
pin later than its registers' spread (bound 40 ps).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Limit
   * - Setup at SS, func (sign-off)
     - +20.0 ps, ``u_chain1.u_pair.u_lag.bits_candidate[0]`` to ``acc[69]``
     - 0
   * - Hold at FF, func and shift (sign-off)
     - +12.2 ps (scan wires of ``u_x_line`` and one lag register)
     - 0
   * - Hold at SS and TT (sign-off)
     - +22.7 ps and +19.4 ps (shift), +32.7 ps and +19.4 ps (func)
     - 0
   * - Clock insertion and skew at SS
     - core_clk 252.1 / 22.6 ps, axi_clk 249.5 / 13.6 ps, fb_clk 232.4 /
       11.9 ps
     - 350 / 80 ps
   * - Hold buffers
     - 2.58 % (322.9 um2)
     - 8 %
   * - SLVT
     - 2.5 % (2,095 of 85,078 cells)
     - 28 %
   * - Die, core, starting utilization
     - 202.28 x 145.80 um (29,493 um2), 197.96 x 141.48 um, 54.0 %
     - 28,000 to 31,770 um2, 54 % +- 2
   * - Scan chains
     - 16, 929 to 930 flops, 2 lockup latches
     - balanced
   * - Routing
     - 0 router and 0 sign-off DRC violations, 508,472 um of wire
     -
   * - Power at TT (workload), static drop
     - 75.2 mW, 2.24 % (15.7 mV)
     - 3 %
   * - Logic cells (sign-off)
     - 76,192
     - 100,000

Setup at SS by path class, at the trial placement (ideal clocks) and at
sign-off, without the clock path credit for ports:

.. list-table::
   :header-rows: 1

   * - Path class
     - Placement
     - Sign-off
   * - core_clk, lag search
     - +50.7 ps
     - +20.0 ps
   * - core_clk, correction datapath
     - above +50.7 ps
     - +23.1 ps
   * - axi_clk, estimator
     - +121.1 ps
     - +83.4 ps
   * - Front-end inputs
     - met
     - +130.4 ps (``dfe1_valid``)
   * - DAC outputs
     - met
     - +107.0 ps (``dac1_q``)
   * - Envelope outputs
     - met
     - +38.6 ps (``env0_level``)
   * - Feedback inputs (at 1562.5 ps)
     - +670.7 ps
     - +584.0 ps
   * - AXI inputs and outputs
     - met
     - +486.4 ps and +516.8 ps

No path failed after routing, so the scripted ECO stage (``make eco`` in the
grade's folder) was not needed and did not run.

Feedback crossings
------------------

A scratch session at SS on the final database (``scripts/common.tcl``'s
loading, the grade's constraints, the SPEF beside the database) timed the
Gray pointers into their synchronizers and the synchronizers themselves:

.. list-table::
   :header-rows: 1

   * - Chain, pointer
     - Arrival at the first stage, clock latency left out
     - Spread of the 7 bits
     - Setup slack, first to second stage
   * - 0, read pointer into fb_clk
     - 109.1 to 122.3 ps
     - 13.3 ps
     - 1,427.6 ps
   * - 0, write pointer into core_clk
     - 125.6 to 161.7 ps
     - 36.1 ps
     - 697.2 ps
   * - 1, read pointer into fb_clk
     - 107.1 to 117.0 ps
     - 9.8 ps
     - 1,430.3 ps
   * - 1, write pointer into core_clk
     - 165.2 to 171.0 ps
     - 5.7 ps
     - 691.6 ps

With the registers' own skew of each clock (22.6 ps core_clk, 11.9 ps fb_clk
at SS) added, no pointer's bits arrive more than about 71 ps apart, against
an update interval of 833.33 ps. ``make feedback-crossing`` gives the paths
around each FIFO at SS and FF; the worst is chain 1's core_clk registers to
the FIFO read inputs, +189.8 ps setup at SS, and chain 1's write inputs,
+15.9 ps hold at FF.

Sign-off
--------

::

    SIGNOFF FAIL iqc_1200 (not signed off): 25 passed; failed: faults;
    open: bench, coverage, mutants, gatesim; not applicable: frozen,
    antenna, levels, record

* ``bench``: 16 of 17. ``test=capture+fb_stall`` fails its overflow step
  (code 2 for 4). The locked bench floods the FIFO from a fixed 0.8 ns clock
  for 900 core cycles, which at 833.33 ps writes about 37 words more than the
  core drains, short of the 64-word depth. ``coverage`` and ``mutants`` run
  only on a passing bench, and ``gatesim`` fails the same run on both
  netlists. All are on the pending list with that cause. The other eleven
  runs pass, with 1.000 samples a chain a cycle, envelope latency 10 and
  output latency 21 on the RTL and on both netlists.
* ``faults``: 14 of 15 caught. ``model_arc`` could not run, because the
  clean SS model check fails on its own (below). The fault now damages the
  FF model, where the clean check passes, and was seen failing there by hand.
* The whole sign-off of the first layout (commit 4023719, fb_clk then timed
  at 600 MHz) also failed ``sdc`` (833.333 ps against 0.83333 ns), ``power``
  and ``ir`` (the bench's feedback clock faster than the constraints'), and
  its ``unconstrained_port_1200`` fault could not run, since the port-margin
  check then held inputs in shift to the 10 ps floor too (``fb0_data[30]``
  8.5 ps). The constraints and the check were changed as described above.

Own checks
----------

Every own check passes on the final database except ``check-model`` at func
SS::

    821 port sides compared, worst difference +5.0 ps at fb_rst_n max, tolerance 5.0 ps
      fb_rst_n max differs by +5.0 ps (top 689.4 ps, flat 684.4 ps)

The flat path from ``fb_rst_n`` ends at ``u_clkrst.u_fb_sync.stage[0]``,
whose leaf buffer clocks only the two synchronizer flops. Its clock slew is
13.7 ps, and the flop's setup time there is 22.6 ps, against 18.0 ps at the
core-side synchronizer, whose clock slew is 28.7 ps. The model gives one
setup arc for that pin which matches the slower clock slew, so it is 5 ps
optimistic on a pin with 684 ps of margin. TT (3.5 ps) and FF (1.5 ps) are
within the tolerance. The check stays failing and is listed in the release
notes.

Not checked here
----------------

The release run from a clean checkout is run 025.
