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

# Release 1.8's compact derivative: the full slot's netlist laid out again on
# release 1.4's outline, keep-out, pins and straps, in the slot of releases
# 1.4, 1.6 and 1.7
[files]
synth = "build/handshake/synth/milnthorpe_demod.v"
def = "build/handshake/compact/flow/7_eco.def"
gds = "build/handshake/compact/flow/7_eco.gds"

# Hand-off views, built by make handshake-compact-views and committed by make handshake-compact-handoff
[[rebuilt]]
committed = "views/1.8/compact/*.lef"
built = "build/handshake/compact/flow/handoff/*.lef"

[[rebuilt]]
committed = "views/1.8/compact/*.lib"
built = "build/handshake/compact/flow/handoff/*.lib"

[[rebuilt]]
committed = "views/1.8/compact/*.sdc"
built = "build/handshake/compact/flow/handoff/*.sdc"

[[rebuilt]]
committed = "views/1.8/compact/SHA256SUMS"
built = "build/handshake/compact/flow/handoff/SHA256SUMS"

# Three quarters of the release 1.0 outline, release 1.4's slot
[[goal]]
figure = "die_area_um2"
max = 5345562

# 30% below release 1.4's 102.658 mW on the workload, the drop analysis's
# 4 mW for each SRAM included
[[goal]]
figure = "power_mw"
max = 71.8
