# Layout settings of release 1.8's 90 MHz grade, read after flow/config.tcl:
# those of release 1.6's grade, without the clock delays of its ECO stage,
# which name tree buffers of that layout
source flow/low_power_90.tcl
set eco_clock_delays {}
