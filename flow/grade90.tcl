# Layout settings of the 90 MHz grade, read after flow/config.tcl

# The die of release 1.1, so that both grades fit the same slot. The
# utilization target would give a die 1.84 um wider for the grade's cells.
set fixed_die_width 2984.48
