044 Capture start after a feedback reset: restart, case, new layouts and four sign-offs
========================================================================================

Since release 2.4 each reset pin is sampled by one synchronizer, and the core
learns of a feedback reset only through fb_clk registers: the FIFO read side's
clear level (``fb_cleared`` through ``u_fb_cleared_sync``) at the third or
fourth core edge after the feedback side's reset edge, and ``core_fb_rst``
one core edge later. A capture whose start fell in those cycles started on a
FIFO that the feedback side had already stopped writing, and ``core_fb_rst``
then aborted it with code 2. An update started in the first axi_clk edges
after ``fb_rst_n`` fell could therefore end with code 4 and EST_ERROR instead
of waiting for the clear.

Mend
----

``iqc_pair`` (ca18ba3) counts the first five core cycles of each capture. A
capture that sees the read side's clear or ``core_fb_rst`` in them, before its
lag search has decided, returns to START without an event and starts again
once the FIFO has been cleared. A capture that has run longer still ends with
code 2. ``iqc_clkrst`` and ``iqc_fb_fifo`` are unchanged. A probe of the
restart in simulation (START to capture start, the feedback side's reset edge
and the capture's age when it met the clear) gave these numbers, which set
the five cycles:

- A capture starts six core cycles after the axi_clk edge that accepts its
  START, in all four configurations.
- A capture that started after the feedback side's reset met the clear at
  age 0 to 2 in the cases run, and can meet it at age 3 at most in simulation.
  A fifth cycle covers one edge of synchronizer resolution.
- A START one axi_clk edge before the fall started its capture shortly
  before the reset: 0.65 ns before it in one case of ``iqc``, which started
  again, and 1.9 ns before it in the grade, which ended with code 2. Five
  edges before, the capture met the reset at age 5 and ended with code 2.

The Specification (Resets) states when the core takes the feedback reset
and the restart, and Interface (Resets, ``fb_rst_n``) and Capture (Capture
start and numbering, Aborts and refusals) follow it.

Case
----

The sign-off bench is locked, so the case stands in ``tests/fb_start`` and is
hooked into a copy of each configuration's patched bench, as the reset-pulse
cases are (``make fb-start``, 4cae574). START is accepted at axi_clk edges 1
to 3 after the fall of a minimum ``fb_rst_n`` pulse (15 phases against
fb_clk) and of a 24-cycle pulse (6 phases), and at 5 edges and 1 edge before
the fall. The grade's bench runs fb_clk at half core_clk, so its phase against
core_clk is the seed's there, and the case runs a second time with
``+slot_gaps`` (fb_clk at 15/8 core periods).

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Configuration
     - Release 2.4's RTL (4f46761), starts after the fall that ran to the
       model's result
     - This run's RTL
   * - ``iqc``, ``iqc_lag_eco``
     - 11 of 21, FAIL
     - 21 of 21, PASS
   * - ``iqc_1200``, ``iqc_1200_fit_eco``, half core_clk
     - 7 of 21, FAIL
     - 21 of 21, PASS
   * - ``iqc_1200``, ``iqc_1200_fit_eco``, ``+slot_gaps``
     - 11 of 21, FAIL
     - 21 of 21, PASS

The failing starts ended with code 4 and CAPTURE_CODE 2. In every run the two
STARTs five edges before the fall ended with code 2. The new ``[[fault]]`` of
``iqc`` (``capture_no_restart``) sets the restart window to zero, which is
release 2.4's behaviour, and ``make fb-start-iqc`` fails on it. The locked
bench's own feedback-reset runs (``fb_restart`` among them) reach the
restart branch, so coverage counts it, and the mutant draw of ``iqc`` is
unchanged: 96.7 % and 90 % with survivors 4, 103 and 111, as in 2.4.

Layouts
-------

``iqc`` and ``iqc_1200`` were laid out again from the RTL of ca18ba3 at
THREADS=8, and the lag-search and lag-fit ECOs carried again into them. The
committed views of all four were renewed, and the ECOs' size goals derived
again from the new starts (lag-search ECO 12,608 added, 6,778 removed, 8,393
resized or moved, 36,486 nets; lag-fit ECO 31,806, 13,247, 6,699, 71,016).

The lag-fit ECO first failed the frozen check on two start cells,
``_112245_`` and ``hold9931``, moved by four sites and one. A copy of the
patch stage that printed their places after each step showed them in place
through the patch's own legalization and repair_design, and moved after
repair_timing, which legalizes the cells that it sizes up and pushed the two
frozen neighbours aside, although they were dont_touch and the repair ran
with -skip_cell_moves. The patch now locks the frozen cells in place for the
repair (0716feb). The lag-fit ECO built again passed the frozen check. The
lag-search ECO built again with the locked repair gave a final DEF and
netlist equal by SHA-256 to those that had been signed off, so its sign-off
stands for the flow of 0716feb.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Configuration
     - Whole run (``--record``)
     - Items run again
   * - ``iqc``
     - SIGNOFF PASS, 30 passed, faults 16 of 16
     - none
   * - ``iqc_lag_eco``
     - SIGNOFF PASS, 31 passed, faults 1 of 1
     - none
   * - ``iqc_1200``
     - first run ended by the out-of-memory killer; second run SIGNOFF
       FAIL, 29 passed, faults 20 of 22
     - faults 22 of 22 with the mended fault patch, then a whole run:
       SIGNOFF PASS, 30 passed, faults 22 of 22
   * - ``iqc_1200_fit_eco``
     - first layout SIGNOFF FAIL on frozen (two moved cells); second layout
       SIGNOFF FAIL, 30 passed, faults 27 of 29
     - none; the two faults cannot run while ``make port-margins`` fails on
       the clean design (below)

The own checks passed on ``iqc``, ``iqc_lag_eco`` and ``iqc_1200``, with
the reset-pulse and capture-start cases in all four configurations. On the
lag-fit ECO ``make fit-eco-checks`` failed one, the port-margin check::

     dac0_i[11] hold 9.2 ps (20.8 ps with 11.6 ps credit)
   FAIL func FF: 1 DAC and envelope output bits with less than 10 ps of hold without the clock path credit
   Own checks failed: port-margins

The grade leaves that bit at 13.1 ps, and the bit lost 3.9 ps in the ECO.
The ECO's output step puts delay cells ahead of the port buffers of outputs
below its 15 ps aim at FF, timed without the credit on the start's
parasitics. Timed that way on the start database alone, ``dac0_i[11]`` has
13.9 ps, under the aim. The step runs after the patch has moved added flops
onto the clock leaves, and a copy of the patch stage that printed its figures
shows ``dac0_i[11]`` at 15.35 ps there, just above the aim, so it took no
cell and reported ``0 delay cells on 0 outputs below 15 ps of hold at FF``.
The routed result is 6.1 ps lower. The aim thus leaves too little for what
routing and repair of the changed leaves take from an output whose leaf the
patch changes. The layout was not mended in this run; timing the outputs
again after routing, or a larger aim for such outputs, would be the mend.

Correction (run 045): the 6.1 ps were not taken by routing and repair. The
output delays count from the register nearest the mean clock arrival, the
patch timed them against the start's register, and the added flops moved
that mean, so sign-off counts from a register whose clock arrives later.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``iqc``
     - ``iqc_lag_eco``
     - ``iqc_1200``
     - ``iqc_1200_fit_eco``
   * - Setup WNS, func SS
     - +50.9 ps
     - +14.8 ps
     - +42.5 ps
     - +13.6 ps
   * - Hold WNS, FF (func and shift)
     - +10.5 ps
     - +10.2 ps
     - +5.0 ps (shift; func +11.0)
     - +9.8 ps
   * - Placed standard cells
     - 80,827
     - 86,086
     - 85,486
     - 104,026
   * - Hold buffers, share of cell area
     - 2.83 %
     - 2.68 %
     - 2.65 %
     - 2.24 %
   * - core_clk insertion and skew, SS
     - 233.9, 23.0 ps
     - 236.9, 27.6 ps
     - 270.4, 12.3 ps
     - 293.3, 34.3 ps
   * - Power, workload at TT
     - 70.8 mW
     - 71.1 mW
     - 75.2 mW
     - 85.5 mW
   * - Smallest DAC or envelope hold at FF without the credit
     - 25.8 ps
     - 24.9 ps
     - 13.1 ps
     - 9.2 ps

Against run 041 the core_clk tree of ``iqc`` is 47.7 ps shorter at SS
(281.6 ps before), and the grade's hold WNS is 6.0 ps lower, in shift mode (+11.0
ps before). The lag-search ECO added 11,957 cells and removed 6,698 (goals
12,608 and 6,778), resized 66 and moved 25 (goal 8,393 each) and rerouted
25,705 nets (goal 36,486); the lag-fit ECO 31,622, 13,082, 336, 211 and 52,766
(goals 31,806, 13,247, 6,699 and 71,016).

