# Capture-mode crossings between clk_smp and clk_dsp

source [file join [file dirname [file normalize [info script]]] .. flow config.tcl]

# Read another layout of the flow, such as an ECO's, when named
if {[info exists ::env(FINAL_STAGE)]} {
  set final_stage $::env(FINAL_STAGE)
}
set_thread_count $threads

set sdc_file [expr {[info exists ::env(CROSSING_SDC)] ? $::env(CROSSING_SDC) : [file join $constraints_dir capture.sdc]}]
set report_file [expr {[info exists ::env(CROSSING_REPORT)] ? $::env(CROSSING_REPORT) : "build/reports/capture_crossings.txt"}]
set corner_name ss_100C_1v60

# Load capture at ss on the final layout
set def_file $flow_dir/$final_stage.def
set spef_file $flow_dir/${final_stage}_slow.spef
foreach file [list $def_file $spef_file $sdc_file] {
  if {![file readable $file]} {
    error "missing $file"
  }
}
puts "crossings: reading $def_file and $spef_file at $corner_name"
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_views/$master.lef
}
read_liberty $slow_lib
foreach master $sram_masters {
  read_liberty $sram_views/$master.lib
}
read_def $def_file

# Count the port budgets from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file

# Collect the exceptions of a constraint file and the files it sources, each
# with the comment block above it. Exceptions written one after another share
# the comment above the first.
proc read_exceptions {file} {
  set channel [open $file]
  set lines [split [string map [list "\\\n" " "] [read $channel]] \n]
  close $channel
  set exceptions {}
  set exception_pattern {^\s*(set_max_delay|set_min_delay|set_false_path|set_multicycle_path|set_clock_groups)\s}
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [string trim [lindex $lines $index]]
    if {[regexp {^source\s+\[file join \[file dirname (?:\[file normalize )?\[info script\]\]\]? ([\w. ]+)\]$} $line -> name]} {
      lappend exceptions {*}[read_exceptions [file join [file dirname $file] {*}$name]]
      continue
    }
    if {![regexp $exception_pattern $line -> command]} {
      continue
    }
    set above [expr {$index - 1}]
    while {$above >= 0 && [regexp $exception_pattern [lindex $lines $above]]} {
      incr above -1
    }
    set comment {}
    while {$above >= 0 && [regexp {^\s*#\s?(.*)$} [lindex $lines $above] -> text]} {
      set comment [linsert $comment 0 [string trim $text]]
      incr above -1
    }
    set ends {}
    foreach option {from to} {
      if {![regexp -- "-$option\\s+(\\S.*)" $line -> rest]} {
        dict set ends $option *
      } elseif {[regexp {^\[get_clocks\s+\{?([^\]\}]*)\}?\]} $rest -> clocks]} {
        dict set ends $option $clocks
      } else {
        dict set ends $option {}
      }
    }
    set side both
    regexp -- {-(setup|hold)\M} $line -> side
    set value {}
    regexp "^$command\\s+(\[0-9.\]+|\\$\\w+)" $line -> value

    # Take a bound written as a variable, such as the grade's period, from the
    # constraints just read
    if {[string index $value 0] eq "$"} {
      set value [set ::[string range $value 1 end]]
    }
    lappend exceptions [dict create where "[file tail $file]:[expr {$index + 1}]" command $command \
      text $line from [dict get $ends from] to [dict get $ends to] side $side value $value \
      reason [join $comment " "]]
  }
  return $exceptions
}
set exceptions [read_exceptions $sdc_file]
puts "crossings: [llength $exceptions] exceptions in $sdc_file and the files it sources"

# Find the exception that sets a check between two clocks. A false path
# outranks a bound, which outranks a multicycle path.
proc find_exception {from to check} {
  global exceptions
  set kinds [dict get {setup {set_false_path set_max_delay set_multicycle_path} hold {set_false_path set_min_delay set_multicycle_path}} $check]
  foreach kind $kinds {
    foreach exception $exceptions {
      if {[dict get $exception command] eq $kind && [dict get $exception side] in [list both $check] &&
          ([dict get $exception from] eq "*" || $from in [dict get $exception from]) &&
          ([dict get $exception to] eq "*" || $to in [dict get $exception to])} {
        return $exception
      }
    }
  }
  return {}
}

proc clock_names {pin} {
  return [lmap clock [get_property $pin clocks] {get_full_name $clock}]
}

set report [open $report_file w]
puts $report "Capture-mode crossings between clk_smp and clk_dsp at $corner_name"
puts $report "Constraints $sdc_file, layout $def_file with $spef_file"
set total 0
set problems {}

