# Clock insertion and skew on the final layout

source [file join [file dirname [file normalize [info script]]] .. flow config.tcl]

# Read another layout of the flow, such as an ECO's, when named
if {[info exists ::env(FINAL_STAGE)]} {
  set final_stage $::env(FINAL_STAGE)
}
set_thread_count $threads

set corner_names {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
set report_file [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "build/reports/clock_report.txt"}]
set work_dir [file rootname $report_file]

# Every register is a port register in shift, so the scan_clk arrivals are
# held to sign-off's port window with macros present, 3% of the 40 ns period.
set shift_window 1.2

# Time on sign-off's extraction of the same layout, one SPEF per corner. The
# flow's own extraction reads about 7% more wire capacitance, and the report
# fails without sign-off's rather than fall back to it.
set parasitics [expr {[info exists ::env(REPORT_PARASITICS)] ? $::env(REPORT_PARASITICS) : ""}]

# Let the environment lower a limit for the failing test
foreach {name variable} {CLOCK_INSERTION_LIMIT insertion_limit CLOCK_SKEW_LIMIT skew_limit CLOCK_SHIFT_WINDOW shift_window} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}

# The pending list: a row is a key and its reason, the key NAME:clock_report:ITEM
# for this report, with NAME the layout's name in the make targets. Sign-off
# takes a row whose NAME is one of its configurations as its own, so the
# project's rows use other names.
set pending_name [expr {[info exists ::env(CLOCK_PENDING_NAME)] ? $::env(CLOCK_PENDING_NAME) : ""}]
set pending_file [expr {[info exists ::env(CLOCK_PENDING)] ? $::env(CLOCK_PENDING) : "signoff/pending"}]
set pending [dict create]
if {$pending_name ne "" && [file exists $pending_file]} {
  set channel [open $pending_file]
  foreach row [split [read $channel] \n] {
    if {[regexp {^\s*(\S+)\s+(.+?)\s*$} $row -> key reason] && ![string match "#*" $key]} {
      dict set pending $key $reason
    }
  }
  close $channel
}

# Time each mode and corner in a session of its own, as sign-off does, and
# add up the verdicts
if {![info exists ::env(CLOCK_SESSION)]} {
  set run_modes [expr {[info exists ::env(CLOCK_MODES)] ? $::env(CLOCK_MODES) : $modes}]
  set run_corners [expr {[info exists ::env(CLOCK_CORNERS)] ? $::env(CLOCK_CORNERS) : {slow typical fast}}]
  file mkdir $work_dir
  set report [open $report_file w]
  set notes [list "late arrivals from each clock port, with the constraints' derates and sign-off's SPEF of the corner" \
    "OCC registers (clocked from the port ahead of the OCC) and SRAM clk1 pins are left out of every figure"]
  foreach note $notes {
    puts "clock: $note"
    puts $report $note
  }
  set passed 0
  set open 0
  set failed 0

  # Name the parasitics of each corner and the date that sign-off wrote in them
  if {$parasitics eq "" || ![file isdirectory $parasitics]} {
    set line "no sign-off parasitics folder [expr {$parasitics eq "" ? "given (REPORT_PARASITICS)" : $parasitics}]  FAIL"
    puts "clock: $line"
    puts $report $line
    close $report
    exit 1
  }
  foreach corner $run_corners {
    set spef_file [file join $parasitics [dict get $corner_names $corner].spef]
    set stamp "missing"
    if {[file readable $spef_file]} {
      set channel [open $spef_file]
      set stamp "no *DATE line"
      for {set count 0} {$count < 10 && [gets $channel header] >= 0} {incr count} {
        if {[regexp {^\*DATE\s+"(.*)"} $header -> date]} {
          set stamp "dated $date"
          break
        }
      }
      close $channel
    }
    set line "parasitics at [dict get $corner_names $corner]: $spef_file, $stamp"
    puts "clock: $line"
    puts $report $line
  }
  foreach corner $run_corners {
    foreach mode $run_modes {
      set corner_name [dict get $corner_names $corner]
      puts "clock: reading $mode at $corner_name"
      set result $work_dir/${mode}_$corner.txt
      set log $work_dir/${mode}_$corner.log
      file delete $result
      set ::env(CLOCK_SESSION) [list $mode $corner]
      set ::env(CLOCK_RESULT) $result
      if {[catch {exec [info nameofexecutable] -exit [info script] >& $log}] || ![file exists $result]} {
        set reason "no log"
        if {[file readable $log]} {
          set channel [open $log]
          set reason [lindex [split [string trim [read $channel]] \n] end]
          close $channel
        }
        set line [format "%-7s %-13s cannot be read: %s (see %s)  FAIL" $mode $corner_name $reason $log]
        puts "clock: $line"
        puts $report $line
        incr failed
        continue
      }
      set channel [open $result]
      foreach entry [split [string trimright [read $channel] \n] \n] {
        lassign [split $entry \t] verdict line
        switch $verdict {
          pass {incr passed}
          OPEN {incr open}
          FAIL {incr failed}
        }
        puts "clock: $line"
        puts $report $line
      }
      close $channel
    }
  }
  set summary [expr {$open ? "$passed passed, $open open, $failed failed" : "$passed passed, $failed failed"}]
  puts "clock: $summary"
  puts $report $summary
  close $report
  exit [expr {$failed > 0 || $passed == 0}]
}

