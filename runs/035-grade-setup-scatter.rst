035 Setup margin of the grade, release 2.2 against 2.3
======================================================

The grade's setup WNS at SS in func was +20.0 ps in release 2.1, +41.8 ps in
2.2 and +21.3 ps in 2.3. Release 2.3 was built again from synthesis with
2.2's flow, settings and floorplan, and the lag search's RTL is the same in
both. The release notes of 2.3 put the difference down to placement. We
compared the two signed-off databases, from sign-off's own reports and from a
timing session on each final database with its SPEF.

Cause
-----

The margin went into cell delay on the lag search's serial comparator, not
into placement or the clock tree. The comparator forms both cross products
least significant bit first, so bit 0 of ``bits_best`` and of
``bits_candidate`` selects the addend of every bit of the 52-bit adder
into ``acc``. Each of the two bits drives 100 to 114 logic loads, and the
registers and buffer trees of both came out weaker in 2.3:

- In 2.2, ``u_chain0.u_pair.u_lag.bits_best[0]`` is an SDFHx4 driving one
  INVx4 (SLVT) and then two BUFx6f and an INVx6 of 32 to 36 loads each. In
  2.3 it is an SDFHx2 driving three inverters in series (INVx3, INVx3,
  INVx4, the last with 40 loads). Chain 1's ``bits_best[0]`` is SDFHx4 in
  2.2 and SDFHx2 in 2.3 as well, and chain 0's ``bits_candidate[0]`` is
  SDFHx2 in 2.2 and SDFHx1 in 2.3.
- From the register's clock pin to the end of that tree takes 164.6 ps in
  2.3 against 123.3 ps in 2.2 (+41.3 ps), of which the smaller register's
  clock-to-output alone is 17.3 ps (76.9 against 59.6 ps). The 20 or so
  cells after the tree differ by 8.6 ps.

Both netlists come from synthesis runs of the same lag RTL, since the block
is synthesized flat and the pairing change alters the whole mapping. The
select's buffering differs from synthesis on (1,159 cells in the cone of
chain 0's ``acc[75]`` in 2.2, 1,134 in 2.3). Synthesis's own estimate of
the layout met the clock by 2 ps in 2.2 and missed it by 26 ps in 2.3, and
in 2.3 its worst endpoints are chain 0's comparator, of which there is none
among 2.2's twenty worst. The repair after the clock tree then sized less.
It resized 27,855 cells (4,306 up) and reworked 459 buffers in 2.2, and
24,254 cells (2,778 up) with no buffer change in 2.3. That step took
``bits_best[0]`` from x1 to x4 in 2.2 and only to x2 in 2.3, and the repair
on global routes then took the last inverter of 2.3's tree from x5 down to
x4. The setup margin of these repairs is 0, so they stop sizing once
nothing fails, and where a met path ends up (+20 or +40 ps) is not held by
the flow. Release 2.1 had the same comparator as its worst path at
+20.0 ps (chain 1, ``bits_candidate[0]`` to ``acc[69]``), so 2.2 is the
outlier and 2.3 is back at the comparator's usual margin.

Placement is not the cause. Placement's own report gave +48.3 ps in 2.2 and
+46.3 ps in 2.3. Each chain's 320 comparator registers stand in the same box
in both releases (chain 0 x = 175 to 199 um, y = 92 to 124 um). The worst
path's cells span 7.3 x 16.2 um in 2.3 against 12.7 x 16.7 um in 2.2, and its
wire delays sum to 3.9 ps against 9.9 ps.

The clock tree is not the cause either. core_clk's insertion grew by about
12 ps at both ends of the path, and its skew credit (capture latency plus
reconvergence credit minus launch latency) is -6.6 ps in 2.3 against
-8.8 ps in 2.2, so the tree gives 2.2 ps back on this path. Over the 106
endpoints under +45 ps in either release, the launch latency grew by a
median 8.9 ps, the capture latency by 9.6 ps and the credit by +2.3 ps. The
tree does cost 2.2's worst endpoint 6.8 ps, where the shared part of the
launch and capture branches got shorter (reconvergence credit 26.6 against
21.2 ps), so that path went from +41.8 to +37.7 ps.

