include = "signoff/iqc_1200_fit_eco.limits.toml"
design = "designs/iqc_1200_fit_eco.json"

# The lag-fit ECO of release 2.4 on release 2.3's routed database of the 1.2 GHz grade: the
# grade's sources with the ECO's RTL and bench patches after the grade's four, synthesized with
# the grade's settings and constraints, and carried into the grade's final database (make
# fit-eco-final, flow/fit_eco.mk). Its constraints are the grade's (constraints/iqc_1200).

# axi_clk comes from the transmit PLL with core_clk, its rising edges on every second core
# edge, and the constraints time the two together.
related_clocks = [["axi_clk", "core_clk"]]

# files.synth is the grade's synthesized netlist with new fan-in for the changed registers of
# the changed units, from the synthesis of the patched RTL, which make fit-eco-netlist proves
# equal to the patched RTL with the RTL's unknowns free. The layout is the grade's final
# database with the same logic carried in.
[files]
synth = "build/iqc_1200_fit_eco/netlist/iqc.v"
def = "build/iqc_1200_fit_eco/pnr/final.def"
gds = "build/iqc_1200_fit_eco/pnr/final.gds"

# FROZEN
# Only the units whose logic the RTL patch changes may differ, as FIT_ECO_UNITS in
# flow/fit_eco.mk names them. make fit-eco-except writes the list between its two marks: the
# units' patterns, then by name and by rule from the patch's own records
# (build/iqc_1200_fit_eco/pnr/eco_except.txt) the start cells that the patch removed, start
# cells on changed nets that legalization moved after repair resized them, and registers
# outside the units whose scan input changed because an added or removed flop is their chain
# neighbour. Added cells and resizes in place are no change to the check. Any other change fails.
[frozen]
start = "build/iqc_1200/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
except = [
  # Written by make fit-eco-except (flow/eco_except.py): begin
  "u_chain0.u_pair.*",
  "u_chain1.u_pair.*",
  # Written by make fit-eco-except (flow/eco_except.py): end
]
reason = "a functional ECO of the lag search and the pairing unit on release 2.3's routed database of the grade. Cells of the changed units are added and removed, with the clock tree's sinks that their registers add and remove and the leaf buffers left without sinks. Repair adds cells only on nets that the patch changed and resizes only the units' registers and the start cells that drive new loads. DAC and envelope outputs that the grade leaves short of hold at FF without the clock path credit get delay cells ahead of their port buffers (eco_out_hold_*). Registers outside the units keep their logic, and only the scan input of a chain neighbour of an added or removed flop changes. Everything else keeps the grade's cells, connections and places"

# ECO SIZE
# Derived from the patch before its layout, from build/iqc_1200_fit_eco/pnr/eco_cones.txt, which
# make fit-eco-goals (flow/eco_goals.py) writes from the netlists and the start database alone,
# by release 1.2's rules:
# - cells_added: 24,004 cells of new logic and 4,522 added flops, an allowance of 10 % of the new
#   logic (2,401) for the slew, setup and hold repair of the changed nets, and no delay cells on
#   the outputs, since the grade leaves none short of hold: 30,927.
# - cells_removed: 12,993 cells of the start database left without loads (the 744 removed flops
#   among them), up to 20 leaf buffers left without flops, and 1 % (130) for the difference
#   between that estimate and the patch: 13,143.
# - cells_resized and cells_moved: repair may resize only the 4,638 registers of the changed
#   units that the grade keeps (5,382 less the 744 removed) and the 867 logic cells of the start
#   database that drive a net that new cells read, and legalization may move only those. Every
#   other start cell is kept from repair and locked: 5,505 each.
# - nets_rerouted: 46,328 nets on the changed pins, and half as many again for neighbours whose
#   wires the router moves to make room: 69,492.
[[goal]]
figure = "cells_added"
max = 30927

[[goal]]
figure = "cells_removed"
max = 13143

[[goal]]
figure = "cells_resized"
max = 5505

[[goal]]
figure = "cells_moved"
max = 5505

[[goal]]
figure = "nets_rerouted"
max = 69492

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



# FAULTS
# The own checks whose inputs are the ECO's own (its chains, tree, repair, outline, patched
# sources and timing models), each seen to fail on one damaged input of the ECO, in a copy of
# the project and its build. tests/faults/faults.mk damages the copy's layout in place (make
# fit-eco-fault-NAME), and the check then runs on the damaged database through fit-eco-do-CHECK.
# The floorplan faults of the grade have no counterpart, since the ECO has no placed stage.
[[fault]]
name = "scan_link_swap"
build = "make fit-eco-fault-chain-swap THREADS=2"
command = "make fit-eco-do-scan-shift THREADS=2 CHECK_THREADS=2"
says = "SCAN SHIFT FAIL"
needs = ["build/iqc_1200_fit_eco/pnr/final.odb", "build/iqc_1200_fit_eco/pnr/scan_chains.txt"]

[[fault]]
patch = "tests/faults/bresp_no_reset.patch"
build = "make fit-eco-sources"
command = "make fit-eco-do-xcheck THREADS=2 CHECK_THREADS=2"
says = "XCHECK FAIL"

[[fault]]
name = "clock_leaf_delay"
build = "make fit-eco-fault-leaf-delay THREADS=2"
command = "make fit-eco-do-clock-tree THREADS=2 CHECK_THREADS=2"
says = "FAIL core_clk"
needs = ["build/iqc_1200_fit_eco/pnr/final.odb"]

[[fault]]
name = "macro_clock_late"
build = "make fit-eco-fault-leaf-delay THREADS=2"
command = "make fit-eco-do-macro-clocks THREADS=2 CHECK_THREADS=2"
says = "FAIL u_chain0.u_snapshot.u_snap_ram.u_macro/clk"
needs = ["build/iqc_1200_fit_eco/pnr/final.odb"]

