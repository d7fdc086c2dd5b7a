# LAYOUT SETTINGS OF THE 1.2 GHZ GRADE (iqc_1200)
# Read after flow/settings.tcl when make runs the grade (flow/grade.mk). Release 1.0's settings
# stand where this file is silent.
