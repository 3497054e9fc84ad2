# Power grid

# Connect cell and macro supplies
connect_supplies
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Lay met5 pairs on the phase of the turned macros' lower ring segments. A
# macro turned a quarter turn has its met4 ring running east to west, and
# only a strap laid exactly over it can reach it.
set met5_offset [expr {fmod($strap_macro_y + $macro_ring_vss_centre - $core_y0, $met5_pitch)}]

# Rails, met4 stripes and met5 straps over the whole die
define_pdn_grid -name core -pins met5 -starts_with GROUND
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset [expr {$met4_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $met5_width -spacing $met5_pair_spacing \
  -pitch $met5_pitch -offset $met5_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join the macro rings to the straps above them
define_pdn_grid -name sram -macro -cells {sky130_sram_.*} -grid_over_boundary -halo 2
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
