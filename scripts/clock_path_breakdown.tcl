# Clock path breakdown

source [file join [file dirname [file normalize [info script]]] .. flow config.tcl]
set_thread_count $threads

set clock [expr {[info exists ::env(BREAKDOWN_CLOCK)] ? $::env(BREAKDOWN_CLOCK) : "clk_dsp"}]
set mode [expr {[info exists ::env(BREAKDOWN_MODE)] ? $::env(BREAKDOWN_MODE) : "func"}]
set layout [expr {[info exists ::env(BREAKDOWN_DEF)] ? $::env(BREAKDOWN_DEF) : "$flow_dir/$final_stage.def"}]
# Parasitics: a SPEF file, "placement" for the placement estimate, or
# "global_route" for the estimate from the global routes of a database,
# which BREAKDOWN_DEF then names
set spef [expr {[info exists ::env(BREAKDOWN_SPEF)] ? $::env(BREAKDOWN_SPEF) : "$flow_dir/${final_stage}_slow.spef"}]
set report_file [expr {[info exists ::env(BREAKDOWN_REPORT)] ? $::env(BREAKDOWN_REPORT) : "build/reports/clock_path_breakdown.txt"}]
set estimate [expr {$spef in {placement global_route}}]
foreach file [list $layout [file join $constraints_dir $mode.sdc] {*}[expr {$estimate ? "" : $spef}]] {
  if {![file readable $file]} {
    error "missing $file"
  }
}

# Load the layout at the slow corner
read_liberty $slow_lib
foreach master $sram_masters {
  read_liberty $sram_views/$master.lib
}
if {$spef eq "global_route"} {
  read_db $layout
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef $sram_views/$master.lef
  }
  read_def $layout
}
set ::clock_tree_built 1
read_sdc [file join $constraints_dir $mode.sdc]
set_propagated_clock [all_clocks]

# Estimate the wires where no SPEF is given
if {$estimate} {
  source $platform_dir/setRC.tcl
  estimate_parasitics [dict get {placement -placement global_route -global_routing} $spef]
} else {
  read_spef $spef
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Routed length of a net on each layer, in um
proc layer_lengths {net} {
  global dbu
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return "unrouted"
  }
  set lengths [dict create]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set length [expr {max([$shape getDX], [$shape getDY]) / double($dbu)}]
    set layer [[$shape getTechLayer] getName]
    if {![dict exists $lengths $layer]} {
      dict set lengths $layer 0.0
    }
    dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
  }
  return [join [lmap {layer length} [lsort -stride 2 -index 0 $lengths] {format "%s %.0f" $layer $length}] ", "]
}

proc find_inst_by_pattern {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no instance matches $pattern"
}

# Origin of an instance, in um
proc location {inst} {
  global dbu
  lassign [$inst getLocation] x y
  return [format "%.0f,%.0f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Load on a net at the slow corner, pins and wire, in pF
proc net_load {net} {
  set found [get_nets -quiet [$net getName]]
  if {$found eq ""} {
    error "no timing net [$net getName]"
  }
  sta::redirect_string_begin
  report_net -digits 4 $found
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: *([0-9.]+)} $text -> total] && ![regexp {Total capacitance: *[0-9.]+-([0-9.]+)} $text -> total]} {
    error "no capacitance for [$net getName] in: $text"
  }
  return $total
}

# Arrival at a pin on the clock's rising edge at the sink, which is a
# falling one between the two inverters of a trunk
proc arrival {pin {edge rise}} {
  return [get_property $pin arrival_max_$edge]
}

