include = ["signoff/milnthorpe_demod.limits.toml", "signoff/milnthorpe_demod.common.toml", "signoff/milnthorpe_demod.handshakes_1.7.toml"]
design = "low_power/design.json"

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

# Release 1.6's compact derivative: release 1.5's netlist laid out again on
# release 1.4's outline, keep-out, pins and straps, in release 1.4's slot
[files]
synth = "build/low_power/synth/milnthorpe_demod.v"
def = "build/low_power_compact/flow/7_eco.def"
gds = "build/low_power_compact/flow/7_eco.gds"

# Hand-off views, built by make low-power-compact-views and committed by make low-power-compact-handoff
[[rebuilt]]
committed = "views/1.6/compact/*.lef"
built = "build/low_power_compact/flow/handoff/*.lef"

[[rebuilt]]
committed = "views/1.6/compact/*.lib"
built = "build/low_power_compact/flow/handoff/*.lib"

[[rebuilt]]
committed = "views/1.6/compact/*.sdc"
built = "build/low_power_compact/flow/handoff/*.sdc"

[[rebuilt]]
committed = "views/1.6/compact/SHA256SUMS"
built = "build/low_power_compact/flow/handoff/SHA256SUMS"

# Three quarters of the release 1.0 outline, release 1.4's slot
[[goal]]
figure = "die_area_um2"
max = 5345562

# 30% below release 1.4's 102.658 mW on the workload, the drop analysis's
# 4 mW for each SRAM included
[[goal]]
figure = "power_mw"
max = 71.8
