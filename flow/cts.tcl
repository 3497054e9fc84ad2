# Trial clock tree

source [file join [file dirname [info script]] setup.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Build the trees with skew bounded, so the tree builder does not trade it for slack
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew

# Read the constraints again with the tree built, so that port budgets count
# from the mean clock arrival as sign-off counts them
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Legalize the new buffers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# Report insertion delay and skew per clock
estimate_parasitics -placement
source $flow_scripts/../scripts/clock_tree_report.tcl

# Repair setup against the trial tree to see what it leaves
repair_timing -setup
detailed_placement
estimate_parasitics -placement
foreach clock {clk_dsp clk_smp clk_ring} {
  set end [lindex [find_timing_paths -path_delay max -group_path_count 1 -path_group $clock] 0]
  puts [format "cts: %-9s worst slack %7.3f ns after repair, %s to %s" $clock [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
report_checks -path_delay max -group_path_count 3 -digits 3 > $flow_dir/4_cts_timing.rpt

write_db $flow_dir/4_cts.odb
write_def $flow_dir/4_cts.def
