# LAYOUT SETTINGS OF THE 1.2 GHZ GRADE (iqc_1200)
# Read after flow/settings.tcl when make runs the grade (flow/grade.mk). Release 1.0's settings
# stand where this file is silent.

# CLOCK TREE
# The SRAM clock pins stay on the clock nets, so that the tree builder balances them with the
# registers (Clock plan, SRAM clock pins in a later layout). Run 024 found every macro pin
# inside its registers' spread at SS and FF.
set macro_clock_sinks tree

# PORT BUFFERS
# test_mode reached the one clock gate's enable over 101 um of unbuffered wire, since
# buffer_ports leaves out an input that case analysis holds. The timing models give the top
# that wire as one lumped load, 5.2 ps short of the block's RC timing of the test_mode setup at
# FF in shift (run 031). It now gets a port buffer like every other input.
set case_port_buffers {test_mode}
