# Functional mode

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
create_clock -name clk_ring -period 100.0 [get_ports clk_ring]

# Functional use holds the test controls inactive, so every OCC passes its
# functional clock and the ring domain runs on clk_ring.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Outside shift every scan flop ignores its scan data, so hold scan_in low to
# leave the scan data pins of the first flops untimed.
set_case_analysis 0 [get_ports scan_in*]

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] interfaces.tcl]

# Time the register ring
set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -max 40.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$outside -min 0.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$outside -max 60.0 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {ring_out_data[*] ring_out_valid}]

# The three functional clocks are asynchronous. Every path between them ends
# in a 2-flop synchronizer or in data held stable under a synchronized request
# or Gray pointer, so bound each crossing to the faster clock's period, which
# keeps the skew between pointer bits and held data within one cycle, and
# drop the hold check. The clk_dsp bounds take the grade's period because
# clk_dsp is the fastest clock, and must be revisited for a grade where it
# is not.
set_max_delay $dsp_period_ns -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_dsp]
set_max_delay $dsp_period_ns -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_smp]
set_max_delay $dsp_period_ns -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_dsp]
set_max_delay $dsp_period_ns -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_ring]
set_max_delay 13.8889 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_smp]
set_max_delay 13.8889 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks {clk_dsp clk_ring}]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks {clk_smp clk_ring}]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks {clk_dsp clk_smp}]
