# Stage start and save

# Read the cell libraries of every corner, then each macro view once
proc read_corner_liberty {corners} {
  global corner_liberty macro_liberty
  foreach corner $corners {
    foreach file [dict get $corner_liberty $corner] {
      read_liberty $file
    }
  }
  set macro_files {}
  foreach corner $corners {
    foreach file [dict get $macro_liberty $corner] {
      if {$file ni $macro_files} {
        lappend macro_files $file
      }
    }
  }
  foreach file $macro_files {
    read_liberty $file
  }
}

# Liberty files of one corner
proc corner_liberty_files {corner} {
  global corner_liberty macro_liberty
  return [concat [dict get $corner_liberty $corner] [dict get $macro_liberty $corner]]
}

# Load the corners and the previous stage, or the netlist for the first stage
proc start_stage {corners} {
  global threads design tech_lef cell_lef macro_lef
  set_thread_count $threads
  read_corner_liberty $corners
  if {[info exists ::env(STAGE_INPUT)]} {
    read_db $::env(STAGE_INPUT)
    return
  }
  read_lef $tech_lef
  read_lef $cell_lef
  foreach file $macro_lef {
    read_lef $file
  }
  read_verilog $::env(NETLIST)
  link_design $design
}

# Write database and DEF, and with -verilog the netlist
proc save_stage {name args} {
  global flow_dir
  write_db $flow_dir/$name.odb
  write_def $flow_dir/$name.def
  if {[lindex $args 0] eq "-verilog"} {
    write_verilog {*}[lrange $args 1 end] $flow_dir/$name.v
  }
}

# Tie supply pins to the supply nets
proc connect_supplies {} {
  global power_net power_pins ground_net ground_pins
  add_global_connection -net $power_net -pin_pattern $power_pins -power
  add_global_connection -net $ground_net -pin_pattern $ground_pins -ground
  global_connect
}

# Macros whose names match, sorted by name
proc find_macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {$found eq ""} {
    error "no macro matches $pattern"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Put a filler cell in the free site beside the notch of each cell with an
# npc notch, so that no decap abuts the notch and breaks npc.2: west of the
# cell, or with npc_notch_mirrored east of a cell mirrored in x. A cell at
# that end of its row has no neighbour there and needs none. Return the count.
proc place_npc_spacers {} {
  global fill_masters npc_notch_masters npc_notch_mirrored
  set block [ord::get_db_block]
  set spacer [[ord::get_db] findMaster [lindex $fill_masters end]]
  set spacers 0
  set row_ends {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_ends [$box yMin] [$box xMin] [$box xMax]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $npc_notch_masters} {
      continue
    }
    lassign [$inst getLocation] x y
    set east [expr {$npc_notch_mirrored && [$inst getOrient] in {R180 MY}}]
    set edge [expr {$east ? $x + [[$inst getMaster] getWidth] : $x}]
    if {[dict exists $row_ends $y] && $edge in [dict get $row_ends $y]} {
      continue
    }
    set filler [odb::dbInst_create $block $spacer NPC_SPACER_$spacers]
    $filler setOrient [$inst getOrient]
    $filler setLocation [expr {$east ? $edge : $x - [$spacer getWidth]}] $y
    $filler setPlacementStatus PLACED
    incr spacers
  }
  return $spacers
}
