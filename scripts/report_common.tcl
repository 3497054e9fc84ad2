# Final layout sessions for the timing reports

source [file join [file dirname [file normalize [info script]]] .. flow config.tcl]

# Read another layout of the flow, such as an ECO's, when named
if {[info exists ::env(FINAL_STAGE)]} {
  set final_stage $::env(FINAL_STAGE)
}
set_thread_count $threads

set corner_names {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
set typical_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set typical_spef [expr {[info exists ::env(REPORT_TYPICAL_SPEF)] ? $::env(REPORT_TYPICAL_SPEF) : "$flow_dir/${final_stage}_typical.spef"}]

# Time on the parasitics that sign-off extracted from the same layout, when
# given, so that a report gives sign-off's slack. The flow's own extraction
# reads about 7% more wire capacitance.
set signoff_parasitics [expr {[info exists ::env(REPORT_PARASITICS)] ? $::env(REPORT_PARASITICS) : ""}]
set sdc_dir [expr {[info exists ::env(REPORT_SDC_DIR)] ? $::env(REPORT_SDC_DIR) : $constraints_dir}]

# Run the calling script for one mode and corner in a session of its own, as
# sign-off does. Return the reason when it wrote no result.
proc run_session {mode corner result log} {
  file delete $result
  set ::env(REPORT_SESSION) [list $mode $corner]
  set ::env(REPORT_RESULT) $result
  set failed [catch {exec [info nameofexecutable] -exit [info script] >& $log}]
  unset ::env(REPORT_SESSION)
  if {!$failed && [file exists $result]} {
    return ""
  }
  set reason "no log"
  if {[file readable $log]} {
    set channel [open $log]
    set reason [lindex [split [string trim [read $channel]] \n] end]
    close $channel
  }
  return "$reason (see $log)"
}

# Load one mode at one corner of the final layout with the corner's SPEF
proc load_final {mode corner} {
  global flow_dir final_stage sdc_dir tech_lef cell_lef sram_masters sram_views slow_lib fast_lib typical_lib typical_spef
  global signoff_parasitics corner_names
  set cell_lib [dict get [list slow $slow_lib typical $typical_lib fast $fast_lib] $corner]
  set spef_file [dict get [list slow $flow_dir/${final_stage}_slow.spef typical $typical_spef fast $flow_dir/${final_stage}_fast.spef] $corner]
  if {$signoff_parasitics ne ""} {
    set spef_file [file join $signoff_parasitics [dict get $corner_names $corner].spef]
  }
  set def_file $flow_dir/$final_stage.def
  foreach file [list $def_file $spef_file $cell_lib $sdc_dir/$mode.sdc] {
    if {![file readable $file]} {
      error "missing $file"
    }
  }
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef $sram_views/$master.lef
  }
  read_liberty $cell_lib
  foreach master $sram_masters {
    read_liberty $sram_views/$master.lib
  }
  read_def $def_file

  # Read the parasitics before the constraints, as sign-off does. The port
  # budgets count from the register nearest the mean arrival of the built
  # tree, which without wire delays is another register.
  read_spef $spef_file
  set ::clock_tree_built 1
  read_sdc $sdc_dir/$mode.sdc
  set_propagated_clock [all_clocks]

  # Read them again, as sign-off does, so that no net keeps a reduced model
  # from before the port loads
  read_spef $spef_file
}

proc macro_label {name} {
  if {[regexp {g_bank\[(\d+)\]\.g_phase\[(\d+)\]} $name -> bank phase]} {
    return "bank $bank phase $phase"
  }
  if {[regexp {u_store} $name]} {
    return "store"
  }
  return $name
}

proc short_cell {name} {
  return [string map {sky130_fd_sc_hd__ "" sky130_sram_ sram_} $name]
}