The rest of the core_clk logic lost margin the same way, only less. Over
the 879 endpoints under +100 ps in either release the median change is
-17.4 ps (the correction's conjugate products +44.7 to +33.7 ps, the lag
search's cross products +41.9 to +31.5 ps, the bin unit +60.8 to
+32.5 ps). With the comparator at 2.2's figure the grade would be at about
+31.5 ps (chain 1's ``product_cross[11]``). On the 106 near endpoints the
data path grew by a median 35.5 ps, all of it in cells (wires +0.0 ps).
These endpoints were picked for being near the limit, and that median
overstates the shift of the whole block.

Nothing was changed. The margin would rest on the flow rather than on
where a repair stops if the repair after the clock tree kept a setup margin,
or if the lag search registered bit 0 of each shift register once per adder
slice, so that no select drives 100 loads. Neither was tried.

Sign-off's worst paths
----------------------

From ``timing/func/SS/setup.rpt`` of each sign-off::

   2.2  Startpoint: u_chain1.u_pair.u_lag.u_reference_mag.y1[17]$_DFF_P_
        Endpoint: u_chain1.u_pair.u_lag.u_reference_mag.y2[16]$_DFF_P_
                                        0.0418   slack (MET)
   2.3  Startpoint: u_chain0.u_pair.u_lag.bits_best[0]$_DFFE_PP_
        Endpoint: u_chain0.u_pair.u_lag.acc[75]$_DFFE_PP_
                                        0.0213   slack (MET)

Each worst path and the same endpoint in the other release, in ps. Launch
latencies are late and capture latencies early by the 5 % derate, and the
figures other than sign-off's slack are from our own session.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``acc[75]``, chain 0, 2.2
     - ``acc[75]``, chain 0, 2.3
     - ``y2[16]``, chain 1, 2.2
     - ``y2[16]``, chain 1, 2.3
   * - Startpoint
     - ``bits_best[0]``
     - ``bits_best[0]``
     - ``u_reference_mag.y1[17]``
     - ``u_reference_mag.y1[17]``
   * - Slack, sign-off (own session)
     - +68.0 (+67.9)
     - +21.3 (+20.9)
     - +41.8 (+41.3)
     - +37.7 (+37.2)
   * - Launch latency
     - 236.4
     - 249.0
     - 239.8
     - 248.2
   * - Capture latency
     - 202.0
     - 213.9
     - 204.2
     - 211.4
   * - Reconvergence credit
     - 25.6
     - 28.5
     - 26.6
     - 21.2
   * - Skew credit
     - -8.8
     - -6.6
     - -8.9
     - -15.7
   * - Library setup
     - 23.6
     - 22.8
     - 23.7
     - 23.6
   * - Data path, cells plus wires
     - 708.1 = 698.1 + 9.9
     - 758.0 = 754.1 + 3.9
     - 734.4 = 727.6 + 6.7
     - 731.8 = 725.1 + 6.7
   * - Start register
     - SDFHx4, LVT
     - SDFHx2, LVT
     - SDFHx2, LVT
     - SDFHx2, LVT
   * - Cells after it, by Vt
     - 24: 16 LVT, 8 SLVT
     - 23: 16 LVT, 7 SLVT
     - 15: 14 LVT, 1 SLVT
     - 15: 12 LVT, 3 SLVT
   * - Cells after it, by size
     - x1 17, x2 5, x4 1, x6f 1
     - x1 12, x2 8, x3 2, x4 1
     - x1 13, x2 1, x5 1
     - x1 13, x2 1, x3 1
   * - Bounding box of the path's cells
     - 12.7 x 16.7 um at (185.3, 98.0)
     - 7.3 x 16.2 um at (185.7, 95.6)
     - 16.0 x 4.1 um at (98.5, 31.1)
     - 11.9 x 5.4 um at (66.9, 36.2)

The comparator paths are AO21, AO32, OA21, OR4, XNOR2 and AND/OR gates of
size 1 and 2 behind the select tree. The reference magnitude path is seven
FAx1 and three OA331 or OA332 cells behind one buffer.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off at SS, func, unless noted)
     - 2.2 (runs 031, 032)
     - 2.3 (runs 033, 034)
   * - Setup WNS
     - +41.8 ps, chain 1's reference magnitude
     - +21.3 ps, chain 0's comparator
   * - Worst comparator endpoint, chain 0 and chain 1
     - +47.9 ps (``square_best[49]``), +55.4 ps
     - +21.3 ps (``acc[75]``), +26.4 ps
   * - Comparator endpoints (``acc``, ``square_best``, ``square_candidate``)
       among the worst 100, sign-off (own session)
     - 18 (21)
     - 21 (21)
   * - 100th worst endpoint
     - +64.9 ps
     - +44.4 ps
   * - Endpoints under +41.8 ps
     - 1
     - 67
   * - Worst 20 endpoints by unit
     - chain 1 lag search 9 (7 cross products, 2 reference magnitude),
       chain 0 lag search 4 (3 comparator, 1 reference magnitude), chain 1
       correction 5 (4 conjugate, 1 power), chain 0 correction 2 (conjugate)
     - chain 0 lag search 6 (comparator), chain 1 lag search 5 (4
       comparator, 1 cross product), chain 0 correction 6 (conjugate),
       chain 1 bin unit 3
   * - core_clk insertion and skew, with the SRAM pins (own clock tree check)
     - 235.2 ps, 14.7 ps
     - 246.8 ps, 21.9 ps
   * - Clock latency and skew figures of sign-off
     - 233.1 ps, 34.5 ps
     - 242.8 ps, 35.9 ps
   * - ``bits_best[0]`` register, chain 0 and chain 1
     - SDFHx4, SDFHx4
     - SDFHx2, SDFHx2
   * - Cells resized after the clock tree (up), buffers reworked
     - 27,855 (4,306), 459 removed and 167 inserted
     - 24,254 (2,778), none
   * - Worst setup at placement (placement's report)
     - +48.3 ps
     - +46.3 ps
   * - Synthesized cells, registers
     - 77,298, 14,876
     - 76,763, 14,876

Our timing against sign-off
---------------------------

The session ran in the layout tool on ``final.odb`` with ``final.spef``,
which equals sign-off's own SS extraction apart from its date line, and
with each release's func constraints (2.2's from commit 1db4c5a). Its worst
paths are within 0.5 ps of sign-off's. Over each release's worst 100
endpoints it is lower by a median 0.1 ps and at most 4.3 ps (2.2) and
5.9 ps (2.3), and it is more than 1 ps lower on 11 and 12 of them, in the
comparator, the correction's conjugate products and term sums, and once in
the bin unit.

