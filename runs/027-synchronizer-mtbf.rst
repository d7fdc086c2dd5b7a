027 Synchronizer MTBF of the 1.2 GHz grade
===========================================

The design review of the grade (G2) found that no synchronizer MTBF is given,
while the core-side first stage has 55.6 ps less time to settle than in 1.0.
ASAP7's Liberty views carry no resolution constant, so we characterized the
first-stage flop from the kit's transistor models and cell netlist, and took
the resolution time from the final databases. Run at commit c2e3d77 with the
new ``make mtbf`` (``scripts/mtbf.mk``, ``scripts/sync_slack.tcl``,
``scripts/mtbf.py``, not yet committed and read into make with a second
``-f``), with its work folder in scratch::

   make -f Makefile -f scripts/mtbf.mk mtbf THREADS=4 MTBF_WORK=/var/cache/iqc-work/mtbf/make

It reads ``build/iqc_1200/pnr/final.odb`` (SHA-256 8b1f289bac23, DEF
aa6fa8a11856) and release 1.0's ``build/pnr/final.odb`` (e4a29dcf98bd, DEF
3daa81ff09b0) read only, and writes the generated MTBF tables for the
documents. It took 6.3 minutes, almost all of it in four ngspice processes.

Synchronizers and their resolution time
---------------------------------------

