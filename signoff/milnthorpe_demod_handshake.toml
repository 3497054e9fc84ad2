include = ["signoff/milnthorpe_demod.limits.toml", "signoff/milnthorpe_demod.common.toml", "signoff/milnthorpe_demod.handshakes.toml"]
design = "handshake/design.json"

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

# Release 1.8's full slot: release 1.7's function with the handshakes and
# STATUS.idle mended, synthesized and laid out again on release 1.1's outline,
# pins and straps, in the slot of releases 1.5 and 1.7
[files]
synth = "build/handshake/synth/milnthorpe_demod.v"
def = "build/handshake/full/flow/7_eco.def"
gds = "build/handshake/full/flow/7_eco.gds"

# Hand-off views, built by make handshake-full-views and committed by make handshake-full-handoff
[[rebuilt]]
committed = "views/1.8/full/*.lef"
built = "build/handshake/full/flow/handoff/*.lef"

[[rebuilt]]
committed = "views/1.8/full/*.lib"
built = "build/handshake/full/flow/handoff/*.lib"

[[rebuilt]]
committed = "views/1.8/full/*.sdc"
built = "build/handshake/full/flow/handoff/*.sdc"

[[rebuilt]]
committed = "views/1.8/full/SHA256SUMS"
built = "build/handshake/full/flow/handoff/SHA256SUMS"

# The outline of release 1.1, for the same slot
[[goal]]
figure = "die_area_um2"
min = 7127415
max = 7127416

# 30% below release 1.1's 103.4 mW on the workload, the drop analysis's
# 4 mW for each SRAM included
[[goal]]
figure = "power_mw"
max = 72.0
