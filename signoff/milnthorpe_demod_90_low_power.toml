include = ["signoff/milnthorpe_demod.limits.toml", "signoff/milnthorpe_demod.common.toml", "signoff/milnthorpe_demod.handshakes_1.7.toml"]
design = "low_power_slots/design_90.json"

# Modes at the clk_dsp period of constraints/grade90/grade.tcl
[[mode]]
name = "func"
sdc = ["constraints/grade90/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade90/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/grade90/capture.sdc"]

# Release 1.6's 90 MHz grade: release 1.5's RTL synthesized and laid out again
# at the grade's clock on release 1.1's outline, in release 1.2's slot
[files]
synth = "build/low_power_90/synth/milnthorpe_demod.v"
def = "build/low_power_90/flow/7_eco.def"
gds = "build/low_power_90/flow/7_eco.gds"

# Hand-off views, built by make low-power-90-views and committed by make low-power-90-handoff
[[rebuilt]]
committed = "views/1.6/grade90/*.lef"
built = "build/low_power_90/flow/handoff/*.lef"

[[rebuilt]]
committed = "views/1.6/grade90/*.lib"
built = "build/low_power_90/flow/handoff/*.lib"

[[rebuilt]]
committed = "views/1.6/grade90/*.sdc"
built = "build/low_power_90/flow/handoff/*.sdc"

[[rebuilt]]
committed = "views/1.6/grade90/SHA256SUMS"
built = "build/low_power_90/flow/handoff/SHA256SUMS"

# clk_dsp at 90 MHz
[[goal]]
figure = "period_clk_dsp_ns"
max = 11.111

# The outline of release 1.1, for release 1.2's slot
[[goal]]
figure = "die_area_um2"
min = 7127415
max = 7127416

# 30% below release 1.2's 109.783 mW on the workload, the drop analysis's
# 4 mW for each SRAM included
[[goal]]
figure = "power_mw"
max = 76.8
