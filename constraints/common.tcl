# Settings for every mode

# Set clock margins
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views exist only at the typical corner, so their delays take a
# 10% derate each way at every corner.
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# Hold the whole design to the standard cells' own 1.5 ns.
set_max_transition 1.5 [current_design]

# The SRAM views are characterized up to an input slew of 0.04 ns, so any real
# edge is read off the end of their tables. Hold the SRAM clock pins, which
# start the half-cycle read, to 0.25 ns, which the layout meets at ss with
# about 70 ps to spare. The other SRAM inputs reach 1.26 ns at ss and keep
# the design limit, because their setup slack is at least 4.4 ns at ss. The
# timers take set_max_transition on clocks, ports and the design only, so
# scripts/sram_pins.tcl checks these two at the pins.
set sram_clock_max_transition 0.25
set sram_max_transition 1.5

# Drive and load the ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl

# Each raw reset is asserted at any time and released through reset_sync, or
# straight from the tester in test modes. Bound it to one clk_dsp period so
# that a release reaches every flop within a cycle of the fastest clock, and
# drop removal, which the synchronizer or the tester's wait covers.
set reset_ports [get_ports {dsp_rst_n smp_rst_n ring_rst_n}]
set_max_delay $dsp_period_ns -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
