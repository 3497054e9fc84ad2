# At-speed capture mode

# Define the clocks, with the clk_dsp period of the grade file: this folder's
# grade.tcl (releases 1.0 and 1.1), or the one that a speed grade's own mode
# file names in grade_file before it sources this file
if {![info exists grade_file]} {
  set grade_file [file join [file dirname [info script]] grade.tcl]
}
source $grade_file
unset grade_file
create_clock -name clk_dsp -period $dsp_period_ns [get_ports clk_dsp]
create_clock -name clk_smp -period 13.8889 [get_ports clk_smp]

# Capture runs with test_mode high and scan_en low. test_mode turns the ring
# domain over to occ_dsp's output, so the ring flops capture on clk_dsp.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Outside shift every scan flop ignores its scan data, so hold scan_in low to
# leave the scan data pins of the first flops untimed.
set_case_analysis 0 [get_ports scan_in*]

# Each OCC has switched its mux to the functional side before it opens its
# gate for the two capture pulses, and scan_clk is idle, so hold the mux
# select low to time the pulses from clk_dsp and clk_smp alone.
set occ_muxes [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__mux2*" u_occ_*clock_mux*]
set_case_analysis 0 [get_pins -of_objects $occ_muxes -filter "lib_pin_name == S"]

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] interfaces.tcl]

# Time the register ring on clk_dsp
set outside [at_mean_arrival clk_dsp]
set ring_share [expr {0.4 * $dsp_period_ns}]
set_input_delay {*}$outside -max $ring_share [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$outside -min 0.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$outside -max $ring_share [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {ring_out_data[*] ring_out_valid}]

# The two OCCs pulse independently, so clk_dsp and clk_smp stay asynchronous
# in capture. Every path between them ends in a synchronizer or in held data,
# as in functional use, so bound each to the faster period, which is clk_dsp's,
# and drop hold.
set_max_delay $dsp_period_ns -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_dsp]
set_max_delay $dsp_period_ns -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_smp]
