020 Lag-search ECO confined to the changed units
================================================

Release 1.1's ECO re-implemented logic that its patch does not change. The
netlist comparison left 152 register inputs unproved and the patch carried
them as changed, 71 of them in chain 0's ``u_corr``. This run builds the ECO
again on release 1.0's final database, confined to the three units whose RTL
the patches change (``u_chain0.u_pair.u_lag``, ``u_chain1.u_pair.u_lag``,
``u_est.u_solve``), and signs it off on the working build at commit 16c8f68
(eight threads).

Method
------

- Comparison (``flow/eco_diff.py``). One SAT sweep of the miter of 1.0's and
  the patched netlist, registers and macros cut out: 1,175 inputs shown to
  differ by simulation, 216 more left open. Of these, 1,256 lie in the
  three units and are carried, with the inputs of the 692 added flops. The
  135 open inputs outside them (``build/eco/diff/outside.txt``) keep 1.0's
  logic. None outside is shown to differ, and no register outside is added
  or removed; either would stop the stage. With ``u_est.u_solve`` left out
  of the units on purpose, the comparison stopped as it should (scratch run
  after the release)::

     eco diff: outside the changed units: u_est.u_solve.u_mac.a_q[27] D
     eco diff: 40 points outside the changed units differ
- Cones (``flow/eco_cones.py``). The new fan-in of each carried input comes
  from the synthesis of the patched RTL. A net of the start database is taken
  instead of new cells where the same cells compute it, or where a SAT sweep
  of both cones proves the same function (or its complement, through a new
  inverter). Such a net must lie no deeper than the new one and serve one new
  net of at most four loads; buffers of the new netlist are made afresh. Of
  the candidates by function, 339 were refuted or left open by the sweep and
  made afresh. New cells carry their unit's name.
- Proof. The equivalence check (``make eco-netlist``) proves the patched
  netlist (``files.synth``) equal to the patched RTL with the reference's
  unknowns free before the layout starts, and the layout stage depends on
  the proof. It found no difference and passed after about six minutes. Its
  log is kept in ``tools/log/eco_netlist_proof.txt``.

- Layout (``flow/eco_patch.tcl``). Removed flops leave their chains first;
  added flops join chains below 975 flops (1.0's longest, 931, plus 692 /
  16). Delay cells go ahead of four DAC port buffers (``flow/eco_outputs.tcl``).
  The new cells are placed globally, timing-driven, with every start cell
  locked, then legalized. Repair may size only the patch's cells, the
  registers of the three units and the start cells that drive new loads;
  every other start cell is kept from it. 1.0's own hold repair, fill, GDS and
  views follow.

Trials before this build
------------------------

The same method was tried in four steps on the working build; each was
judged on the router's timing after the patch's setup repair (SS, func):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Patch
     - New cells
     - Setup WNS
     - Cause of the miss
   * - Start nets taken by structure and by simulated function
     - 8,177
     - -290 ps
     - equivalence check: 258 points differ, from functions equal on 8,192
       random patterns only; 1.0's cells carry new loads
   * - Function proved by a SAT sweep (390 refuted)
     - 9,264
     - -145 ps
     - an AO32x1 of 1.0 with 21 new loads
   * - Buffers made afresh, one new net a start net
     - 9,546
     - -137 ps
     - 1.0's select tree of ``lane_second`` (three buffers and an AO32)
   * - At most four new loads on a start net
     - 10,051
     - -72 ps
     - the same tree, deeper than the new netlist's
   * - Start nets no deeper than the new ones
     - 11,060
     - -44 ps
     - the new multiplier's wires, and the launching flop at SDFHx1
   * - This build: placement timing-driven, unit registers sizeable
     - 11,060
     - met
     -

Routing
-------

The patch routed 17,887 nets again. Incremental global routing left 27
tracks of overflow before its reroute passes, and its congestion report
keeps 18 gcell edges over capacity; the
detailed router ended with no marker, and the setup repair's 14 nets
routed clean as well. 1.0's hold repair after routing added 77 cells on 76
endpoints and routed clean.

Size against the goals
----------------------

The goals were derived from ``build/eco/pnr/eco_cones.txt`` before the
layout and committed in d2451f9 (comments of ``signoff/iqc_lag_eco.toml``):

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Bound
     - This run
     - Release 1.1 (run 016)
   * - Cells added
     - 12,874
     - 12,136
     - 15,441
   * - Cells removed
     - 6,780
     - 6,685
     - 9,221
   * - Cells resized
     - 6,940
     - 4
     - 30
   * - Cells moved
     - 6,940
     - 0
     - 5
   * - Nets rerouted
     - 36,624
     - 25,523
     - 32,037

Frozen
------

