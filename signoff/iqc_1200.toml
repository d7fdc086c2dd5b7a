include = "signoff/iqc_1200.limits.toml"
design = "designs/iqc_1200.json"

# The 1.2 GHz grade: release 1.2's function with the grade's pairing patch, and the bench of
# release 1.2 with the grade's bench patch, implemented from synthesis to GDS with core_clk at
# 833.33 ps in the grade's own folder (make grade-final, flow/grade.mk). Its constraints are
# those of release 1.0 at the grade's clocks (constraints/iqc_1200).
# The bench runs fb_clk at two core periods with every slot valid. Its first run is the
# workload alone, which gives the activity for power. Release 1.2's pattern (fb_clk at 15/8
# core periods with gap slots) runs in gap_updates, the first updates of est_exact and the
# second lag run (+slot_gaps), and pair_exact runs the receiver at 1.99 core periods.

# axi_clk comes from the transmit PLL with core_clk, its rising edges on every second core
# edge, and the constraints time the two together.
related_clocks = [["axi_clk", "core_clk"]]

[files]
synth = "build/iqc_1200/synth/iqc.v"
def = "build/iqc_1200/pnr/final.def"
gds = "build/iqc_1200/pnr/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/iqc_1200/iqc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iqc_1200/iqc_shift.sdc"]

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
reason = "asynchronous reset pins, each sampled by one three-flop synchronizer: core_rst_n and axi_rst_n on core_clk, whose edges include every axi_clk edge, and fb_rst_n on fb_clk. Every other domain follows that synchronizer through registers"

[[crossing]]
scheme = "synchroniser"
from = ["u_chain*.u_fb_fifo.wptr_gray", "u_chain*.u_fb_fifo.rptr_gray", "u_chain*.u_fb_fifo.overflow_toggle", "u_chain*.u_fb_fifo.fb_cleared", "u_chain*.u_fb_fifo.core_cleared"]
reason = "Gray-coded FIFO pointers, the overflow toggle and the clear level of each FIFO side between fb_clk and core_clk, each through a two-flop synchronizer. In a reset each side zeroes its pointer and the toggle only while the other side's clear level, crossed to it, shows that side in clear, where it neither samples them nor moves its own pointer, so every change that the other side can sample is one Gray step"

[[crossing]]
scheme = "synchroniser"
from = ["u_clkrst.fb_busy"]
stages = 3
reason = "the feedback reset as the fb_clk logic takes it, held for the minimum pulse, into core_clk through a three-flop reset synchronizer, so that the core aborts a capture and shows RESET_STATUS[1] exactly when the feedback side and its FIFO were reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_clkrst.core_busy"]
stages = 3
reason = "the core reset as the core_clk logic takes it, from its first synchronized sample to the end of the local resets, into fb_clk through a three-flop reset synchronizer, so that the feedback side is reset with the core and after the FIFO readers have stopped"


# FAULTS
# The own checks whose inputs are the grade's own (its placement, chains, tree, repair, outline,
# constraints and timing models), each seen to fail on one damaged input of the grade, in a copy
# of the project and its build. tests/faults/faults.mk damages the copy's layout in place
# (make grade-fault-NAME), and the check then runs on the damaged database, which -o keeps make
# from rebuilding.
[[fault]]
name = "floorplan_pin_edge"
build = "make grade-fault-pin-edge THREADS=2"
command = "make grade-do-layout-check THREADS=2 GRADE_MAKE_ARGS='-o build/iqc_1200/pnr/placed.odb'"
says = "FAIL pin sides"
needs = ["build/iqc_1200/pnr/placed.odb", "build/iqc_1200/pnr/placed.def", "build/iqc_1200/pnr/scan.def", "build/iqc_1200/pnr/scan_chains.txt"]

[[fault]]
name = "floorplan_chain_cut"
build = "make grade-fault-chain-cut THREADS=2"
command = "make grade-do-layout-check THREADS=2 GRADE_MAKE_ARGS='-o build/iqc_1200/pnr/placed.odb'"
says = "FAIL scan chains"
needs = ["build/iqc_1200/pnr/placed.odb", "build/iqc_1200/pnr/placed.def", "build/iqc_1200/pnr/scan.def", "build/iqc_1200/pnr/scan_chains.txt"]

[[fault]]
name = "scan_link_swap"
build = "make grade-fault-chain-swap THREADS=2"
command = "make grade-do-scan-shift THREADS=2 CHECK_THREADS=2"
says = "SCAN SHIFT FAIL"
needs = ["build/iqc_1200/pnr/final.odb", "build/iqc_1200/pnr/scan_chains.txt"]

[[fault]]
patch = "tests/faults/bresp_no_reset.patch"
build = "make grade-sources"
command = "make grade-do-xcheck THREADS=2 CHECK_THREADS=2"
says = "XCHECK FAIL"

[[fault]]
name = "clock_leaf_delay"
build = "make grade-fault-leaf-delay THREADS=2"
command = "make grade-do-clock-tree THREADS=2 CHECK_THREADS=2"
says = "FAIL core_clk"
needs = ["build/iqc_1200/pnr/final.odb"]

