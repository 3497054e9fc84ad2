# Metal-only ECO of release 1.1 on the release 1.0 layout

RELEASE_FLOW := build/flow
RELEASE_FINAL := $(RELEASE_FLOW)/$(call flow_setting,final_stage)
ECO_FLOW := $(ECO_DIR)/flow
ECO_STAGE := 8_status_dropped
ECO_FINAL := $(ECO_FLOW)/$(ECO_STAGE)
ECO_HANDOFF := views/1.1

# The layout targets of the top Makefile, pointed at the ECO layout
ECO_MAKE = $(MAKE) FLOW=$(ECO_FLOW) FINAL=$(ECO_FINAL) REPORTS=$(ECO_DIR)/reports LAYOUT_REPORTS=$(ECO_DIR)/reports \
  CHECKS_BUILD=$(ECO_DIR)/checks FLOORPLAN_DEF=$(ECO_FINAL).def RESET_X_RTL=$(ECO_SOURCE)/rtl HANDOFF=$(ECO_HANDOFF) \
  BENCH_X_SOURCE=$(ECO_SOURCE) GRADE_CONFIG=signoff/milnthorpe_demod_eco.toml=constraints/grade.tcl \
  SIGNOFF_PARASITICS=build/signoff/$(TOP)_eco/parasitics

.PHONY: eco-layout eco-gds eco-views eco-handoff eco-own-checks eco-reports
eco-layout: $(ECO_FINAL).def

eco-gds: $(ECO_FINAL).def
	$(ECO_MAKE) gds

eco-views: $(ECO_FINAL).def
	$(ECO_MAKE) views handoff-views

eco-handoff: $(ECO_FINAL).def
	$(ECO_MAKE) handoff

eco-own-checks: $(ECO_FINAL).def
	$(ECO_MAKE) -k own-checks

# The timing reports need the ECO's sign-off run, whose parasitics they read
eco-reports: $(ECO_FINAL).def
	$(ECO_MAKE) sram-pins read-flops port-timing worst-paths

# A release layout whose length_error has lost its clear decode must stop
# the ECO before it changes anything
ECO_LAYOUT_TEST := $(ECO_DIR)/eco_test
.PHONY: test-eco-layout
test-eco-layout: $(RELEASE_FINAL).def
	rm -rf $(ECO_LAYOUT_TEST)
	mkdir -p $(ECO_LAYOUT_TEST)/no_decode
	STAGE_INPUT=$(RELEASE_FINAL).odb DAMAGED=$(ECO_LAYOUT_TEST)/no_decode/7_eco.odb $(PLACE_ROUTE) -exit tests/cases/eco_status_no_decode.tcl \
	  > $(ECO_LAYOUT_TEST)/no_decode/damage.log 2>&1 || { tail -5 $(ECO_LAYOUT_TEST)/no_decode/damage.log; exit 1; }
	grep "^no_decode:" $(ECO_LAYOUT_TEST)/no_decode/damage.log
	for corner in $(VIEW_CORNERS); do cp $(RELEASE_FINAL)_$$corner.spef $(ECO_LAYOUT_TEST)/no_decode/; done
	if FLOW_DIR=$(ECO_LAYOUT_TEST)/no_decode THREADS=$(THREADS) SDC=$(SDC) SRAM_VIEWS=$(SRAM_VIEWS) STAGE_INPUT=$(ECO_LAYOUT_TEST)/no_decode/7_eco.odb \
	  SCAN_LOG=$(RELEASE_FLOW)/scan.log $(PLACE_ROUTE) -exit eco/status_dropped.tcl > $(ECO_LAYOUT_TEST)/no_decode/eco.log 2>&1; then \
	  echo "eco: went on without the clear decode"; exit 1; fi
	grep "eco: .* has no net" $(ECO_LAYOUT_TEST)/no_decode/eco.log
	test ! -e $(ECO_LAYOUT_TEST)/no_decode/$(ECO_STAGE).def
	@echo "eco: stopped on the layout without the clear decode, as it must"

# The ECO reruns when its script or the release layout changes
$(ECO_FLOW)/layout.hash: FORCE $(RELEASE_FINAL).def $(FLOW_COMMON) flow/corners.tcl eco/status_dropped.tcl
	@mkdir -p $(ECO_FLOW)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.$$PPID.new
	@if cmp -s $@.$$PPID.new $@; then rm $@.$$PPID.new; else mv $@.$$PPID.new $@; echo "eco: layout inputs changed"; fi

# The release layout's parasitics go beside the ECO, which times its input on them
$(ECO_FINAL).def: $(ECO_FLOW)/layout.hash
	for corner in $(VIEW_CORNERS); do cp $(RELEASE_FINAL)_$$corner.spef $(ECO_FLOW)/; done
	FLOW_DIR=$(ECO_FLOW) THREADS=$(THREADS) SDC=$(SDC) SRAM_VIEWS=$(SRAM_VIEWS) STAGE_INPUT=$(RELEASE_FINAL).odb \
	  SCAN_LOG=$(RELEASE_FLOW)/scan.log $(PLACE_ROUTE) -exit eco/status_dropped.tcl 2>&1 \
	  | tee $(ECO_FLOW)/eco.log | { grep --line-buffered "^eco:\|Error" || true; }

# Picture of the ECO region with the rerouted nets alone drawn over the cells
ECO_PICTURE ?= runs/eco_status_dropped.png
.PHONY: eco-picture
eco-picture: $(ECO_FINAL).def
	QT_QPA_PLATFORM=offscreen DEF=$(ECO_FINAL).def ECO_NETS=$(ECO_FINAL)_nets.txt IMAGE=$(ECO_PICTURE) \
	  $(OPENROAD) -no_init -exit scripts/eco_picture.tcl 2>&1 | { grep "^picture:\|Error" || true; }
	test -s $(ECO_PICTURE)
