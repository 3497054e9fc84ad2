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

# The compact derivative of release 1.3: the patched RTL of release 1.1,
# laid out again in an outline of three quarters of the area
[files]
synth = "build/eco/synth/milnthorpe_demod.v"
def = "build/compact/flow/7_eco.def"
gds = "build/compact/flow/7_eco.gds"

# Hand-off views, built by make compact-views and committed by make compact-handoff
[[rebuilt]]
committed = "views/1.3/*.lef"
built = "build/compact/flow/handoff/*.lef"

[[rebuilt]]
committed = "views/1.3/*.lib"
built = "build/compact/flow/handoff/*.lib"

[[rebuilt]]
committed = "views/1.3/*.sdc"
built = "build/compact/flow/handoff/*.sdc"

[[rebuilt]]
committed = "views/1.3/SHA256SUMS"
built = "build/compact/flow/handoff/SHA256SUMS"

# Three quarters of the release 1.0 outline, for the new slot
[[goal]]
figure = "die_area_um2"
max = 5345562
