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

# Release 1.4: the compact derivative of release 1.3 laid out again with its
# clk_dsp tree rebuilt, in the same outline of three quarters of the area
[files]
synth = "build/eco/synth/milnthorpe_demod.v"
def = "build/compact_b/flow/7_eco.def"
gds = "build/compact_b/flow/7_eco.gds"

# Hand-off views, built by make compact-b-views and committed by make compact-b-handoff
[[rebuilt]]
committed = "views/1.4/*.lef"
built = "build/compact_b/flow/handoff/*.lef"

[[rebuilt]]
committed = "views/1.4/*.lib"
built = "build/compact_b/flow/handoff/*.lib"

[[rebuilt]]
committed = "views/1.4/*.sdc"
built = "build/compact_b/flow/handoff/*.sdc"

[[rebuilt]]
committed = "views/1.4/SHA256SUMS"
built = "build/compact_b/flow/handoff/SHA256SUMS"

# Three quarters of the release 1.0 outline, for the new slot
[[goal]]
figure = "die_area_um2"
max = 5345562
