# Block timing view

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

# Load one corner alone, so that the view takes no delay from another
set corner $::env(VIEW_CORNER)
read_liberty [dict get [list slow $slow_lib fast $fast_lib] $corner]
foreach master $sram_masters {
  read_liberty $sram_views/$master.lib
}
read_db $::env(STAGE_INPUT)

# Read the constraints without port drivers, which the view would otherwise
# count into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $flow_dir/6_final_$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_OUT)
puts "views: wrote $::env(VIEW_OUT)"
