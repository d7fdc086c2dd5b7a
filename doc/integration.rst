Integration notes
=================

``iqc`` is handed to the modem top as one hard block of 199.26 by 143.64 um
(releases 1.0 and 1.2: 199.21 by 143.64 um) with six SRAM macros inside. The top places it between the digital
front end (west), the DAC and ET modulator interfaces (east), the observation
receivers (south) and the AXI interconnect (north). These notes give what the
top must provide and what it receives. Ports, registers and reset behaviour
are in Interface, and the budgets behind them in the specification (Port
budgets).

The tables marked as generated are written by ``make integration-tables``
(and ``make eco-tables``, ``make grade-tables``, ``make fit-eco-tables``)
from the final database and the files made with it, and each names what it
read. Those in this version, and the views in ``views/``, come from the
final databases of the working build with the capture restart, release
2.5, whose DEFs have the SHA-256 that they give: run 044's for ``iqc``,
``iqc_lag_eco`` and ``iqc_1200``, and run 045's for ``iqc_1200_fit_eco``.
They replace release 2.4's databases (run 041, built again by release run
043).

The working build
-----------------

The working build changes four things for the top against releases 1.2 and
2.3, in every configuration:

* ``core_rst_n`` and ``axi_rst_n`` are sampled on core_clk alone, and
  ``fb_rst_n`` on fb_clk alone, so their views time each reset pin to that
  one clock. A pulse shorter than the minimum acts as one of the minimum when
  that clock samples it low, and is otherwise ignored, by every domain
  together. The timing tables of Interface (Resets) are unchanged.
* A capture that starts in the core cycles after the feedback side has
  taken a feedback reset starts again once the FIFO has been cleared,
  instead of ending with code 2 (Specification, Resets). No port, register or
  timing table of Interface changes with it.
* The layouts are new (run 044): their outlines, pin positions, port
  margins, clock trees, hold buffers and power are those of the generated
  tables and of the README, and the tolerated skew between the core_clk and
  axi_clk pins is given under Clocks.
* The timing models of every configuration have their check values aligned
  with the timer's margins, and the resets and scan ports of ``iqc`` and
  ``iqc_lag_eco`` take the clock slew of their own registers (Timing
  models). Every func arc of every model lies within 1.1 ps of the database
  (run 044).

The lag-fit ECO puts one delay cell ahead of the port buffer of
``dac0_i[11]`` (run 045), which the patched tree had left at 9.2 ps of hold
at FF without the credit in run 044. Every DAC and envelope bit of the four
databases now keeps at least 10 ps; the lag-fit ECO's smallest is 19.6 ps
(``dac1_q``).

The sections below give the figures of the releases named in them, from the
runs that they name.

