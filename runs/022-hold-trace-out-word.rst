022 Hold lost at chain 1's feedback FIFO output word
====================================================

Run 020 compared every endpoint's hold in func at FF on release 1.0's final
database and on the ECO's. Outside the changed units the largest loss was
20.6 ps, at ``u_chain1.u_fb_fifo.out_word[31]$_DFFE_PP_/D``. Release 1.2
keeps 1.0's clock tree apart from the sinks of the lag searches, so we
traced the worst hold path to that pin on both databases to see whether the
loss comes from the clock. It does not. Launch and capture run through the
same leaf buffer on both databases, and the loss lies in the data path,
whose loads the patch changed.

Databases and session
---------------------

Both databases were read as they stand in the working build, read only:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Release
     - Database
     - Equal to
   * - 1.0
     - ``build/pnr/final.odb`` (SHA-256 e4a29dcf98bd), ``final.spef``
     - GDS and ``iqc_SS.spef`` of release 1.0's notes
   * - 1.2
     - ``build/eco/pnr/final.odb`` (SHA-256 c20d915ac79e), ``final.spef``
     - run 020's database, GDS and ``iqc_SS.spef`` of release 1.2's notes

Each was timed in a session of its own at FF only, with the FF libraries,
the SPEF beside the database, and the functional constraints read after
``set clock_tree_built 1``. The session was a scratch script (not kept) on
the scripts of commit 35f60eb, run from the project's folder as::

   make --no-print-directory --eval='trace: ; CHECK_DB=build/pnr/final.odb $(PNR) trace.tcl > trace.log 2>&1' trace THREADS=4

and the same with ``build/eco/pnr/final.odb``. The script was::

   source scripts/common.tcl
   load_database FF
   set clock_tree_built 1
   read_sdc constraints/iqc_func.sdc
   load_parasitics trace_FF
   report_checks -path_delay min -to {u_chain1.u_fb_fifo.out_word[31]$_DFFE_PP_/D} \
     -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 2 \
     -group_path_count 3 -endpoint_path_count 3

Further sessions of the same kind, on both databases, listed the loads of
each net on the path (``get_pins -of_objects`` of the net), the sinks of
every leaf buffer (``clkbuf_leaf_*``), the cell, place and routed wire length
of each clock buffer on the path (through odb), and the loads and hold slack
of the three hold cells named below.

The worst path
--------------

On both databases the worst hold path to the pin starts at the same
register. It is the register's own hold loop: QN, an inverter and the AO32
of the enable back to D. The report's lines for 1.2::

   Startpoint: u_chain1.u_fb_fifo.out_word[31]$_DFFE_PP_
   Endpoint: u_chain1.u_fb_fifo.out_word[31]$_DFFE_PP_
       20   11.64   14.27   21.80  126.91 ^ clkbuf_leaf_342_core_clk/Y (BUFx8_ASAP7_75t_L)
                    14.29    0.28  127.19 ^ u_chain1.u_fb_fifo.out_word[31]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        5    3.37   25.88   37.12  164.31 ^ u_chain1.u_fb_fifo.out_word[31]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        2    1.68   13.84    8.49  173.08 v _085415_/Y (INVx1_ASAP7_75t_L)
        1    0.67    6.20   12.30  185.48 v _085758_/Y (AO32x1_ASAP7_75t_L)
                                   185.52   data arrival time
                            -21.58  135.19   clock reconvergence pessimism
                                    141.08   data required time
                                     44.45   slack (MET)

Clock paths, arrival in ps at each buffer's output (launch early, capture
late, both with the 5 % derates):

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 14 14 14

   * - Clock path
     - Fanout
     - Launch, 1.0
     - Launch, 1.2
     - Capture, 1.0
     - Capture, 1.2
   * - ``core_clk`` (in)
     - 1
     - 3.37
     - 3.37
     - 4.71
     - 4.71
   * - ``clkbuf_0_core_clk``
     - 1
     - 15.84
     - 15.86
     - 18.99
     - 19.01
   * - ``clkbuf_1_0_0_core_clk``
     - 2
     - 34.64
     - 34.72
     - 40.62
     - 40.71
   * - ``clkbuf_2_1_0_core_clk``
     - 2
     - 52.60
     - 53.13
     - 61.22
     - 61.82
   * - ``clkbuf_3_2_0_core_clk``
     - 5
     - 71.22
     - 71.90
     - 82.62
     - 83.37
   * - ``clkbuf_4_12__f_core_clk``
     - 36
     - 98.40
     - 99.20
     - 114.57
     - 115.46
   * - ``clkbuf_leaf_342_core_clk``
     - 20
     - 126.09
     - 126.91
     - 147.50
     - 148.41
   * - register CLK pin
     -
     - 126.37
     - 127.19
     - 147.86
     - 148.77

