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

# Release 1.5: the RTL of release 1.1 with each SRAM clocked only in the
# cycles that access it, synthesized and laid out again on 1.1's outline
[files]
synth = "build/low_power/synth/milnthorpe_demod.v"
def = "build/low_power/flow/7_eco.def"
gds = "build/low_power/flow/7_eco.gds"

# Hand-off views, built by make low-power-views and committed by make low-power-handoff
[[rebuilt]]
committed = "views/1.5/*.lef"
built = "build/low_power/flow/handoff/*.lef"

[[rebuilt]]
committed = "views/1.5/*.lib"
built = "build/low_power/flow/handoff/*.lib"

[[rebuilt]]
committed = "views/1.5/*.sdc"
built = "build/low_power/flow/handoff/*.sdc"

[[rebuilt]]
committed = "views/1.5/SHA256SUMS"
built = "build/low_power/flow/handoff/SHA256SUMS"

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
