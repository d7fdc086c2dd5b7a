# LAYOUT SETTINGS OF THE 1.2 GHZ GRADE (iqc_1200)
# Read after flow/settings.tcl when make runs the grade (flow/grade.mk). Release 1.0's settings
# stand where this file is silent.

# CLOCK TREE
# The SRAM clock pins stay on the clock nets, so that the tree builder balances them with the
# registers (Clock plan, SRAM clock pins in a later layout). Run 024 found every macro pin
# inside its registers' spread at SS and FF.
set macro_clock_sinks tree
