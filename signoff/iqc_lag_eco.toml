include = "signoff/iqc_lag_eco.limits.toml"
design = "designs/iqc_lag_eco.json"

# The design's last four bench runs repeat test=est_errors at the seeds where release 1.1
# missed (runs 015 and 018). Every bench run gets the simulator's seed 1 ahead of its own
# plusargs, and the simulator takes the later seed. Gate-level runs from random starts append
# seeds of their own, which are then taken instead.

# axi_clk comes from the transmit PLL with core_clk, its rising edges on every second core
# edge, and the constraints time the two together.
related_clocks = [["axi_clk", "core_clk"]]

# files.synth is release 1.0's synthesized netlist with new fan-in for the changed registers of
# the three changed units, from the synthesis of the patched RTL (make eco-netlist), which make
# eco-netlist proves equal to the patched RTL with the RTL's unknowns free. The layout is release
# 1.0's final database with the same logic carried in (make eco-final).
[files]
synth = "build/eco/netlist/iqc.v"
def = "build/eco/pnr/final.def"
gds = "build/eco/pnr/final.gds"

# FROZEN
# Only the units whose RTL the patches change may differ: the lag searches of both chains and
# the estimator's solver, whose registers carry the units' names. make eco-except lists by name,
# by rule and from the patch's own records (build/eco/pnr/eco_except.txt): the start cells that
# the patch removed (dead cones of the changed registers, the removed flops, leaf buffers left
# without flops), start cells on changed nets that legalization moved after repair resized
# them, and registers outside the units whose scan input changed because an added or removed
# flop is their chain neighbour. Added cells and resizes in place are no change to the check.
# Any other change fails.
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
except = [
  "u_chain0.u_pair.u_lag.*",
  "u_chain1.u_pair.u_lag.*",
  "u_est.u_solve.*",
  # Written by make eco-except (flow/eco_except.py): begin
  # Written by make eco-except (flow/eco_except.py): end
]
reason = "a functional ECO of the lag search and the solver's register read on release 1.0's routed database. Cells of the three changed units (u_chain0.u_pair.u_lag, u_chain1.u_pair.u_lag, u_est.u_solve) are added and removed, with the clock tree's sinks that their registers add and remove and the leaf buffers left without sinks. Repair adds cells only on nets that the patch changed and resizes only the units' registers and the start cells that drive new loads. The DAC and envelope outputs get delay cells ahead of their port buffers (eco_out_hold_*), so that the top reads at least 10 ps of hold at FF. Registers outside the units keep their logic, and only the scan input of a chain neighbour of an added or removed flop changes. Everything else keeps release 1.0's cells, connections and places"

# ECO SIZE
# Derived from the patch before its layout, from build/eco/pnr/eco_cones.txt, which make
# eco-layout writes from the netlists and the start database alone:
# - cells_added: 11,060 cells of new logic and 692 added flops, an allowance of 10 % of the new
#   logic (1,106) for the slew, setup and hold repair of the changed nets, and at most 16 delay
#   cells on the outputs (four bits of dac1 are short of hold in 1.0): 12,874.
# - cells_removed: 6,693 cells of the start database left without loads (the 710 removed flops
#   among them), up to 20 leaf buffers left without flops, and 1 % (67) for the difference
#   between that estimate and the patch: 6,780.
# - cells_resized and cells_moved: repair may resize only the 5,635 registers of the changed
#   units that 1.0 keeps (6,345 less the 710 removed) and the 1,305 logic cells of the start
#   database that drive a net that new cells read, and legalization may move only those. Every
#   other start cell is kept from repair and locked: 6,940 each.
# - nets_rerouted: 24,416 nets on the changed pins, and half as many again for neighbours whose
#   wires the router moves to make room (run 016 measured 48 %): 36,624.
[[goal]]
figure = "cells_added"
max = 12874

[[goal]]
figure = "cells_removed"
max = 6780

[[goal]]
figure = "cells_resized"
max = 6940

[[goal]]
figure = "cells_moved"
max = 6940

[[goal]]
figure = "nets_rerouted"
max = 36624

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
