# Modes and corners

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

# Load both corners, the SRAMs' typical views in each
read_liberty $slow_lib
read_liberty $fast_lib
set sram_libs {}
foreach master $sram_masters {
  read_liberty $sram_views/$master.lib
  lappend sram_libs $sram_views/$master.lib
}
read_db $::env(STAGE_INPUT)

# Time every mode at both corners, so that repairs see shift and capture too
foreach mode $modes {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty [concat $slow_lib $sram_libs]
  define_scene ${mode}_fast -mode $mode -liberty [concat $fast_lib $sram_libs]
}

# Read the constraints with the tree built, so that port budgets count from
# the mean clock arrival at each corner
set ::clock_tree_built 1
foreach mode $modes {
  set_mode $mode
  read_sdc [file join [file dirname $::env(SDC)] $mode.sdc]
  set_propagated_clock [all_clocks]
}
set_mode [lindex $modes 0]
source $platform_dir/setRC.tcl
set_dont_use $dont_use

proc report_slack {stage} {
  global modes
  foreach mode $modes {
    foreach corner {slow fast} {
      foreach {side check} {max setup min hold} {
        puts [format "%s: %-7s %-4s %-5s worst %7.3f ns, total %9.3f ns" $stage $mode $corner $check \
          [worst_slack -scene ${mode}_$corner -$side] [total_negative_slack -scene ${mode}_$corner -$side]]
      }
    }
  }
}