[[fault]]
name = "hold_cells_over_budget"
build = "make fit-eco-fault-hold-cells THREADS=2"
command = "make fit-eco-do-hold-buffers THREADS=2"
says = "FAIL hold buffers"
needs = ["build/iqc_1200_fit_eco/pnr/final.odb"]

[[fault]]
name = "slvt_past_share"
build = "make fit-eco-fault-slvt-swap THREADS=2"
command = "make fit-eco-do-vt-share THREADS=2"
says = "FAIL SLVT"
needs = ["build/iqc_1200_fit_eco/pnr/final.odb", "build/iqc_1200_fit_eco/pnr/final.def"]

[[fault]]
name = "die_grown"
build = "make fit-eco-fault-die-grow THREADS=2"
command = "make fit-eco-do-outline THREADS=2"
says = "FAIL die of final.odb differs"
needs = ["build/iqc_1200_fit_eco/pnr/final.odb", "build/iqc_1200_fit_eco/pnr/scan.def"]

[[fault]]
patch = "tests/faults/unconstrained_port_1200.patch"
command = "make fit-eco-do-port-margins THREADS=2 CHECK_THREADS=2"
says = "FAIL func SS: 1 port bits with logic but without a budget or a constrained path dfe1_valid"
needs = ["build/iqc_1200_fit_eco/pnr/final.odb"]

# The port-margin check holds the DAC and envelope outputs to 10 ps of hold at FF without the
# clock path credit, as on the grade.
[[fault]]
patch = "tests/faults/dac_hold_floor_1200.patch"
command = "make fit-eco-do-port-margins THREADS=2 CHECK_THREADS=2"
says = "FAIL func FF:"
needs = ["build/iqc_1200_fit_eco/pnr/final.odb"]

# Design errors that the bench must catch, in the ECO's patched sources
[[fault]]
patch = "tests/faults/short_core_reset_sync.patch"
build = "make fit-eco-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/axi_ready_in_reset.patch"
build = "make fit-eco-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/swap_boundary.patch"
build = "make fit-eco-sources"
fails = "bench"

# Errors of the lag fit and of its bench that the ECO's bench must catch, in the ECO's patched
# sources: each patches the ECO's RTL or bench patch
[[fault]]
patch = "tests/faults/fit_capture_done_freeze.patch"
build = "make fit-eco-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/fit_decision_at_end.patch"
build = "make fit-eco-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/fit_decision_late.patch"
build = "make fit-eco-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/fit_edge_passed.patch"
build = "make fit-eco-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/fit_floor_64.patch"
build = "make fit-eco-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/fit_full_scale_lag.patch"
build = "make fit-eco-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/fit_levels_gain_16.patch"
build = "make fit-eco-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/fit_no_conditioning.patch"
build = "make fit-eco-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/fit_no_margin.patch"
build = "make fit-eco-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/fit_origin_uneven.patch"
build = "make fit-eco-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/fit_pairing_on_edge.patch"
build = "make fit-eco-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/fit_pairs_after_no_lag.patch"
build = "make fit-eco-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/fit_reference_wrap.patch"
build = "make fit-eco-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/fit_rms_floor.patch"
build = "make fit-eco-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/fit_share_off.patch"
build = "make fit-eco-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/fit_short_tone_captures.patch"
build = "make fit-eco-sources"
fails = "bench"

# HAND-OFF VIEWS
# make fit-eco-final writes them to build/iqc_1200_fit_eco/views, and make fit-eco-update-views
# copies them into views/iqc_1200_fit_eco.
[[rebuilt]]
committed = "views/iqc_1200_fit_eco/iqc.lef"
built = "build/iqc_1200_fit_eco/views/iqc.lef"

[[rebuilt]]
committed = "views/iqc_1200_fit_eco/iqc_func.sdc"
built = "build/iqc_1200_fit_eco/views/iqc_func.sdc"

[[rebuilt]]
committed = "views/iqc_1200_fit_eco/iqc_shift.sdc"
built = "build/iqc_1200_fit_eco/views/iqc_shift.sdc"

[[rebuilt]]
committed = "views/iqc_1200_fit_eco/iqc_func_SS.lib"
built = "build/iqc_1200_fit_eco/views/iqc_func_SS.lib"

[[rebuilt]]
committed = "views/iqc_1200_fit_eco/iqc_func_TT.lib"
built = "build/iqc_1200_fit_eco/views/iqc_func_TT.lib"

[[rebuilt]]
committed = "views/iqc_1200_fit_eco/iqc_func_FF.lib"
built = "build/iqc_1200_fit_eco/views/iqc_func_FF.lib"

[[rebuilt]]
committed = "views/iqc_1200_fit_eco/iqc_shift_SS.lib"
built = "build/iqc_1200_fit_eco/views/iqc_shift_SS.lib"

[[rebuilt]]
committed = "views/iqc_1200_fit_eco/iqc_shift_FF.lib"
built = "build/iqc_1200_fit_eco/views/iqc_shift_FF.lib"

# A timing model whose hold arc on one input is 10 ps too long
[[fault]]
name = "model_arc"
build = "tclsh tests/faults/model_arc.tcl views/iqc_1200_fit_eco/iqc_func_SS.lib"
command = "make fit-eco-do-check-model MODEL_RUNS=func_SS THREADS=2 CHECK_THREADS=2"
says = "dfe0_i[5] min differs by"
needs = ["build/iqc_1200_fit_eco/pnr/final.odb", "build/iqc_1200_fit_eco/pnr/final.spef"]
