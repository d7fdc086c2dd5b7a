include = "signoff/iqc_lag_eco.limits.toml"
design = "designs/iqc_lag_eco.json"

# axi_clk comes from the transmit PLL with core_clk, its rising edges on every second core
# edge, and the constraints time the two together.
related_clocks = [["axi_clk", "core_clk"]]

# files.synth is release 1.0's synthesized netlist with the fan-in of every changed register
# taken from the synthesis of the patched RTL (make eco-netlist), which make eco-synth proves
# equal to the patched RTL with unknowns free. The layout is release 1.0's final database with
# the same logic carried in (make eco-final).
[files]
synth = "build/eco/netlist/iqc.v"
def = "build/eco/pnr/final.def"
gds = "build/eco/pnr/final.gds"

# FROZEN
# The clock tree keeps every buffer, place and net of 1.0 but for the sinks of the lag searches'
# registers, which the change adds and removes, and five leaf buffers whose flops were all
# removed and that no added flop lay near (build/eco/pnr/routed.log).
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_chain0.u_pair.u_lag.*", "u_chain1.u_pair.u_lag.*", "clkbuf_leaf_216_core_clk", "clkbuf_leaf_217_core_clk", "clkbuf_leaf_262_core_clk", "clkbuf_leaf_312_core_clk", "clkbuf_leaf_313_core_clk"]
reason = "a functional ECO of the lag search on release 1.0's routed database: ports, pin shapes and order, the outline and the clock tree stay as released. The lag searches' registers added (692) and removed (710) are the clock tree's only new and lost sinks, and the five leaf buffers that drove only removed registers go with them"

# ECO SIZE
# The patch (build/eco/pnr/eco_cones.txt) adds 15,322 cells and removes 8,505 cells of dead
# logic and 710 flops. The bounds leave 5 % of the added cells for the slew, setup and hold
# repair that follows on the changed nets, and 5 % of the removed ones for the leaf buffers and
# repair cells that go with them. Repair resizes a few dozen cells on the changed nets. Every
# net with a changed pin is routed again (21,582 in the patch and some 200 in each repair), and
# the router also moves the wires of neighbouring nets where it needs their tracks, which
# counts as rerouted too: run 016 measured 32,037 in all, and the bound leaves 6 % above that.
[[goal]]
figure = "cells_added"
max = 16100

[[goal]]
figure = "cells_removed"
max = 9700

[[goal]]
figure = "cells_resized"
max = 100

[[goal]]
figure = "nets_rerouted"
max = 34000

# BENCH SEEDS
# test=est_errors at the seeds where release 1.1 missed (runs 015 and 018). The simulator's
# seed given here follows the one that every run gets, and the later one is taken.
[[extra_bench]]
top = "iqc_tb"
files = ["build/eco/src/tb/iqc_model.sv", "build/eco/src/tb/iqc_tb.sv"]
plusargs = [
  "+test=est_errors +verilator+seed+10",
  "+test=est_errors +verilator+seed+44",
  "+test=est_errors +verilator+seed+69",
  "+test=est_errors +verilator+seed+100",
]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/iqc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iqc_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after the first placement"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "DLLx1 lockup latches where a scan chain passes from one clock domain to the next"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "byte address bits below the 32-bit register word, which AXI4-Lite accesses ignore"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n", "fb_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by its own three-flop synchronizer in every domain it clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_chain*.u_fb_fifo.wptr_gray", "u_chain*.u_fb_fifo.rptr_gray", "u_chain*.u_fb_fifo.overflow_toggle", "u_chain*.u_fb_fifo.fb_cleared", "u_chain*.u_fb_fifo.core_cleared"]
reason = "Gray-coded FIFO pointers, the overflow toggle and the clear level of each FIFO side between fb_clk and core_clk, each through a two-flop synchronizer. In a reset each side zeroes its pointer and the toggle only while the other side's clear level, crossed to it, shows that side in clear, where it neither samples them nor moves its own pointer, so every change that the other side can sample is one Gray step"

[[crossing]]
scheme = "synchroniser"
from = ["u_clkrst.core_busy"]
stages = 3
reason = "the core reset as the core_clk logic takes it, from its first synchronized sample to the end of the local resets, into fb_clk through a three-flop reset synchronizer, so that the feedback side is reset with the core and after the FIFO readers have stopped"

# HAND-OFF VIEWS
# make eco-final writes them to build/eco/views, and make eco-update-views copies them into
# views/iqc_lag_eco.
[[rebuilt]]
committed = "views/iqc_lag_eco/iqc.lef"
built = "build/eco/views/iqc.lef"

[[rebuilt]]
committed = "views/iqc_lag_eco/iqc_func.sdc"
built = "build/eco/views/iqc_func.sdc"

[[rebuilt]]
committed = "views/iqc_lag_eco/iqc_shift.sdc"
built = "build/eco/views/iqc_shift.sdc"

[[rebuilt]]
committed = "views/iqc_lag_eco/iqc_func_SS.lib"
built = "build/eco/views/iqc_func_SS.lib"

[[rebuilt]]
committed = "views/iqc_lag_eco/iqc_func_TT.lib"
built = "build/eco/views/iqc_func_TT.lib"

[[rebuilt]]
committed = "views/iqc_lag_eco/iqc_func_FF.lib"
built = "build/eco/views/iqc_func_FF.lib"

[[rebuilt]]
committed = "views/iqc_lag_eco/iqc_shift_SS.lib"
built = "build/eco/views/iqc_shift_SS.lib"

[[rebuilt]]
committed = "views/iqc_lag_eco/iqc_shift_FF.lib"
built = "build/eco/views/iqc_shift_FF.lib"
