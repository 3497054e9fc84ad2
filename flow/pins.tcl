# Pin placement

# A build that keeps the pins of a released abstract draws each signal pin
# on the layer and rectangle that the abstract gives it, to the database
# unit, since the pin placer rounds a pin's size to an even number of units
if {$pin_reference ne ""} {
  set file [open $pin_reference]
  set pin ""
  set placed 0
  set use ""
  while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN { set pin [lindex $words 1]; set layer ""; set use "" }
      USE { set use [lindex $words 1] }
      LAYER { set layer [lindex $words 1] }
      RECT {
        if {$pin ne "" && $use ni {POWER GROUND}} {
          set bterm [$block findBTerm $pin]
          if {$bterm eq "NULL"} {
            error "pins: $pin of $pin_reference is not a port of the design"
          }
          set bpin [odb::dbBPin_create $bterm]
          set box [lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}]
          odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] {*}$box
          $bpin setPlacementStatus "FIRM"
          incr placed
        }
      }
      END { if {[lindex $words 1] eq $pin} { set pin "" } }
    }
  }
  close $file
  set ports [llength [get_ports *]]
  puts "pins: $placed pins placed as in $pin_reference"
  if {$placed != $ports} {
    error "pins: $placed pins placed from $pin_reference, the design has $ports"
  }
  return
}

proc ports {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

proc edge_span {start count} {
  global pin_pitch
  return [format "%.2f-%.2f" $start [expr {$start + $count * $pin_pitch}]]
}

# Samples on the west edge
set samples [ports clk_smp smp_rst_n smp_valid smp_i* smp_q*]
set_io_pin_constraint -pin_names $samples -region left:[edge_span $west_pin_start [llength $samples]]

# Stream and schedule on the east edge, below the keep-out
set stream [ports m_axis_* sched_*]
set east_end [expr {$east_pin_start + [llength $stream] * $pin_pitch}]
if {$east_end > $keepout_y0} {
  error "east pins reach the keep-out"
}
set_io_pin_constraint -pin_names $stream -region right:[edge_span $east_pin_start [llength $stream]]

# Core clock and reset on the south edge where the macro placement puts them
place_pin -pin_name clk_dsp -layer $pin_layer_vertical -location [list $clk_dsp_pin_x 0] -force_to_die_boundary
place_pin -pin_name dsp_rst_n -layer $pin_layer_vertical \
  -location [list [expr {$clk_dsp_pin_x + $pin_pitch}] 0] -force_to_die_boundary

# Scan midway between the two clock controllers, ring east of the clock
set scan [ports scan_clk scan_en test_mode scan_in* scan_out*]
set scan_middle [expr {($core_x0 + $clk_dsp_pin_x) / 2}]
set scan_start [expr {$scan_middle - [llength $scan] * $pin_pitch / 2}]
set_io_pin_constraint -pin_names $scan -region bottom:[edge_span $scan_start [llength $scan]]
set ring [ports clk_ring ring_rst_n ring_in_* ring_out_*]
set ring_start [expr {$ring_pin_middle - [llength $ring] * $pin_pitch / 2}]
set_io_pin_constraint -pin_names $ring -region bottom:[edge_span $ring_start [llength $ring]]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
