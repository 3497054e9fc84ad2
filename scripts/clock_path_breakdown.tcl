# Clock path breakdown

source [file join [file dirname [file normalize [info script]]] .. flow config.tcl]
set_thread_count $threads

set clock [expr {[info exists ::env(BREAKDOWN_CLOCK)] ? $::env(BREAKDOWN_CLOCK) : "clk_dsp"}]
set mode [expr {[info exists ::env(BREAKDOWN_MODE)] ? $::env(BREAKDOWN_MODE) : "func"}]
set layout [expr {[info exists ::env(BREAKDOWN_DEF)] ? $::env(BREAKDOWN_DEF) : "$flow_dir/$final_stage.def"}]
set spef [expr {[info exists ::env(BREAKDOWN_SPEF)] ? $::env(BREAKDOWN_SPEF) : "$flow_dir/${final_stage}_slow.spef"}]
set report_file [expr {[info exists ::env(BREAKDOWN_REPORT)] ? $::env(BREAKDOWN_REPORT) : "build/reports/clock_path_breakdown.txt"}]
foreach file [list $layout [file join $constraints_dir $mode.sdc] {*}[expr {$spef eq "placement" ? "" : $spef}]] {
  if {![file readable $file]} {
    error "missing $file"
  }
}

# Load the layout at the slow corner
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_views/$master.lef
}
read_liberty $slow_lib
foreach master $sram_masters {
  read_liberty $sram_views/$master.lib
}
read_def $layout
set ::clock_tree_built 1
read_sdc [file join $constraints_dir $mode.sdc]
set_propagated_clock [all_clocks]

# Estimate the wires from the placement where no SPEF is given
if {$spef eq "placement"} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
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

# Arrival at a pin on the clock's rising edge at the sink, which is a
# falling one between the two inverters of a trunk
proc arrival {pin {edge rise}} {
  return [get_property $pin arrival_max_$edge]
}

# Walk from a sink back to the clock port, one driver at a time
proc clock_stages {sink_iterm} {
  set stages {}
  set iterm $sink_iterm
  set edge rise
  while 1 {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    set sink_pin [sta::db_to_sta_pin $iterm]
    if {$driver eq "NULL"} {
      set port [lindex [$net getBTerms] 0]
      lappend stages [list "port [$port getName]" 0.0 [arrival $sink_pin $edge] [$net getName] [layer_lengths $net] 0]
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
      $cell_delay $wire_delay [$net getName] [layer_lengths $net] $fanout]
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
puts $report "$clock in $mode at ss_100C_1v60, [llength $sinks] sinks, parasitics from [file tail $spef]"
foreach {label sink} [list earliest [lindex $sinks 0] "slowest unbalanced" $natural latest [lindex $sinks end]] {
  puts $report ""
  puts $report [format "%s sink %s, insertion %.3f ns" $label [lindex $sink 0] [lindex $sink 1]]
  puts $report [format "  %-52s %6s %6s %8s %4s  %s" stage cell wire arrival fo "wire by layer (um)"]
  set total 0.0
  foreach stage [clock_stages [sta::sta_to_db_pin [get_pins [lindex $sink 0]]]] {
    lassign $stage name cell_delay wire_delay net lengths fanout
    set total [expr {$total + $cell_delay + $wire_delay}]
    puts $report [format "  %-52s %6.3f %6.3f %8.3f %4s  %s" $name $cell_delay $wire_delay $total $fanout $lengths]
  }
}
close $report
puts "breakdown: wrote $report_file"
