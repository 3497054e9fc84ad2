include = ["signoff/milnthorpe_demod.limits.toml", "signoff/milnthorpe_demod.common.toml", "signoff/milnthorpe_demod.handshakes_1.7.toml"]
design = "design.json"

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

# The release layout
[files]
synth = "build/synth/milnthorpe_demod.v"
def = "build/flow/7_eco.def"
gds = "build/flow/7_eco.gds"

# Hand-off views, built by make handoff-views and committed by make handoff
[[rebuilt]]
committed = "views/1.0/*.lef"
built = "build/flow/handoff/*.lef"

[[rebuilt]]
committed = "views/1.0/*.lib"
built = "build/flow/handoff/*.lib"

[[rebuilt]]
committed = "views/1.0/*.sdc"
built = "build/flow/handoff/*.sdc"

[[rebuilt]]
committed = "views/1.0/SHA256SUMS"
built = "build/flow/handoff/SHA256SUMS"
