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
three against the insertion that the final database reports (see Clock
insertion). The port budgets count from the mean arrival at
our port registers, so an imbalance at the top comes straight off the hold
margin of the 60 ps and 100 ps input minimums and of the 30 ps DAC hold.

Resets
~~~~~~

* Three active-low pins, each asserted asynchronously and held at least as
  long as Interface (Resets) requires:

  .. list-table::
     :header-rows: 1
     :widths: 30 35 35

     * - Pin
       - Minimum pulse
       - At the nominal clocks
     * - ``core_rst_n``
       - 16 core_clk cycles
       - 14.2 ns
     * - ``axi_rst_n``
       - 4 axi_clk cycles
       - 7.1 ns
     * - ``fb_rst_n``
       - 4 fb_clk cycles
       - 6.7 ns

  The testbench run ``test=reset_min`` drives each reset alone and all three
  together at these lengths, and the bench passed in run 005. A shorter
  pulse may be taken or ignored.
* Release is sampled like assertion, so a domain leaves reset three to four
  of its own clock edges after the pin rises. The clocks must run while a
  reset is asserted.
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
of their chain (chain 0 north, chain 1 south), and feedback south under each
chain's FIFO macro (``fb0_*`` toward the west end, ``fb1_*`` toward the east
end). On the north edge the clocks stand at the centre, the resets, test and
scan pins west of them, and AXI and ``irq`` east of them. Every input must be
driven by a cell no weaker than BUFx2_ASAP7_75t_R, and every output sees at
most 10 fF. The external delays at the pins must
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
high in scan shift. ``scan_in[15:0]`` feeds 16 chains of 928 or 929 flops,
through each of which the project's scan shift simulation pushed a pattern
on the final netlist in run 005. ``scan_out[15:0]`` toggles in functional
operation, where it must be ignored.
A chain may invert, and the stitching record that comes with the netlist
gives the inversion of each.

Power
~~~~~

The block brings its own M8 and M9 mesh, which the top connects to. Signals
and clocks use M1 to M7 inside the block, and the top routes nothing over
it. The static drop of 3% per rail is the block's own, measured from ideal
sources on its mesh. The drop of the top's grid down to that mesh adds to
it, and the top must budget its share so that the sum meets the chip's
limit. The plan estimated the six macros at 8.0 mW together (1.5 mW for
each 256x64 and 1.0 mW for each regfile).

Run 005 measured 70.6 mW on the workload run at TT, 30.3 mW of it in the
SRAMs, and a static drop of 2.09% on VDD and 2.02% on VSS with the mesh fed
at its M9 pins. The SRAM power comes from their typical-only views, so it
and the drop are estimates. The top should count the block's share as the
full 3% until the SRAM views are final.

Hand-off views
--------------

``make all`` builds the routed block from a clean checkout, and ``make
signoff`` adds the sign-off run. ``make views`` then writes every view from
the final database into ``build/views``. The LEF abstract, the constraints
and the timing models are also committed in ``views/``, where ``make
update-views`` copies them. Each committed file begins with a comment that
names ``make views`` and the last commit that changed the sources it is built
from (``design.json``, ``Makefile``, ``rtl/``, ``constraints/``, ``flow/`` and
``tools/``), so that a rebuild from an unchanged tree writes it again exactly.
Sign-off builds nothing. It compares each committed view with the one in
``build/views``, the LEF and SDC byte for byte and the Liberty figures within
1% or 0.5 ps. The netlist, GDS and
parasitics are never committed. ``make views`` writes their SHA-256 to
``build/views/iqc.sha256`` for the release notes.

The views now in ``views/`` were written by the scripts of commit 8c54afc
from the final database of run 006 (commit 983483c). A second build from
scratch gave the same files byte for byte, and the same hashes of the netlist,
GDS and parasitics. They are written again from the final database of the
release run.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - View
     - File
     - Contents
   * - LEF
     - ``views/iqc.lef``
     - abstract of 198.99 by 143.64 um. Signal pins lie on the die edge, on
       M4 at the west and east edges and on M5 at the north and south
       edges. VDD and VSS are the M9 straps, and M1 to M9 are blocked over
       the whole die.
   * - SDC
     - ``views/iqc_func.sdc``, ``views/iqc_shift.sdc``
     - the constraints of each mode with every value written out: clocks,
       port delays, exceptions, case analysis, port drivers and loads, and
       derates
   * - Liberty
     - ``views/iqc_func_SS.lib``, ``views/iqc_func_TT.lib``,
       ``views/iqc_func_FF.lib``, ``views/iqc_shift_SS.lib``,
       ``views/iqc_shift_FF.lib``
     - timing model of the cell ``iqc`` for each mode and corner, with the
       clock trees inside its arcs
   * - Netlist
     - ``build/views/iqc.v``
     - routed Verilog netlist with scan, clock and hold buffers, without fill
       and taps. The stitching record ``build/pnr/scan_chains.txt`` gives
       the order and inversion of each chain.
   * - SPEF
     - ``build/views/iqc_SS.spef``, ``iqc_TT.spef``, ``iqc_FF.spef``
     - parasitics of every net, with coupling, extracted from the final
       database
   * - GDS
     - ``build/pnr/final.gds``
     - merged layout of the block with its cells, fill and taps. The
       platform has no layout for the two SRAM macros, so their cells stay
       empty.
   * - DEF
     - ``build/pnr/final.def``
     - the routed block

