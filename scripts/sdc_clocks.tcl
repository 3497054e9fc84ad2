# Clocks that an SDC creates

namespace eval ::sdc_clocks {
  variable helper /opt/signoff/sdc.tcl
  variable stubs {
    all_clocks all_fanin all_fanout all_inputs all_outputs all_registers
    create_generated_clock create_voltage_area current_design current_instance
    get_cells get_clocks get_fanin get_fanout get_full_name get_lib_cells get_lib_pins
    get_libs get_name get_nets get_pins get_ports get_property
    group_path sdc_version
    set_case_analysis set_clock_gating_check set_clock_groups set_clock_latency
    set_clock_sense set_clock_transition set_clock_uncertainty set_data_check
    set_disable_timing set_drive set_driving_cell set_false_path set_fanout_load
    set_hierarchy_separator set_ideal_latency set_ideal_network set_ideal_transition
    set_input_delay set_input_transition set_load set_logic_dc set_logic_one
    set_logic_zero set_max_area set_max_capacitance set_max_delay set_max_fanout
    set_max_time_borrow set_max_transition set_min_capacitance set_min_delay
    set_min_pulse_width set_multicycle_path set_operating_conditions set_output_delay
    set_port_fanout_number set_propagated_clock set_resistance set_sense
    set_timing_derate set_units set_voltage set_wire_load_min_block_size
    set_wire_load_mode set_wire_load_model set_wire_load_selection_group
  }

  # The procedures of the helper, stubbed by name
  variable helper_procs {
    ::mean_clock_arrival ::at_mean_arrival
    ::clock_arrival::sinks ::clock_arrival::mean ::clock_arrival::latencies
    ::clock_arrival::active_edge ::clock_arrival::edges ::clock_arrival::at_vertex
    ::clock_arrival::macros ::clock_arrival::measure ::clock_arrival::refuse
    ::clock_arrival::set_delay ::clock_arrival::unset_delay
    ::sta::set_input_delay_cmd ::sta::unset_input_delay_cmd
  }
}

# Stub the SDC and timer commands. A command missing from the list ends the
# run with an error, so add it here when a constraint file starts to use it.
foreach ::sdc_clocks::name $::sdc_clocks::stubs {
  proc ::$::sdc_clocks::name {args} {}
}

# Record each clock
proc ::create_clock {args} {
  set name ""
  set period ""
  for {set index 0} {$index < [llength $args]} {incr index} {
    switch -- [lindex $args $index] {
      -name {set name [lindex $args [incr index]]}
      -period {set period [lindex $args [incr index]]}
      -waveform - -comment {incr index}
    }
  }
  puts [list create_clock $name $period]
}

# Stand in for the helper when a constraint file sources it
rename ::source ::sdc_clocks::source
proc ::source {args} {
  set path [lindex $args end]
  if {[file normalize $path] ne [file normalize $::sdc_clocks::helper]} {
    return [uplevel 1 [list ::sdc_clocks::source {*}$args]]
  }
  namespace eval ::clock_arrival {}
  namespace eval ::sta {}
  foreach name $::sdc_clocks::helper_procs {
    proc $name {args} {}
  }
}

# Evaluate the file at global level
if {[llength $argv] != 1} {
  puts stderr "usage: tclsh sdc_clocks.tcl FILE.sdc"
  exit 2
}
if {[catch {uplevel #0 [list source [lindex $argv 0]]} message]} {
  puts stderr $message
  exit 1
}
