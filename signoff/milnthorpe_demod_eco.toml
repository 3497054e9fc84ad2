include = ["signoff/milnthorpe_demod.limits.toml", "signoff/milnthorpe_demod.common.toml", "signoff/milnthorpe_demod.handshakes_1.7.toml"]
design = "eco/design.json"

# Modes at the clk_dsp period of constraints/grade.tcl
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# The ECO layout of release 1.1 and the patched RTL, synthesized again
[files]
synth = "build/eco/synth/milnthorpe_demod.v"
def = "build/eco/flow/8_status_dropped.def"
gds = "build/eco/flow/8_status_dropped.gds"

# Hand-off views of the ECO layout, built by make eco-views and committed by
# make eco-handoff
[[rebuilt]]
committed = "views/1.1/*.lef"
built = "build/eco/flow/handoff/*.lef"

[[rebuilt]]
committed = "views/1.1/*.lib"
built = "build/eco/flow/handoff/*.lib"

[[rebuilt]]
committed = "views/1.1/*.sdc"
built = "build/eco/flow/handoff/*.sdc"

[[rebuilt]]
committed = "views/1.1/SHA256SUMS"
built = "build/eco/flow/handoff/SHA256SUMS"

# Metal-only change of the release 1.0 layout
[frozen]
start = "build/flow/7_eco.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["via4", "met5"]
reason = "STATUS.dropped is added after the base layers are released, from spare cells already placed"

# No cell added, moved, removed or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Nets rerouted, listed in the run record
[[goal]]
figure = "nets_rerouted"