The commented constraints in ``constraints/`` count each port delay from the
mean clock arrival at our port registers, through a helper script that the
sign-off installation provides. The SDC views are written without it. Every
port delay names one register clock pin (``-reference_pin``) that lies near
the mean arrival at all three corners, and the driving cells name the cell
alone, so that each corner's library supplies it. The SDC views hold no path
of the build machine. The comments and written reasons stay in the sources.

ASAP7 has one set of extraction rules, so the three SPEF files carry the
same resistance and capacitance. They are written per corner so that each
Liberty view can be traced to the parasitics that it was timed on.

Timing models
~~~~~~~~~~~~~

Each model is written in a session that loads only its own corner, because
with several corners loaded every view takes the slow corner's
clock-to-output, which would hide hold misses at the top. The session reads
the final database, the corner's parasitics and the mode's constraints, with
these changes:

* The input driving cells are left out, because the writer would otherwise
  count the clock port's own driver into every arc.
* The 5% derates and the 10% SRAM derates stay. The writer puts them into
  the setup and hold values, which are differences of data and clock delays
  that the top could not derate apart. It leaves the clock-to-output arcs
  and the clock insertion without derate. A model written without the 5%
  derates gave the top up to 24 ps more setup margin and 19 ps more hold
  margin at the inputs than the flat timing at SS.
* In ``func``, ``scan_en`` is left free, so that the scan ports carry arcs.
* In ``shift``, ``test_mode`` is left free, because a clock gate whose test
  enable is held at 1 passes no clock edge in the timer, which would leave
  the gated registers out of the model.

Two cases needed more than the constraints as written. In ``func`` the
resets and the scan ports are bounded by ``set_max_delay -ignore_clock_latency``
and have no hold check. A Liberty arc cannot hold such a bound, and the
writer counted the clock insertion into their arcs. The top then read about
230 ps more margin than the block has on the reset and scan inputs at SS,
and about 245 ps less on the scan outputs. Their arcs are
therefore taken from a second model of the same session with ideal clocks,
each with the mean slew of its tree's leaves, so that the top's own bound of
one core_clk period without clock latency times them as the block does. In
``shift`` one scan_clk enters on all three clock pins, and the writer related
every arc to ``core_clk``, which left ``axi_clk`` and ``fb_clk`` without arcs
or insertion. Each clock pin gets a clock of its own in that session, with
the same period.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Ports
     - ``func``
     - ``shift``
   * - Front end, feedback and AXI inputs
     - setup and hold to their own clock
     - setup and hold to the clock pin of their register
   * - DAC, envelope, AXI outputs and ``irq``
     - clock to output
     - clock to output
   * - ``core_rst_n``, ``axi_rst_n``, ``fb_rst_n``
     - setup to each clock whose synchronizer they reach, bounded, no hold
     - setup and hold
   * - ``scan_in[15:0]``
     - setup, bounded, no hold
     - setup and hold
   * - ``scan_out[15:0]``
     - clock to output, bounded
     - clock to output
   * - ``scan_en``
     - setup and hold to all three clocks
     - none, held at 1
   * - ``test_mode``
     - none, held at 0
     - setup and hold to ``axi_clk``
   * - ``core_clk``, ``axi_clk``, ``fb_clk``
     - earliest and latest insertion, minimum period, pulse width
     - the same
   * - ``s_axi_araddr[1:0]``, ``s_axi_awaddr[1:0]``
     - none, no logic behind them
     - none

