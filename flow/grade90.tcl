# Layout settings of the 90 MHz grade, read after flow/config.tcl

# The die of release 1.1, so that both grades fit the same slot. The
# utilization target would give a die 1.84 um wider for the grade's cells.
set fixed_die_width 2984.48

# Twelve clock roots in place of eight. With eight, one clk_smp tree buffer
# drove 25 bottom buffers over 2 mm of wire (0.92 ns) and set the insertion
# at 3.546 ns and the skew at 0.635 ns, over both limits; with twelve the
# tree stage estimates 3.341 ns and 0.370 ns (runs/r23_grade90_closure.rst).
set cts_root_count 12

# The pins of release 1.1's abstract, each on its layer and rectangle
set pin_reference views/1.1/milnthorpe_demod.lef