foreach {from to} {clk_smp clk_dsp clk_dsp clk_smp} {
  puts "crossings: tracing $from to $to"

  # Find the pairs from the netlist, ignoring every constraint, into the
  # registers and the clock gate enables
  set pairs {}
  set enables {}
  foreach gate [get_cells -hierarchical -filter "ref_name =~ $clock_gate_masters"] {
    if {$to in [clock_names [get_pins [get_full_name $gate]/CLK]]} {
      lappend enables [get_pins [get_full_name $gate]/GATE]
    }
  }
  foreach data_pin [concat [all_registers -clock $to -data_pins] $enables] {
    foreach start [get_fanin -to $data_pin -flat -startpoints_only] {
      if {[get_property $start is_register_clock] && $from in [clock_names $start]} {
        dict set pairs [list [get_full_name [get_cells -of_objects $start]] [get_full_name $data_pin]] {}
      }
    }
  }
  set structural [dict size $pairs]

  # Add the timer's worst setup and hold path for every pair, keyed by the
  # start register
  set starts [lsort -unique [lmap pair [dict keys $pairs] {lindex $pair 0}]]
  foreach end_path [find_timing_paths -unconstrained -from [get_clocks $from] -to [get_clocks $to] \
      -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    lappend starts [get_full_name [get_cells -of_objects [get_property $end_path startpoint]]]
  }
  foreach start [lsort -unique $starts] {
    foreach {check delay} {setup max hold min} {
      foreach end_path [find_timing_paths -unconstrained -from [get_cells $start] -to [get_clocks $to] \
          -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
        set pair [list $start [get_full_name [get_property $end_path endpoint]]]
        set timing [expr {[$end_path is_unconstrained] ? "none" : [$end_path is_path_delay] ? "bound" : "edges"}]
        dict set pairs $pair $check [list $timing [get_property $end_path slack]]
      }
    }
  }

  # Judge each pair against the exception that covers its direction
  set rows {}
  set failed 0
  set worst {}
  set used {}
  foreach pair [dict keys $pairs] {
    set row {}
    set slack {}
    set faults {}
    foreach check {setup hold} {
      set exception [find_exception $from $to $check]
      set command [expr {$exception eq "" ? "" : [dict get $exception command]}]
      if {[dict exists $pairs $pair $check]} {
        lassign [dict get $pairs $pair $check] timing check_slack
        if {$check eq "setup" || $slack eq ""} {
          set slack $check_slack
        }
        if {$timing eq "none"} {
          lappend row "$check unconstrained"
          lappend faults "$check unconstrained"
          continue
        }
        if {$timing eq "bound" && $command in {set_max_delay set_min_delay}} {
          lappend row "$check [string range $command 4 6] [format %.3f [dict get $exception value]] ([dict get $exception where])"
        } elseif {$timing eq "edges" && $command eq "set_multicycle_path"} {
          lappend row "$check multicycle ([dict get $exception where])"
        } else {
          lappend row "$check on clock edges"
          lappend faults "$check timed on the edges of asynchronous clocks, with no exception"
          continue
        }
        if {$check_slack < 0} {
          lappend faults "$check misses by [format %.3f [expr {-$check_slack}]] ns"
        }
      } elseif {$command eq "set_false_path"} {
        lappend row "$check cut ([dict get $exception where])"
      } else {
        lappend row "$check untimed"
        lappend faults "$check neither timed nor cut"
        continue
      }
      dict set used [dict get $exception where] $exception
      if {[dict get $exception reason] eq ""} {
        lappend faults "[dict get $exception where] has no written reason"
      }
    }
    set fault [join $faults "; "]
    if {$fault ne ""} {
      incr failed
    }
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
    lappend rows [list [expr {$slack eq "" ? 1e9 : $slack}] $slack [join $row ", "] {*}$pair $fault]
  }

  # Write the exceptions used and one row for each pair
  set count [dict size $pairs]
  incr total $count
  set timed [llength [lsearch -all -not [lmap pair [dict keys $pairs] {dict size [dict get $pairs $pair]}] 0]]
  set summary [format "%s to %s: %d paths (%d traced in the netlist, %d seen by the timer), %d failed, worst slack %s" \
    $from $to $count $structural $timed $failed [expr {$worst eq "" ? "none" : [format "%.3f ns" $worst]}]]
  puts "crossings: $summary"
  puts $report "\n$summary"
  dict for {where exception} $used {
    puts $report "  $where  [dict get $exception text]"
    puts $report "    reason: [expr {[dict get $exception reason] eq "" ? "none written" : [dict get $exception reason]}]"
  }
  puts $report [format "  %8s  %-64s  %s" slack "timed or cut by" "start point -> end point"]
  foreach row [lsort -real -index 0 $rows] {
    lassign $row order slack timing start end fault
    if {$fault ne ""} {
      lappend problems "$from to $to: $start -> $end: $fault"
    }
    puts $report [format "  %8s  %-64s  %s -> %s%s" [expr {$slack eq "" ? "-" : [format %.3f $slack]}] $timing \
      $start $end [expr {$fault eq "" ? "" : "  FAIL: $fault"}]]
  }
}

# Fail on any bad pair, or on no crossing at all
if {$total == 0} {
  lappend problems "no path between clk_smp and clk_dsp found, so the constraints or the layout were not read as expected"
}
foreach problem [lrange $problems 0 9] {
  puts "crossings: FAIL $problem"
}
if {[llength $problems] > 10} {
  puts "crossings: [expr {[llength $problems] - 10}] more failures in $report_file"
}
set verdict [expr {[llength $problems] ? "FAIL" : "pass"}]
puts $report "\n$total paths, [llength $problems] failed: $verdict"
close $report
puts "crossings: $total paths, [llength $problems] failed, written to $report_file: $verdict"
exit [expr {[llength $problems] > 0}]
