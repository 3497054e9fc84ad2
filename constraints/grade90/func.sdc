# Functional mode of the 90 MHz grade: the mode's constraints with this folder's clk_dsp period

set grade_file [file join [file dirname [file normalize [info script]]] grade.tcl]
source [file join [file dirname [file normalize [info script]]] .. func.sdc]