``[frozen]`` keeps ports, pins, pin order, the outline, the clock tree, the
logic and the placement. ``make eco-except`` wrote 6,134 names by rule: the
5,967 start cells that the patch removed and 167 registers outside the units
whose scan input changed because an added or removed flop is their chain
neighbour. Four start cells were resized in place and none moved. Three hold
cells went on endpoints outside the units whose nets the patch did not
change (``hold10806``, ``hold10807``, ``hold10875``); the frozen check
allows them as buffers. The clock tree changed only in the sinks of the
units' registers and five leaf buffers left without flops.

Timing before and after
-----------------------

Every endpoint in func, on release 1.0's final database and on the ECO's,
with sign-off's parasitics (``make eco-slack``, ps)::

   SS, func (ps)           setup WNS   setup TNS   hold WNS   hold TNS   endpoints
     1.0  inside                  +66.7         0.0      +37.6        0.0   6327
     1.0  outside                 +76.5         0.0      +36.2        0.0   9141
     ECO  inside                  +27.9         0.0      +38.6        0.0   6317
     ECO  outside                 +76.3         0.0      +37.4        0.0   9141
     outside, in both: 9141 endpoints; setup lost at most 172.8 ps (u_est.wr_data[15]$_SDFFE_PP0P_/D), 7910 within 5 ps; hold lost at most 44.9 ps (u_chain0.u_fb_fifo.out_word[2]$_DFFE_PP_/D)

   TT, func (ps)           setup WNS   setup TNS   hold WNS   hold TNS   endpoints
     1.0  inside                 +299.0         0.0      +21.5        0.0   6327
     1.0  outside                +190.2         0.0      +22.1        0.0   9141
     ECO  inside                 +271.7         0.0      +22.2        0.0   6317
     ECO  outside                +195.6         0.0      +21.4        0.0   9141
     outside, in both: 9141 endpoints; setup lost at most 119.9 ps (u_est.wr_data[15]$_SDFFE_PP0P_/D), 8230 within 5 ps; hold lost at most 28.9 ps (u_chain0.u_fb_fifo.out_word[2]$_DFFE_PP_/D)

   FF, func (ps)           setup WNS   setup TNS   hold WNS   hold TNS   endpoints
     1.0  inside                 +425.3         0.0      +12.4        0.0   6327
     1.0  outside                +229.9         0.0      +10.4        0.0   9141
     ECO  inside                 +405.9         0.0      +13.1        0.0   6317
     ECO  outside                +228.5         0.0      +11.8        0.0   9141
     outside, in both: 9141 endpoints; setup lost at most 84.9 ps (u_est.wr_data[15]$_SDFFE_PP0P_/D), 8314 within 5 ps; hold lost at most 20.6 ps (u_chain1.u_fb_fifo.out_word[31]$_DFFE_PP_/D)