The open timer on ``final.def`` with the same libraries, constraints and
SPEF gave sign-off's figures to 0.1 ps on four endpoints of each release
(the two of the table, chain 1's ``acc[72]`` and chain 0's
``square_best[49]``). At chain 1's ``acc[72]`` in 2.2 it gives +67.3 ps like
sign-off, where the layout tool gives +63.0 ps. The whole difference on that
path sits in one AO32x1, B1 to Y falling, at 45.4 ps in the layout tool and
41.7 ps in the open timer with the same input slew and load. The cell has
several arcs from B1 that differ by the state of the other inputs, and the
two timers take different ones. Sign-off's figures stand.

Release 2.1
-----------

No database of 2.1 is on this machine. Every ``final.odb`` under the build
caches belongs to 2.2, 2.3 (the working build, run 034's build and copies of
them), release 1.0 or the lag ECO, and CI keeps a placed database only. No
``final.def`` has 2.1's hash (``aa6fa8a11856``). Its figures here are those
of run 028, whose layout equals 2.0's of runs 024 and 025: +20.0 ps on
chain 1's ``bits_candidate[0]`` to ``acc[69]``, and core_clk at 252.1 ps
insertion and 22.6 ps skew.

How it was run
--------------

Both sessions loaded the flow's settings with PNR_DIR, NETLIST,
GRADE_SETTINGS=flow/iqc_1200.tcl and the layout hooks set as in
``flow/grade.mk``, on two threads::

   source flow/settings.tcl
   load_stage final
   set ::clock_tree_built 1
   read_sdc $constraints
   set_propagated_clock [all_clocks]
   read_spef $::build_dir/final.spef
   report_checks -path_delay max -to $pin -format full_clock_expanded \
     -fields {input_pin slew cap fanout} -digits 4
   find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack

The endpoint counts by unit come from the endpoint slacks that sign-off
writes beside its timing reports. Register sizes per stage were read from
the DEF of each stage, the synthesized and routed netlists were traced from
the select register to the first logic cell, and the repair figures are from
each build's clock tree log. The cross-check read ``final.def`` into the
open timer (OpenROAD) with the same libraries, constraints and SPEF.

Not checked
-----------

- Synthesis was not run again, so we did not show that each release's RTL
  alone gives its netlist. The difference is read from the two kept
  netlists.
- No repair with a setup margin, no duplicated select register and no sizing
  ECO was tried, so the figure that any of them would recover is not known.
- Timing of the placed and clock tree databases with estimated wires was
  run, but it does not reproduce placement's own report (our session lacks
  the flow's wire settings of that stage), so its figures are not used.
- Only setup at SS in func was examined. Hold, TT, FF and shift were not
  compared.
- The arc choice of the layout tool was traced on one cell only. The other
  differences to sign-off were not followed one by one.
