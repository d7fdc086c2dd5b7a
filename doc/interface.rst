Interface
=========

The block ``iqc`` corrects two uplink chains. Each chain takes one complex
sample per core_clk cycle from the front end, sends an envelope level to the
ET modulator and a corrected sample to the DAC, and receives feedback from its
observation path on fb_clk. Software reaches the block through one AXI4-Lite
slave on axi_clk. This note gives what is seen at the pins and the registers.
The arithmetic behind the data is in the specification (Correction datapath),
and the capture and estimator rules are in "Capture, pairing and binning" and
"Estimator algorithm".

Ports
-----

In the port names C stands for the chain, 0 or 1 (``dfe0_i``, ``dfe1_i``).
Samples are two's complement. Budgets are the external delays at the pin,
counted from the mean arrival of the clock at the port registers. Every input
is driven by a BUFx2_ASAP7_75t_R and every output drives 10 fF.

Front end (west edge)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 40

   * - Port
     - Dir
     - Width
     - Clock
     - Budget at the pin
   * - ``dfeC_i``
     - in
     - 16
     - core_clk
     - input delay 60 ps min, 360 ps max
   * - ``dfeC_q``
     - in
     - 16
     - core_clk
     - input delay 60 ps min, 360 ps max
   * - ``dfeC_valid``
     - in
     - 1
     - core_clk
     - input delay 60 ps min, 360 ps max

A sample whose valid is low is taken as I = Q = 0. Every cycle is a sample
slot, valid or not, so the front end has no ready and the chain never stalls.

