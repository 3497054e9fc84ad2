# SRAM clock gates: the enable's setup and hold to each gate, and the gated
# clock at each macro's clk0 pin

source [file join [file dirname [file normalize [info script]]] report_common.tcl]

set report_file [expr {[info exists ::env(SRAM_GATES_REPORT)] ? $::env(SRAM_GATES_REPORT) : "build/reports/sram_gates.txt"}]
set work_dir [file rootname $report_file]
set min_slack [expr {[info exists ::env(SRAM_GATES_MIN_SLACK)] ? $::env(SRAM_GATES_MIN_SLACK) : 0.0}]
set macro_count [expr {[info exists ::env(SRAM_GATES_MACROS)] ? $::env(SRAM_GATES_MACROS) : 9}]
set sessions {func slow setup capture slow setup func fast hold capture fast hold}

if {![info exists ::env(REPORT_SESSION)]} {
  file mkdir $work_dir
  set problems {}
  set rows {}
  foreach {mode corner check} $sessions {
    puts "gates: reading $mode at [dict get $corner_names $corner] for $check"
    set result $work_dir/${mode}_$corner.txt
    set reason [run_session $mode $corner $result $work_dir/${mode}_$corner.log]
    if {$reason ne ""} {
      lappend problems "$mode at $corner cannot be read: $reason"
      continue
    }
    set channel [open $result]
    foreach line [split [string trim [read $channel]] \n] {
      if {[lindex $line 0] ne "gate" || [llength $line] != 7} {
        lappend problems "$mode at $corner: cannot read the line '$line'"
        continue
      }
      lassign $line - macro gate slack startpoint clock_pin arrival
      dict set rows $macro gate $gate
      dict set rows $macro $mode $corner [list $slack $startpoint $clock_pin $arrival]
    }
    close $channel
  }
  if {[dict size $rows] != $macro_count} {
    lappend problems "[dict size $rows] gated macros found, not $macro_count"
  }

  # One row for each macro
  set report [open $report_file w]
  puts $report "SRAM clock gates on $flow_dir/$final_stage.def"
  puts $report "Slack of the enable at the gate's GATE pin against its CLK pin, in ns; clk0 arrival of the macro at ss in func"
  puts $report [format "\n%-16s %-54s %9s %9s %9s %9s %9s" macro gate "setup ss" "setup ss" "hold ff" "hold ff" "clk0 ss"]
  puts $report [format "%-16s %-54s %9s %9s %9s %9s %9s" "" "" func capture func capture "func"]
  foreach macro [lsort [dict keys $rows]] {
    set row [format "%-16s %-54s" $macro [dict get $rows $macro gate]]
    foreach {mode corner check} $sessions {
      if {![dict exists $rows $macro $mode $corner]} {
        append row [format " %9s" -]
        lappend problems "$macro has no enable path in $mode at $corner"
        continue
      }
      lassign [dict get $rows $macro $mode $corner] slack startpoint
      if {![string is double -strict $slack]} {
        append row [format " %9s" $slack]
        lappend problems "$macro has no timed enable path in $mode at $corner"
        continue
      }
      append row [format " %9.3f" $slack]
      if {$slack < $min_slack} {
        lappend problems [format "%s enable %s slack %.3f ns in %s at %s, below %s ns, from %s" $macro $check $slack \
          $mode [dict get $corner_names $corner] $min_slack $startpoint]
      }
    }
    if {[dict exists $rows $macro func slow]} {
      lassign [dict get $rows $macro func slow] - - clock_pin arrival
      if {[string is double -strict $arrival]} {
        set arrival [format %.3f $arrival]
      }
      append row [format " %9s" $arrival]
      if {$clock_pin ne "gate"} {
        lappend problems "$macro clk0 is driven by $clock_pin, not by its gate"
      }
    }
    puts $report $row
  }
  foreach problem $problems {
    puts "gates: FAIL $problem"
    puts $report "FAIL $problem"
  }
  set verdict [expr {[llength $problems] ? "FAIL" : "pass"}]
  puts $report "\n[dict size $rows] gated macros, [llength $problems] failed: $verdict"
  close $report
  puts "gates: [dict size $rows] gated macros, [llength $problems] failed, written to $report_file: $verdict"
  exit [expr {[llength $problems] > 0}]
}

# Load one mode at one corner
lassign $::env(REPORT_SESSION) mode corner
load_final $mode $corner
set delay [expr {$corner eq "fast" ? "min" : "max"}]

# The worst enable path of each macro's gate, and what drives its clk0 pin
set result [open $::env(REPORT_RESULT) w]
foreach macro [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] {
  set macro_name [get_full_name $macro]
  set driver [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $macro_name/clk0]] -filter "direction == output"] 0]
  if {$driver eq ""} {
    puts $result [list gate [macro_label $macro_name] none none none none none]
    continue
  }
  set gate [get_cells -of_objects $driver]
  set gate_name [get_full_name $gate]
  set kind [expr {[string match $clock_gate_masters [get_property $gate ref_name]] ? "gate" : [short_cell [get_property $gate ref_name]]}]
  set paths [find_timing_paths -to [get_pins $gate_name/GATE] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  set slack none
  set startpoint none
  if {[llength $paths]} {
    set slack [get_property [lindex $paths 0] slack]
    set startpoint [get_full_name [get_property [lindex $paths 0] startpoint]]
  }
  set arrival [get_property [get_pins $macro_name/clk0] arrival_max_rise]
  puts $result [list gate [macro_label $macro_name] $gate_name $slack $startpoint $kind $arrival]
}
close $result