A timing session at SS on each final database (the grade's or 1.0's
constraints, the SPEF beside the database, as in run 024) finds the first
stage of every synchronizer by name (``*_sync.meta*`` and
``u_clkrst.u_*.stage[0]``) and times it into the D pin of the stage after it.
Paths into scan inputs are left out, because scan_en holds them off in func.
The core_clk to axi_clk reset stages (``u_axi_core_busy``,
``axi_core_stage``) are synchronous and timed as ordinary paths, so they are
not counted. All 41 first-stage flops of the grade are SDFHx1_ASAP7_75t_L
(LVT), as in 1.0. The pointer figures are those of run 024. The worst
core-side pointer path of the grade::

   Startpoint: u_chain1.u_fb_fifo.u_wptr_sync.meta[1]$_DFF_P_
   Endpoint: u_chain1.u_fb_fifo.u_wptr_sync.q[1]$_DFF_P_
     11.34   26.55   45.18  253.10 ^ clkbuf_leaf_427_core_clk/Y (BUFx8_ASAP7_75t_L)
             26.78    1.40  254.50 ^ u_chain1.u_fb_fifo.u_wptr_sync.meta[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      1.52   32.48   67.63  322.14 v u_chain1.u_fb_fifo.u_wptr_sync.meta[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      0.77   18.92   15.34  337.48 ^ _086755_/Y (INVx1_ASAP7_75t_L)
                            691.62   slack (MET)

.. list-table:: Setup slack of the first stage into the second at SS, ps
   :header-rows: 1
   :widths: 40 14 14 16 16

   * - Synchronizer (worst of the two chains)
     - Clock
     - Flops
     - Grade
     - 1.0
   * - ``u_wptr_sync`` (write pointer)
     - core_clk
     - 7 a chain
     - 691.6
     - 742.5
   * - ``u_rptr_sync`` (read pointer)
     - fb_clk
     - 7 a chain
     - 1,427.6
     - 1,527.2
   * - ``u_overflow_sync``
     - core_clk
     - 1 a chain
     - 688.7
     - 685.8
   * - ``u_fb_cleared_sync``, ``u_core_cleared_sync``
     - core_clk, fb_clk
     - 1 a chain
     - 690.2, 1,411.1
     - 757.7, 1,537.3
   * - reset synchronizers into core_clk, axi_clk, fb_clk
     -
     - 7 in all
     - 674.7, 1,535.0, 1,430.6
     - 755.5, 1,628.4, 1,511.7

The grade's fb_clk figures are at the bench's 1562.5 ps. At the observation
receiver's 600 MHz the fb_clk side has 104.2 ps more.

Simulation
----------

* Cell: SDFHx1_ASAP7_75t_L from the kit's ``asap7sc7p5t_28_L.sp``, with SE
  and SI at 0. That netlist carries the cell's own extracted parasitics
  (the kit's extraction at a typical corner, 27 C), so it is not schematic
  only.
  The cell's subcircuits are copied into the work folder at run time with
  the transistors renamed from M to N and their W dropped, because ngspice
  loads BSIM-CMG through OSDI and takes neither.
* Models: ``models/ngspice/7nm_SS.pm`` and ``7nm_TT.pm`` with
  ``models/osdi/bsimcmg.osdi``, ngspice 45 on one thread.
* Corners, from the headers of the SEQ LVT Liberty files that the flow reads:
  SS 0.63 V and 100 C, TT 0.7 V and 25 C.
* Stimulus: ideal ramps, 28 ps on the clock and 20 ps on the data (10 to
  90 %), 1 fF on QN. At the synchronizers' first stages the grade has 13.7
  to 30.6 ps of clock slew, 15.5 to 26.8 ps of data slew on the pointers and
  clears, and 1.52 fF on QN on the worst path above.
* Method: one clock edge loads the old value, and the data edge is moved
  against the second clock edge by bisection from -60 to +20 ps until the
  bracket is below 1e-19 s. A sweep then steps the data edge away from the
  metastable point on the captured side, a quarter decade at a time from
  1e-18 to 1e-11 s, and tcq = t0 - tau ln(distance) is fitted between 1e-16
  and 1e-14 s. 61 simulations for each corner and data edge, with a time step
  of at most 1 ps.

Results
-------

.. list-table:: SDFHx1_ASAP7_75t_L near the metastable point
   :header-rows: 1
   :widths: 10 10 14 14 12 14 26

   * - Corner
     - Data
     - Normal tcq (ps)
     - Metastable point (ps)
     - tau (ps)
     - Window (ps)
     - Fit (9 points)
   * - SS
     - rise
     - 64.6
     - -18.188
     - 12.01
     - 3.46
     - rms 0.13 ps, R2 0.99995
   * - SS
     - fall
     - 64.4
     - -5.574
     - 11.84
     - 4.07
     - rms 0.24 ps, R2 0.99982
   * - TT
     - rise
     - 45.0
     - -12.668
     - 7.40
     - 1.81
     - rms 0.14 ps, R2 0.99984
   * - TT
     - fall
     - 46.2
     - -3.238
     - 7.38
     - 3.01
     - rms 0.13 ps, R2 0.99986

tau per decade of distance, from the sweep, shows where the fit sits. It
settles at 1e-14 s and stays until the simulator's tolerance takes over near
1e-17 s:

.. list-table:: Local tau, ps
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Decade (s)
     - 1e-12 to 1e-13
     - 1e-13 to 1e-14
     - 1e-14 to 1e-15
     - 1e-15 to 1e-16
     - 1e-16 to 1e-17
   * - SS rise
     - 9.10
     - 11.11
     - 11.87
     - 12.14
     - 12.12
   * - SS fall
     - 8.98
     - 10.76
     - 11.60
     - 12.00
     - 11.84
   * - TT rise
     - 4.95
     - 6.58
     - 7.24
     - 7.55
     - 8.63
   * - TT fall
     - 5.38
     - 6.60
     - 7.22
     - 7.52
     - 7.58

MTBF = exp(t_r / tau) / (window x clock rate x data rate) at SS, with t_r
the slack above, and the rising and falling data edges counted half each. A
Gray pointer changes one bit per step and steps at most once a cycle of the
clock that moves it, so the write pointer's data rate is fb_clk's and the
read pointer's core_clk's. The overflow toggle is counted at fb_clk's rate,
which it reaches only while words are dropped. Resets and clear levels are
taken to change twice a second, and a reset synchronizer is counted as its
first two flops.

.. list-table:: MTBF at SS in years
   :header-rows: 1
   :widths: 34 22 22 22

   * - Crossing
     - 1.0
     - Grade, bench clocks (fb_clk 640 MHz)
     - Grade, fb_clk 600 MHz
   * - Write pointer into core_clk, chain 0
     - 3.0e13
     - 2.6e11
     - 2.7e11
   * - Write pointer into core_clk, chain 1
     - 1.3e13
     - 1.6e11
     - 1.7e11
   * - Read pointer into fb_clk, worst chain
     - 3.8e41
     - 8.3e37
     - 5.3e41
   * - Overflow toggle into core_clk, worst chain
     - 1.1e11
     - 1.3e11
     - 1.3e11
   * - Clear levels and resets, worst
     - 1.2e22
     - 1.3e19
     - 1.3e19
   * - Whole block
     - 1.1e11
     - 4.5e10
     - 4.8e10

The grade's write pointers lose a factor of 80 to 115 against 1.0, from 51
to 56 ps less resolution time at a tau of 12 ps and from the faster clocks.
No synchronizer of the grade falls below 1.3e11 years at SS, and the whole
block has 4.5e10 years. 1.0's weakest synchronizer is chain 0's overflow toggle, whose
first stage has 685.8 ps there. The tables are at SS only. TT, with tau at
7.4 ps, was characterized but not timed.

The fitted tau sits up to 1.4 % below the local slope of the deepest clean
decades. With tau at 12.14 ps, the largest local slope at SS between 1e-14
and 1e-17 s, chain 1's write pointer has 6.0e10 years, and with 12.5 ps
1.2e10 years.

Simulator accuracy
------------------

* A first sweep with a time step of up to 5 ps gave a TT rise curve that
  was not monotonic (tcq 71.0, 69.0, 63.7 and 69.7 ps at data offsets of
  -12.90 to -12.75 ps), and bisection then closed on a false point. At 1 ps
  and at 0.5 ps the same offsets rise smoothly and agree within 0.3 ps, so
  the script steps at 1 ps.
* The whole characterization again at 0.5 ps (``--max-step 0.5``, grade
  only) gave tau 12.05 and 11.89 ps and windows of 3.40 and 3.99 ps at SS,
  against 12.01, 11.84, 3.46 and 4.07 at 1 ps, and tau 7.39 and 7.28 ps at
  TT against 7.40 and 7.38. Chain 1's write pointer then has 1.3e11 years
  and the whole block 3.7e10 years, against 1.6e11 and 4.5e10.
* A trial with ngspice's voltage tolerance at 1e-9 V (at the 5 ps step, SS
  rise) made captures and misses alternate near the point without tcq
  rising, so the default tolerances stay. With them, tcq stops rising or the
  data is missed below about 5e-17 s (the SS fall sweep dips by 1.8 ps at
  5.6e-17 s), which is why the fit ends at 1e-16 s.

Failing input
-------------

The fit refuses a sweep that does not bracket the metastable point. An
offset range of -5 to +20 ps misses the data on both ends for rising data at
SS::

   $ make -f Makefile -f scripts/mtbf.mk mtbf THREADS=4 MTBF_WORK=/var/cache/iqc-work/mtbf/fail \
       MTBF_ARGS='--offsets=-5,20'
   FAIL mtbf: SDFHx1_ASAP7_75t_L_SS_rise: offsets -5.0 to 20.0 ps do not bracket the metastable point (captured: False at the early end, False at the late end)
   make: *** [scripts/mtbf.mk:31: mtbf] Error 1

make exited with 2 after 19 s, the other three series stopping at their next
simulation, and the generated tables were left as they were. The
other checks of the fit (fewer than six points in its range, a range less
than 30 ps above the normal delay, a QN still unresolved at the end of the
simulated window) were not provoked.

Not done
--------

* Only the nominal SS and TT models were simulated, with no FF, no local
  variation and no supply noise. The cell's parasitics are the kit's typical
  extraction at every corner, and the wires around it are represented by
  the 1 fF load alone.
* The clock and data are ideal ramps, not driven by the design's cells.
  Three reset synchronizers see 115 to 123 ps of data slew (two from
  ``core_rst_n``, one from ``core_busy``), which widens the window, and that
  was not simulated.
* t_r is the setup slack as the timer gives it. The timer's clock to QN on
  the worst path, 67.6 ps with the 5 % derate at 26.8 ps and 1.52 fF, is
  above the simulated normal 64.6 ps, so t_r is a few ps short of what the
  flop has.
* The MTBF of the second stage on its own, and the third flop of each reset
  synchronizer, are not counted.

Repeat
------

The scripts landed unchanged in commit 0ec65a2. ``make mtbf THREADS=4`` at
commit 137bd79, in the working build, wrote ``doc/generated/mtbf.rst``
byte-identical to the committed file in 5.7 minutes.
