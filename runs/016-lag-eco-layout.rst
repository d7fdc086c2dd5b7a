016 Lag-search ECO routed and signed off on the working build
=============================================================

The ECO of run 014 did not route. Three causes were found in its database and
one more in sign-off's first reading of it, and each is fixed in
``flow/eco_patch.tcl`` (commit fea4353). Then ``make eco-final`` built the
ECO's database, ``signoff run signoff/iqc_lag_eco.toml --record`` gave SIGNOFF
PASS on it, and ``make eco-checks`` passed every project check (commit
c2f64a7, working build, eight threads).

Causes and fixes
----------------

- Placement. Each new cell started at the mean place of the cells it
  connects to and was legalized with every old cell locked. That packed the
  new lag logic into the nearest gaps (5,174 cells moved more than 12 rows,
  HPWL up 11 % in legalization), and global routing stayed 865 tracks over on
  800 edges. The new cells are now placed globally from there, with every
  old cell locked, to a density of 0.70 (the core holds 59.6 % with them).
  Legalization then moves no cell more than 7.2 um and adds 1 % of HPWL, and
  global routing ends 2 tracks over on 2 edges.
- Clock leaves. An added flop took the clock net of its neighbour in the
  scan chain, so whole new registers hung on one leaf (230 sinks on
  ``clknet_leaf_486_core_clk``), which the project's clock-tree check refused
  and which cost 467 hold endpoints down to -75 ps. Each added flop now
  joins the nearest leaf under the same gate that has fewer sinks than in
  1.0, within 10 um, and otherwise the nearest with fewer sinks than 1.0's
  largest leaf (46). A first version without the reach took sinks up to
  106 um from their leaf buffer and broke sign-off's clock slew (91.8 ps at
  TT). Five leaf buffers whose flops were all removed drive nothing
  afterwards and are removed.
- Names. The database holds 1.0's names with each bracket escaped, as the
  netlist reader stored them, and the patch created its cells with plain
  brackets. Sign-off's timer then found no parasitics on 1,470 nets of the
  added flops. New cells and nets are now named as the database names them.
- Scan enable. The added flops joined their neighbour's scan-enable leaf in
  the same way, and the slew at their SE pins reached 614 ps at SS against
  320. Case analysis holds scan_en in both modes, so the timer gave those nets
  no slew and repair left them. Repair now runs with the case analysis
  lifted, and put 38 buffers on 34 nets.

Routing
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 014
     - This run
   * - Nets routed again by the patch
     - 21,379
     - 21,582
   * - Global route, edges and tracks over capacity
     - 800, 865
     - 2, 2
   * - Detailed route, markers at the end
     - 3,790 (then 4,354 and 4,548)
     - 0, after six iterations
   * - Hold repair after routing
     - not reached
     - 81 cells on 80 endpoints, routed clean

The picture ``doc/eco_layout.png`` (``make eco-picture``) shows the cells
that the ECO added over release 1.0's, and the places of the removed ones.
The new lag logic of each chain lies over and beside the old, with some old
places left empty where the new cones spread further.

Sign-off
--------

The last lines of the sign-off run (``build/signoff/eco-full``)::

   PASS  frozen       6 of 6 items passed, 122 s
           note: clock_tree: frozen.except allows 1407 changes
   PASS  rtl          7 of 7 items passed, 1285 s
   PASS  drc          3 of 3 items passed, 1375 s
   PASS  clocks       16 of 16 items passed, 1438 s
   PASS  gatesim      24 of 24 items passed, 1462 s
   PASS  mutants      2 of 2 items passed, 1528 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS iqc_lag_eco: 30 passed; not applicable: antenna, levels, faults, record

``[frozen]`` held ports, pin shapes, pin order, the outline and the clock
tree against 1.0's final DEF. The clock tree's 1,407 changes are the 692
added and 710 removed registers of the two lag searches and the five idle
leaf buffers (``clkbuf_leaf_216``, ``217``, ``262``, ``312`` and ``313`` of
core_clk), which ``except`` lists. No tree buffer was resized or moved.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off goals)
     - Bound
     - This run
   * - Cells added
     - 16,100
     - 15,441
   * - Cells removed
     - 9,700
     - 9,221
   * - Cells resized
     - 100
     - 30
   * - Cells moved
     - none set
     - 5
   * - Nets rerouted (every net whose wires changed)
     - 34,000
     - 32,037

Slack before and after, from sign-off's slack check (``setup_slack_*`` and
``hold_slack_*``); 1.0's figures are those of its whole sign-off on the same
database as run 010:

.. list-table::
   :header-rows: 1

   * - Slack, ps
     - 1.0
     - ECO
   * - Setup, func, SS / TT / FF
     - +70.2 / +202.6 / +244.7
     - +14.8 / +199.5 / +240.2
   * - Hold, func, SS / TT / FF
     - +35.2 / +21.2 / +11.0
     - +29.1 / +16.9 / +10.1
   * - Hold, shift, SS / TT / FF
     - +29.9 / +18.9 / +11.0
     - +29.1 / +16.9 / +10.1

The worst setup path now runs in chain 0's correlator
(``u_corr.u_x_line.stage[447]`` to ``u_corr.u_conj.im_high_q[14]``, +14.8
ps at SS), not in the lag search. The miter left 71 correlator register
inputs unproved, and the patch carries those as changed, so their cones were
synthesized and placed again. That is safe, but costs setup margin there.
The worst hold, +10.1 ps at FF in both modes, lies between two registers of
chain 0's bin unit (``u_bin.x2[28]`` to ``u_bin.low_q[19]``) and between two
new registers of chain 0's lag search, at the 10 ps to which the hold repair
after routing brings its endpoints.

The project's own checks on the ECO's database (``make eco-checks``)::

   SCAN SHIFT PASS: 16 chains of 750 to 1140 flops shift as recorded
   XCHECK PASS: 14 control outputs known at 3649 core_clk falling edges from 14.2 to 3257.3 ns, 283 AXI accesses
   ok   core_clk func  SS  insertion  245.7 ps (limit 350)  skew  29.4 ps (limit 80)  11426 sinks
   ok   scan_clk shift SS  insertion  245.7 ps (limit 350)  skew  32.6 ps (limit 80)  14884 sinks
   ok   hold buffers 360.5 um2 are 2.82 % of standard-cell area, budget 8 % (1023.0 um2)
   ok   SLVT 7197 of 87477 standard cells, 8.2 % against at most 28 %
   ok   aspect 1.399 against 1.40 +- 0.05, core 194.89 x 139.32 um, die 199.21 x 143.64 um
   PASS check-model: func_SS func_TT func_FF shift_SS shift_FF within 5 ps of the flat margins

No port margin is negative without the clock-path credit in either mode, and
every SRAM clock pin lies within the bound of the macro-clock check. The
scan chains grew unevenly (750 to 1,140 flops), because each added flop is
stitched beside a register of its own unit. The SLVT share rose from 2.0 %
to 8.2 %, from the cells that synthesis of the patched RTL chose.

Not run here: the release bars, and the sign-off of ``iqc`` (1.0), which the
release run repeats from a clean checkout.
