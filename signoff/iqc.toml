include = "signoff/iqc.limits.toml"
design = "design.json"

# axi_clk comes from the transmit PLL with core_clk, its rising edges on every second core
# edge, and the constraints time the two together.
related_clocks = [["axi_clk", "core_clk"]]

[files]
synth = "build/synth/iqc.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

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
from = ["u_chain*.u_fb_fifo.wptr_gray", "u_chain*.u_fb_fifo.rptr_gray", "u_chain*.u_fb_fifo.overflow_toggle"]
reason = "Gray-coded FIFO pointers and the overflow toggle between fb_clk and core_clk, each through a two-flop synchronizer"

# HAND-OFF VIEWS
# make views writes them to build/views, and make update-views copies them into views/.
[[rebuilt]]
committed = "views/iqc.lef"
built = "build/views/iqc.lef"

[[rebuilt]]
committed = "views/iqc_func.sdc"
built = "build/views/iqc_func.sdc"

[[rebuilt]]
committed = "views/iqc_shift.sdc"
built = "build/views/iqc_shift.sdc"

[[rebuilt]]
committed = "views/iqc_func_SS.lib"
built = "build/views/iqc_func_SS.lib"

[[rebuilt]]
committed = "views/iqc_func_TT.lib"
built = "build/views/iqc_func_TT.lib"

[[rebuilt]]
committed = "views/iqc_func_FF.lib"
built = "build/views/iqc_func_FF.lib"

[[rebuilt]]
committed = "views/iqc_shift_SS.lib"
built = "build/views/iqc_shift_SS.lib"

[[rebuilt]]
committed = "views/iqc_shift_FF.lib"
built = "build/views/iqc_shift_FF.lib"

# A timing model whose hold arc on one input is 10 ps too long
[[fault]]
name = "model_arc"
build = "tclsh tests/faults/model_arc.tcl views/iqc_func_SS.lib"
command = "make check-model MODEL_RUNS=func_SS CHECK_THREADS=2"
says = "dfe0_i[5] min differs by"
needs = ["build/pnr/final.odb"]
