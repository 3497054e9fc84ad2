# Layout settings of the 90 MHz grade, read after flow/config.tcl