Release 1.2, the hand-off, keeps 1.0's outline, pins and port constraints,
so these notes hold for it apart from the figures named here. Its own tables,
written by ``make eco-tables`` from the ECO's final database (run 020, commit
16c8f68), are in ``doc/generated/iqc_lag_eco/``, and its views in
``views/iqc_lag_eco/``. The figures that differ are its clock tree, port
margins, hold buffers, scan chains and power. Every DAC and envelope output
keeps at least 10 ps of hold at FF without the credit (the smallest,
``dac0_q``, 16.0 ps beyond the DAC's 30 ps), so the top need hold no tighter
skew to the DAC than the margins give. The hold buffers take 2.84 % of the
standard-cell area, the chains hold 792 to 975 flops, and the workload draws
70.8 mW at TT. Release 1.1's tables were of its own database and are
superseded.

1.2's clock tree is 1.0's with other sinks. Every tree buffer that stays
keeps its cell and place (frozen check, run 020). The 692 registers that the
patch adds (346 in each lag search) hang on 89 of 1.0's core_clk leaf
buffers, at most 25 on one. The 710 that it removes came off 95 leaves,
and the five of these left without registers (``clkbuf_leaf_216``, ``217``,
``262``, ``312`` and ``313``) are gone (run 022). core_clk has
246.3 ps of insertion and 29.4 ps of skew at SS, against 245.0 and 28.4 ps
in 1.0 (runs 020 and 008, the clock tables of both). Outside the changed
units the largest loss of hold at FF, 20.6 ps at
``u_chain1.u_fb_fifo.out_word[31]`` (run 020), comes from loads that the
patch took off that register's own hold loop, not from the clock, which
reaches it through the same leaf buffer within 0.9 ps. It keeps 44.4 ps
(run 022).

Outside the three changed units the logic is 1.0's, apart from three hold
buffers that the repair after routing added (``hold10806`` and
``hold10807`` on address inputs of chain 0's snapshot RAM, ``hold10875`` on
a scan wire in chain 0's binning unit, runs 020 and 022). The frozen check
accepts an added buffer as no change, so it does not show these three nets
unchanged.

What the top provides
---------------------

Clocks
~~~~~~

* core_clk at 1.125 GHz and axi_clk at 562.5 MHz from the transmit PLL, with
  every axi_clk rising edge aligned to a core_clk rising edge. The block
  times the transfers between the two clocks with both pins at zero phase,
  and the views carry no path between them, so the top must hold the two
  pins within the skew below. An axi_clk pin late against core_clk takes the
  core-to-axi hold slack at FF and the axi-to-core setup slack at SS, an
  early one the other two (sign-off's parasitics of run 044):

  .. list-table::
     :header-rows: 1
     :widths: 28 18 18 18 18

     * - Database
       - axi_clk late, at most
       - axi_clk early, at most
       - core-to-axi hold FF, setup SS
       - axi-to-core hold FF, setup SS
     * - ``iqc``
       - 24.9 ps
       - 18.7 ps
       - 24.9 ps, 231.0 ps
       - 18.7 ps, 179.5 ps
     * - ``iqc_lag_eco``
       - 23.8 ps
       - 18.0 ps
       - 23.8 ps, 230.5 ps
       - 18.0 ps, 169.0 ps
* fb_clk at 600 MHz from the observation receiver. Its phase is free, but
  its sample rate must be locked to the transmit PLL through the common
  reference, because pairing counts samples.
* In scan shift, one 100 MHz scan_clk on all three clock pins.

Our three trees are built to one insertion target, and the top builds its
front-end and DAC trees to the same cap. Every port budget counts from the
mean clock arrival at our registers, so the top balances the clock of each
far device against that mean, at each corner (the column "Mean, port
budgets" below). An imbalance comes straight off the hold margin of the
60 ps and 100 ps input minimums and of the 30 ps DAC hold, and off the setup
margin in the other direction.

.. include:: generated/clock_tree.rst

In run 008 the three means lie within 8.9 ps of each other at SS (213.2 to
222.2 ps), 6.4 ps at TT and 7.0 ps at FF. Insertion is at most 245.0 ps and
skew at most 32.8 ps (scan_clk at SS), against limits of 350 ps and 80 ps.
The latest core_clk and scan_clk sink is the clock pin of chain 1's snapshot
RAM macro, whose pin load comes from its typical-only view, so the insertion
of those two clocks is an estimate.
The means rest on registers alone and are not.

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
  together at these lengths. Sign-off runs it joined with ``reset_short``,
  and it passed in run 041 on the RTL and on both netlists of every configuration. A shorter pulse
  acts as one of the minimum length when its sampling clock samples it low
  (core_clk for ``core_rst_n`` and ``axi_rst_n``, fb_clk for ``fb_rst_n``),
  and is otherwise ignored, by every domain together.
* Release is sampled like assertion, so a domain leaves reset three to four
  of its own clock edges after the pin rises. The clocks must run while a
  reset is asserted.
* No port accepts a transfer while the logic behind it is in reset. The
  front-end samples are not taken and the DAC and envelope outputs are zero
  with valid low during a core reset, feedback is dropped during a feedback
  or core reset, and the AXI ready outputs are low during an AXI reset.
* An access to a core_clk register that starts from the first or second
  axi_clk edge after ``core_rst_n`` falls answers SLVERR, and so does one
  that starts before ``RESET_STATUS[0]`` clears, six to eight axi_clk edges
  after the pin rises. Later accesses complete normally (Interface, Core
  register accesses around a core reset).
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

Address map and interrupt
~~~~~~~~~~~~~~~~~~~~~~~~~

The slave decodes 12 address bits, so the top gives it a 4 KB window aligned
to 4 KB at a base of its choice. Software can identify the block from the ID
register at offset 0x000 ([31:8] reads 0x495143). ``irq`` is a level, active
high, registered on axi_clk, and stays high until software clears the status
bits behind it.

Pin map
~~~~~~~

Pins are placed by edge. The front end enters on the west edge and the DAC
and envelope leave on the east edge, each at the height of its chain (chain
0 north, chain 1 south). Feedback enters on the south edge under each
chain's FIFO macro, ``fb0_*`` toward the west end and ``fb1_*`` toward the
east end. On the north edge the three clocks stand together at the centre,
the resets just west of them, the test and scan pins further west, and AXI
and ``irq`` east of them. The pins of a bus stand on neighbouring tracks.

Every input must be driven by a cell no weaker than BUFx2_ASAP7_75t_R, and
every output sees at most 10 fF. The external delays at the pins must stay
within the budgets of Interface (Ports).

.. include:: generated/pin_map.rst

Keep-outs
~~~~~~~~~

The abstract blocks M1 to M9 and the threshold-voltage implant layers over
the whole die, so the top places no cell and routes no wire over the block.
Its signal wires reach the pins from outside the die edge, on M4 at the west
and east edges and on M5 at the north and south edges. Inside the outline
the top touches only the M9 supply straps.

Test
~~~~

``test_mode`` and ``scan_en`` are tied low in functional operation and
driven high in scan shift. In shift the clock controller of the top drives
core_clk, axi_clk and fb_clk with one scan_clk of at most 100 MHz, from one
point, because the shift constraints time the three pins as one clock.
``test_mode`` holds every clock gate open, and the resets are held high.

``scan_in[15:0]`` feeds 16 chains, stitched by placement with the fb_clk
flops first, then core_clk and then axi_clk. Only two chains therefore pass
from one tree to the next, each through a DLLx1 lockup latch that is clocked
by the tree it leaves, so that the next tree captures the value launched on
the same edge whatever the skew between the trees. The three trees carry
scan_clk with a skew of 32.8 ps at SS and 20.7 ps at FF (Clocks). The
project's scan shift simulation pushed a pattern through every chain of the
final netlist in run 008, 16 chains of 930 to 931 flops. ``scan_out[15:0]``
toggles in functional operation, where it must be ignored.

.. include:: generated/scan_chains.rst

Typical-only SRAM views
~~~~~~~~~~~~~~~~~~~~~~~

The six macros have one timing view, at the typical corner, which serves
every corner with a 10% derate (specification, Memories). These figures rest
on it and are therefore estimates:

* the setup and hold slack of paths into and out of the macros,
* the hold buffers on SRAM inputs (Hold-buffer area),
* the core_clk and scan_clk insertion, whose latest sink is a macro clock
  pin,
* the power of the macros and the static drop,
* the arcs of the timing models that pass through a macro.

The port margins are not, because every port meets a register before it
reaches a macro. In run 008 the worst hold slack of the block is +11.0 ps at
FF in both modes (sign-off's ``hold_slack_func_FF_ns`` and
``hold_slack_shift_FF_ns``). It is one path in both, the scan wire from
``u_est.u_solve.regs[3][25]`` to the scan input of ``u_est.u_solve.yd[4][19]``,
whose hold check is timed in func as well, and it touches no macro. The
worst hold slack into a macro, +11.2 ps at FF on an address input of chain
0's snapshot RAM, is an estimate of this kind (the sign-off's hold report of
func at FF).

Power and supply
~~~~~~~~~~~~~~~~

The block has one supply, VDD and VSS. Its supply pins are the M9 straps of
its own mesh, nine of each net, 1.6 um wide at 21.6 um pitch over the height
of the core (Pin map). The top connects its grid to them on M9. Under them
the block carries M8 straps of the same size, M7 straps at 10.8 um, M5 and
M6 straps at 5.4 um and M1 and M2 rails along every row, and over each macro
M5 straps join its M4 supply strips to M6 (specification, Power plan).
Signals and clocks use M1 to M7 inside the block.

.. include:: generated/power.rst

The 3% per rail is the block's own share of the chip's static drop. It is
measured from ideal sources at our M9 pins, so the drop of the top's grid
down to those pins adds to it, and the top must budget its share so that
the sum meets the chip's limit. The SRAM power is what their typical-only
views give plus the plan's estimate of 1.5 mW for each 256x64 and 1.0 mW
for each regfile, added to every macro. Run 008 thus measured 70.7 mW, 30.3
mW of it in the SRAMs, and a drop of 2.10% on VDD and 2.03% on VSS. The SRAM
power comes from their typical-only views, so it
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
1% or 0.5 ps. The netlist, GDS and parasitics are never committed. ``make
views`` writes their SHA-256 to ``build/views/iqc.sha256`` for the release
notes.

The views now in ``views/`` were written from the final database of run 008
(commit 2d6c841), and their header names commit b7f6555, the last that
changed their sources. In run 008 sign-off found the committed LEF and SDC
equal to those in ``build/views`` byte for byte, and no entry of the Liberty
views differed. The release run builds every view again from a clean
checkout and compares them the same way.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - View
     - File
     - Contents
   * - LEF
     - ``views/iqc.lef``
     - abstract of the block, with the pins of the pin map and the
       blockages of Keep-outs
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
     - parasitics of every net, with coupling, extracted from the final DEF
       as sign-off extracts them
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

The parasitics are extracted from the final DEF outside the router, in the
way that sign-off extracts them, and for run 008 they equal sign-off's own
SPEF apart from its date. The router's own extraction, which the views used
before, moved port margins by up to 12 ps (``s_axi_rdata[0]`` at SS). ASAP7
has one set of extraction rules, so the three SPEF files are the same file,
written once per corner so that each Liberty view can be traced to the
parasitics that it was timed on. The date is left out of them, so that a
rebuild gives the same hashes.

Timing models
~~~~~~~~~~~~~

Each model is written in a session that loads only its own corner, because
with several corners loaded every view takes the slow corner's
clock-to-output, which would hide hold misses at the top. The session reads
the final database, the SPEF view of its corner and the mode's constraints,
with these changes:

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
therefore taken from further models of the same session with ideal clocks,
so that the top's own bound of one core_clk period without clock latency
times them as the block does. Each of these ports takes the clock slew of its
own registers (the endpoint of its worst path on each clock for an input, the
launching register for an output), one ideal model per set of slews. With
each clock's mean leaf slew instead, the grade's ``fb_rst_n`` setup arc was
5.0 ps optimistic, its synchronizer sitting on a two-sink leaf at 13.6 ps
against a mean of 27.4 ps (run 026), and ``iqc``'s ``scan_out[15]`` arc
4.9 ps pessimistic (run 042). Releases 1.0 to 2.3 wrote the models of
``iqc`` and ``iqc_lag_eco`` with the mean. In
``shift`` one scan_clk enters on all three clock pins, and the writer related
every arc to ``core_clk``, which left ``axi_clk`` and ``fb_clk`` without arcs
or insertion. Each clock pin gets a clock of its own in that session, with
the same period.

The writer's setup and hold values of an input are the worst margin over the
registers that the input reaches: the clock delay at the register against
the data delay from the input, with the register's own check time. On the
paths through the AO32 that loads ``u_regs.w_strb[2]`` they lay above the
same margin as the timer's own path search gives it on the same database and
constraints: by 5.35 ps (fall) and 4.76 ps (rise) for ``s_axi_wvalid`` and
by 0.4 ps for ``s_axi_wstrb[2]`` at SS, by the same amount at every slew of
the table, while every other input agreed within 0.12 ps (run 042). The top
then read 5.4 ps less hold margin on ``s_axi_wvalid`` than the block has
(run 041). Each check table of every input but the bounded ones is therefore
shifted so that its value at zero slews is the timer's margin, with the
input launched at time 0 by the table's clock and a sharp edge, as the writer
launches it. An input with a table but no timed path stops the view, and each
model's log gives the number of tables shifted and the largest shift: 11 in
each model of ``iqc`` and ``iqc_lag_eco`` (5.35 ps at SS), 6 to 8 of at most
0.12 ps in the grade's and the lag-fit ECO's.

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
     - setup to the clock of their synchronizer (core_clk, or fb_clk for
       ``fb_rst_n``), bounded, no hold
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
macros included, without derate. At SS these are 191.3 ps and 229.3 ps for
``core_clk`` from a sharp edge, the latest being the clock pin of chain 1's
snapshot RAM. The clock-to-output of ``dac0_i[0]`` (rising, with a sharp
clock edge and 11.52 fF of load) shows how far the corners lie apart.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - SS
     - TT
     - FF
   * - Early (ps)
     - 399.9
     - 288.5
     - 225.0
   * - Late (ps)
     - 416.9
     - 300.3
     - 233.7

Arcs through the SRAMs rest on their typical-only views and are estimates.

What the top applies
~~~~~~~~~~~~~~~~~~~~

* Drivers and loads. The models carry no driver, and each pin's capacitance
  is the whole load of its net inside the block. The top drives every
  input, the clock pins included, with its own cell, no weaker than
  BUFx2_ASAP7_75t_R, and loads each output with at most 10 fF, as the port
  budgets assume. The driver then sees the pin as one lumped capacitance,
  where the block's flat timing sees an RC net. On ``test_mode``, which
  drives 11.4 fF of clock gate enables, that costs about 3 ps of setup margin.
* Derates. The top applies its 5% OCV derates to the delays of its own cells
  and nets and to those of the block's instance, as the SDC views do with
  ``set_timing_derate -early 0.95`` and ``-late 1.05``, because the models'
  clock-to-output arcs carry no derate. It applies no derate to cell checks
  on the block, whose setup and hold values already hold the block's 5%, and
  the 10% of the SRAMs.
* Port budgets. The external delays of Interface (Ports) count from the mean
  clock arrival at our registers, so the far device's clock must arrive with
  that mean (Clocks). The SDC views name the register that stands for it.
* Bounds. In ``func`` the top bounds the paths from ``core_rst_n``,
  ``axi_rst_n``, ``fb_rst_n`` and ``scan_in[15:0]`` and the paths to
  ``scan_out[15:0]`` with ``set_max_delay 888.9 -ignore_clock_latency``, and
  gives them ``set_false_path -hold``, as ``views/iqc_func.sdc`` does. Their
  arcs hold only under that bound. ``scan_en`` carries arcs in ``func`` but no
  budget, because it is held low there.
* Clock path credit. Timed flat, an output margin includes credit for the
  part of the clock tree that the launching register shares with the
  reference register, up to 27.6 ps at SS and 16.1 ps at FF in ``func`` and
  up to 27.9 ps and 11.9 ps in ``shift`` (port-margin reports of run 008's
  database). A top shares no clock path inside the block with its far
  device and gets no such credit. The table of Margin per port therefore
  gives every margin without it, and the credit apart. The inputs have
  none.

Check of the models
~~~~~~~~~~~~~~~~~~~

``make check-model`` holds each committed model to the final database. For
each mode and corner, the database is timed flat with the mode's
constraints on the parasitics that sign-off extracts, and a small top that holds the model alone is timed with the
committed SDC view of the mode as its port budgets. Both are timed as the
models are written (``scan_en`` free in ``func``, ``test_mode`` free in
``shift``). The top counts each budget from the flat arrival at the
reference register, so the two sides differ only by the model. For every port
bit the worst setup and hold slack of the top must lie within 5 ps of the flat
slack without the clock path credit, and each clock's earliest and latest
insertion must lie within 5 ps of the flat arrivals. A port side with a flat
margin but no arc fails. The last line is ``PASS check-model`` or ``FAIL
check-model``.

The check passed on all five models against the final database of run 008
(commit 2d6c841). On the databases of run 044 it passes on all five models
of all four configurations: every func arc within 1.1 ps, and the shift
models of ``iqc`` and ``iqc_lag_eco`` within 3.9 and 4.1 ps (``test_mode``
setup at FF, pessimistic). A port side is the setup or the hold check of one
port bit.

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
     - -2.8 ps
     - ``scan_out[15]`` setup
     - 0.8 ps
   * - ``func`` TT
     - 821
     - +2.9 ps
     - ``core_rst_n`` setup
     - 0.4 ps
   * - ``func`` FF
     - 821
     - -1.6 ps
     - ``scan_out[15]`` setup
     - 0.2 ps
   * - ``shift`` SS
     - 858
     - -2.8 ps
     - ``test_mode`` setup
     - 0.7 ps
   * - ``shift`` FF
     - 858
     - -3.3 ps
     - ``test_mode`` setup
     - 0.1 ps

A negative difference means the top reads less slack than the flat timing.
Every port with a clocked budget but ``test_mode`` lies within 0.6 ps. The
bounded resets and scan ports differ by up to 2.9 ps (``core_rst_n`` at TT)
and the scan outputs by up to 2.8 ps, because their ideal clocks take one
mean leaf slew for the whole tree, and ``test_mode`` differs by up to 3.3 ps,
from its lumped load. Not compared,
because neither side constrains them: the hold of the resets and scan ports
in ``func``, ``scan_en`` and ``test_mode`` where they are held, and the four
unused address bits.

The sign-off fault ``model_arc`` makes the hold arc of ``dfe0_i[5]`` in the
``func`` SS model 10 ps longer, and the check then fails with ``dfe0_i[5] min
differs by -10.0 ps (top 134.5 ps, flat 144.5 ps)`` (sign-off of run 008).

The small top has no tree or wires of its own and takes the flat reference
arrivals, so the check tests the models' arcs, pin loads and insertion, not
a top's balancing against them.

Figures from the final database
-------------------------------

The modem top's floorplan review takes two figures of the final database:
setup and hold margin per port, and hold-buffer area against its budget.
``make port-margins`` and ``make hold-buffers`` make them, as part of ``make
signoff`` and of ``make integration-tables``. Those below come from the final
database of run 008 (commit 2d6c841), the port margins with the script as
changed after release 1.0.

Margin per port
~~~~~~~~~~~~~~~

The margins are slacks in ps against the external delays that the
constraints of each mode give, which the table lists. In func these are the
budgets of Interface (Ports). In shift every port has 3.0 ns max and 0 min
against scan_clk, and the resets and scan ports appear only there, since in
func a max delay bounds them (specification, Timing exceptions). Each mode
and corner is timed in a session of its own, so that each corner takes its
own mean clock arrival, with extracted parasitics, propagated clocks, the
5% OCV derates and the uncertainties of the constraints. Every bit is timed
twice, with and without the clock path credit (What the top applies), and
the table gives the margin without it, which is what the timing models give
the top (Check of the models), with the credit of the same bit beside it.
The check fails on a port bit whose margin without the credit is negative.
There is none in run 008's database.

.. include:: generated/port_margins.rst

The figures below come from the reports ``port_margins_MODE_CORNER.txt`` of
``make port-margins``, with one decimal from the bit rows beside them.

* The smallest setup margin is 93.5 ps, on ``env1_level[9]`` at SS, with a
  credit of 10.8 ps.
* In func the smallest hold margins are at FF. On the DAC outputs it is
  1.8 ps beyond the DAC's own 30 ps hold, on ``dac1_i[10]``, with a credit
  of 8.6 ps (10.4 ps with it). The AXI inputs, whose minimum input delay is
  0 ps, have 19.1 ps, the front end 93.0 ps beyond its 60 ps minimum and
  feedback 109.2 ps beyond its 100 ps minimum.
* In shift the smallest hold margins are on ``fb0_data[8]``, whose minimum
  input delay is 0 ps there: 13.6 ps at FF and 29.8 ps at SS. The scan
  inputs have 18.6 ps at FF and 29.8 ps at SS (``scan_in[15]``).

The sign-off's slack check times the same ports with the same constraints,
and its figures differ in two ways.

* At the outputs the sign-off's timer counts the external delay from the
  reference register's arrival on the same side as the data, the early one
  for hold and the late one for setup, and gives no credit. Our script
  counts from the other side, as the top's clock to the far device may
  arrive, and the table leaves out the credit that the timer then gives.
  The sign-off's figure is thus larger by
  the reference register's own early-to-late spread: 22.6 ps of hold on
  ``dac1_i[10]`` at FF and 129.5 ps of setup on ``env1_level[9]`` at SS,
  against 1.8 ps and 93.5 ps here.
* At the inputs the two agree within 0.3 ps wherever the sign-off's
  report lists the port's worst path (sign-off 13.5 ps on
  ``fb0_data[8]`` in shift at FF and 29.9 ps at SS, which is its hold WNS of
  shift at SS). Release 1.0 gave 8 ps and 26 ps there, and 14 ps and 26 ps on
  the scan inputs, because the script then read the constraints before the
  parasitics. The reference register was then chosen on wires without delay,
  which moved the input margins by up to 11 ps and put some of them below
  the sign-off's hold WNS of +11.0 ps.

The reference register is whichever register lies nearest the mean, and
the sign-off's session, the timing models and this script can each pick a
different one among registers that lie within a fraction of a ps of it.
This moves the credit by up to 17 ps, and the margin without it by at
most 0.5 ps (run 008's database, timed with the register that the
sign-off chose).

Because the budgets count from the mean clock arrival at our registers, any
difference between the top's tree to the far device and that mean (Clocks)
comes straight off these figures.

Hold-buffer area
~~~~~~~~~~~~~~~~

Hold repair aims 15 ps past every hold requirement, in both modes at SS, TT
and FF, with the LVT delay cells HB1xp67 to HB4xp67. A hold buffer is a cell
that repair inserted for hold, which its name shows. The table counts each
with the worst hold path through it at FF, in func with ``scan_en`` left
free as at repair, so that shift paths count as well. A buffer that no func
path passes is one that only shift times for hold, and is counted by the
start points of its fan-in. After routing, a second pass on the wires
extracted as sign-off extracts them adds cells at any endpoint that routing
left below 10 ps of hold. In run 008 it found none and changed no net.

.. include:: generated/hold_buffers.rst

* The hold buffers take 370.3 um2 in 5,890 cells, 3.05% of the
  standard-cell area, against a budget of 972.1 um2. The plan had estimated
  about 350 um2 against 656 um2 at its 8,200 um2 of cells. At a 5 ps aim
  they took 1.48% (run 004).
* Scan shift paths take two thirds of the buffer area (66.6%). A shift path
  is one flop's output wired to the next flop's scan input with no logic
  between them, and stitching by placement keeps that wire short.
* The SRAM inputs take 19.6%, the 60 ps front-end minimum 2.8% and the
  100 ps feedback minimum 3.0%.

The 50 ps hold of the SRAM inputs comes from their typical-only views, so
the share on SRAM inputs is an estimate.

SRAM clock pins
~~~~~~~~~~~~~~~

The tree builder holds the registers of each clock to its 40 ps aim, but not
the SRAM clock pins. These are taken off the clock nets before the trees are
built and then hung on copies of the nearest register leaf buffers
(specification, Clock plan), so their arrival is bound only by the 80 ps
skew limit. ``make macro-clocks`` measures each macro clock pin against the
registers that the macro exchanges data with on the same clock: those that
drive its address, data and enable inputs (launching) and those that capture
its read data (capturing). The table comes from the final database of
release 1.0 (run 008, commit 2d6c841).

.. include:: generated/macro_clocks.rst

* Every macro clock pin lies at or after the latest of its registers, 3.4 to
  10.7 ps later at SS and 0.0 to 4.6 ps at FF, within the check's bound of
  40 ps.
* As the hold paths into the macros are timed, with the 5% derates and less
  the reconvergence credit, the macro clock comes 17.2 to 28.3 ps after the
  launching register at SS and 8.3 to 19.3 ps at FF. On the worst address
  hold endpoint at SS (``addr_in[7]`` of chain 0's snapshot RAM, 71.3 ps of
  slack) it is 26.5 ps. At most 11.3 ps of that is the difference in arrival,
  and the rest is derate on the two clock paths below their last common
  buffer. The copied leaf buffer hangs from the parent of the register leaf
  nearest the macro pin, which is often not the branch of the launching
  registers, so the two paths part high in the tree.
* With the macro pins, the skew is 28.4 ps for core_clk at SS (19.2 ps over
  the registers alone), 18.5 ps for fb_clk (8.2 ps) and 32.8 ps for scan_clk
  in shift (23.6 ps), all within 80 ps. The clock tree table (Clocks) counts
  the core_clk macro pins but not the two FIFO write clocks, which the timer
  does not list as register clock pins, so its fb_clk insertion and skew
  leave them out. With them, fb_clk has 230.7 ps of insertion at SS.

The requirements state that hold can't be bought with longer or skewed
branches, and the specification (Clock plan) that hold is never bought by
lengthening or skewing a branch. Release 1.0 does clock its SRAMs late,
outside the builder's bound, with these effects on hold:

* On SRAM inputs the late clock costs hold, because the macro captures after
  its launching register. With each macro clocked as its launching
  registers, the worst input hold slack would be 6.4 to 12.2 ps larger at SS
  and 2.5 to 6.0 ps at FF (column "Input hold, balanced"). Hold repair made
  up the difference with delay cells, which are part of the 19.6% of the
  hold-buffer area on SRAM inputs (Hold-buffer area). The smallest input
  hold slack, 11.1 ps at FF on chain 0's snapshot RAM, would be 16.1 ps.
* On SRAM outputs it buys 1.9 to 19.7 ps of hold. No output relies on it:
  every output hold path keeps at least 182.8 ps with the macro clocked as
  its capturing register, since at least 196 ps of the macro's clock to
  output lies in each path. The check fails where one would not.

A session of ``make macro-clocks`` fails where a macro clock pin lies more
than 40 ps outside its registers' arrivals or where an output hold path
would fail with the macro clocked as its capturing register. On a copy of
the final database with the fault ``leaf_delay`` (two delay cells before the
clock pin of chain 0's snapshot RAM) the func session at FF fails with::

  FAIL u_chain0.u_snapshot.u_snap_ram.u_macro/clk core_clk func FF  arrival  285.3  launching 135.7 to 140.3  capturing 134.2 to 141.6  beyond +143.8 ps (bound 40)

The second condition has not been seen failing, because a delay on the
macro clock adds as much to the output slack as to the lateness.

All these figures rest on the typical-only SRAM views and are estimates.

Release 2.0, the 1.2 GHz grade
------------------------------

Release 2.0 (``iqc_1200``) is the same block at core_clk 1.2 GHz, laid out
anew. What these notes say for 1.0 holds for it, apart from what this section
names. Its tables are written by ``make grade-tables`` from its final database
into ``doc/generated/iqc_1200/``, and its views are in ``views/iqc_1200/``.
The figures below are those of releases 2.0 and 2.1 (run 024, commit
e2c3aca); the tables and views now committed are release 2.3's, and the
changes of 2.2 and 2.3 for the top follow in the next sections.

* Outline: 202.28 by 145.80 um (1.0: 198.99 by 143.64 um), with the pins on
  the same edges in the same order at new positions (``pin_map.rst`` of the
  grade). The keep-outs follow the new outline.
* Clocks: core_clk at 1.2 GHz and axi_clk at 600 MHz from the transmit PLL,
  every axi_clk edge on a core_clk edge. fb_clk stays at 600 MHz, but the
  observation receiver must now deliver a valid sample in every slot, locked
  to the transmit rate, since each chain transmits 1.2 G samples/s and the
  path carries 1.2 G slots/s. The views time fb_clk at 1562.5 ps (640 MHz),
  which covers 600 MHz. The core_clk and axi_clk pins may differ by the
  skew of the table below, taken as for 1.0 (Clocks) from sign-off's
  parasitics of run 044 (the lag-fit ECO's: run 045, the same figures as
  run 044's).

  .. list-table::
     :header-rows: 1
     :widths: 28 18 18 18 18

     * - Database
       - axi_clk late, at most
       - axi_clk early, at most
       - core-to-axi hold FF, setup SS
       - axi-to-core hold FF, setup SS
     * - ``iqc_1200``
       - 23.3 ps
       - 17.9 ps
       - 23.3 ps, 158.6 ps
       - 17.9 ps, 201.5 ps
     * - ``iqc_1200_fit_eco``
       - 25.9 ps
       - 10.5 ps
       - 25.9 ps, 133.1 ps
       - 10.5 ps, 155.7 ps

* Trees: the SRAM clock pins are sinks of the register trees. Insertion at
  SS is 252.1 ps for core_clk, 249.5 ps for axi_clk and 232.4 ps for fb_clk,
  with skew of 22.6, 13.6 and 11.9 ps (16.3 ps for fb_clk with the two FIFO
  write pins), run 024. The top balances its far devices' clocks against the
  means of the grade's ``clock_tree.rst``.
* Resets: the minimum pulses stay 16 core_clk, 4 axi_clk and 4 fb_clk
  cycles, which are 13.33, 6.67 and 6.67 ns at the grade. The reset pins are
  bounded by 833 ps to their synchronizers.
* Latency: 10 cycles to the envelope (8.33 ns) and 21 to the DAC (17.50 ns),
  so the envelope leads its corrected sample by 9.17 ns (1.0: 9.78 ns).
* Port budgets: the external delays are unchanged in ps, so our room is
  55.6 ps smaller on every core_clk port and 111.1 ps on every AXI port.
  Without the clock path credit the smallest setup margins at SS are
  +107.0 ps on the DAC, +38.6 ps on the envelope and +130.4 ps on the front
  end, and every DAC and envelope output keeps at least 27.3 ps of hold at
  FF (run 024, ``port_margins.rst`` of the grade).
* Power: 75.2 mW at TT on the workload, with a static drop of 2.24 % on VDD
  and 2.19 % on VSS from the block's own M9 pins (``power.rst`` of the
  grade). Hold buffers take 2.58 % of the standard-cell area.
* Timing models: the resets and scan ports are written at the clock slew of
  their own registers (Timing models). The project's model check finds every
  port side of every model within 3.8 ps of the flat margins, and every
  reset and scan port within 1.0 ps (run 026). With release 2.0's models
  (commit 3f050a8) the SS model was 5.0 ps optimistic on ``fb_rst_n``.
* Feedback phase: with fb_clk locked at exactly half the core rate, about half
  of the receiver's phases make a capture pair every fourth sample at
  PAIR_SPACING 2, so the bins fill at half the rate and an update takes
  longer to collect (2,394 core cycles at most in run 029, against 1,876 at
  the other phases). The function is unchanged, and no phase needs to be
  held by the top.
* Synchronizers: the MTBF at SS is 1.6e11 years for the worst write pointer
  and 4.5e10 years for the block, with resets and clears taken to change
  twice a second (run 027, ``doc/generated/mtbf.rst``). A top that toggles
  the resets more often scales the reset rows by its own rate.

Release 2.2 of the grade
------------------------

Release 2.2 is the grade built again from synthesis with its RTL patch, which
counts the feedback FIFO as full at 32 words in place of 64 (specification,
Speed grade at 1.2 GHz, RTL). Its function at the ports within the specified
rates is 2.1's: the FIFO held at most 6 words in every bench run that drives
it and 5 at 600 MHz with every slot valid (``make grade-fifo-fill``, run 031).
Only a feedback clock faster than the drain now reaches OVERFLOW after 32
words of excess in place of 64. What differs for the top, from the final
database of run 031 (commit de78c75) and the tables of
``doc/generated/iqc_1200/``:

* Outline: 202.77 by 146.34 um (2.1: 202.28 by 145.80 um), from the larger
  netlist by the same floorplan rules. The pins keep their edges and order at
  new positions (``pin_map.rst`` of the grade), and the keep-outs follow the
  outline. The LEF of ``views/iqc_1200/`` is new.
* ``test_mode`` now has a port buffer beside its pin, like every other input,
  so the top sees one cell's input there (specification, Port buffers).
* Trees: insertion at SS is 235.2 ps for core_clk, 244.6 ps for axi_clk and
  236.9 ps for fb_clk, with skew of 14.7, 9.0 and 6.2 ps, the SRAM clock pins
  included; scan_clk 244.6 ps and 24.1 ps across the three trees
  (``clock_tree.rst`` of the grade). The top balances against the new means.
* Port margins without the clock path credit: the smallest setup margins at
  SS are +99 ps on the DAC (``dac0_valid``), +57 ps on the envelope
  (``env0_level``) and +134 ps on the front end (``dfe1_valid``); every DAC
  and envelope output keeps at least 27 ps of hold beyond the DAC's 30 ps at
  FF (``dac0_i``, ``dac0_q``); the inputs keep 80 ps beyond their 60 ps
  minimum and 116 ps beyond 100 ps (``fb0_data``); in shift the smallest
  hold at a port is 12 ps (``fb0_data``).
* Power: 75.3 mW at TT on the workload, with a static drop of 2.23 %
  (``power.rst`` of the grade). Hold buffers take 2.76 % of the
  standard-cell area (348.1 um2).
* Timing models: every port side of every model lies within 1.0 ps of the
  flat margins (run 031). All eight files of ``views/iqc_1200/`` are new.
* Scan: sixteen chains of 929 and 930 flops with two lockup latches, as in
  2.1 (``scan_chains.rst`` of the grade).
* Synchronizers: the MTBF at SS is 1.8e11 years for the worst write pointer
  and 8.4e9 years for the block (8.9e9 with fb_clk at 600 MHz), set by chain
  0's overflow synchronizer, which has 657.6 ps to resolve (2.1: 688.7 ps),
  with resets and clears taken to change twice a second
  (``doc/generated/mtbf.rst``, ``make mtbf`` on run 031's database).

Release 2.3 of the grade
------------------------

Release 2.3 is the grade at its specified feedback clock. The pairing unit
takes a feedback word in the grant cycle of the waiting pair, so captures
pair at the full rate at every phase of the receiver, and the FIFO is full at
its 64 words again (specification, Speed grade at 1.2 GHz, RTL). What
differs for the top, from the final database of run 033 (layout of commit
b6741c1) and the tables of ``doc/generated/iqc_1200/``:

* Feedback clock: the views time fb_clk at 1666.67 ps, the observation
  receiver's 600 MHz, where 2.0 to 2.2 timed it at 1562.5 ps. The receiver
  must still deliver a valid sample in every slot, locked to the transmit
  rate. The feedback phase no longer matters: every phase pairs at the full
  rate, and an update takes the same time at every phase.
* Overflow: a receiver faster than the drain, or a stalled drain, reaches
  OVERFLOW after 64 words of excess, as in 1.2. Within the specified rates
  the FIFO holds at most 5 words (``make grade-fifo-fill``, run 033).
* Outline: 202.39 by 145.80 um (2.2: 202.77 by 146.34 um), from the smaller
  netlist by the same floorplan rules. The pins keep their edges and order
  at new positions (``pin_map.rst`` of the grade), and the LEF of
  ``views/iqc_1200/`` is new.
* Trees: insertion at SS is 246.8 ps for core_clk, 252.4 ps for axi_clk and
  250.6 ps for fb_clk, with skew of 21.9, 8.7 and 9.6 ps, the SRAM clock
  pins included; scan_clk 252.4 ps and 27.5 ps across the three trees
  (``clock_tree.rst`` of the grade). The top balances against the new means.
* Port margins without the clock path credit: the smallest setup margins at
  SS are +115 ps on the DAC (``dac0_q``), +61 ps on the envelope
  (``env0_level``) and +133 ps on the front end (``dfe1_valid``); every DAC
  and envelope output keeps at least 25 ps of hold beyond the DAC's 30 ps at
  FF (``dac1_i``); the inputs keep 79 ps beyond their 60 ps minimum
  (``dfe0_i``) and 127 ps beyond 100 ps (``fb0_data``); in shift the
  smallest hold at a port is 14 ps (``scan_in``).
* Power: 74.9 mW at TT, 107.0 mA at 0.70 V, on sign-off's workload,
  ``test=workload`` alone at 600 MHz with every slot valid, with a static
  drop of 2.20 % on VDD and 2.15 % on VSS (``power.rst`` of the grade, run
  036). The 68.6 mW and 98.0 mA first given for 2.3 came from a run that also
  held ``pair_phase`` and a round at 15/8, and are withdrawn. The drop is set
  at the feedback FIFO's RAM of chain 0 and did not move with the total. Hold
  buffers take 2.62 % of the standard-cell area (328.8 um2).
* Timing models: every port side of every model lies within 1.0 ps of the
  flat margins (run 033). All eight files of ``views/iqc_1200/`` are new.
* Scan: sixteen chains of 929 and 930 flops with two lockup latches
  (``scan_chains.rst`` of the grade).
* Synchronizers: the MTBF at SS is 2.0e11 years for the worst write pointer
  and 6.5e10 years for the block, no synchronizer having less than 693 ps to
  resolve (``doc/generated/mtbf.rst``, ``make mtbf`` on run 033's database).
  These average the data edges over the clock. The receiver is locked at two
  core periods, so its phase is fixed, and at the worst fixed phase the worst
  write pointer has 8.9e8 years and the block 2.9e8 years (run 036).
