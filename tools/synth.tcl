# Synthesis of milnthorpe_demod

set top milnthorpe_demod
set out [lindex $argv 0]
set taps [lindex $argv 1]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
file mkdir $out
set_thread_count $threads

# Read the slow-corner libraries and the LEF
puts "synth: TAPS = $taps into $out"
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
# A build may bar more cells, such as a speed grade that keeps enable flops
# out of its netlist (SYNTH_DONT_USE).
set dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
if {[info exists ::env(SYNTH_DONT_USE)]} {
  lappend dont_use {*}$::env(SYNTH_DONT_USE)
}
puts "synth: cells not used: $dont_use"
read_liberty -dont_use $dont_use \
  $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach sram $srams {
  read_liberty [glob $kit/sky130_sram_macros/lib/${sram}_TT_*.lib]
}
read_lef -tech $platform/lef/sky130_fd_sc_hd.tlef
read_lef -library $platform/lef/sky130_fd_sc_hd_merged.lef
foreach sram $srams {
  read_lef -library $kit/sky130_sram_macros/lef/$sram.lef
}

# Keep every register of the RTL under its own name, so that the netlist
# can be compared with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
puts "synth: reading the RTL"
set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
read_rtl -top $top -parameter TAPS=$taps [lsort [glob $rtl_dir/*.sv]]
link_design $top

# Keep the instantiated clock gates and clock muxes as written
set_dont_touch [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__sdlclkp_4" *u_cell]
set_dont_touch [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__mux2_4" *u_cell]

# Time with the functional constraints of the build's grade
set sdc [expr {[info exists ::env(SYNTH_SDC)] ? $::env(SYNTH_SDC) : "constraints/func.sdc"}]
puts "synth: constraints $sdc"
read_sdc -read_dir /opt/signoff -read_dir constraints $sdc

# Build the netlist
puts "synth: building"
synthesize -stages $out/stages
write_netlist $out/$top.v

# Write the reports
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
report_wns
report_tns
