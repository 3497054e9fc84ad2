# Design setup

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

# Load timing views, the SRAMs' from run-time copies without their pin slew limit
read_liberty $slow_lib
foreach master $sram_masters {
  read_liberty $sram_views/$master.lib
}

# Read the previous stage, or the netlist for the first one
if {[info exists ::env(STAGE_INPUT)]} {
  read_db $::env(STAGE_INPUT)
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef $sram_views/$master.lef
  }
  read_verilog $::env(NETLIST)
  link_design $design
}

read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use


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