Each arc is given twice, with the early delay in the group that has an
``sdf_cond`` and the late one in the group without it. The clock pins give
the earliest and the latest arrival at any sink behind them, latches and
macros included, without derate. At SS these are 208.8 ps (a lockup latch)
and 242.0 ps (the read clock of a FIFO macro) for ``core_clk`` from a sharp
edge. The clock-to-output of ``dac0_i[0]`` (rising, with a sharp clock edge
and 11.52 fF of load) shows how far the corners lie apart.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - SS
     - TT
     - FF
   * - Early (ps)
     - 417.6
     - 299.3
     - 232.6
   * - Late (ps)
     - 436.7
     - 312.4
     - 242.4

Arcs through the SRAMs rest on their typical-only views and are estimates.

What the top applies
~~~~~~~~~~~~~~~~~~~~

* Drivers and loads. The models carry no driver, and each pin's capacitance
  is the whole load of its net inside the block. The top drives every
  input, the clock pins included, with its own cell, no weaker than
  BUFx2_ASAP7_75t_R, and loads each output with at most 10 fF, as the port
  budgets assume. The driver then sees the pin as one lumped capacitance,
  where the block's flat timing sees an RC net. On ``test_mode``, which
  drives 12 fF of clock gate enables, that costs about 3 ps of setup margin.
* Derates. The top applies its 5% OCV derates to the delays of its own cells
  and nets and to those of the block's instance, as the SDC views do with
  ``set_timing_derate -early 0.95`` and ``-late 1.05``, because the models'
  clock-to-output arcs carry no derate. It applies no derate to cell checks
  on the block, whose setup and hold values already hold the block's 5%, and
  the 10% of the SRAMs.
* Port budgets. The external delays of Interface (Ports) count from the mean
  clock arrival at our port registers, that is from a far clock that arrives
  with the block's insertion (see Clock insertion). The SDC views name the
  register that stands for that arrival.
* Bounds. In ``func`` the top bounds the paths from ``core_rst_n``,
  ``axi_rst_n``, ``fb_rst_n`` and ``scan_in[15:0]`` and the paths to
  ``scan_out[15:0]`` with ``set_max_delay 888.9 -ignore_clock_latency``, and
  gives them ``set_false_path -hold``, as ``views/iqc_func.sdc`` does. Their
  arcs hold only under that bound. ``scan_en`` carries arcs in ``func`` but no
  budget, because it is held low there.
* Clock path credit. Our flat output margins (see Margin per port) include
  credit for the part of the clock tree that the launching register shares
  with the reference register, up to 21.1 ps at SS and 12.9 ps at FF. A top
  shares no clock path inside the block with its far device, so it reads
  the output margins less that credit.

Check of the models
~~~~~~~~~~~~~~~~~~~

``make check-model`` holds each committed model to the final database. For
each mode and corner, the database is timed flat with the mode's
constraints, and a small top that holds the model alone is timed with the
committed SDC view of the mode as its port budgets. Both are timed as the
models are written (``scan_en`` free in ``func``, ``test_mode`` free in
``shift``). The top counts each budget from the flat arrival at the
reference register, so the two sides differ only by the model. For every port
bit the worst setup and hold slack of the top must lie within 5 ps of the flat
slack without the clock path credit, and each clock's earliest and latest
insertion must lie within 5 ps of the flat arrivals. A port side with a flat
margin but no arc fails. The last line is ``PASS check-model`` or ``FAIL
check-model``.

The check passed on all five models against the final database of run 006
(commit 983483c). A port side is the setup or the hold check of one port
bit.

.. list-table::
   :header-rows: 1
   :widths: 16 14 18 28 24

   * - Model
     - Port sides
     - Worst difference
     - At
     - Insertion, worst difference
   * - ``func`` SS
     - 821
     - -2.5 ps
     - ``scan_out[15]`` setup
     - 0.8 ps
   * - ``func`` TT
     - 821
     - -1.8 ps
     - ``scan_out[15]`` setup
     - 0.4 ps
   * - ``func`` FF
     - 821
     - -1.2 ps
     - ``scan_out[15]`` setup
     - 0.2 ps
   * - ``shift`` SS
     - 858
     - -2.8 ps
     - ``test_mode`` setup
     - 0.8 ps
   * - ``shift`` FF
     - 858
     - -3.4 ps
     - ``test_mode`` setup
     - 0.1 ps

A negative difference means the top reads less slack than the flat timing.
Every port with a clocked budget but ``test_mode`` lies within 0.7 ps. The
bounded scan outputs differ by up to 2.5 ps, because their ideal clocks take
one mean leaf slew for the whole tree, and ``test_mode`` by up to 3.4 ps,
from its lumped load. Not compared,
because neither side constrains them: the hold of the resets and scan ports
in ``func``, ``scan_en`` and ``test_mode`` where they are held, and the four
unused address bits.