Inside the units, setup at SS falls from +66.7 to +27.9 ps. Outside them
the worst setup stays at +76.3 ps, but 1,231 of 9,141 endpoints lose more
than 5 ps at SS. They sit in the coefficient banks, the snapshot units, the
feedback packers and the estimator's write port. Two were traced. The largest
loss, 172.8 ps at ``u_est.wr_data[15]`` (axi_clk, 907.8 to 735.0 ps), is a
path from the solver's ``step`` register, whose cone the change gives new
logic. ``u_chain1.u_coef_bank.active[0]`` loses 17.4 ps (236.6 to 219.2 ps)
on a path from ``u_chain1.capture_reset``, outside the units, whose nets the
new lag logic also loads. After the release run, the worst setup path at SS
of each of the 1,231 was found on both databases (a scratch script with
``find_timing_paths`` on this run's final database, not kept): 58 start in a
changed unit, and 1,172 start outside them, 937 of these at the same register
as in 1.0. The startpoints are mostly broadcast control registers whose nets
also reach the lag searches: ``u_chain1.capture_reset`` (378),
``u_chain0.capture_reset`` (217), the core-side reset synchronizer of fb_clk
(``u_clkrst.u_fb_core.stage[2]``, 111), chain 1's freeze control (101) and
chain 0's source select of the coefficient bank (86). The new lag cells read
their fan-out trees, so those trees now carry more load; the repair kept
1.0's buffers on them. This was not confirmed net by net. One endpoint has no
setup path in the ECO (an SRAM read clock pin). The worst path at SS is inside chain 0's lag search
(``lane_second`` to ``product_imag[14]``).

Sign-off's slack check (``setup_slack_*``, ``hold_slack_*``):

.. list-table::
   :header-rows: 1

   * - Slack, ps
     - 1.0 (run 010)
     - 1.1 (run 016)
     - 1.2, this run
   * - Setup, func, SS / TT / FF
     - +70.2 / +202.6 / +244.7
     - +14.8 / +199.5 / +240.2
     - +28.2 / +268.7 / +325.3
   * - Hold, func, SS / TT / FF
     - +35.2 / +21.2 / +11.0
     - +29.1 / +16.9 / +10.1
     - +30.2 / +17.5 / +10.0
   * - Hold, shift, SS / TT / FF
     - +29.9 / +18.9 / +11.0
     - +29.1 / +16.9 / +10.1
     - +28.7 / +17.5 / +10.0

The worst setup path at SS lies inside chain 0's lag search
(``u_chain0.u_pair.u_lag.lane_second`` to ``product_imag[14]``), the worst
hold at FF between two registers of chain 1's lag search.

Own checks
----------

``make eco-checks`` on the ECO's database::

   SCAN SHIFT PASS: 16 chains of 792 to 975 flops shift as recorded
   XCHECK PASS: 14 control outputs known at 3649 core_clk falling edges from 14.2 to 3257.3 ns, 283 AXI accesses
   ok   core_clk func  SS  insertion  246.3 ps (limit 350)  skew  29.4 ps (limit 80)  11426 sinks
   ok   scan_clk shift SS  insertion  246.3 ps (limit 350)  skew  32.8 ps (limit 80)  14884 sinks
   ok   hold buffers 360.2 um2 are 2.84 % of standard-cell area, budget 8 % (1013.5 um2)
   ok   SLVT 1850 of 86708 standard cells, 2.1 % against at most 28 %
   ok   func FF: 0 port bits with less than 10 ps of hold without the clock path credit
   Own checks passed: scan-shift xcheck clock-tree hold-buffers vt-share port-margins outline check-model macro-clocks

The SLVT share is 2.1 % (1.0: 2.0 %, 1.1: 8.2 %). The figures for the
modem top, from the reports of ``make port-margins`` and ``make
hold-buffers`` on this database (``build/eco/checks``, final.odb SHA-256
c20d915ac79e), margins without the clock path credit:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2, this run
     - 1.0 (run 008's database)
   * - Smallest setup margin at a port, func at SS
     - 92.9 ps (``env1_level``, credit 10.9 ps)
     - 93.5 ps (``env1_level[9]``)
   * - Smallest hold margin at a port, func at FF, beyond the DAC's 30 ps
     - 16.0 ps (``dac0_q``, credit 16.1 ps); ``dac1_i`` 18.5 ps
     - 1.8 ps (``dac1_i[10]``)
   * - Hold beyond the 60 and 100 ps input minimums, FF
     - 93.0 ps (``dfe0_i``), 110.4 ps (``fb0_data``)
     - 93.0 ps, 109.2 ps
   * - Smallest hold margin at a port, shift at FF
     - 14.7 ps (``fb0_data``)
     - 13.6 ps
   * - Hold buffers (cells named ``hold*``)
     - 5,720 cells, 360.2 um2, 2.84 % of 12,669.3 um2
     - 5,890 cells, 370.3 um2, 3.05 %

The four output delay cells (``eco_out_hold_*``, HB1 and HB2, 0.28 um2) are
not counted among the hold buffers, which the check finds by name.

Sign-off
--------

``signoff run signoff/iqc_lag_eco.toml -j 8 --record`` (``build/signoff/eco-full``), the last lines::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 3 s
   PASS  slack        36 of 36 items passed, 398 s
   PASS  equiv        6 of 6 items passed, 420 s
   PASS  frozen       8 of 8 items passed, 528 s
   PASS  rtl          7 of 7 items passed, 1583 s
   PASS  drc          3 of 3 items passed, 1640 s
   PASS  gatesim      24 of 24 items passed, 1678 s
   PASS  mutants      2 of 2 items passed, 1803 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS iqc_lag_eco: 30 passed; not applicable: antenna, levels, faults, record

Figures: die area 28,614 um2 (1.0's outline), power 70.76 mW at TT (1.0: 70.7, 1.1: 72.0), 524,363 um of wire
(1.0: 486,531, 1.1: 525,663), 77,208 synthesized cells in ``files.synth``
(1.1: 78,298; 76,927 logic cells without buffers and ties), 12,669 um2 of standard cells, static drop 2.10 % on VDD and 2.02 % on VSS. Coverage 98.16 % of lines and
98.11 % of branches, mutants 96.7 % and 95 % (29 of 30 and 19 of 20, survivors 4 and 105).
The frozen check held all eight items:
``clock_tree`` with 1,407 changes, all of them sinks of the units' registers
and five leaf buffers left without flops, each excepted.

Not done
--------

- The 1,231 outside endpoints that lose more than 5 ps of setup at SS were
  sorted by startpoint only; the load on the control trees is the likely
  cause, not confirmed net by net, and nothing was repaired for it.
- Three hold cells sit outside the changed nets (above).
- The 135 outside inputs that the sweep left open rest on the whole
  netlist's equivalence proof, not on a proof point by point.
