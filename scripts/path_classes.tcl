# Setup slack by path class on a placed or clock-tree stage at ss
#
# Times a stage database (CLASS_STAGE, default the clock-tree stage of the
# flow folder) at the slow corner with placement parasitics, in func and in
# capture mode, and prints for each class of clk_dsp path the worst setup
# slack, the number of failing end points and the worst path's start flop
# with its clock-to-output delay. Ideal clocks before the tree, propagated
# after it. The report goes to CLASS_REPORT.

source [file join [file dirname [file normalize [info script]]] .. flow config.tcl]
source $flow_library/stage.tcl
source $flow_library/timing.tcl

set stage [expr {[info exists ::env(CLASS_STAGE)] ? $::env(CLASS_STAGE) : "4_cts"}]
set report_file [expr {[info exists ::env(CLASS_REPORT)] ? $::env(CLASS_REPORT) : "$flow_dir/${stage}_classes.txt"}]
set stage_file $flow_dir/$stage.odb
if {![file readable $stage_file]} {
  error "missing $stage_file"
}
set ::env(STAGE_INPUT) $stage_file
start_stage slow
source $platform_dir/setRC.tcl

# Each class: name, mode, start points, end points. A pattern names
# registers; a port list starts with 'ports:', a clock with 'clock:'.
set classes {
  cordic        func    {u_freq_estimator.cordic_*}        {u_freq_estimator.cordic_*}
  tracker_loop  func    {u_phase_tracker.*}                {u_phase_tracker.*}
  estimator     func    {u_freq_estimator.*}               {u_freq_estimator.*}
  tready_in     func    {ports:m_axis_tready}              {}
  schedule_in   func    {ports:sched_data* sched_valid}    {}
  stream_out    func    {}                                 {ports:m_axis_tdata* m_axis_tvalid m_axis_tlast sched_ready}
  sram_read     func    {u_burst_buffer.*u_macro}          {}
  smp_to_dsp    capture {clock:clk_smp}                    {clock:clk_dsp}
  dsp_to_smp    capture {clock:clk_dsp}                    {clock:clk_smp}
  all_clk_dsp   func    {clock:clk_dsp}                    {clock:clk_dsp}
  all_clk_smp   func    {clock:clk_smp}                    {clock:clk_smp}
}

proc class_objects {spec side} {
  if {$spec eq ""} {
    return {}
  }
  if {[string match "ports:*" $spec]} {
    return [list -$side [get_ports [string range $spec 6 end]]]
  }
  if {[string match "clock:*" $spec]} {
    return [list -$side [get_clocks [string range $spec 6 end]]]
  }
  set cells [get_cells $spec]
  if {$cells eq ""} {
    error "no cell matches $spec"
  }
  if {$side eq "from"} {
    return [list -from $cells]
  }
  return [list -to [get_pins -of_objects $cells -filter "direction == input"]]
}

set tree_built [expr {$stage ni {2_scan 3_place}}]
set lines {}
lappend lines "Setup slack by path class on $stage_file"
lappend lines "ss_100C_1v60, placement parasitics, [expr {$tree_built ? "propagated clocks" : "ideal clocks"}], constraints in $constraints_dir"
lappend lines ""
lappend lines [format "%-13s %-8s %8s %7s  %-28s %s" class mode slack failing "start (clock to output)" "start point -> end point"]
set current_mode ""
foreach {name mode from to} $classes {
  if {$mode ne $current_mode} {
    if {$tree_built} {
      set ::clock_tree_built 1
    }
    read_sdc [file join $constraints_dir $mode.sdc]
    if {$tree_built} {
      set_propagated_clock [all_clocks]
    }
    estimate_parasitics -placement
    set current_mode $mode
  }
  set arguments [concat [class_objects $from from] [class_objects $to to]]
  set paths [find_timing_paths -path_delay max {*}$arguments -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
  set failing [llength $paths]
  set worst [lindex [find_timing_paths -path_delay max {*}$arguments -group_path_count 1 -sort_by_slack] 0]
  if {$worst eq ""} {
    lappend lines [format "%-13s %-8s %8s" $name $mode "no path"]
    continue
  }
  set start_pin [get_property $worst startpoint]
  set start_text [get_full_name $start_pin]
  # The start's own delay: clock to output of a register or macro, from
  # the first line of the path report, which is the start point
  set launch "port"
  if {![string match "ports:*" $from] || $from eq ""} {
    with_output_to_variable text {
      report_checks -path_delay max {*}$arguments -group_path_count 1 -sort_by_slack -digits 3 -fields {}
    }
    foreach line [split $text "\n"] {
      if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay time pin master]
          && $pin eq $start_text} {
        set launch [format "%s %s" [string map {sky130_fd_sc_hd__ ""} $master] $delay]
        break
      }
    }
  }
  lappend lines [format "%-13s %-8s %8.3f %7d  %-28s %s -> %s" $name $mode [get_property $worst slack] $failing $launch \
    $start_text [get_full_name [get_property $worst endpoint]]]
}

set out [open $report_file w]
puts $out [join $lines "\n"]
close $out
foreach line $lines {
  puts "classes: $line"
}
