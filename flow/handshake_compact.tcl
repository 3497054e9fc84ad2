# Layout settings of release 1.8's compact derivative, read after
# flow/config.tcl: those of release 1.6's compact derivative, without the
# clock delays and the metal patch of its ECO stage, which name tree buffers
# and a wire of that layout
source flow/low_power_compact.tcl
set eco_clock_delays {}
set eco_metal_patches {}