Data path and check, ps:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Step
     - 1.0
     - 1.2
   * - CLK to QN (SDFHx1), loads on QN
     - 49.23 (12 loads, 8.38 fF, slew 52.2)
     - 37.12 (5 loads, 3.37 fF, slew 25.9)
   * - ``_085415_`` (INVx1), loads on its output
     - 14.83 (4 loads, 3.06 fF)
     - 8.49 (2 loads, 1.68 fF)
   * - ``_085758_`` (AO32x1) to D
     - 14.27
     - 12.30
   * - wires
     - 0.63
     - 0.41
   * - data arrival
     - 205.32
     - 185.52
   * - capture clock, uncertainty, reconvergence credit, library hold
     - 147.86 + 8.00 - 21.49 + 5.87
     - 148.77 + 8.00 - 21.58 + 5.89
   * - data required
     - 140.24
     - 141.08
   * - slack
     - 65.08
     - 44.45

Cause
-----

The clock is not the cause. Launch and capture run through the same six
buffers on both databases, ending at ``clkbuf_leaf_342_core_clk``, whose 20
sinks are the same in both. The buffers keep their cells and places, and
the nets on the path keep their wire lengths. On 1.2 the clock reaches the
pin 0.82 ps later at launch and 0.91 ps later at capture. The difference
starts above the leaf, where the extracted load of
``clknet_1_0_0_core_clk`` rose from 15.49 to 16.33 fF with the same wire,
most likely coupling to new wires nearby (not checked net by net). The path
starts and ends at the same clock pin, so the reconvergence credit takes back
the whole spread between its early and late clock (21.49 and 21.58 ps), and
the clock changes the slack by less than 0.1 ps.

The data path lost 20.62 ps. The register's output net ``_006037_`` carried
12 loads in 1.0. The patch removed ten of them (``_085790_``, ``_085794_``,
``_085797_``, ``_085801_``, ``_085804_``, ``_085809_``, ``_085810_``,
``_085813_``, ``_085818_``, ``_085819_``) and added three cells of chain 1's
new lag search (``u_chain1.u_pair.u_lag.eco_9058``, ``eco_9073``,
``eco_9076``), so the net fell from 8.38 to 3.37 fF. The inverter's output
net ``_024263_`` lost two of its four loads (``_085791_``, ``_085821_``).
All twelve removed cells are among the start cells that the patch removed,
which the frozen check lists as exceptions. With less load, CLK to QN fell
by 12.11 ps and the inverter by 6.34 ps, and the sharper slew took 1.97 ps
off the AO32.

The pin keeps 44.45 ps of hold at FF, far above the 10 ps below which hold
repair after routing acts. No fix is needed.

Clock tree of 1.2 against 1.0
-----------------------------

From the leaf sinks of both databases:

- core_clk has 521 leaf buffers in 1.0 and 516 in 1.2. The five removed
  (``clkbuf_leaf_216``, ``217``, ``262``, ``312`` and ``313``) had 115 sinks
  between them, all registers that the patch removed.
- The 692 added registers (346 in each lag search) hang on 89 of 1.0's
  leaves, at most 25 on one (``clkbuf_leaf_476_core_clk``). Of the 710
  removed registers (355 in each), 595 came off 90 leaves that stay and
  115 off the five that are gone. The largest leaf fanout is 46 on both
  databases.
- No leaf of axi_clk, fb_clk or the gated clock changed.

Hold cells outside the units
----------------------------

Run 020 names three cells of the hold repair after routing that went on
endpoints outside the changed units. Their drivers and loads on 1.2's
database, and the hold slack at the load in func at FF on both:

.. list-table::
   :header-rows: 1
   :widths: 12 14 28 30 8 8

   * - Cell
     - Type
     - Driver
     - Load
     - 1.0, ps
     - 1.2, ps
   * - ``hold10806``
     - HB1xp67
     - ``_094906_/Y``
     - ``u_chain0.u_snapshot.u_snap_ram.u_macro/addr_in[7]``
     - 11.13
     - 24.09
   * - ``hold10807``
     - HB1xp67
     - ``_092292_/Y``
     - ``u_chain0.u_snapshot.u_snap_ram.u_macro/addr_in[3]``
     - 13.14
     - 26.66
   * - ``hold10875``
     - HB1xp67
     - ``u_chain0.u_bin.x2[28]$_DFF_P_/QN``
     - ``u_chain0.u_bin.low_q[19]$_DFF_P_/SI``
     - 15.25
     - 21.86

Two sit on address inputs of chain 0's snapshot RAM and one on a scan wire
of chain 0's binning unit. The SRAM figures rest on its typical-only view and
are estimates. We did not look at which corner and mode took these
endpoints below the repair's 10 ps on the patched database.

Not run
-------

Only func at FF was timed. Only paths to ``out_word[31]/D`` were traced,
and of the three hold cells' loads only the slack was read. The rise
in clock net load was not split into wire and coupling capacitance. No other
endpoint of run 020's hold comparison was traced, and nothing was changed in
either database.
