# milnthorpe_demod build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

include tools/tools.mk
include tests/checks.mk

PYTHON ?= python3
OPENROAD ?= openroad
NETLIST ?= $(SYNTH_DIR)/$(TOP).v

# Constraints and layout settings of the build. A speed grade names its own
# constraints folder, whose mode files source the shared ones, a file of
# settings that config.tcl reads after its own, and the files that those
# settings name.
CONSTRAINTS ?= constraints
SDC ?= $(CONSTRAINTS)/func.sdc
FLOW_SETTINGS ?=
FLOW_INPUTS ?=

.PHONY: help
help:
	@echo "make synth              synthesize the RTL into $(NETLIST)"
	@echo "make floorplan          outline, macros, pins, taps, grid and scan flops"
	@echo "make scan               first placement and scan chain stitching"
	@echo "make place              timing-driven placement and placed timing at ss"
	@echo "make cts                trial clock tree and its insertion delay and skew"
	@echo "make route              global route, antenna and timing repair, detailed route"
	@echo "make final              fill, final database and netlist, timing at both corners"
	@echo "make eco                repair what the final stage left, on the routed database"
	@echo "make test-eco           see the ECO stage repair a damaged copy and fail on a shorted one"
	@echo "make gds                GDS of the final layout with the kit's cell and SRAM layouts"
	@echo "make views              hand-off views: LEF, Liberty and SPEF at ss, tt and ff, netlist, SDC per mode"
	@echo "make test-views-sdc     see the view SDC check fail on an SDC that sources a file"
	@echo "make handoff-views      stamp the views for hand-off and list their SHA-256 sums with the GDS's"
	@echo "make handoff            copy the stamped views without the netlist and SPEFs into views/"
	@echo "make check-abstract     hold the LEF abstract to the final layout and reach every pin with the router"
	@echo "make check-pin-compat   compare the LEF abstract with release 1.1's: die, keep-out, pins and straps"
	@echo "make test-check-pin-compat   see the comparison fail on a moved pin, a changed USE, a removed pin, a moved strap and a wider die"
	@echo "make test-check-abstract   see the abstract check fail on an obstructed keep-out, a covered pin and a clock pin marked SIGNAL"
	@echo "make picture            picture of the placed layout"
	@echo "make check-floorplan    hold the placed layout to the floorplan and scan targets"
	@echo "make test-check-floorplan   see the floorplan check fail on a broken layout"
	@echo "make layout             all of the above from the netlist"
	@echo "make bench              every testbench run in Verilator"
	@echo "make occ-sim            both clock controllers over 16 trigger phases"
	@echo "make reset-x-sim        four-state reset release of the whole top"
	@echo "make scan-sim           scan flush through every chain of the placed netlist"
	@echo "make check-grade        clk_dsp period of each sign-off configuration against its own grade file"
	@echo "make checks-negative    see each simulation check fail on a broken input"
	@echo "make unit-tests         unit testbenches against the model's unit vectors"
	@echo "make clock-report       insertion delay, skew and shift spread on the final layout, on sign-off's parasitics"
	@echo "make test-clock-report  see the clock report fail on a low skew limit and without a layout or sign-off parasitics"
	@echo "make capture-crossings  every clk_smp and clk_dsp crossing in capture, timed or cut"
	@echo "make test-capture-crossings   see the crossing report fail without the crossing bounds"
	@echo "make own-checks         the project's own checks on the final layout and netlist"
	@echo "make signoff            rebuild to GDS and views, run sign-off and the project's own checks"
	@echo "make grade-bench        bench and gate simulation of both layouts at other clk_dsp periods"
	@echo "make compact-gds        the compact derivative of release 1.3 to GDS (compact/compact.mk for its other targets)"
	@echo "make compact-b-gds      release 1.4's compact derivative, with its clk_dsp tree rebuilt, to GDS"
	@echo "make low-power-gds      release 1.5, with each SRAM clocked only when accessed, to GDS (low_power/low_power.mk)"
	@echo "make low-power-90-gds, make low-power-compact-gds   release 1.6's grade and compact derivative to GDS (low_power_slots/)"
	@echo "make burst-report-full-gds, -90-gds, -compact-gds   release 1.7's ECO on 1.5 and both 1.6 layouts to GDS (eco/burst_report/)"
	@echo "make handshake-full-gds, -90-gds   release 1.8's full and grade layouts, from synthesis, to GDS (handshake/)"
	@echo "make handshake-compact-gds   release 1.8's compact derivative, an ECO on release 1.7's, to GDS"
	@echo "make help-reports       the timing reports, pictures and committed summaries"

# Testbench
.PHONY: bench
bench:
	$(PYTHON) tests/run_bench.py

