# Functional constraints of the 90 MHz grade for synthesis alone: the late
# derate 5% above the layout's, as room for what placement and the clock
# tree add to the paths that synthesis builds

set grade_file [file join [file dirname [file normalize [info script]]] grade.tcl]
source [file join [file dirname [file normalize [info script]]] .. func.sdc]
set_timing_derate -late 1.10