DAC and envelope (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 40

   * - Port
     - Dir
     - Width
     - Clock
     - Budget at the pin
   * - ``dacC_i``
     - out
     - 16
     - core_clk
     - output delay 440 ps, hold 30 ps
   * - ``dacC_q``
     - out
     - 16
     - core_clk
     - output delay 440 ps, hold 30 ps
   * - ``dacC_valid``
     - out
     - 1
     - core_clk
     - output delay 440 ps, hold 30 ps
   * - ``envC_level``
     - out
     - 12
     - core_clk
     - output delay 490 ps, hold 0 ps
   * - ``envC_valid``
     - out
     - 1
     - core_clk
     - output delay 490 ps, hold 0 ps

``envC_level`` is unsigned. A sample on the front-end pins in core_clk cycle
t is on the envelope pins in cycle t + 10 and on the DAC pins in cycle t + 21,
with its valid bit. Both latencies are fixed. While a valid output bit is low,
the data bits beside it are zero.

Feedback (south edge)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 40

   * - Port
     - Dir
     - Width
     - Clock
     - Budget at the pin
   * - ``fbC_data``
     - in
     - 64
     - fb_clk
     - input delay 100 ps min, 750 ps max
   * - ``fbC_valid``
     - in
     - 2
     - fb_clk
     - input delay 100 ps min, 750 ps max

A beat carries two samples, sample 0 first: ``fbC_data[15:0]`` is i0,
``[31:16]`` q0, ``[47:32]`` i1 and ``[63:48]`` q1. ``fbC_valid[0]`` marks
sample 0 and ``fbC_valid[1]`` sample 1. Only valid samples are kept, in
order. They are packed two to a FIFO word, and a lone valid sample waits in
the packer for the next one. The observation path must deliver samples at the
transmit sample rate, frequency-locked to the transmit PLL, because pairing
counts samples. At 600 MHz that is 15 valid slots in 16 on average.

AXI4-Lite and interrupt (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 40

   * - Port
     - Dir
     - Width
     - Clock
     - Budget at the pin
   * - ``s_axi_awaddr``
     - in
     - 12
     - axi_clk
     - input delay 0 ps min, 800 ps max
   * - ``s_axi_awvalid``
     - in
     - 1
     - axi_clk
     - input delay 0 ps min, 800 ps max
   * - ``s_axi_awready``
     - out
     - 1
     - axi_clk
     - output delay 710 ps, hold 0 ps
   * - ``s_axi_wdata``
     - in
     - 32
     - axi_clk
     - input delay 0 ps min, 800 ps max
   * - ``s_axi_wstrb``
     - in
     - 4
     - axi_clk
     - input delay 0 ps min, 800 ps max
   * - ``s_axi_wvalid``
     - in
     - 1
     - axi_clk
     - input delay 0 ps min, 800 ps max
   * - ``s_axi_wready``
     - out
     - 1
     - axi_clk
     - output delay 710 ps, hold 0 ps
   * - ``s_axi_bresp``
     - out
     - 2
     - axi_clk
     - output delay 710 ps, hold 0 ps
   * - ``s_axi_bvalid``
     - out
     - 1
     - axi_clk
     - output delay 710 ps, hold 0 ps
   * - ``s_axi_bready``
     - in
     - 1
     - axi_clk
     - input delay 0 ps min, 800 ps max
   * - ``s_axi_araddr``
     - in
     - 12
     - axi_clk
     - input delay 0 ps min, 800 ps max
   * - ``s_axi_arvalid``
     - in
     - 1
     - axi_clk
     - input delay 0 ps min, 800 ps max
   * - ``s_axi_arready``
     - out
     - 1
     - axi_clk
     - output delay 710 ps, hold 0 ps
   * - ``s_axi_rdata``
     - out
     - 32
     - axi_clk
     - output delay 710 ps, hold 0 ps
   * - ``s_axi_rresp``
     - out
     - 2
     - axi_clk
     - output delay 710 ps, hold 0 ps
   * - ``s_axi_rvalid``
     - out
     - 1
     - axi_clk
     - output delay 710 ps, hold 0 ps
   * - ``s_axi_rready``
     - in
     - 1
     - axi_clk
     - input delay 0 ps min, 800 ps max
   * - ``irq``
     - out
     - 1
     - axi_clk
     - output delay 710 ps, hold 0 ps

AxPROT is not implemented. ``irq`` is active high and comes straight from an
axi_clk register.

Clocks, resets and test (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 40

   * - Port
     - Dir
     - Width
     - Clock
     - Budget at the pin
   * - ``core_clk``
     - in
     - 1
     - 888.889 ps
     - scan_clk in shift
   * - ``axi_clk``
     - in
     - 1
     - 1777.778 ps
     - scan_clk in shift
   * - ``fb_clk``
     - in
     - 1
     - 1666.667 ps
     - scan_clk in shift
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - 889 ps max to the synchronizer
   * - ``axi_rst_n``
     - in
     - 1
     - asynchronous
     - 889 ps max to the synchronizer
   * - ``fb_rst_n``
     - in
     - 1
     - asynchronous
     - 889 ps max to the synchronizer
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional mode, 1 in shift
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - 0 in functional mode, 1 in shift
   * - ``scan_in``
     - in
     - 16
     - scan_clk
     - shift only: input delay 0 ns min, 3.0 ns max
   * - ``scan_out``
     - out
     - 16
     - scan_clk
     - shift only: output delay 3.0 ns, hold 0 ns

axi_clk rises with every second core_clk edge and comes from the same PLL.
fb_clk is asynchronous to both. In scan shift the three clock pins carry one
100 MHz scan_clk. ``scan_out`` toggles in functional mode and must be ignored
there.

Register map
------------

The slave decodes a 12-bit byte address with 32-bit data. Address bits [1:0]
are ignored. Fields not listed read 0 and ignore writes. Registers marked C
live in the core_clk domain. An access to one of them that meets a pending or
active core reset (``RESET_STATUS[0]`` set) answers SLVERR and has no effect,
as given under Resets. Every other address answers SLVERR and a read of it
returns 0. Reset values are those after the reset of the register's own
domain.

Common and estimator registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 14 56

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4951_4313
     - [31:8] 0x495143, [7:4] version 1, [3:0] POLY_ORDER (reset value
       shown for order 3)
   * - 0x004
     - IRQ_STATUS
     - W1C
     - 0
     - chain 0 events at [5:0], chain 1 at [13:8], [16] EST_DONE,
       [17] EST_ERROR (see Events)
   * - 0x008
     - IRQ_ENABLE
     - RW
     - 0
     - same bit positions as IRQ_STATUS
   * - 0x00C
     - RESET_STATUS
     - RO
     - 0
     - [0] core reset pending or active, [1] feedback reset active as seen
       in the core domain
   * - 0x020
     - EST_CTRL
     - RW
     - 0
     - [0] CHAIN, [1] AUTO, [6:4] MU_SHIFT m (mu = 2^-m)
   * - 0x024
     - EST_CMD
     - WO
     - 0
     - [0] START, [1] STOP
   * - 0x028
     - EST_CFG
     - RW
     - 0x0080_0408
     - [5:0] MIN_PAIRS (1 to 32, reset 8), [11:8] MAX_CAPTURES (1 to 15,
       reset 4), [31:16] MIN_WEIGHT (reset 0x0080)
   * - 0x02C
     - EST_COND
     - RW
     - 0x0000_0100
     - [15:0] COND_FRAC, a fraction of 2^16
   * - 0x030
     - EST_STATUS
     - RO
     - 0
     - [0] BUSY, [7:4] CODE, [15:8] MEASURED_BINS (bit b for bin b, last
       fit), [31:16] UPDATES (updates with code 1, wraps)

When an update ends, BUSY, CODE, MEASURED_BINS and UPDATES change at the same
axi_clk edge, and EST_DONE or EST_ERROR is set in IRQ_STATUS at that edge too.
A read of EST_STATUS that returns BUSY low therefore returns the final status
of the update.

With AUTO set, BUSY stays high from START to the end of the last update.
At the end of each AUTO update CODE, MEASURED_BINS and UPDATES change and
EST_DONE or EST_ERROR is set while BUSY stays high, and the next update
starts without a gap. This holds when a core reset cancels an update with
code 5 too, because the next update keeps BUSY high while it waits for the
reset to end. Software in AUTO therefore follows UPDATES or the events, not
BUSY. When AUTO is cleared, the update in progress, or one that waits for a
core reset to end, runs to its end, and BUSY falls there with its status.
STOP ends the run of updates at once with code 7, and BUSY falls.

``irq`` is the OR of ``IRQ_STATUS & IRQ_ENABLE`` and follows a change of
either register within one axi_clk cycle. The scaling of MIN_WEIGHT and
COND_FRAC, and the use of MIN_PAIRS and MU_SHIFT, are given in "Estimator
algorithm".

Chain registers
~~~~~~~~~~~~~~~

Chain c has its block at 0x100 + 0x100 c, so chain 0 at 0x100 and chain 1 at
0x200. Offsets below are within the block. The coefficient registers exist
for k = 0 to POLY_ORDER, and the offsets of higher k are unmapped.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 10 56

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - [0] SRC (0 software, 1 estimator), [1] FREEZE
   * - 0x004
     - CMD
     - WO, C
     - 0
     - [0] SWAP, [1] FIFO_CLEAR
   * - 0x008
     - STATUS
     - RO, C
     - 0, then SRC_EFFECTIVE follows CTRL.SRC
     - [0] SHADOW_COMPLETE, [1] CAPTURE_BUSY, [2] COLLECT_BUSY,
       [3] RING_READY, [7:4] CAPTURE_CODE, [8] LAG_NONE, [15:12] LAG
       (two's complement, -4 to +4), [16] SRC_EFFECTIVE
   * - 0x010
     - LOOP_DELAY
     - RW
     - 0
     - [8:0] D in samples; values above 480 read back as written and act
       as 480
   * - 0x014
     - CAPTURE_CFG
     - RW
     - 0x0002_1000
     - [12:0] CAPTURE_LEN (1 to 4096, reset 4096), [23:16] PAIR_SPACING
       (reset 2)
   * - 0x018
     - LAG_MIN_ENERGY
     - RW
     - 0
     - [31:0], scaled as in "Capture, pairing and binning"
   * - 0x01C
     - SWAP_INDEX
     - RO, C
     - 0
     - [31:0] reference index n of the first sample on the new bank
   * - 0x020
     - BIN_COUNT_LO
     - RO, C
     - 0
     - bin b count (0 to 32) at [8b+7:8b], bins 0 to 3
   * - 0x024
     - BIN_COUNT_HI
     - RO, C
     - 0
     - bin b count at [8(b-4)+7:8(b-4)], bins 4 to 7
   * - 0x028
     - SNAP_INDEX
     - RW
     - 0
     - [8:0] ring slot
   * - 0x02C
     - SNAP_HEAD
     - RO, C
     - 0
     - [8:0] slot of the next ring write (always even)
   * - 0x030
     - SNAP_DATA
     - RO, C
     - not reset
     - [31:16] q, [15:0] i of slot SNAP_INDEX
   * - 0x040 + 8k
     - SHADOW_RE[k]
     - RW, C
     - 0
     - [17:0] real part of shadow c_k; reads sign-extended to 32 bits
   * - 0x044 + 8k
     - SHADOW_IM[k]
     - RW, C
     - 0
     - [17:0] imaginary part of shadow c_k, as SHADOW_RE
   * - 0x080 + 8k
     - ACTIVE_RE[k]
     - RO, C
     - 0
     - [17:0] real part of active c_k, sign-extended
   * - 0x084 + 8k
     - ACTIVE_IM[k]
     - RO, C
     - 0
     - [17:0] imaginary part of active c_k, sign-extended

Coefficients are Q1.17 (range -1 to 1 - 2^-17). Writes to bits [31:18] of a
coefficient register are ignored.

Field values
~~~~~~~~~~~~

A field written outside its stated range reads back as written. MAX_CAPTURES
0, CAPTURE_LEN 0 and PAIR_SPACING 0 act as 1, CAPTURE_LEN 4097 to 8191 acts
as 4096, and D above 480 acts as 480. MIN_PAIRS 0 acts as 1, and MIN_PAIRS
above 32 leaves every bin unmeasured, so the update ends with code 2.
COND_FRAC 0 acts as 1.

.. list-table:: Capture codes (STATUS.CAPTURE_CODE, last capture)
   :header-rows: 1
   :widths: 8 60

   * - Code
     - Meaning
   * - 0
     - no capture since the core reset
   * - 1
     - done (on the 1.2 GHz grade from release 2.4, done with an interior
       lag)
   * - 2
     - aborted by a feedback reset
   * - 3
     - aborted by FIFO_CLEAR
   * - 4
     - aborted by a FIFO overflow
   * - 5
     - aborted by FREEZE
   * - 6
     - refused, because the ring has not been refilled (RING_READY low)
   * - 7
     - done without a lag. No window was decided on an interior lag, so
       LAG_NONE is set and the capture took no pairs. It is not an abort (no
       CAPTURE_ABORT), and the estimator sees code 1. The 1.2 GHz grade from
       release 2.4 only ("Capture, pairing and binning", Lag fit of the 1.2
       GHz grade). ID is the same as in earlier releases, and software tells
       this case by the code alone, since no earlier release ends a capture
       with code 7.

.. list-table:: Estimator codes (EST_STATUS.CODE, last update)
   :header-rows: 1
   :widths: 8 60

   * - Code
     - Meaning
   * - 0
     - idle since the AXI reset
   * - 1
     - updated: shadow loaded and swapped
   * - 2
     - too few measured bins (fewer than POLY_ORDER + 1)
   * - 3
     - saturated coefficient
   * - 4
     - collection aborted (a capture ended with code 2 to 6)
   * - 5
     - cancelled: a swap after its collection ended, or a core reset during
       the update
   * - 6
     - swap refused or dropped by the chain
   * - 7
     - stopped by software

Codes 2 to 4 leave the shadow bank unchanged. Codes 5 to 7 can leave a
loaded shadow bank that was not swapped.

Events
~~~~~~

Each IRQ_STATUS bit is set by its event and cleared by writing 1 to it. When
an event and a clear meet on a bit in one cycle, the bit stays set, so no
event is lost. The AXI reset clears every bit, and the other resets raise
only the bits named under Resets.

.. list-table::
   :header-rows: 1
   :widths: 8 18 60

   * - Bit
     - Name
     - Set when
   * - 0
     - SWAP_DONE
     - a swap has copied the shadow bank into the active bank
   * - 1
     - SWAP_REFUSED
     - a swap request from the effective source found the shadow bank
       incomplete, or an estimator swap request was cancelled
   * - 2
     - DROPPED_SW
     - a software shadow write or swap was dropped because SRC_EFFECTIVE
       is 1
   * - 3
     - DROPPED_EST
     - an estimator shadow write or swap was dropped because SRC_EFFECTIVE
       is 0
   * - 4
     - CAPTURE_ABORT
     - a capture ended with code 2 to 6
   * - 5
     - OVERFLOW
     - a feedback word found the FIFO full and was dropped
   * - 16
     - EST_DONE
     - an update ended with code 1
   * - 17
     - EST_ERROR
     - an update ended with code 2 to 6

Bits 0 to 5 are those of chain 0; chain 1 uses bits 8 to 13 in the same
order. Estimator code 7 sets no bit, because software asked for it. Capture
code 7 sets none either, since it is not an abort.

AXI4-Lite behaviour
-------------------

Responses are OKAY (0b00) or SLVERR (0b10). A read answered SLVERR returns 0.

* SLVERR is given for an unmapped address, and for an access to a C register
  that meets a core reset (see Resets). Nothing else gives SLVERR. A write to a
  read-only register is ignored with OKAY, and a read of EST_CMD or CMD
  returns 0 with OKAY.
* WSTRB applies to the bytes written and leaves the other bytes of the
  register unchanged. On a command register a bit acts only if its byte is
  strobed, and on IRQ_STATUS only strobed bytes clear. A write with WSTRB
  0b0000 completes with OKAY and has no effect, and counts as no shadow write.
* The slave holds at most one write and one read at a time. It may accept AW
  and W in either order or together, and takes no new write until BVALID and
  BREADY have met, nor a new read until RVALID and RREADY have met. A master
  can start the next access in the cycle after that handshake.
* A write takes effect before its response, and a read accepted after a
  write's response sees that write. This holds for C registers too, so a
  shadow write followed by CMD.SWAP swaps the written value.
* A response comes within 16 axi_clk cycles after the address (and, for a
  write, the data) has been accepted, SNAP_DATA included. The testbench can
  use this bound as its watchdog.
* A read and a write may be in progress in the same cycle. A read accepted
  in the same cycle as a write of the same register, or later, returns the
  value after the write (for IRQ_STATUS, the value after the clear), and one
  accepted before it returns the value before it. For two different
  registers the order is free.
* While the axi_clk logic is in reset, AWREADY, WREADY and ARREADY are low
  and BVALID and RVALID are low. An access in flight when ``axi_rst_n``
  falls is dropped without a response, so the master must be reset with it.
  Whether a C write in flight still takes effect is given under Resets.

Coefficient banks
-----------------

Each chain has an active bank, read by the correction datapath, and a shadow
bank, written by software or by the estimator. CTRL.SRC asks for a source,
and STATUS.SRC_EFFECTIVE shows the one that the chain obeys. SRC_EFFECTIVE
follows CTRL.SRC only while the estimator is not loading that chain, so a
change in the middle of a load waits for the load to end.

A shadow write or a swap request from the source that is not effective is
dropped and raises DROPPED_SW or DROPPED_EST. A shadow write with WSTRB
other than 0b0000 counts as a write of that coefficient part. The shadow bank
is complete (STATUS.SHADOW_COMPLETE) when the effective source has written
each of its 2 (POLY_ORDER + 1) parts at least once since the last swap, the
last change of SRC_EFFECTIVE or the core reset, in any order.

A swap request from the effective source is carried out at once when the bank
is complete. The shadow is copied into the active bank between two samples,
SWAP_DONE is raised and SWAP_INDEX holds the reference index of the first
sample corrected with the new bank. Completeness is then cleared, and the
shadow keeps its contents. A swap request on an incomplete bank is refused
with SWAP_REFUSED and changes nothing. An estimator swap request is also
cancelled, with SWAP_REFUSED and code 5, when a swap has happened after its
collection ended, or a core reset after the collection began. A swap during
the collection does not cancel it, because the collection then starts afresh
on the new bank.

The reference index n counts core_clk cycles. The sample taken by the input
registers at core_clk edge 6 after ``core_rst_n`` rises has n = 0 (see
Resets), and every later cycle adds one, valid or not. Because ring slot n
mod 512 holds sample n, a testbench can find the origin of n from the ring.

Snapshot ring
-------------

Every reference sample, zero when its valid was low, is written to the ring
of its chain, two samples to a RAM word. Slot s of the ring holds the newest
sample with n mod 512 = s. SNAP_HEAD is the slot of the next word to be
written. While the ring is frozen after at least 512 writes, the oldest
sample is in slot SNAP_HEAD and the newest in slot SNAP_HEAD - 1 (mod 512).

Setting CTRL.FREEZE stops the ring writes at a word boundary. The first
SNAP_HEAD or SNAP_DATA read accepted after the response to that write
returns frozen state, and the ring does not change again until FREEZE is
cleared. Clearing FREEZE restarts the writes at the slot of the current
sample. RING_READY falls when FREEZE is set and after a core reset, and rises
once 512 new samples have been written with FREEZE clear. Captures are
refused while RING_READY is low.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - AXI read and write on one register in one cycle
     - A read accepted in the same cycle as a write of the same register,
       or later, returns the value after the write, and one accepted before
       it returns the value before it.
   * - AXI read and write on two registers in one cycle
     - Order free.
   * - IRQ event and W1C clear on one bit in one cycle
     - The bit stays set.
   * - Software and estimator shadow writes in one core cycle
     - The effective source's write is applied. The other is dropped with
       its flag.
   * - Software and estimator swap requests in one core cycle
     - The effective source's request is judged as above. The other is
       dropped with its flag.
   * - A second swap request right after a swap
     - Refused with SWAP_REFUSED unless every part has been written again,
       because the swap cleared completeness. Two requests from one source
       are never pending at once, because software gets its response and the
       estimator its result only after the chain has judged the request.
   * - CTRL.SRC written while the estimator loads that chain
     - SRC_EFFECTIVE changes when the load ends. The estimator's writes and
       swap request are judged against the old source.
   * - Ring write and a SNAP_DATA read of the slot being written
     - The write has the RAM first. Unless FREEZE is set, the read returns
       the word before or after that write, and which one is free.
   * - SNAP_DATA read and a pairing read in one free RAM cycle
     - The SNAP_DATA read first. The pairing unit takes a later pair.
   * - Capture writing the bin RAM while the estimator reads it
     - Cannot happen. The estimator reads a chain's bins only after its
       collection has ended, and starts the next collection only after the
       reading.
   * - A swap during a collection
     - The bin counts are cleared and the collection starts afresh at the
       swap. The update is measured against the new bank and can end with
       code 1.
   * - A swap after the collection, while the estimator reads, fits or
       loads
     - The estimator's swap request is cancelled with code 5. Its shadow
       load, if it took place, stays unswapped.
   * - FIFO_CLEAR during a capture
     - The FIFO is emptied, the capture ends with code 3, CAPTURE_ABORT is
       raised and the collection's bins are discarded. Outside a capture
       FIFO_CLEAR only empties the FIFO.
   * - FREEZE set during a capture
     - The capture ends with code 5, and later captures are refused (code 6)
       until RING_READY is set again.
   * - A capture configuration register written during a capture
     - The running capture keeps the value that it sampled at its start.
       The next capture uses the new one.
   * - EST_CMD with START and STOP together
     - STOP. START while BUSY is ignored, and STOP while idle does nothing.

The configuration registers sampled by each capture are LOOP_DELAY,
CAPTURE_CFG and LAG_MIN_ENERGY. EST_CTRL, EST_CFG and EST_COND are sampled at
the start of each update, so AUTO updates follow changes from the next update
on. STOP ends an update with code 7. If it arrives in the load phase, the
shadow bank can be left partly written and no swap is requested.

Resets
------

Each reset pin is active low and asynchronous at the pin. Each domain's logic
follows the pin by three to four edges of its own clock, as the tables below
give. ``core_rst_n`` and ``axi_rst_n`` are sampled by core_clk and
``fb_rst_n`` by fb_clk, and every other domain follows that clock's sample,
so a pulse is taken by every domain that it concerns or by none. A pulse
shorter than the minimum acts as one of the minimum length, with every effect
in the table below, as long as an edge of its sampling clock samples it low,
which is certain for a pulse of two cycles of that clock or more. A pulse
that no edge of that clock samples is ignored by every domain.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Pin
     - Minimum pulse
     - A reset of this domain alone
   * - ``core_rst_n``
     - 16 core_clk cycles (14.2 ns)
     - Both chains are reset: both banks cleared to zero, the datapath,
       ring, capture, pairing, binning and the FIFO read side. The FIFO
       write side and the packer are cleared too, after the read side has
       stopped. Outputs are zero with valid low until new
       samples come through. C registers answer SLVERR. A running update
       ends with code 5 and raises EST_ERROR. The AXI registers and
       IRQ_STATUS keep their state.
   * - ``axi_rst_n``
     - 4 axi_clk cycles (7.1 ns)
     - The AXI registers take their reset values, ``irq`` falls and the
       estimator goes idle with code 0. A collection in flight is abandoned
       by its chain: the bins are cleared, CAPTURE_BUSY and COLLECT_BUSY
       fall, CAPTURE_CODE keeps its value and no event is raised.
       SRC_EFFECTIVE returns to software. The datapath keeps running on its
       active bank, and the shadow bank keeps its contents.
   * - ``fb_rst_n``
     - 4 fb_clk cycles (6.7 ns)
     - The FIFO is cleared on both sides and the packer emptied. A capture
       running when the feedback side takes the reset ends with code 2 and
       raises CAPTURE_ABORT, and the update that started its collection
       ends with code 4 and raises EST_ERROR. ``RESET_STATUS[1]`` is set
       while the reset is seen in the core domain. A capture that would
       start before the FIFO has been cleared starts once it has been, and
       so does one that started after the feedback side took the reset:
       CAPTURE_BUSY falls for the wait, and no event is raised. A START
       accepted after the pin falls is therefore not aborted by this reset
       when the pin falls away from an fb_clk edge. The Specification,
       Resets gives the edges, and the two core cycles before the reset in
       which a capture that starts can go either way.
       The datapath and the registers carry on.

No port accepts a transfer while the logic behind it is in reset:

* Front-end samples are not taken while the core logic is in reset, and the
  DAC and envelope outputs are zero with valid low.
* Feedback samples are dropped while the fb_clk logic is in reset, because of
  either ``fb_rst_n`` or ``core_rst_n``.
* AXI ready outputs are low while the axi_clk logic is in reset.
* C registers refuse accesses while a core reset is pending or active, as
  below. Estimator writes in that time are dropped without a flag.

Resets of several domains may overlap in any order, and each domain comes
out of reset with the state given above.

Core reset at the sample ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core logic is cleared at the same core_clk edges in both chains. In the
table, edge 1 is the first core_clk rising edge after the pin changes. The
edges hold when the pin changes away from a core_clk edge, as in simulation,
and each can be one edge later when it changes close to edge 1.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Event
     - After the fall
     - After the rise
   * - Last edge at which the core logic runs normally
     - 13
     -
   * - Core logic cleared, outputs zero with valid low
     - from 14
     - to 5
   * - First sample taken by the input registers (n = 0)
     -
     - 6

A sample is lost when any edge of its way from the input registers to the
output registers lies in the cleared range. Every envelope and DAC output
registered from edge 14 after the fall is therefore zero with valid low,
until sample n = 0 reaches the envelope registers at edge 15 and the DAC
registers at edge 26 after the rise.

Core register accesses around a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slave starts an access at the axi_clk edge after its address (for a write,
its address and data) has been accepted, or later if the other access is still
in progress. It judges a C register access at its start edge and at each of
the three edges after it, and a SNAP_DATA read at its start edge and each of
the four edges after it, because its data arrives at the fourth. If
``RESET_STATUS[0]`` is set at any of these edges, the access answers SLVERR
and has no effect. Otherwise it completes normally. A write then reaches the
chain at the third edge after its start and takes effect before the core logic
enters reset, and a read returns values from before the reset. No C access is
therefore answered OKAY and then lost.

The core logic enters reset ten core_clk cycles after its synchronizer
asserts, so ``RESET_STATUS[0]`` is set at least two axi_clk cycles ahead of
it. In the table, edge 1 is the first axi_clk rising edge after the pin
changes and edge 0 the last one before it. Where two values are given, the
first holds when the pin changes away from an edge, as in simulation, and the
second when it changes close to edge 1.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - After ``core_rst_n`` falls
     - axi_clk edge
   * - ``RESET_STATUS[0]`` seen set by the slave
     - 4 or 5
   * - Core logic in reset
     - from 7
   * - Last start of a C access that completes normally
     - 0 or 1 (SNAP_DATA -1 or 0)
   * - Last OKAY response of a C register (write, read)
     - 6 or 7, 4 or 5
   * - First start of a C access that answers SLVERR
     - 1 or 2 (SNAP_DATA 0 or 1)

A C write that completes normally answers 6 edges after its start, a SNAP_DATA
read 5 edges after it and any other read 4 edges after it, that is, BVALID or
RVALID rises at that edge, and the master samples it at the next. This holds whatever
the ring writes, the capture's ring reads and FREEZE do. A refused access
answers 1 edge after its start when ``RESET_STATUS[0]`` is already set there.
Otherwise a refused write or read answers 4 edges after its start, and a
refused SNAP_DATA read 1 edge after the first edge at which
``RESET_STATUS[0]`` is set, so 2 to 5 edges after its start. The chain may
still carry out a refused SNAP_DATA read before it enters reset. Its answer
then reaches the slave while ``RESET_STATUS[0]`` is set and is dropped, so a
later read never takes it.

After ``core_rst_n`` rises, ``RESET_STATUS[0]`` is clear from edge 6 when the
pin rises in the first core_clk cycle of an axi_clk cycle, and from edge 7
when it rises in the second, and up to one edge later when the pin changes
close to a core_clk edge. The core logic is then out of reset, so an access
that starts at or after that edge completes normally and one that starts
before it answers SLVERR.

Writes in flight at an AXI reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Edges here are axi_clk edges counted from the pin change as above, and
hold when the pin changes away from a clock edge. The axi_clk logic is in
reset from edge 4 after ``axi_rst_n`` falls to edge 3 after it rises. The
ready outputs are low at those edges, and BVALID and RVALID from one edge
later. The chains ignore every request from the axi_clk domain from
core_clk edge 5 after the fall until the axi_clk logic has left reset.

A C write that is in flight when the pin falls gets no response, but it
still takes effect when its request reaches the chain in time. A write
reaches the chain at the third edge after its start, and it takes effect
when that edge is edge 1 or earlier, or edge 2 or earlier when the pin
falls in the second core_clk cycle of an axi_clk cycle. Otherwise it has
no effect. Either way a coefficient part is written whole or not at all, and
a swap or FIFO_CLEAR is carried out whole or not at all. Because the master
cannot tell which happened, software must write the shadow bank again after
an AXI reset before it asks for a swap.

The estimator sends the parts of a shadow load one at a time in the order
SHADOW_RE[0], SHADOW_IM[0], SHADOW_RE[1] and so on, and requests the swap
after the last one. A load that the AXI reset cuts leaves the parts sent
before the reset, by the same rule, and the other parts as they were, and
no swap is requested. The reset returns SRC_EFFECTIVE to software. Where
the reset changes SRC_EFFECTIVE it clears completeness, and a complete
software bank stays complete, so a partly loaded bank is never swapped: a
software swap is refused until software has written every part.
