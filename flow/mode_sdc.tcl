# Constraints of one mode

source [file join [file dirname [info script]] config.tcl]
source $flow_library/stage.tcl
source $flow_library/timing.tcl
source $flow_library/views.tcl

# Resolve the port budgets against the final tree and write them out flat
set corner [lindex $stage_corners 0]
load_view_timing $corner $::env(SDC) [file rootname $::env(STAGE_INPUT)]_$corner.spef
write_sdc -map_hpins $::env(VIEW_OUT)
puts "views: wrote $::env(VIEW_OUT)"