[[fault]]
name = "macro_clock_late"
build = "make grade-fault-leaf-delay THREADS=2"
command = "make grade-do-macro-clocks THREADS=2 CHECK_THREADS=2"
says = "FAIL u_chain0.u_snapshot.u_snap_ram.u_macro/clk"
needs = ["build/iqc_1200/pnr/final.odb"]

[[fault]]
name = "hold_cells_over_budget"
build = "make grade-fault-hold-cells THREADS=2"
command = "make grade-do-hold-buffers THREADS=2"
says = "FAIL hold buffers"
needs = ["build/iqc_1200/pnr/final.odb"]

[[fault]]
name = "slvt_past_share"
build = "make grade-fault-slvt-swap THREADS=2"
command = "make grade-do-vt-share THREADS=2"
says = "FAIL SLVT"
needs = ["build/iqc_1200/pnr/final.odb", "build/iqc_1200/pnr/final.def"]

[[fault]]
name = "die_grown"
build = "make grade-fault-die-grow THREADS=2"
command = "make grade-do-outline THREADS=2"
says = "FAIL die of final.odb differs"
needs = ["build/iqc_1200/pnr/final.odb", "build/iqc_1200/pnr/scan.def"]

[[fault]]
patch = "tests/faults/unconstrained_port_1200.patch"
command = "make grade-do-port-margins THREADS=2 CHECK_THREADS=2"
says = "FAIL func SS: 1 port bits with logic but without a budget or a constrained path dfe1_valid"
needs = ["build/iqc_1200/pnr/final.odb"]

# The port-margin check holds the grade's DAC and envelope outputs to 10 ps of hold at FF
# without the clock path credit.
[[fault]]
patch = "tests/faults/dac_hold_floor_1200.patch"
command = "make grade-do-port-margins THREADS=2 CHECK_THREADS=2"
says = "FAIL func FF:"
needs = ["build/iqc_1200/pnr/final.odb"]

# Design errors that the bench must catch, in the grade's patched sources
[[fault]]
patch = "tests/faults/short_core_reset_sync.patch"
build = "make grade-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/axi_ready_in_reset.patch"
build = "make grade-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/swap_boundary.patch"
build = "make grade-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/pair_grant_feedback.patch"
build = "make grade-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/pack_lone_swap.patch"
build = "make grade-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/pack_odd_swap.patch"
build = "make grade-sources"
fails = "bench"

# The grade's FIFO fill and pair probe runs (make grade-fifo-fill), each branch on a design
# error of its own
[[fault]]
name = "fifo_fill_flood_at_32"
patch = "tests/faults/fifo_full_at_32.patch"
command = "make grade-fifo-fill"
says = "the flood did not hold a FIFO at 64 words with a word dropped"

[[fault]]
name = "fifo_fill_slow_drain"
patch = "tests/faults/fifo_slow_drain.patch"
command = "make grade-fifo-fill"
says = "a FIFO held more than 8 words or dropped one within the specified rates"

[[fault]]
name = "pair_probe_grant_feedback"
patch = "tests/faults/pair_grant_feedback.patch"
command = "make grade-fifo-fill"
says = "a pair handed to the bins differs from the feedback and reference streams"

[[fault]]
name = "pair_probe_no_consecutive_take"
patch = "tests/faults/pair_no_grant_take.patch"
command = "make grade-fifo-fill"
says = "no pair taken in the cycle after another take was checked on a chain"

# HAND-OFF VIEWS
# make grade-final writes them to build/iqc_1200/views, and make grade-update-views copies them
# into views/iqc_1200.
[[rebuilt]]
committed = "views/iqc_1200/iqc.lef"
built = "build/iqc_1200/views/iqc.lef"

[[rebuilt]]
committed = "views/iqc_1200/iqc_func.sdc"
built = "build/iqc_1200/views/iqc_func.sdc"

[[rebuilt]]
committed = "views/iqc_1200/iqc_shift.sdc"
built = "build/iqc_1200/views/iqc_shift.sdc"

[[rebuilt]]
committed = "views/iqc_1200/iqc_func_SS.lib"
built = "build/iqc_1200/views/iqc_func_SS.lib"

[[rebuilt]]
committed = "views/iqc_1200/iqc_func_TT.lib"
built = "build/iqc_1200/views/iqc_func_TT.lib"

[[rebuilt]]
committed = "views/iqc_1200/iqc_func_FF.lib"
built = "build/iqc_1200/views/iqc_func_FF.lib"

[[rebuilt]]
committed = "views/iqc_1200/iqc_shift_SS.lib"
built = "build/iqc_1200/views/iqc_shift_SS.lib"

[[rebuilt]]
committed = "views/iqc_1200/iqc_shift_FF.lib"
built = "build/iqc_1200/views/iqc_shift_FF.lib"

# A timing model whose hold arc on one input is 10 ps too long
[[fault]]
name = "model_arc"
build = "tclsh tests/faults/model_arc.tcl views/iqc_1200/iqc_func_SS.lib"
command = "make grade-do-check-model MODEL_RUNS=func_SS THREADS=2 CHECK_THREADS=2"
says = "dfe0_i[5] min differs by"
needs = ["build/iqc_1200/pnr/final.odb", "build/iqc_1200/pnr/final.spef"]