# Layout
FLOW := build/flow
CONSTRAINT_FILES := $(sort $(wildcard constraints/*.sdc constraints/*.tcl $(CONSTRAINTS)/*.sdc $(CONSTRAINTS)/*.tcl))
FLOW_COMMON := flow/config.tcl flow/setup.tcl $(wildcard flow/lib/*.tcl) $(CONSTRAINT_FILES) $(FLOW_SETTINGS) $(FLOW_INPUTS)
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_VIEWS := build/synth/views
SRAM_COPIES := $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/$(sram).lef $(SRAM_VIEWS)/$(sram).lib)
LAYOUT_ENV = FLOW_DIR=$(FLOW) FINAL_STAGE=$(notdir $(FINAL)) THREADS=$(THREADS) SDC=$(SDC) SRAM_VIEWS=$(SRAM_VIEWS) \
  FLOW_SETTINGS=$(FLOW_SETTINGS)

.PHONY: floorplan scan place cts picture check-floorplan test-check-floorplan layout
floorplan: $(FLOW)/1_floorplan.def
scan: $(FLOW)/2_scan.def
place: $(FLOW)/3_place.def
cts: $(FLOW)/4_cts.def
picture: $(FLOW)/layout.png
layout: cts picture check-floorplan

# Run-time SRAM views, the same that sign-off reads
$(SRAM_COPIES) &: scripts/sram_views.py
	$(PYTHON) scripts/sram_views.py $(SRAM_VIEWS)

# A stage reruns only when the content of its inputs changes: each hash file
# is rewritten only when the hash differs.
define stage_inputs
$(FLOW)/$(1).hash: FORCE $(2)
	@mkdir -p $(FLOW)
	@sha256sum $(2) | sha256sum > $$@.$$$$PPID.new
	@if cmp -s $$@.$$$$PPID.new $$@; then rm $$@.$$$$PPID.new; else mv $$@.$$$$PPID.new $$@; echo "layout: $(1) inputs changed"; fi
endef

$(eval $(call stage_inputs,floorplan,$(NETLIST) $(FLOW_COMMON) $(SRAM_COPIES) flow/floorplan.tcl $(wildcard flow/macros*.tcl) flow/pins.tcl flow/tapcells.tcl flow/pdn.tcl flow/scan.tcl))
$(eval $(call stage_inputs,scan,$(FLOW)/1_floorplan.def $(FLOW_COMMON) flow/scan_place.tcl flow/scan.tcl))
$(eval $(call stage_inputs,place,$(FLOW)/2_scan.def $(FLOW_COMMON) flow/place.tcl flow/spares.tcl flow/report_place.tcl))
$(eval $(call stage_inputs,cts,$(FLOW)/3_place.def $(FLOW_COMMON) flow/cts.tcl scripts/clock_tree_report.tcl))

$(FLOW)/1_floorplan.def: $(FLOW)/floorplan.hash
	$(LAYOUT_ENV) NETLIST=$(NETLIST) $(PLACE_ROUTE) -exit flow/floorplan.tcl 2>&1 | tee $(FLOW)/floorplan.log | { grep --line-buffered "^floorplan:\|^macros:\|^pins:\|^scan:\|Error" || true; }

$(FLOW)/2_scan.def: $(FLOW)/scan.hash
	$(LAYOUT_ENV) STAGE_INPUT=$(FLOW)/1_floorplan.odb $(PLACE_ROUTE) -exit flow/scan_place.tcl 2>&1 | tee $(FLOW)/scan.log | { grep --line-buffered "^scan:\|Error" || true; }

$(FLOW)/3_place.def: $(FLOW)/place.hash
	$(LAYOUT_ENV) STAGE_INPUT=$(FLOW)/2_scan.odb $(PLACE_ROUTE) -exit flow/place.tcl 2>&1 | tee $(FLOW)/place.log | { grep --line-buffered "^place:\|Error" || true; }

$(FLOW)/4_cts.def: $(FLOW)/cts.hash
	$(LAYOUT_ENV) STAGE_INPUT=$(FLOW)/3_place.odb $(PLACE_ROUTE) -exit flow/cts.tcl 2>&1 | tee $(FLOW)/cts.log | { grep --line-buffered "^cts:\|^clock\|^  \(latest\|earliest\|farthest\)\|Error" || true; }

$(FLOW)/layout.png: $(FLOW)/3_place.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ $(OPENROAD) -no_init -exit scripts/layout_picture.tcl 2>&1 | { grep "^picture:\|Error" || true; }

FLOORPLAN_DEF ?= $(FLOW)/3_place.def
check-floorplan: $(FLOORPLAN_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $< $(if $(FLOW_SETTINGS),--settings $(FLOW_SETTINGS))

test-check-floorplan: $(FLOW)/3_place.def
	$(PYTHON) tests/cases/floorplan_broken.py --def $< --work $(FLOW)/check_test $(if $(FLOW_SETTINGS),--settings $(FLOW_SETTINGS))

# Routing and hand-off
KIT_GDS := $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(foreach sram,$(SRAMS),$(KIT)/sky130_sram_macros/gds/$(sram).gds)
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
VIEWS := $(FLOW)/views
VIEW_CONSTRAINTS := $(FLOW)/view_constraints
HANDOFF := views/1.0
HANDOFF_BUILD := $(FLOW)/handoff

# Take the modes and corners from the layout settings
flow_setting = $(shell sed -n 's/^set $(1) {\?\([^{}]*\)}\?$$/\1/p' flow/config.tcl)
FINAL := $(FLOW)/$(call flow_setting,final_stage)
MODES := $(call flow_setting,modes)
VIEW_CORNERS := $(call flow_setting,view_corners)
VIEW_MODE := $(call flow_setting,view_mode)
HANDOFF_VIEWS = $(TOP).lef $(TOP).v $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib) $(foreach mode,$(MODES),$(TOP)_$(mode).sdc)
COMMITTED_VIEWS = $(filter-out %.v,$(HANDOFF_VIEWS)) SHA256SUMS

# An SDC view must stand alone, so no line of it may source another file
sdc_sources = grep -HnE '(^|[;[{])[[:space:]]*source[[:space:]]' $(1)

.PHONY: route final gds views handoff handoff-views test-views-sdc
route: $(FLOW)/5_route.def
final: $(FLOW)/6_final.def
gds: $(FINAL).gds
views: $(VIEWS)/$(TOP).lef
handoff-views: $(HANDOFF_BUILD)/SHA256SUMS

$(eval $(call stage_inputs,route,$(FLOW)/4_cts.def $(FLOW_COMMON) flow/corners.tcl flow/route.tcl))
$(eval $(call stage_inputs,final,$(FLOW)/5_route.def $(FLOW_COMMON) flow/corners.tcl flow/finish.tcl))
$(eval $(call stage_inputs,gds,$(FINAL).def $(SRAM_COPIES) scripts/gds_merge.py))
$(eval $(call stage_inputs,views,$(FINAL).def $(FLOW_COMMON) flow/abstract.tcl scripts/abstract_lef.py flow/timing_view.tcl flow/mode_sdc.tcl))

$(FLOW)/5_route.def: $(FLOW)/route.hash
	$(LAYOUT_ENV) STAGE_INPUT=$(FLOW)/4_cts.odb $(PLACE_ROUTE) -exit flow/route.tcl 2>&1 | tee $(FLOW)/route.log | { grep --line-buffered "^route:\|^global_route\|^repaired\|GRT-0018\|GRT-9010\|GRT-9011\|Number of violations\|ANT-000\|Error" || true; }

$(FLOW)/6_final.def: $(FLOW)/final.hash
	$(LAYOUT_ENV) STAGE_INPUT=$(FLOW)/5_route.odb $(PLACE_ROUTE) -exit flow/finish.tcl 2>&1 | tee $(FLOW)/final.log | { grep --line-buffered "^final:\|DPL-0001\|DRT-9903\|ANT-000\|Error" || true; }

$(FINAL).gds: $(FLOW)/gds.hash
	$(PYTHON) scripts/gds_merge.py --def $(FINAL).def --lyt $(PLATFORM_DIR)/sky130hd.lyt \
	  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	  $(foreach sram,$(SRAMS),--lef $(SRAM_VIEWS)/$(sram).lef) $(addprefix --gds ,$(KIT_GDS)) --out $@.new
	mv $@.new $@

# Each Liberty view is written in a session of its own, from constraints
# without the port drivers, which it would otherwise count into every arc.
# The LEF is written last, as the target.
$(VIEWS)/$(TOP).lef: $(FLOW)/views.hash
	test -n "$(MODES)" && test -n "$(VIEW_CORNERS)" && test -n "$(VIEW_MODE)"
	rm -rf $(VIEWS) $(VIEW_CONSTRAINTS)
	mkdir -p $(VIEWS) $(VIEW_CONSTRAINTS)
	for file in $(CONSTRAINT_FILES); do \
	  mkdir -p $(VIEW_CONSTRAINTS)/$$(dirname $$file); sed '/^set_driving_cell/d' $$file > $(VIEW_CONSTRAINTS)/$$file; \
	done
	! grep -rl set_driving_cell $(VIEW_CONSTRAINTS)
	for corner in $(VIEW_CORNERS); do \
	  echo "views: Liberty of $(VIEW_MODE) at $$corner"; \
	  $(LAYOUT_ENV) STAGE_INPUT=$(FINAL).odb VIEW_CORNER=$$corner VIEW_SDC=$(VIEW_CONSTRAINTS)/$(CONSTRAINTS)/$(VIEW_MODE).sdc \
	    VIEW_OUT=$(VIEWS)/$(TOP)_$$corner.lib $(PLACE_ROUTE) -exit flow/timing_view.tcl > $(VIEWS)/$$corner.log 2>&1 \
	    || { tail -5 $(VIEWS)/$$corner.log; exit 1; }; \
	  grep -q "^library ($(TOP)_$$corner)" $(VIEWS)/$(TOP)_$$corner.lib; \
	  cp $(FINAL)_$$corner.spef $(VIEWS)/$(TOP)_$$corner.spef; \
	done
	for mode in $(MODES); do \
	  echo "views: constraints of $$mode"; \
	  $(LAYOUT_ENV) SDC=$(CONSTRAINTS)/$$mode.sdc STAGE_INPUT=$(FINAL).odb VIEW_OUT=$(VIEWS)/$(TOP)_$$mode.sdc \
	    $(PLACE_ROUTE) -exit flow/mode_sdc.tcl > $(VIEWS)/$$mode.log 2>&1 || { tail -5 $(VIEWS)/$$mode.log; exit 1; }; \
	done
	! $(call sdc_sources,$(VIEWS)/*.sdc)
	cp $(FINAL).v $(VIEWS)/$(TOP).v
	$(LAYOUT_ENV) STAGE_INPUT=$(FINAL).odb VIEW_OUT=$@ $(PLACE_ROUTE) -exit flow/abstract.tcl 2>&1 \
	  | tee $(VIEWS)/abstract.log | { grep "^views:\|Error" || true; }
	$(PYTHON) scripts/abstract_lef.py --raw $@.raw --settings $@.settings --out $@.new
	rm $@.raw
	mv $@.new $@
	ls $(VIEWS)

# A view's SDC with a source line must fail the check
test-views-sdc: $(VIEWS)/$(TOP).lef
	rm -rf $(FLOW)/views_test
	mkdir -p $(FLOW)/views_test
	sed '$$a source /opt/signoff/sdc.tcl' $(VIEWS)/$(TOP)_$(VIEW_MODE).sdc > $(FLOW)/views_test/$(TOP)_$(VIEW_MODE).sdc
	if ! $(call sdc_sources,$(FLOW)/views_test/*.sdc); then echo "views: passed an SDC that sources a file"; exit 1; fi
	@echo "views: the SDC check failed on an SDC that sources a file, as it must"

# Stamp each view as generated here in place of the tool's own stamp, and
# list its SHA-256 sum with those of the SPEFs and the GDS that go out beside
# it. The SPEFs are too large to keep in the repository.
$(HANDOFF_BUILD)/SHA256SUMS: $(VIEWS)/$(TOP).lef $(FINAL).gds
	test -n "$(MODES)" && test -n "$(VIEW_CORNERS)"
	rm -rf $(HANDOFF_BUILD)
	mkdir -p $(HANDOFF_BUILD)
	for file in $(HANDOFF_VIEWS); do \
	  { case $$file in *.v) echo "// generated-by: make handoff" ;; esac; \
	    sed -E '1s/generated-by: [^*]*[^ *]/generated-by: make handoff/' $(VIEWS)/$$file; } > $(HANDOFF_BUILD)/$$file; \
	done
	! grep -l -e "$(SYNTHESIS)" -e "$(PLACE_ROUTE)" $(HANDOFF_BUILD)/*
	! $(call sdc_sources,$(HANDOFF_BUILD)/*.sdc)
	cd $(HANDOFF_BUILD) && sha256sum $(HANDOFF_VIEWS) > SHA256SUMS.new
	for corner in $(VIEW_CORNERS); do \
	  echo "$$(sha256sum < $(VIEWS)/$(TOP)_$$corner.spef | cut -d' ' -f1)  $(TOP)_$$corner.spef"; \
	done >> $(HANDOFF_BUILD)/SHA256SUMS.new
	echo "$$(sha256sum < $(FINAL).gds | cut -d' ' -f1)  $(TOP).gds" >> $(HANDOFF_BUILD)/SHA256SUMS.new
	mv $(HANDOFF_BUILD)/SHA256SUMS.new $@
	cat $@

# Copy the stamped views into the repository, where sign-off compares them
# with the ones just built. The netlist, like the SPEFs and the GDS, stays a
# make target, and its sum in SHA256SUMS is compared.
handoff: $(HANDOFF_BUILD)/SHA256SUMS
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(addprefix $(HANDOFF_BUILD)/,$(COMMITTED_VIEWS)) $(HANDOFF)

# The abstract against the final layout
ABSTRACT_TEST := $(FLOW)/abstract_test

.PHONY: check-abstract test-check-abstract
check-abstract: $(VIEWS)/$(TOP).lef
	$(LAYOUT_ENV) ABSTRACT=$< ABSTRACT_FACTS=$(VIEWS)/abstract.facts $(PLACE_ROUTE) -exit scripts/check_abstract.tcl 2>&1 \
	  | tee $(VIEWS)/check_abstract.log | { grep "^abstract:\|Error" || true; }

# An abstract with a met2 obstruction in the keep-out must fail, and so must
# one whose obstruction covers a pin, and one whose scan_clk pin, a clock of
# shift mode alone, is USE SIGNAL
test-check-abstract: $(VIEWS)/$(TOP).lef
	rm -rf $(ABSTRACT_TEST)
	mkdir -p $(ABSTRACT_TEST)
	sed '/^    LAYER met2 ;/a\      RECT 2300 1700 2400 1800 ;' $< > $(ABSTRACT_TEST)/keepout_obstructed.lef
	if $(LAYOUT_ENV) ABSTRACT=$(ABSTRACT_TEST)/keepout_obstructed.lef $(PLACE_ROUTE) -exit scripts/check_abstract.tcl \
	  > $(ABSTRACT_TEST)/keepout_obstructed.log 2>&1; then echo "abstract: passed an obstructed keep-out"; exit 1; fi
	grep "FAIL met2 obstruction .* lies in the keep-out" $(ABSTRACT_TEST)/keepout_obstructed.log
	sed '/^    LAYER met3 ;/a\      RECT 0 0 20 2388.16 ;' $< > $(ABSTRACT_TEST)/pin_covered.lef
	if $(LAYOUT_ENV) ABSTRACT=$(ABSTRACT_TEST)/pin_covered.lef $(PLACE_ROUTE) -exit scripts/check_abstract.tcl \
	  > $(ABSTRACT_TEST)/pin_covered.log 2>&1; then echo "abstract: passed a covered pin"; exit 1; fi
	grep -m3 "FAIL pin .*: met3 obstruction .* within" $(ABSTRACT_TEST)/pin_covered.log
	sed '/^  PIN scan_clk$$/,/^  END scan_clk$$/s/USE CLOCK ;/USE SIGNAL ;/' $< > $(ABSTRACT_TEST)/clock_signal.lef
	grep -A2 "^  PIN scan_clk$$" $(ABSTRACT_TEST)/clock_signal.lef | grep "USE SIGNAL ;"
	if $(LAYOUT_ENV) ABSTRACT=$(ABSTRACT_TEST)/clock_signal.lef $(PLACE_ROUTE) -exit scripts/check_abstract.tcl \
	  > $(ABSTRACT_TEST)/clock_signal.log 2>&1; then echo "abstract: passed scan_clk as USE SIGNAL"; exit 1; fi
	grep "FAIL pin scan_clk is USE SIGNAL, not CLOCK" $(ABSTRACT_TEST)/clock_signal.log
	@echo "abstract: failed on the obstructed keep-out, the covered pins and the clock pin marked SIGNAL, as it must"

# ECO on the routed layout
ECO_TEST := $(FLOW)/eco_test

.PHONY: eco test-eco
eco: $(FLOW)/7_eco.def

$(eval $(call stage_inputs,eco,$(FLOW)/6_final.def $(FLOW_COMMON) flow/corners.tcl flow/eco.tcl))

$(FLOW)/7_eco.def: $(FLOW)/eco.hash
	$(LAYOUT_ENV) STAGE_INPUT=$(FLOW)/6_final.odb $(PLACE_ROUTE) -exit flow/eco.tcl 2>&1 | tee $(FLOW)/eco.log | { grep --line-buffered "^eco:\|Error" || true; }

# A copy of the final layout with weakened gates and without some hold
# buffers must come back repaired and clean. A copy with one cell moved off
# its wires needs no timing repair, and must fail on its router violations.
test-eco: $(FLOW)/6_final.def
	rm -rf $(ECO_TEST)
	mkdir -p $(ECO_TEST)/damaged $(ECO_TEST)/short
	$(LAYOUT_ENV) STAGE_INPUT=$(FLOW)/6_final.odb DAMAGED=$(ECO_TEST)/damaged/6_final.odb $(PLACE_ROUTE) -exit tests/cases/eco_damage.tcl \
	  > $(ECO_TEST)/damaged/damage.log 2>&1 || { tail -5 $(ECO_TEST)/damaged/damage.log; exit 1; }
	grep "^damage: [0-9]\|^damaged:" $(ECO_TEST)/damaged/damage.log
	cp $(FLOW)/6_final_*.spef $(ECO_TEST)/damaged
	$(LAYOUT_ENV) FLOW_DIR=$(ECO_TEST)/damaged STAGE_INPUT=$(ECO_TEST)/damaged/6_final.odb $(PLACE_ROUTE) -exit flow/eco.tcl 2>&1 \
	  | tee $(ECO_TEST)/damaged/eco.log | { grep --line-buffered "^eco:\|Error" || true; }
	grep -q "^eco: to repair: .* setup" $(ECO_TEST)/damaged/eco.log
	grep -q "^eco: to repair: .* hold" $(ECO_TEST)/damaged/eco.log
	grep -q "^eco: [1-9][0-9]* cells added, [1-9][0-9]* resized, [1-9][0-9]* nets rerouted$$" $(ECO_TEST)/damaged/eco.log
	grep -q "^eco: 0 router violations, 0 antenna violations$$" $(ECO_TEST)/damaged/eco.log
	! grep "^eco: still to repair" $(ECO_TEST)/damaged/eco.log
	$(LAYOUT_ENV) STAGE_INPUT=$(FLOW)/6_final.odb DAMAGED=$(ECO_TEST)/short/6_final.odb $(PLACE_ROUTE) -exit tests/cases/eco_short.tcl \
	  > $(ECO_TEST)/short/short.log 2>&1 || { tail -5 $(ECO_TEST)/short/short.log; exit 1; }
	cp $(FLOW)/6_final_*.spef $(ECO_TEST)/short
	if $(LAYOUT_ENV) FLOW_DIR=$(ECO_TEST)/short STAGE_INPUT=$(ECO_TEST)/short/6_final.odb $(PLACE_ROUTE) -exit flow/eco.tcl \
	  > $(ECO_TEST)/short/eco.log 2>&1; then echo "eco: passed a layout with a moved cell"; exit 1; fi
	grep "^eco: [1-9][0-9]* router violations" $(ECO_TEST)/short/eco.log
	@echo "eco: repaired the damaged copy and failed on the moved cell, as it must"

# Checks on the final layout
REPORTS := build/reports
CLOCK_TEST := $(REPORTS)/clock_report_test
CROSSING_TEST := $(REPORTS)/capture_crossings_test

# The clock report times on the parasitics of the layout's sign-off run
PENDING_NAME ?=
CLOCK_ENV = $(LAYOUT_ENV) REPORT_PARASITICS=$(SIGNOFF_PARASITICS) CLOCK_PENDING_NAME=$(PENDING_NAME)

.PHONY: clock-report test-clock-report capture-crossings test-capture-crossings signoff
clock-report:
	mkdir -p $(REPORTS)
	$(CLOCK_ENV) CLOCK_REPORT=$(REPORTS)/clock_report.txt $(PLACE_ROUTE) -exit scripts/clock_report.tcl 2>&1 | tee $(REPORTS)/clock_report.log | { grep --line-buffered "^clock:\|Error" || true; }

# A skew limit below the measured skew must fail, and so must a layout that
# is not there, a parasitics folder that is not there, a folder without the
# corner's SPEF, and a skew miss when only the insertion stands pending
test-clock-report:
	rm -rf $(CLOCK_TEST)
	mkdir -p $(CLOCK_TEST)/empty_parasitics
	if $(CLOCK_ENV) CLOCK_MODES=func CLOCK_CORNERS=slow CLOCK_SKEW_LIMIT=0.1 CLOCK_REPORT=$(CLOCK_TEST)/low_skew_limit.txt \
	  $(PLACE_ROUTE) -exit scripts/clock_report.tcl > $(CLOCK_TEST)/low_skew_limit.log 2>&1; then \
	  echo "clock: passed with a 0.1 ns skew limit"; exit 1; fi
	grep "limit 0.1.*FAIL$$" $(CLOCK_TEST)/low_skew_limit.txt
	if $(CLOCK_ENV) FLOW_DIR=$(CLOCK_TEST)/no_layout CLOCK_MODES=func CLOCK_CORNERS=slow CLOCK_REPORT=$(CLOCK_TEST)/no_layout.txt \
	  $(PLACE_ROUTE) -exit scripts/clock_report.tcl > $(CLOCK_TEST)/no_layout.log 2>&1; then \
	  echo "clock: passed without a layout"; exit 1; fi
	grep "cannot be read.*FAIL$$" $(CLOCK_TEST)/no_layout.txt
	if $(LAYOUT_ENV) REPORT_PARASITICS=$(CLOCK_TEST)/absent_parasitics CLOCK_MODES=func CLOCK_CORNERS=slow \
	  CLOCK_REPORT=$(CLOCK_TEST)/no_parasitics.txt $(PLACE_ROUTE) -exit scripts/clock_report.tcl > $(CLOCK_TEST)/no_parasitics.log 2>&1; then \
	  echo "clock: passed without the sign-off parasitics folder"; exit 1; fi
	grep "^no sign-off parasitics folder .*FAIL$$" $(CLOCK_TEST)/no_parasitics.txt
	if $(LAYOUT_ENV) REPORT_PARASITICS=$(CLOCK_TEST)/empty_parasitics CLOCK_MODES=func CLOCK_CORNERS=slow \
	  CLOCK_REPORT=$(CLOCK_TEST)/no_spef.txt $(PLACE_ROUTE) -exit scripts/clock_report.tcl > $(CLOCK_TEST)/no_spef.log 2>&1; then \
	  echo "clock: passed without the sign-off SPEF at ss"; exit 1; fi
	grep "cannot be read: .*missing .*empty_parasitics/ss_100C_1v60.spef.*FAIL$$" $(CLOCK_TEST)/no_spef.txt
	echo "test:clock_report:clk_dsp_insertion  the only open item" > $(CLOCK_TEST)/pending
	if $(CLOCK_ENV) CLOCK_PENDING=$(CLOCK_TEST)/pending CLOCK_PENDING_NAME=test CLOCK_MODES=func CLOCK_CORNERS=slow \
	  CLOCK_SKEW_LIMIT=0.1 CLOCK_REPORT=$(CLOCK_TEST)/other_item_pending.txt \
	  $(PLACE_ROUTE) -exit scripts/clock_report.tcl > $(CLOCK_TEST)/other_item_pending.log 2>&1; then \
	  echo "clock: a pending insertion row opened a skew miss"; exit 1; fi
	grep "limit 0.1.*FAIL$$" $(CLOCK_TEST)/other_item_pending.txt
	@echo "clock: failed on all four broken inputs and on a skew miss with only the insertion pending, as it must"

capture-crossings:
	mkdir -p $(REPORTS)
	$(LAYOUT_ENV) CROSSING_REPORT=$(REPORTS)/capture_crossings.txt $(PLACE_ROUTE) -exit scripts/capture_crossings.tcl 2>&1 | tee $(REPORTS)/capture_crossings.log | { grep --line-buffered "^crossings:\|Error" || true; }

# Capture constraints without the two crossing bounds must fail
test-capture-crossings:
	rm -rf $(CROSSING_TEST)
	mkdir -p $(CROSSING_TEST)/constraints
	cp constraints/*.sdc constraints/*.tcl $(CROSSING_TEST)/constraints
	sed -i '/^set_max_delay.*-from \[get_clocks clk_\(smp\|dsp\)\] -to \[get_clocks clk_\(dsp\|smp\)\]/d' $(CROSSING_TEST)/constraints/capture.sdc
	! grep -q "^set_max_delay.*get_clocks clk_dsp" $(CROSSING_TEST)/constraints/capture.sdc
	if $(LAYOUT_ENV) CROSSING_SDC=$(CROSSING_TEST)/constraints/capture.sdc CROSSING_REPORT=$(CROSSING_TEST)/capture_crossings.txt \
	  $(PLACE_ROUTE) -exit scripts/capture_crossings.tcl > $(CROSSING_TEST)/capture_crossings.log 2>&1; then \
	  echo "crossings: passed without the crossing bounds"; exit 1; fi
	grep "^crossings:.*failed" $(CROSSING_TEST)/capture_crossings.log
	grep -q "timed on the edges of asynchronous clocks" $(CROSSING_TEST)/capture_crossings.txt
	@echo "crossings: failed without the crossing bounds, as it must"

# Sign-off from the netlist up. The simulations run on the final stitched
# netlist, whose chain lengths the scan stage writes into its log.
OWN_CHECKS := check-grade occ-sim occ-sim-netlist-broken reset-x-sim bench-four-state scan-sim capture-crossings check-floorplan check-abstract \
  check-grade-runs

# Checks that read the parasitics of the layout's sign-off run
SIGNOFF_CHECKS := clock-report

.PHONY: own-checks
own-checks: SCAN_NETLIST = $(FINAL).v
own-checks: OCC_NETLIST = $(FINAL).v
own-checks: SCAN_CHAIN_LIST = $(FLOW)/scan.log
own-checks: $(OWN_CHECKS) $(SIGNOFF_CHECKS)

# Every layout that the build makes to GDS and views, three at a time once the
# netlists, patched copies and SRAM views that several of them read are made.
# Each job runs its own make serially, so that no two stages of one layout run
# at once. The metal-only ECO of release 1.1 (eco/layout.mk) stays out of it.
# Of release 1.7's functional ECO (eco/burst_report/) only the compact
# derivative is made, as the base of release 1.8's compact derivative, an ECO
# on it, which therefore waits for release 1.6's compact layout; in the full
# and grade slots release 1.8's layouts are made from synthesis.
LAYOUT_JOBS := layout-release layout-grade90 layout-compact layout-compact-b layout-low-power \
  layout-low-power-90 layout-low-power-compact layout-handshake-full layout-handshake-90 layout-handshake-compact

.PHONY: layouts $(LAYOUT_JOBS)
layouts:
	$(MAKE) synth eco-source eco-synth low-power-synth low-power-90-synth $(SRAM_COPIES)
	$(MAKE) handshake-synth handshake-synth-90
	$(MAKE) -j 3 $(LAYOUT_JOBS)

layout-release:
	$(MAKE) -j 1 gds views handoff-views

layout-grade90:
	$(MAKE) -j 1 grade90-gds grade90-views

layout-compact:
	$(MAKE) -j 1 compact-gds compact-views

layout-compact-b:
	$(MAKE) -j 1 compact-b-gds compact-b-views

layout-low-power:
	$(MAKE) -j 1 low-power-gds low-power-views

layout-low-power-90:
	$(MAKE) -j 1 low-power-90-gds low-power-90-views

layout-low-power-compact:
	$(MAKE) -j 1 low-power-compact-gds low-power-compact-views

layout-handshake-full:
	$(MAKE) -j 1 handshake-full-gds handshake-full-views

layout-handshake-90:
	$(MAKE) -j 1 handshake-90-gds handshake-90-views

layout-handshake-compact: layout-low-power-compact
	$(MAKE) -j 1 handshake-compact-gds handshake-compact-views

# Keep the sign-off command off any line that calls make, because make -n
# runs such lines. Release 1.0 and release 1.8's full slot are signed off
# side by side, then the 90 MHz grade and the compact derivative of release
# 1.3 while the project's own checks run on every layout, then release 1.4's
# compact derivative and release 1.5, then release 1.6's grade and compact
# derivative, then release 1.8's grade and compact derivative, two at a time,
# since three sign-off runs at once can outgrow the memory. The checks that
# read a layout's sign-off parasitics wait for its run, which empties its
# folder when it starts. Every check runs before the target fails.
FIRST_SIGNOFFS := $(TOP) $(TOP)_handshake
LATE_SIGNOFFS := $(TOP)_90 $(TOP)_compact
LAST_SIGNOFFS := $(TOP)_compact_b $(TOP)_low_power
FINAL_SIGNOFFS := $(TOP)_90_low_power $(TOP)_compact_low_power
HANDSHAKE_SIGNOFFS := $(TOP)_90_handshake $(TOP)_compact_handshake

signoff: layouts
	mkdir -p $(REPORTS)
	for name in $(FIRST_SIGNOFFS); do \
	  { signoff run signoff/$$name.toml -j 6 --out build/signoff/$$name > $(REPORTS)/signoff_$$name.log 2>&1; \
	    echo $$? > $(REPORTS)/signoff_$$name.status; } & \
	done; wait
	for name in $(FIRST_SIGNOFFS); do tail -n 4 $(REPORTS)/signoff_$$name.log; done
	for name in $(LATE_SIGNOFFS) $(LAST_SIGNOFFS) $(FINAL_SIGNOFFS) $(HANDSHAKE_SIGNOFFS); do rm -f $(REPORTS)/signoff_$$name.status; done
	for name in $(LATE_SIGNOFFS); do \
	  { signoff run signoff/$$name.toml -j 6 --out build/signoff/$$name > $(REPORTS)/signoff_$$name.log 2>&1; \
	    echo $$? > $(REPORTS)/signoff_$$name.status; } & \
	done
	failed=""; \
	$(MAKE) -k own-checks || failed="$$failed own checks"; \
	$(MAKE) -k handshake-full-own-checks || failed="$$failed 1.8 full own checks"; \
	$(MAKE) -k grade90-own-checks SIGNOFF_CHECKS= || failed="$$failed grade own checks"; \
	$(MAKE) -k compact-own-checks SIGNOFF_CHECKS= || failed="$$failed compact own checks"; \
	$(MAKE) -k compact-b-own-checks SIGNOFF_CHECKS= || failed="$$failed 1.4 compact own checks"; \
	$(MAKE) -k low-power-own-checks SIGNOFF_CHECKS= || failed="$$failed 1.5 own checks"; \
	$(MAKE) -k low-power-90-own-checks SIGNOFF_CHECKS= || failed="$$failed 1.6 grade own checks"; \
	$(MAKE) -k low-power-compact-own-checks SIGNOFF_CHECKS= || failed="$$failed 1.6 compact own checks"; \
	$(MAKE) -k handshake-90-own-checks SIGNOFF_CHECKS= || failed="$$failed 1.8 grade own checks"; \
	$(MAKE) -k handshake-compact-own-checks SIGNOFF_CHECKS= || failed="$$failed 1.8 compact own checks"; \
	echo "$$failed" > $(REPORTS)/own_checks.failed
	for name in $(LATE_SIGNOFFS); do \
	  while [ ! -s $(REPORTS)/signoff_$$name.status ]; do sleep 20; done; \
	  tail -n 4 $(REPORTS)/signoff_$$name.log; \
	done
	for name in $(LAST_SIGNOFFS); do \
	  { signoff run signoff/$$name.toml -j 6 --out build/signoff/$$name > $(REPORTS)/signoff_$$name.log 2>&1; \
	    echo $$? > $(REPORTS)/signoff_$$name.status; } & \
	done
	failed="$$(cat $(REPORTS)/own_checks.failed)"; \
	$(MAKE) -k grade90-signoff-checks || failed="$$failed grade checks after sign-off"; \
	$(MAKE) -k compact-signoff-checks || failed="$$failed compact checks after sign-off"; \
	echo "$$failed" > $(REPORTS)/own_checks.failed
	for name in $(LAST_SIGNOFFS); do \
	  while [ ! -s $(REPORTS)/signoff_$$name.status ]; do sleep 20; done; \
	  tail -n 4 $(REPORTS)/signoff_$$name.log; \
	done
	for name in $(FINAL_SIGNOFFS); do \
	  { signoff run signoff/$$name.toml -j 6 --out build/signoff/$$name > $(REPORTS)/signoff_$$name.log 2>&1; \
	    echo $$? > $(REPORTS)/signoff_$$name.status; } & \
	done
	failed="$$(cat $(REPORTS)/own_checks.failed)"; \
	$(MAKE) -k compact-b-signoff-checks || failed="$$failed 1.4 compact checks after sign-off"; \
	$(MAKE) -k low-power-signoff-checks || failed="$$failed 1.5 checks after sign-off"; \
	echo "$$failed" > $(REPORTS)/own_checks.failed
	for name in $(FINAL_SIGNOFFS); do \
	  while [ ! -s $(REPORTS)/signoff_$$name.status ]; do sleep 20; done; \
	  tail -n 4 $(REPORTS)/signoff_$$name.log; \
	done
	for name in $(HANDSHAKE_SIGNOFFS); do \
	  { signoff run signoff/$$name.toml -j 6 --out build/signoff/$$name > $(REPORTS)/signoff_$$name.log 2>&1; \
	    echo $$? > $(REPORTS)/signoff_$$name.status; } & \
	done
	failed="$$(cat $(REPORTS)/own_checks.failed)"; \
	$(MAKE) -k low-power-90-signoff-checks || failed="$$failed 1.6 grade checks after sign-off"; \
	$(MAKE) -k low-power-compact-signoff-checks || failed="$$failed 1.6 compact checks after sign-off"; \
	echo "$$failed" > $(REPORTS)/own_checks.failed
	for name in $(HANDSHAKE_SIGNOFFS); do \
	  while [ ! -s $(REPORTS)/signoff_$$name.status ]; do sleep 20; done; \
	  tail -n 4 $(REPORTS)/signoff_$$name.log; \
	done
	failed="$$(cat $(REPORTS)/own_checks.failed)"; \
	$(MAKE) -k handshake-90-signoff-checks || failed="$$failed 1.8 grade checks after sign-off"; \
	$(MAKE) -k handshake-compact-signoff-checks || failed="$$failed 1.8 compact checks after sign-off"; \
	for name in $(FIRST_SIGNOFFS) $(LATE_SIGNOFFS) $(LAST_SIGNOFFS) $(FINAL_SIGNOFFS) $(HANDSHAKE_SIGNOFFS); do \
	  test "$$(cat $(REPORTS)/signoff_$$name.status)" = 0 || failed="$$failed sign-off of $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi
	@echo "signoff: sign-off and every own check passed on the release layout, the 90 MHz grade, the compact derivatives of 1.3 and 1.4, release 1.5, release 1.6's grade and compact derivative and release 1.8's three layouts"
	@if [ -s signoff/pending ]; then echo "signoff: open in signoff/pending:"; cut -d' ' -f1 signoff/pending; fi

# Bench and gate simulation of both layouts with clk_dsp at other periods,
# each in a sign-off run of its own. Run it after make signoff and make
# eco-gds, which build the netlists, the ECO's layout and its patched bench.
GRADE := build/grade
GRADE_PERIODS ?= 12.5 11.111 10.0 11.5
GRADE_PARALLEL ?= 4

.PHONY: grade-bench
grade-bench:
	rm -rf $(GRADE)
	for period in $(GRADE_PERIODS); do for name in $(TOP) $(TOP)_eco; do \
	  $(PYTHON) scripts/grade_config.py signoff/$$name.toml $$period $(GRADE)/$${name}_$$period; \
	done; done
	ls $(GRADE)/*/*.toml | xargs -P $(GRADE_PARALLEL) -I{} sh -c \
	  'signoff run {} --only bench,gatesim -j 3 --out $$(dirname {})/signoff > $$(dirname {})/signoff.log 2>&1; echo $$? > $$(dirname {})/status'
	failed=0; for folder in $(GRADE)/*/; do \
	  echo "$$(basename $$folder): $$(grep -h '^SIGNOFF\|^PASS\|^FAIL' $$folder/signoff.log | tr '\n' ' ')"; \
	  test "$$(cat $$folder/status)" = 0 || failed=1; \
	done; test $$failed = 0
	@echo "grade-bench: bench and gate simulation passed at $(GRADE_PERIODS) ns on both layouts"

include scripts/reports.mk
include eco/eco.mk
include eco/layout.mk
include grade90/grade.mk
include compact/compact.mk
include low_power/low_power.mk
include low_power_slots/low_power_slots.mk
include eco/burst_report/burst_report.mk
include handshake/handshake.mk
include scripts/abstracts.mk

.PHONY: FORCE
FORCE:
