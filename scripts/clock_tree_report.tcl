# Clock tree report

set report [open $flow_dir/4_cts_clock.rpt w]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc say {channel line} {
  puts $line
  puts $channel $line
}

foreach clock {clk_dsp clk_smp} {
  set port [[$block findBTerm $clock] getBBox]
  set port_x [expr {([$port xMin] + [$port xMax]) / 2}]
  set port_y [expr {([$port yMin] + [$port yMax]) / 2}]

  # Collect the rising arrival at every sink of the clock
  set sinks {}
  set controller {}
  set port1 {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set clocks {}
    foreach found [get_property $pin clocks] {
      lappend clocks [get_full_name $found]
    }
    if {$clock ni $clocks} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      continue
    }
    set name [get_full_name $pin]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - $port_x) + abs($y - $port_y)) / double($dbu)}]
    set sink [list $name $arrival $distance]

    # Keep the controller's own registers and the unused SRAM port clocks apart
    if {[regexp $occ_pattern $name]} {
      lappend controller $sink
    } elseif {[regexp {/clk1$} $name]} {
      lappend port1 $sink
    } else {
      lappend sinks $sink
    }
  }
  if {$sinks eq ""} {
    error "clock $clock reaches no register"
  }
  set sinks [lsort -real -decreasing -index 1 $sinks]
  set latest [lindex $sinks 0 1]
  set earliest [lindex $sinks end 1]

  say $report [format "clock %s: %d sinks, insertion %.3f ns (limit %.1f), arrivals spread %.3f ns (limit %.1f)" \
    $clock [llength $sinks] $latest $insertion_limit [expr {$latest - $earliest}] $skew_limit]
  foreach sink [lrange $sinks 0 4] {
    lassign $sink name arrival distance
    say $report [format "  latest   %.3f ns  %6.0f um from %s  %s" $arrival $distance $clock $name]
  }
  foreach sink [lrange $sinks end-2 end] {
    lassign $sink name arrival distance
    say $report [format "  earliest %.3f ns  %6.0f um from %s  %s" $arrival $distance $clock $name]
  }
  foreach sink [lrange [lsort -real -decreasing -index 2 $sinks] 0 2] {
    lassign $sink name arrival distance
    say $report [format "  farthest %.3f ns  %6.0f um from %s  %s" $arrival $distance $clock $name]
  }
  foreach {label group} [list "controller" $controller "port 1" $port1] {
    if {$group ne ""} {
      set arrivals [lsort -real [lmap sink $group {lindex $sink 1}]]
      say $report [format "  %-10s %d pins from %.3f to %.3f ns, left out of the figures above" \
        $label [llength $group] [lindex $arrivals 0] [lindex $arrivals end]]
    }
  }
}

# Add the tool's own view of skew between joined registers
close $report
report_clock_latency -clocks {clk_dsp clk_smp} >> $flow_dir/4_cts_clock.rpt
report_clock_skew -clocks {clk_dsp clk_smp} >> $flow_dir/4_cts_clock.rpt
