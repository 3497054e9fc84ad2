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
    set controller [regexp $occ_pattern $name]
    lappend sinks [list $name $arrival $distance $controller]
  }
  set sinks [lsort -real -decreasing -index 1 $sinks]
  set latest [lindex $sinks 0 1]
  set earliest [lindex $sinks end 1]
  set domain {}
  foreach sink $sinks {
    if {![lindex $sink 3]} {
      lappend domain [lindex $sink 1]
    }
  }
  set domain_spread [expr {[lindex $domain 0] - [lindex $domain end]}]

  say $report [format "clock %s: %d sinks, insertion %.3f ns (limit %.1f), arrivals spread %.3f ns, %.3f ns without the controller's own registers (limit %.1f)" \
    $clock [llength $sinks] $latest $insertion_limit [expr {$latest - $earliest}] $domain_spread $skew_limit]
  foreach sink [lrange $sinks 0 4] {
    lassign $sink name arrival distance
    say $report [format "  latest   %.3f ns  %6.0f um from %s  %s" $arrival $distance $clock $name]
  }
  foreach sink [lrange $sinks end-2 end] {
    lassign $sink name arrival distance
    say $report [format "  earliest %.3f ns  %6.0f um from %s  %s" $arrival $distance $clock $name]
  }
  set farthest [lindex [lsort -real -decreasing -index 2 $sinks] 0]
  say $report [format "  farthest %.3f ns  %6.0f um from %s  %s" [lindex $farthest 1] [lindex $farthest 2] $clock [lindex $farthest 0]]
}

# Add the tool's own view of skew between joined registers
close $report
report_clock_latency -clocks {clk_dsp clk_smp} >> $flow_dir/4_cts_clock.rpt
report_clock_skew -clocks {clk_dsp clk_smp} >> $flow_dir/4_cts_clock.rpt
