# Block timing view

source [file join [file dirname [info script]] config.tcl]
source $flow_library/stage.tcl
source $flow_library/timing.tcl
source $flow_library/views.tcl

# Time from constraints without port drivers, which the view would otherwise
# count into every arc
set corner $::env(VIEW_CORNER)
load_view_timing $corner $::env(VIEW_SDC) [file rootname $::env(STAGE_INPUT)]_$corner.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_OUT)
puts "views: wrote $::env(VIEW_OUT)"
