# Worst paths by mode, corner and clock pair

source [file join [file dirname [file normalize [info script]]] report_common.tcl]

set report_file [expr {[info exists ::env(WORST_PATHS_REPORT)] ? $::env(WORST_PATHS_REPORT) : "build/reports/worst_paths.txt"}]
set work_dir [file rootname $report_file]
set path_count 5

if {![info exists ::env(REPORT_SESSION)]} {
  set run_modes [expr {[info exists ::env(WORST_PATHS_MODES)] ? $::env(WORST_PATHS_MODES) : $modes}]
  set run_corners [expr {[info exists ::env(WORST_PATHS_CORNERS)] ? $::env(WORST_PATHS_CORNERS) : {slow typical fast}}]
  file mkdir $work_dir
  set problems {}
  set summary {}
  set report [open $report_file w]
  puts $report "Worst $path_count setup and hold paths for each clock pair on $flow_dir/$final_stage.def"
  puts $report "Parasitics: [expr {$signoff_parasitics eq "" ? "the flow's extraction" : "sign-off's extraction in $signoff_parasitics"}]"
  puts $report "Slack in ns. Stages: cells between the start point and the end point. Limited by: the largest"
  puts $report "single delay on the data path (clock to output of the start, input delay, cell or wire)."
  set total 0
  foreach corner $run_corners {
    foreach mode $run_modes {
      set corner_name [dict get $corner_names $corner]
      puts "paths: reading $mode at $corner_name"
      set result $work_dir/${mode}_$corner.txt
      set reason [run_session $mode $corner $result $work_dir/${mode}_$corner.log]
      if {$reason ne ""} {
        lappend problems "$mode at $corner cannot be read: $reason"
        continue
      }

      # Read the rows back and reject any that do not parse
      set channel [open $result]
      set rows {}
      foreach line [split [string trim [read $channel]] \n] {
        if {$line eq ""} {
          continue
        }
        if {[catch {llength $line} count] || $count != 7 || ![string is double -strict [lindex $line 2]]} {
          lappend problems "unparsed line in $result: [string range $line 0 80]"
          continue
        }
        lappend rows $line
      }
      close $channel

      # Require both checks in every mode
      foreach check {setup hold} {
        if {![llength [lsearch -all -glob -index 1 $rows "$check*"]]} {
          lappend problems "no $check path was found in $mode at $corner"
        }
      }
      if {[llength $rows] == 0} {
        continue
      }

      # Write the rows of each clock pair and check together
      incr total [llength $rows]
      puts $report "\n$mode, $corner_name"
      set heading ""
      foreach row [lsort -dictionary -index 0 [lsort -index 1 [lsort -real -index 2 $rows]]] {
        lassign $row pair check slack stages start end limit
        if {"$pair $check" ne $heading} {
          set heading "$pair $check"
          puts $report [format "\n  %s, %s" $pair $check]
          puts $report [format "    %8s %6s  %-44s %s" slack stages "limited by" "start point -> end point"]
        }
        set mark [expr {$slack < 0 ? "  VIOLATED" : ""}]
        puts $report [format "    %8.3f %6d  %-44s %s -> %s%s" $slack $stages $limit $start $end $mark]
      }
      set worst [lindex [lsort -real -index 2 $rows] 0]
      puts "paths: $mode at $corner_name, [llength $rows] paths, worst [format %.3f [lindex $worst 2]] ns ([lindex $worst 0] [lindex $worst 1])"
      foreach check {setup hold} {
        set sorted [lsort -real -index 2 [lsearch -all -inline -glob -index 1 $rows "$check*"]]
        if {[llength $sorted]} {
          lappend summary [list $mode $corner_name $check {*}[lrange [lindex $sorted 0] 0 2]]
        }
      }
    }
  }

  # Fail on a mode left out of the run
  foreach mode $modes {
    if {$mode ni $run_modes} {
      lappend problems "$mode was not read, so its sections are missing"
    }
  }

  # Write the worst path of each mode, corner and check
  puts $report "\nWorst path of each mode, corner and check"
  puts $report [format "\n  %-8s %-14s %-6s %8s  %s" mode corner check slack "clock pair"]
  foreach line $summary {
    lassign $line mode corner_name check pair label slack
    puts $report [format "  %-8s %-14s %-6s %8.3f  %s, %s" $mode $corner_name $check $slack $pair $label]
  }
  foreach problem $problems {
    puts "paths: FAIL $problem"
    puts $report "FAIL $problem"
  }
  set verdict [expr {[llength $problems] ? "FAIL" : "pass"}]
  puts $report "\n$total paths, [llength $problems] failed: $verdict"
  close $report
  puts "paths: $total paths written to $report_file: $verdict"
  exit [expr {[llength $problems] > 0}]
}