# Load one mode at one corner of the final layout
lassign $::env(CLOCK_SESSION) mode corner
set corner_name [dict get $corner_names $corner]
set def_file $flow_dir/$final_stage.def
set spef_file [file join $parasitics $corner_name.spef]
foreach file [list $def_file $spef_file [file join $constraints_dir $mode.sdc]] {
  if {![file readable $file]} {
    error "missing $file"
  }
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_views/$master.lef
}
read_liberty [dict get [list slow $slow_lib typical $typical_lib fast $fast_lib] $corner]
foreach master $sram_masters {
  read_liberty $sram_views/$master.lib
}
read_def $def_file

# Count the port budgets from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc [file join $constraints_dir $mode.sdc]
set_propagated_clock [all_clocks]
read_spef $spef_file

# Sort the clock pins of a clock's registers into sinks, OCC registers and
# SRAM clk1 pins, each as {pin arrival}
proc clock_sinks {clock} {
  global occ_pattern
  set groups {sinks {} controller {} port1 {}}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {$clock ni [lmap found [get_property $pin clocks] {get_full_name $found}]} {
      continue
    }
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival eq "INF"} {
      error "no arrival at $name on $clock"
    }
    if {[regexp $occ_pattern $name]} {
      dict lappend groups controller [list $name $arrival]
    } elseif {[regexp {/clk1$} $name]} {
      dict lappend groups port1 [list $name $arrival]
    } else {
      dict lappend groups sinks [list $name $arrival]
    }
  }
  return $groups
}

# Write one verdict line and its latest and earliest sinks
set result [open $::env(CLOCK_RESULT) w]
proc record {verdict line {sinks {}}} {
  global result
  puts $result "$verdict\t$line"
  if {$sinks ne ""} {
    foreach {label sink} [list latest [lindex $sinks end] earliest [lindex $sinks 0]] {
      puts $result [format "detail\t    %-8s %6.3f ns  %s" $label [lindex $sink 1] [lindex $sink 0]]
    }
  }
}

set clocks [dict get {func {clk_dsp clk_smp clk_ring} shift {scan_clk clk_dsp clk_smp} capture {clk_dsp clk_smp}} $mode]
foreach clock $clocks {
  set groups [clock_sinks $clock]
  set sinks [lsort -real -index 1 [dict get $groups sinks]]
  set left_out [format "%d OCC, %d clk1 left out" [llength [dict get $groups controller]] [llength [dict get $groups port1]]]
  set heading [format "%-7s %-13s %-8s" $mode $corner_name $clock]

  # Check that clk_dsp and clk_smp stop at the OCC multiplexers in shift
  if {$mode eq "shift" && $clock ne "scan_clk"} {
    if {$sinks eq ""} {
      record pass "$heading stops at the OCC multiplexer ($left_out)  pass"
    } else {
      record FAIL "$heading reaches [llength $sinks] registers past the OCC multiplexer  FAIL" $sinks
    }
    continue
  }

  if {$sinks eq ""} {
    record FAIL "$heading reaches no register ($left_out)  FAIL"
    continue
  }
  set arrivals [lmap sink $sinks {lindex $sink 1}]
  set earliest [lindex $arrivals 0]
  set latest [lindex $arrivals end]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set figures [format "%5d sinks, insertion min %.3f, mean %.3f, max %.3f ns" \
    [llength $sinks] $earliest $mean $latest]

  # Hold the shift clock to the port window about its mean
  if {$clock eq "scan_clk"} {
    set below [expr {$mean - $earliest}]
    set above [expr {$latest - $mean}]
    set verdict [expr {$below <= $shift_window && $above <= $shift_window ? "pass" : "FAIL"}]
    record $verdict [format "%s %s, spread -%.3f / +%.3f ns about the mean (window %g), %s  %s" \
      $heading $figures $below $above $shift_window $left_out $verdict] $sinks
    continue
  }

  # Report clk_ring, which has no insertion or skew limit
  set skew [expr {$latest - $earliest}]
  if {$clock eq "clk_ring"} {
    record info [format "%s %s, skew %.3f ns, no limit, %s  reported" $heading $figures $skew $left_out] $sinks
    continue
  }

  # Hold clk_dsp and clk_smp to the insertion and skew limits. A missed limit
  # that stands in the pending list under the layout's name is reported open
  # with the list's reason; any other miss fails.
  set missed {}
  if {$latest > $insertion_limit} {
    lappend missed insertion
  }
  if {$skew > $skew_limit} {
    lappend missed skew
  }
  set verdict [expr {$missed eq "" ? "pass" : "FAIL"}]
  set reasons {}
  foreach limit $missed {
    set key "$pending_name:clock_report:${clock}_$limit"
    if {$pending_name eq "" || ![dict exists $pending $key]} {
      set reasons {}
      break
    }
    lappend reasons "$key: [dict get $pending $key]"
  }
  if {$reasons ne ""} {
    set verdict OPEN
  }
  record $verdict [format "%s %s (limit %g), skew %.3f ns (limit %g), %s  %s" \
    $heading $figures $insertion_limit $skew $skew_limit $left_out \
    [expr {$verdict eq "OPEN" ? "OPEN, pending ([join $reasons {; }])" : $verdict}]] $sinks
}
close $result
