# Scan shift mode

# Define the clocks, with the clk_dsp period of the grade file: this folder's
# grade.tcl (releases 1.0 and 1.1), or the one that a speed grade's own mode
# file names in grade_file before it sources this file
if {![info exists grade_file]} {
  set grade_file [file join [file dirname [info script]] grade.tcl]
}
source $grade_file
unset grade_file
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
create_clock -name clk_dsp -period $dsp_period_ns [get_ports clk_dsp]
create_clock -name clk_smp -period 13.8889 [get_ports clk_smp]

# Shift runs with test_mode high. scan_en stays free and is timed as an input.
set_case_analysis 1 [get_ports test_mode]

# The functional clocks keep running through shift for the OCCs' own
# synchronizers and sequencers, while each OCC mux passes scan_clk. Hold the
# mux select high so that clk_dsp and clk_smp stop at the muxes.
set occ_muxes [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__mux2*" u_occ_*clock_mux*]
set_case_analysis 1 [get_pins -of_objects $occ_muxes -filter "lib_pin_name == S"]

source [file join [file dirname [info script]] common.tcl]

# Time every port on the tester's strobes
set outside [at_mean_arrival scan_clk]
set tester_share [expr {0.4 * 40.0}]
set shift_inputs [get_ports {scan_in[*] scan_en smp_i[*] smp_q[*] smp_valid m_axis_tready sched_data[*] sched_valid ring_in_data[*] ring_in_valid}]
set shift_outputs [get_ports {scan_out[*] m_axis_tdata[*] m_axis_tvalid m_axis_tlast sched_ready ring_out_data[*] ring_out_valid}]
set_input_delay {*}$outside -max $tester_share $shift_inputs
set_input_delay {*}$outside -min 0.0 $shift_inputs
set_output_delay {*}$outside -max $tester_share $shift_outputs
set_output_delay {*}$outside -min 0.0 $shift_outputs

# scan_en also enters each OCC through a 2-flop synchronizer on its
# functional clock. The tester may move it anywhere in a shift cycle, so bound
# that crossing to one shift period and drop hold.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks {clk_dsp clk_smp}]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks {clk_dsp clk_smp}]