# Load one mode at one corner
lassign $::env(REPORT_SESSION) mode corner
load_final $mode $corner

proc clock_name {clock} {
  return [expr {$clock eq "NULL" || $clock eq "" ? "unclocked" : [get_full_name $clock]}]
}

# Find the delay of the launch arc from the arrival at the start instance's
# clock pin, either edge
proc launch_delay {pin arrival delay} {
  set best {}
  set instance [get_cells -quiet -of_objects $pin]
  if {$instance eq ""} {
    return {}
  }
  foreach clock_pin [get_pins -quiet -of_objects $instance -filter "is_register_clock == 1"] {
    foreach edge {rise fall} {
      set clock_arrival [get_property $clock_pin arrival_${delay}_$edge]
      if {[string is double -strict $clock_arrival] && $clock_arrival <= $arrival &&
          ($best eq "" || $arrival - $clock_arrival < $best)} {
        set best [expr {$arrival - $clock_arrival}]
      }
    }
  }
  return $best
}

# Describe a path by its number of cells and its largest single delay
proc describe {path delay} {
  set points [get_property $path points]
  set first [get_property [lindex $points 0] pin]
  set first_arrival [get_property [lindex $points 0] arrival]
  set largest {0.0 ""}
  if {[get_property $first is_port]} {
    set largest [list $first_arrival "input delay and clock"]
  } else {
    set launch [launch_delay $first $first_arrival $delay]
    if {$launch ne ""} {
      set master [short_cell [get_property [get_cells -of_objects $first] ref_name]]
      set largest [list $launch "$master clock to [get_name $first]"]
    }
  }
  set stages 0
  for {set index 1} {$index < [llength $points]} {incr index} {
    set from [get_property [lindex $points [expr {$index - 1}]] pin]
    set to [get_property [lindex $points $index] pin]
    set step [expr {[get_property [lindex $points $index] arrival] - [get_property [lindex $points [expr {$index - 1}]] arrival]}]
    set from_cell [expr {[get_property $from is_port] ? "" : [get_full_name [get_cells -of_objects $from]]}]
    set to_cell [expr {[get_property $to is_port] ? "" : [get_full_name [get_cells -of_objects $to]]}]
    if {$from_cell ne "" && $from_cell eq $to_cell} {
      incr stages
      set what [short_cell [get_property [get_cells -of_objects $to] ref_name]]
    } else {
      set what "wire"
    }
    if {$step > [lindex $largest 0]} {
      set largest [list $step $what]
    }
  }
  return [list $stages [format "%s %.3f" [lindex $largest 1] [lindex $largest 0]]]
}

# Take the worst paths of every clock pair, then those with no launching clock
set result [open $::env(REPORT_RESULT) w]
set clocks [all_clocks]
foreach {check delay} {setup max hold min} {
  set found {}
  foreach from $clocks {
    foreach to $clocks {
      lappend found {*}[find_timing_paths -from $from -to $to -path_delay $delay \
        -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
    }
  }
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    if {[clock_name [get_property $path startpoint_clock]] eq "unclocked"} {
      lappend found $path
    }
  }
  set kept {}
  foreach path $found {
    set pair "[clock_name [get_property $path startpoint_clock]] to [clock_name [get_property $path endpoint_clock]]"
    set role [$path check_role]
    set label [expr {$role in {setup hold} ? $check : "$check ($role)"}]
    set key [list $pair $label]
    if {[dict exists $kept $key] && [dict get $kept $key] >= $path_count} {
      continue
    }
    dict incr kept $key
    lassign [describe $path $delay] stages limit
    puts $result [list $pair $label [get_property $path slack] $stages \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $limit]
  }
}
close $result