The sign-off fault ``model_arc`` makes the hold arc of ``dfe0_i[5]`` in the
``func`` SS model 10 ps longer, and the check then fails with ``dfe0_i[5] min
differs by -10.0 ps (top 135.0 ps, flat 145.0 ps)``.

The small top has no tree or wires of its own and takes the flat reference
arrivals, so the check tests the models' arcs, pin loads and insertion, not
a top's balancing against them.

Figures from the final database
-------------------------------

Two figures were promised to the top's floorplan review: setup and hold
margin per port, and hold-buffer area against its budget. Both, and the clock
insertion that the top balances against, come from the final database of run
004 (commit 8fd8a86). They were measured by the project's own checks, which
ran with sign-off in run 005.

Margin per port
~~~~~~~~~~~~~~~

The margins are slacks in ps against the budgets of Interface (Ports), with
extracted parasitics, clocks propagated through their trees, 5% OCV and the
functional constraints' uncertainties (25 ps setup, 8 ps hold). Each figure
is the worst bit of the port. The SS and FF corners were measured in
``func``. TT and ``shift`` were timed by sign-off (run 005, no violation)
but are not reported per port.

The byte-address bits ``s_axi_araddr[1:0]`` and ``s_axi_awaddr[1:0]`` carry
no logic, because every register is word aligned, so they have no margin.
The rows of the two address buses give the worst of their other ten bits.

.. list-table::
   :header-rows: 1
   :widths: 14 26 12 12 12 12 12

   * - Interface
     - Port
     - Direction
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - Front end
     - ``dfe0_valid``
     - input
     - 213
     - 149
     - 352
     - 96
   * -
     - ``dfe0_i[15:0]``
     - input
     - 283
     - 112
     - 392
     - 78
   * -
     - ``dfe0_q[15:0]``
     - input
     - 279
     - 113
     - 391
     - 79
   * -
     - ``dfe1_valid``
     - input
     - 216
     - 144
     - 355
     - 93
   * -
     - ``dfe1_i[15:0]``
     - input
     - 276
     - 141
     - 390
     - 94
   * -
     - ``dfe1_q[15:0]``
     - input
     - 275
     - 117
     - 390
     - 80
   * - DAC
     - ``dac0_valid``
     - output
     - 187
     - 116
     - 304
     - 43
   * -
     - ``dac0_i[15:0]``
     - output
     - 185
     - 110
     - 304
     - 40
   * -
     - ``dac0_q[15:0]``
     - output
     - 186
     - 108
     - 304
     - 39
   * -
     - ``dac1_valid``
     - output
     - 190
     - 114
     - 304
     - 43
   * -
     - ``dac1_i[15:0]``
     - output
     - 184
     - 111
     - 302
     - 41
   * -
     - ``dac1_q[15:0]``
     - output
     - 178
     - 114
     - 300
     - 42
   * - Envelope
     - ``env0_valid``
     - output
     - 118
     - 165
     - 230
     - 89
   * -
     - ``env0_level[11:0]``
     - output
     - 109
     - 126
     - 232
     - 63
   * -
     - ``env1_valid``
     - output
     - 113
     - 166
     - 241
     - 83
   * -
     - ``env1_level[11:0]``
     - output
     - 105
     - 132
     - 228
     - 67
   * - Feedback
     - ``fb0_data[63:0]``
     - input
     - 691
     - 132
     - 786
     - 108
   * -
     - ``fb0_valid[1:0]``
     - input
     - 711
     - 157
     - 795
     - 122
   * -
     - ``fb1_data[63:0]``
     - input
     - 722
     - 148
     - 802
     - 116
   * -
     - ``fb1_valid[1:0]``
     - input
     - 706
     - 158
     - 794
     - 120
   * - AXI
     - ``s_axi_awaddr[11:0]``
     - input
     - 754
     - 50
     - 848
     - 17
   * -
     - ``s_axi_awvalid``
     - input
     - 666
     - 59
     - 801
     - 23
   * -
     - ``s_axi_awready``
     - output
     - 669
     - 131
     - 844
     - 66
   * -
     - ``s_axi_wdata[31:0]``
     - input
     - 734
     - 48
     - 838
     - 17
   * -
     - ``s_axi_wstrb[3:0]``
     - input
     - 717
     - 54
     - 829
     - 21
   * -
     - ``s_axi_wvalid``
     - input
     - 618
     - 56
     - 768
     - 22
   * -
     - ``s_axi_wready``
     - output
     - 674
     - 125
     - 846
     - 63
   * -
     - ``s_axi_bresp[1:0]``
     - output
     - 814
     - 110
     - 925
     - 56
   * -
     - ``s_axi_bvalid``
     - output
     - 837
     - 114
     - 936
     - 58
   * -
     - ``s_axi_bready``
     - input
     - 729
     - 67
     - 834
     - 27
   * -
     - ``s_axi_araddr[11:0]``
     - input
     - 752
     - 51
     - 848
     - 18
   * -
     - ``s_axi_arvalid``
     - input
     - 664
     - 71
     - 799
     - 31
   * -
     - ``s_axi_arready``
     - output
     - 673
     - 126
     - 845
     - 64
   * -
     - ``s_axi_rdata[31:0]``
     - output
     - 657
     - 149
     - 852
     - 74
   * -
     - ``s_axi_rresp[1:0]``
     - output
     - 779
     - 138
     - 911
     - 67
   * -
     - ``s_axi_rvalid``
     - output
     - 825
     - 134
     - 930
     - 64
   * -
     - ``s_axi_rready``
     - input
     - 749
     - 69
     - 847
     - 27
   * - Interrupt
     - ``irq``
     - output
     - 798
     - 152
     - 915
     - 77

