# Constraints of one mode

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads
read_liberty $slow_lib
foreach master $sram_masters {
  read_liberty $sram_views/$master.lib
}
read_db $::env(STAGE_INPUT)

# Resolve the port budgets against the final tree and write them out flat
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $flow_dir/6_final_slow.spef
write_sdc -map_hpins $::env(VIEW_OUT)
puts "views: wrote $::env(VIEW_OUT)"
