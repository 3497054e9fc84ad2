# Layout picture

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef

# Read the layout
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $sram_dir/sky130_sram_*kbyte_*.lef] {
  read_lef $lef
}
read_def $::env(DEF)

# Draw cells, macros and pins without the supply grid
set hidden {}
foreach control {Nets/Power Nets/Ground Layers/met5 Instances/Physical/*} {
  lappend hidden -display_option [list $control false]
}
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 2.5}]
save_image -resolution $resolution {*}$hidden $::env(IMAGE)
puts "picture: wrote $::env(IMAGE)"
