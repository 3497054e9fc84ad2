include = ["signoff/milnthorpe_demod.limits.toml", "signoff/milnthorpe_demod.common.toml", "signoff/milnthorpe_demod.handshakes.toml"]
design = "handshake/design_90.json"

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

# Release 1.8's 90 MHz grade: release 1.7's function with the handshakes and
# STATUS.idle mended, synthesized and laid out again at the grade's clock on
# release 1.1's outline, in the slot of releases 1.2, 1.6 and 1.7
[files]
synth = "build/handshake/synth_90/milnthorpe_demod.v"
def = "build/handshake/grade90/flow/7_eco.def"
gds = "build/handshake/grade90/flow/7_eco.gds"

# Hand-off views, built by make handshake-90-views and committed by make handshake-90-handoff
[[rebuilt]]
committed = "views/1.8/grade90/*.lef"
built = "build/handshake/grade90/flow/handoff/*.lef"

[[rebuilt]]
committed = "views/1.8/grade90/*.lib"
built = "build/handshake/grade90/flow/handoff/*.lib"

[[rebuilt]]
committed = "views/1.8/grade90/*.sdc"
built = "build/handshake/grade90/flow/handoff/*.sdc"

[[rebuilt]]
committed = "views/1.8/grade90/SHA256SUMS"
built = "build/handshake/grade90/flow/handoff/SHA256SUMS"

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