# Walk from a sink back to the clock port, one driver at a time
proc clock_stages {sink_iterm} {
  global dbu
  set stages {}
  set iterm $sink_iterm
  set edge rise
  while 1 {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    set sink_pin [sta::db_to_sta_pin $iterm]
    if {$driver eq "NULL"} {
      set port [lindex [$net getBTerms] 0]
      set box [lindex [$port getBPins] 0]
      set box [$box getBBox]
      set at [format "%.0f,%.0f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      lappend stages [list "port [$port getName]" 0.0 [arrival $sink_pin $edge] [$net getName] [layer_lengths $net] 0 [net_load $net] $at]
      break
    }
    set inst [$driver getInst]
    set driver_pin [sta::db_to_sta_pin $driver]
    set input_edge $edge
    if {[string match *inv* [[$inst getMaster] getName]]} {
      set input_edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    # Take the clock input that arrives last before the output switches,
    # which is the selected one of a mux
    set input ""
    set output_arrival [arrival $driver_pin $edge]
    foreach candidate {CLK A A0 A1} {
      set found [$inst findITerm $candidate]
      if {$found eq "NULL" || [$found getNet] eq "NULL"} {
        continue
      }
      set found_arrival [arrival [sta::db_to_sta_pin $found] $input_edge]
      if {[string is double -strict $found_arrival] && abs($found_arrival) < 1e6 && $found_arrival <= $output_arrival &&
          ($input eq "" || $found_arrival > $input_arrival)} {
        set input $found
        set input_arrival $found_arrival
      }
    }
    if {$input eq ""} {
      error "no clock input on [$inst getName]"
    }
    set cell_delay [expr {[arrival $driver_pin $edge] - [arrival [sta::db_to_sta_pin $input] $input_edge]}]
    set wire_delay [expr {[arrival $sink_pin $edge] - [arrival $driver_pin $edge]}]
    set fanout [llength [lsearch -all -not [lmap term [$net getITerms] {$term isOutputSignal}] 1]]
    lappend stages [list "[$inst getName] ([string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]])" \
      $cell_delay $wire_delay [$net getName] [layer_lengths $net] $fanout [net_load $net] [location $inst]]
    set iterm $input
    set edge $input_edge
  }
  return [lreverse $stages]
}

# Find the earliest, the latest and the latest unbalanced sink
set sinks {}
foreach pin [all_registers -clock $clock -clock_pins] {
  if {$clock ni [lmap found [get_property $pin clocks] {get_full_name $found}]} {
    continue
  }
  set name [get_full_name $pin]
  if {[regexp $occ_pattern $name] || [regexp {/clk1$} $name]} {
    continue
  }
  lappend sinks [list $name [arrival $pin]]
}
set sinks [lsort -real -index 1 $sinks]
set natural ""
foreach sink [lreverse $sinks] {
  set iterm [sta::sta_to_db_pin [get_pins [lindex $sink 0]]]
  if {![regexp {_delay} [join [lmap stage [clock_stages $iterm] {lindex $stage 0}]]]} {
    set natural $sink
    break
  }
}
if {$natural eq ""} {
  error "every $clock sink sits behind a balancing buffer"
}

# Write the stages of each
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "$clock in $mode at ss_100C_1v60, [llength $sinks] sinks, parasitics [expr {$estimate ? "estimated from the $spef" : "from [file tail $spef]"}] of [file tail $layout]"
foreach {label sink} [list earliest [lindex $sinks 0] "slowest unbalanced" $natural latest [lindex $sinks end]] {
  puts $report ""
  puts $report [format "%s sink %s, insertion %.3f ns" $label [lindex $sink 0] [lindex $sink 1]]
  puts $report [format "  %-52s %10s %6s %6s %8s %4s %6s  %s" stage "at (um)" cell wire arrival fo "pF" "wire by layer (um)"]
  set total 0.0
  foreach stage [clock_stages [sta::sta_to_db_pin [get_pins [lindex $sink 0]]]] {
    lassign $stage name cell_delay wire_delay net lengths fanout load at
    set total [expr {$total + $cell_delay + $wire_delay}]
    puts $report [format "  %-52s %10s %6.3f %6.3f %8.3f %4s %6.3f  %s" $name $at $cell_delay $wire_delay $total $fanout $load $lengths]
  }
}

# Each load of the controller's mux output with the sinks below it: the
# top of each branch, the load that its first two levels drive, and the
# earliest and latest sink arrival in the branch
set mux [find_inst_by_pattern "^u_occ_[string range $clock 4 end]\[./\]u_clock_mux"]
set mux_net [[$mux findITerm X] getNet]
set branches [dict create]
foreach sink $sinks {
  set iterm [sta::sta_to_db_pin [get_pins [lindex $sink 0]]]
  set top ""
  while 1 {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {$inst eq $mux} {
      set top [$iterm getInst]
      break
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm CLK]
    }
    if {$iterm eq "NULL"} {
      break
    }
  }
  if {$top eq ""} {
    continue
  }
  dict lappend branches [$top getName] [lindex $sink 1]
}
puts $report ""
puts $report [format "loads of %s: %d pins, %.3f pF" [$mux getName] [expr {[llength [$mux_net getITerms]] - 1}] [net_load $mux_net]]
puts $report [format "  %-36s %10s %7s %7s %4s %7s %6s %6s" branch "at (um)" "pF" "next pF" sinks "" earliest latest]
foreach iterm [$mux_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set name [$inst getName]
  set load "-"
  set next "-"
  set output [$inst findITerm X]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    set load [format %.3f [net_load [$output getNet]]]
    set next 0.0
    foreach child [[$output getNet] getITerms] {
      set child_output [[$child getInst] findITerm X]
      if {![$child isOutputSignal] && $child_output ne "NULL" && [$child_output getNet] ne "NULL"} {
        set next [expr {max($next, [net_load [$child_output getNet]])}]
      }
    }
    set next [format %.3f $next]
  }
  if {[dict exists $branches $name]} {
    set arrivals [dict get $branches $name]
    puts $report [format "  %-36s %10s %7s %7s %4d %7s %6.3f %6.3f" $name [location $inst] $load $next [llength $arrivals] "" \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  } else {
    puts $report [format "  %-36s %10s %7s %7s %4s" "$name/[[$iterm getMTerm] getName]" [location $inst] $load $next "-"]
  }
}

# Nets routed under a non-default rule, with their routed length and load
set ruled {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend ruled $net
  }
}
puts $report ""
if {$ruled eq ""} {
  puts $report "nets with a non-default rule: none"
} else {
  set length 0.0
  set load 0.0
  foreach net $ruled {
    foreach {layer um} [string map {, ""} [layer_lengths $net]] {
      if {[string is double -strict $um]} {
        set length [expr {$length + $um}]
      }
    }
    set load [expr {$load + [net_load $net]}]
  }
  puts $report [format "nets with a non-default rule: %d (%s), %.0f um routed, %.3f pF with their pins" [llength $ruled] \
    [lsort -unique [lmap net $ruled {[$net getNonDefaultRule] getName}]] $length $load]
}
close $report
puts "breakdown: wrote $report_file"
