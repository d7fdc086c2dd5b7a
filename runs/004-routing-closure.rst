004 Congestion, clock trees and routing to GDS
==============================================

The clock tree and global route stages were first run on the floorplan of
run 003. Global route did not converge, so the floorplan and the scan order
were reworked and the design taken to GDS. Figures are the flow's own, with
extracted parasitics, except where sign-off is named.

The failing run
---------------

Built at commit 761bcb8. After 22 iterations global route still overflowed
by 34,903 tracks, and 10,000 of its 11,088 congestion markers were vertical,
in the middle band. Vertical layers M3, M5 and M7 were 63, 66 and 70 % used.
Clock nets detoured through the congestion: core_clk insertion rose to
810 ps and its skew to 496 ps, and hold missed by 262 ps at FF.

Diagnosis
---------

* The scan stitch sorted flops by strip and then along the strip, but the
  sort is stable, so the last key won and every chain ran by x. Each shift
  net crossed the die from top to bottom: 14,840 scan nets carried
  565,000 um of vertical extent against 38,000 um horizontal.
* Chain 0's FIFO sat at the bottom of the middle band and chain 1's at the
  top, so each chain's capture logic settled beside the other chain's
  datapath, and the soft regions left the east end of the middle band open
  for the datapaths to spill into.
* Regions are closed to cells outside them, and repair, clock and hold
  buffers join no region, so the legalizer pushed them away from their
  loads.

Fixes
-----

* Scan order by strip, then along it, serpentine (commit 18e61ae).
* Each chain's macro group sits in the half of the middle band beside its
  own datapath band, chain 0's hanging from the top at the west end and
  chain 1's standing on the bottom at the east end, mirrored, with a capture
  strip along the band. The estimator and registers take the centre. Regions
  are sized at the mean cell density and dropped after global placement.
  Macro M5 straps go from 2.7 to 5.4 um pitch and placement aims at 0.55
  (commit ab1c75b).
* Fill in every threshold voltage, a buffer on every switching port, clock
  trunks on M5 to M7 where the non-default rule applies, hold repair with a
  15 ps margin (commits dbde1c2, 584ea1b, bf5e805, 8fd8a86).

Results
-------

Final run at commit 8fd8a86 (``make final gds`` in a clean build).

.. list-table::
   :header-rows: 1

   * - Figure
     - Failing run
     - Final run
   * - Stage reached
     - global route
     - GDS
   * - Wire at placement (um)
     - 1.28 M
     - 0.63 M
   * - Global route overflow (tracks)
     - 34,903
     - 0
   * - Vertical use, M3 / M5 / M7
     - 63 / 66 / 70 %
     - 26 / 15 / 12 %
   * - Setup WNS at SS, sign-off (ps)
     - -132 (global route)
     - +72.6
   * - Hold WNS at FF, both modes, sign-off (ps)
     - -262
     - +5.3
   * - Router DRC
     - not reached
     - 0
   * - Standard-cell area (um2)
     - 12,644
     - 12,083
   * - Insertion at SS, core / axi / fb (ps)
     - 810 / 405 / 687
     - 249 / 239 / 233
   * - Skew at SS, core / axi / fb (ps)
     - 496 / 110 / 142
     - 22 / 11 / 11
   * - scan_clk skew, SS / TT / FF (ps)
     - 496 at SS
     - 27 / 22 / 20
   * - Hold buffers
     - 4.28 %
     - 2.88 % (348 um2, limit 8 %)
   * - SLVT share
     - 12 %
     - 0.9 %

Raising the hold margin from 5 to 15 ps doubled the hold buffers (1.48 to
2.88 % of standard-cell area) but moved the worst hold endpoint only from
+2.0 to +5.3 ps. The worst is now the address input of chain 0's snapshot
RAM at FF, whose 50 ps hold rests on the typical-only SRAM view.

Not checked here: leaf clock nets still use M2 to M4, because the router
keeps the clock layer range for trunks only, so "clock wires on M5 and
above" holds for the trunks alone. The floorplan description in the
specification was brought up to date afterwards.