Misses and weaknesses
---------------------

- A capture that started in the two core cycles before the feedback side's
  reset can start again instead of ending with code 2, because the core
  cannot tell it from one that started just after. Interface (Resets) says
  so.
- The first grade sign-off was ended by the kernel's out-of-memory killer,
  with two sign-offs, a CI run and an ECO layout on the machine. Its second
  run failed two faults, whose patch of the grade's RTL patch named the line
  numbers from before the restart. Both are mended, and the grade was signed
  off again in a whole run.
- When the patch script changed, the working build's lag-search ECO redid
  the patch stage inside ``make eco-checks`` but not the hold repair and
  final stages after it, since the ECO's inner make takes routed.odb as old.
  Its repaired stage was redone by removing its stamp. A clean build redoes
  every stage.
- ``make mtbf`` was not run again. The synchronizers are unchanged, and its
  figures are those of run 033.
- The lag-fit ECO is not signed off: ``dac0_i[11]`` keeps 9.2 ps of hold at
  FF without the credit, below the 10 ps floor (above).
- No release run was made of this build.

CI
--

``.ci/run`` on a fresh clone with ``env -i`` and an empty HOME: 16 passed,
0 failed, in 1,363 s on 2ca9a43 beside two sign-offs, and in 1,047 s on
9acbd65 beside one. ``make fb-start`` is the sixteenth step.