The smallest setup margin is 105 ps, on the envelope outputs at SS. The
smallest hold margins are at FF: 17 ps on the AXI write address and data
inputs, whose minimum input delay is 0 ps, and 39 ps on the DAC outputs
beyond the DAC's own 30 ps hold. Because the budgets count from the mean
clock arrival at our port registers, any difference between the top's tree
to the far device and our insertion comes straight off these figures.

Hold-buffer area
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Standard-cell area, final database
     - 12,082.6 um2 in 80,622 cells, without macros, taps and fill
   * - Budget, 8% of it
     - 966.6 um2
   * - Plan's estimate
     - about 350 um2, against a budget of 656 um2 at the planned 8,200 um2
   * - Hold buffers, final database
     - 348.0 um2 in 5,554 cells, 2.88%

Hold repair aims 15 ps past every hold requirement and uses the LVT delay
cells, of which 4,857 are the smallest. At a 5 ps aim the buffers took
1.48% (run 004). The worst hold slack is +5.3 ps at FF, on the address input
of chain 0's snapshot RAM (run 005). The 50 ps hold of the SRAM inputs comes
from their typical-only views, so that slack and the share of the buffers on
SRAM inputs are estimates.

Clock insertion
~~~~~~~~~~~~~~~

Insertion is the latest arrival at a clock pin of a register, latch or macro,
measured from the block's clock pin with extracted parasitics and without
the OCV derate. Skew is the spread between the earliest and the latest
arrival. The figures are in ps. The limits are 350 ps of insertion and 80 ps
of skew.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 16 16 16 16

   * - Clock
     - Mode
     - Corner
     - Earliest
     - Insertion
     - Skew
     - Sinks
   * - core_clk
     - func
     - SS
     - 226.3
     - 248.6
     - 22.2
     - 11,432
   * -
     -
     - TT
     - 169.1
     - 185.4
     - 16.3
     -
   * -
     -
     - FF
     - 136.0
     - 150.1
     - 14.1
     -
   * - axi_clk
     - func
     - SS
     - 228.6
     - 239.2
     - 10.6
     - 3,041
   * -
     -
     - TT
     - 168.0
     - 176.6
     - 8.6
     -
   * -
     -
     - FF
     - 133.6
     - 142.0
     - 8.4
     -
   * - fb_clk
     - func
     - SS
     - 221.4
     - 232.5
     - 11.1
     - 397
   * -
     -
     - TT
     - 163.8
     - 175.7
     - 11.9
     -
   * -
     -
     - FF
     - 130.6
     - 143.1
     - 12.5
     -
   * - scan_clk
     - shift
     - SS
     - 221.4
     - 248.6
     - 27.2
     - 14,870
   * -
     -
     - TT
     - 163.8
     - 185.4
     - 21.6
     -
   * -
     -
     - FF
     - 130.6
     - 150.1
     - 19.5
     -

The insertion of the three functional trees differs by at most 16.1 ps
(at SS), and sign-off put the mean arrival at SS at 230 ps (run 005). The
top should build its front-end and DAC trees to the same insertion at each
corner. The
latest core_clk sink is the read clock of a FIFO macro, whose pin load comes
from the typical-only view, so the core_clk and scan_clk insertion is an
estimate at that sink.
