# Release 1.6: release 1.5's function, each SRAM clocked only in the cycles
# that access it, laid out again in the slots of release 1.2 (the 90 MHz
# grade, make low-power-90-*) and release 1.4 (the compact derivative, make
# low-power-compact-*), each from synthesis to GDS with its own settings,
# build folder, sign-off configuration and views.

LOW_POWER_90_DIR ?= build/low_power_90
LOW_POWER_90_SYNTH := $(LOW_POWER_90_DIR)/synth
LOW_POWER_90_SETTINGS ?= flow/low_power_90.tcl
LOW_POWER_COMPACT_DIR ?= build/low_power_compact
LOW_POWER_COMPACT_SETTINGS ?= flow/low_power_compact.tcl

# Synthesis of 1.5's RTL with the grade's constraints and the cells that
# release 1.2 leaves out, rerun only when the RTL, the constraints, the
# script or those settings change
$(LOW_POWER_90_DIR)/synth.hash: FORCE $(LOW_POWER_DIR)/source.done $(CONSTRAINT_FILES) $(wildcard $(GRADE90_CONSTRAINTS)/*) tools/synth.tcl
	@mkdir -p $(LOW_POWER_90_DIR)
	@{ sha256sum $(LOW_POWER_SOURCE)/rtl/*.sv $(sort $(wildcard constraints/*.sdc constraints/*.tcl $(GRADE90_CONSTRAINTS)/*)) tools/synth.tcl; \
	   echo "$(GRADE90_DONT_USE) $(GRADE90_SYNTH_SDC)"; } | sha256sum > $@.$$PPID.new
	@if cmp -s $@.$$PPID.new $@; then rm $@.$$PPID.new; else mv $@.$$PPID.new $@; echo "low-power-90-synth: RTL or settings changed"; fi

$(LOW_POWER_90_SYNTH)/$(TOP).v: $(LOW_POWER_90_DIR)/synth.hash
	rm -rf $(LOW_POWER_90_SYNTH)
	mkdir -p $(LOW_POWER_90_SYNTH)
	RTL_DIR=$(LOW_POWER_SOURCE)/rtl SYNTH_SDC=$(GRADE90_SYNTH_SDC) SYNTH_DONT_USE="$(GRADE90_DONT_USE)" THREADS=$(THREADS) \
	  $(SYNTHESIS) tools/synth.tcl $(LOW_POWER_90_SYNTH) $(TAPS) > $(LOW_POWER_90_SYNTH)/synth.log 2>&1 \
	  || (tail -20 $(LOW_POWER_90_SYNTH)/synth.log; false)
	grep -h "^cells\|^registers\|^area" $(LOW_POWER_90_SYNTH)/results.rpt

# The layout targets of one 1.6 layout. Arguments: $1 the target prefix, $2
# the build folder, $3 the settings file, $4 the hand-off folder, $5 the
# sign-off configuration's name, $6 the netlist, $7 the variables that set
# its constraints and grade file, $8 the abstract whose pins it takes and
# with which its own is compared, $9 its design file.
define low_power_layout
$(1)_FLOW := $(2)/flow
$(1)_MAKE = $$(MAKE) NETLIST=$(6) FLOW=$(2)/flow FLOW_SETTINGS=$(3) FLOW_INPUTS=$(8) $(7) HANDOFF=$(4) \
  REPORTS=$(2)/reports LAYOUT_REPORTS=$(2)/reports CHECKS_BUILD=$(2)/checks \
  RESET_X_RTL=$$(LOW_POWER_SOURCE)/rtl BENCH_X_SOURCE=$$(ECO_SOURCE) BENCH_X_PATCH="$$(LOW_POWER_PATCHES)" \
  SIGNOFF_PARASITICS=build/signoff/$(5)/parasitics PENDING_NAME=$(5) \
  PIN_COMPAT_REFERENCE=$(8) PIN_COMPAT_REPORTS=$(2)/reports GATING_DESIGN=$(9)

.PHONY: $(1)-place $(1)-equivalence $(1)-layout $(1)-route $(1)-final $(1)-gds $(1)-views $(1)-handoff
.PHONY: $(1)-own-checks $(1)-signoff-checks $(1)-reports $(1)-pictures
$(1)-place: $(6)
	$$($(1)_MAKE) place

# Prove the placed netlist equal to 1.5's RTL, scan outputs aside
$(1)-equivalence: $(6)
	$$($(1)_MAKE) place
	$$(MAKE) equivalence EQUIVALENCE_NAME=$(subst -,_,$(1))_place SYNTH_DIR=$(dir $(6)) EQUIVALENCE_NETLIST=$(2)/flow/3_place.v \
	  EQUIVALENCE_DROP=scan_out RTL="$$(LOW_POWER_RTL)"

$(1)-layout: $(6)
	$$($(1)_MAKE) layout

$(1)-route: $(6)
	$$($(1)_MAKE) route

$(1)-final: $(6)
	$$($(1)_MAKE) eco

$(1)-gds: $(6)
	$$($(1)_MAKE) gds

$(1)-views: $(6)
	$$($(1)_MAKE) views handoff-views

$(1)-handoff: $(6)
	$$($(1)_MAKE) handoff

# The own checks of the other layouts, the pin comparison with the release
# whose slot it takes and the SRAM clock gating check on its final netlist
$(1)-own-checks: $(6)
	$$($(1)_MAKE) -k own-checks check-pin-compat test-check-pin-compat gating-check GATING_NETLIST=$(2)/flow/7_eco.v

# The checks that read the layout's sign-off parasitics, for after its run
$(1)-signoff-checks: $(6)
	$$($(1)_MAKE) -k $$(SIGNOFF_CHECKS)

# The timing reports on its sign-off parasitics, the SRAM gates' enables among them
$(1)-reports: $(6)
	$$($(1)_MAKE) -k sram-pins read-flops port-timing worst-paths sram-gates

# Pictures of the final layout and its clk_dsp tree into runs/
$(1)-pictures: $(6)
	$$($(1)_MAKE) review-pictures PICTURE_DIR=$(2)/pictures
	cp $(2)/pictures/layout.png runs/$(subst -,_,$(1))_layout.png
	cp $(2)/pictures/clk_dsp_tree.png runs/$(subst -,_,$(1))_clk_dsp_tree.png
endef

# The 90 MHz grade in release 1.2's slot: the grade's constraints, 1.1's
# die, keep-out, pins and straps
$(eval $(call low_power_layout,low-power-90,$(LOW_POWER_90_DIR),$(LOW_POWER_90_SETTINGS),views/1.6/grade90,$(TOP)_90_low_power,$(LOW_POWER_90_SYNTH)/$(TOP).v,CONSTRAINTS=$(GRADE90_CONSTRAINTS) GRADE_FILE=$(CURDIR)/$(GRADE90_CONSTRAINTS)/grade.tcl GRADE_CONFIG=signoff/$(TOP)_90_low_power.toml=$(GRADE90_CONSTRAINTS)/grade.tcl,views/1.1/milnthorpe_demod.lef,low_power_slots/design_90.json))

# The compact derivative in release 1.4's slot. Its constraints are 1.5's,
# so it takes 1.5's netlist; its pins come from 1.4's abstract.
$(eval $(call low_power_layout,low-power-compact,$(LOW_POWER_COMPACT_DIR),$(LOW_POWER_COMPACT_SETTINGS),views/1.6/compact,$(TOP)_compact_low_power,$(LOW_POWER_SYNTH)/$(TOP).v,GRADE_CONFIG=signoff/$(TOP)_compact_low_power.toml=constraints/grade.tcl,views/1.4/milnthorpe_demod.lef,low_power/design.json))

.PHONY: low-power-90-synth
low-power-90-synth: $(LOW_POWER_90_SYNTH)/$(TOP).v
