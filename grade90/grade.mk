# Release 1.2: the RTL of release 1.1 at clk_dsp 90 MHz, from synthesis to GDS

GRADE90_DIR ?= build/grade90
GRADE90_SYNTH := $(GRADE90_DIR)/synth
GRADE90_FLOW := $(GRADE90_DIR)/flow
GRADE90_CONSTRAINTS := constraints/grade90
GRADE90_SETTINGS := flow/grade90.tcl
GRADE90_HANDOFF := views/1.2

# Synthesis maps no enable flop, whose scan twin (sedfxtp) is 0.3 to 0.5 ns
# slower from clock to output than sdfxtp behind a mux, and builds for a late
# derate 5% above the layout's (runs/r23_grade90_classes.rst)
GRADE90_DONT_USE ?= sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__sedfxtp_*
GRADE90_SYNTH_SDC ?= $(GRADE90_CONSTRAINTS)/synth.sdc

# The layout targets of the top Makefile, pointed at the grade's netlist,
# constraints, settings and build folders
GRADE90_MAKE = $(MAKE) NETLIST=$(GRADE90_SYNTH)/$(TOP).v FLOW=$(GRADE90_FLOW) CONSTRAINTS=$(GRADE90_CONSTRAINTS) \
  FLOW_SETTINGS=$(GRADE90_SETTINGS) FLOW_INPUTS=views/1.1/milnthorpe_demod.lef GRADE_FILE=$(CURDIR)/$(GRADE90_CONSTRAINTS)/grade.tcl HANDOFF=$(GRADE90_HANDOFF) \
  REPORTS=$(GRADE90_DIR)/reports LAYOUT_REPORTS=$(GRADE90_DIR)/reports CHECKS_BUILD=$(GRADE90_DIR)/checks \
  RESET_X_RTL=$(ECO_SOURCE)/rtl BENCH_X_SOURCE=$(ECO_SOURCE) SIGNOFF_PARASITICS=build/signoff/$(TOP)_90/parasitics \
  GRADE_CONFIG=signoff/milnthorpe_demod_90.toml=$(GRADE90_CONSTRAINTS)/grade.tcl PIN_COMPAT_REPORTS=$(GRADE90_DIR)/reports

.PHONY: grade90-synth grade90-place grade90-equivalence grade90-layout grade90-route grade90-final grade90-gds grade90-views grade90-handoff
.PHONY: grade90-own-checks grade90-signoff-checks grade90-reports
grade90-synth: $(GRADE90_SYNTH)/$(TOP).v

# Synthesis of the patched RTL with the grade's constraints reruns only when
# the RTL, the constraints, the script or the cells left out change
$(GRADE90_DIR)/synth.hash: FORCE $(ECO_DIR)/source.done $(CONSTRAINT_FILES) $(wildcard $(GRADE90_CONSTRAINTS)/*) tools/synth.tcl
	@mkdir -p $(GRADE90_DIR)
	@{ sha256sum $(ECO_SOURCE)/rtl/*.sv $(sort $(wildcard constraints/*.sdc constraints/*.tcl $(GRADE90_CONSTRAINTS)/*)) tools/synth.tcl; \
	   echo "$(GRADE90_DONT_USE) $(GRADE90_SYNTH_SDC)"; } | sha256sum > $@.$$PPID.new
	@if cmp -s $@.$$PPID.new $@; then rm $@.$$PPID.new; else mv $@.$$PPID.new $@; echo "grade90-synth: RTL or settings changed"; fi

$(GRADE90_SYNTH)/$(TOP).v: $(GRADE90_DIR)/synth.hash
	rm -rf $(GRADE90_SYNTH)
	mkdir -p $(GRADE90_SYNTH)
	RTL_DIR=$(ECO_SOURCE)/rtl SYNTH_SDC=$(GRADE90_SYNTH_SDC) SYNTH_DONT_USE="$(GRADE90_DONT_USE)" THREADS=$(THREADS) \
	  $(SYNTHESIS) tools/synth.tcl $(GRADE90_SYNTH) $(TAPS) > $(GRADE90_SYNTH)/synth.log 2>&1 || (tail -20 $(GRADE90_SYNTH)/synth.log; false)
	grep -h "^cells\|^registers\|^area" $(GRADE90_SYNTH)/results.rpt

grade90-place: $(GRADE90_SYNTH)/$(TOP).v
	$(GRADE90_MAKE) place

# Prove the placed netlist equal to the patched RTL, scan outputs aside
grade90-equivalence: $(GRADE90_SYNTH)/$(TOP).v
	$(GRADE90_MAKE) place
	$(MAKE) equivalence EQUIVALENCE_NAME=grade90_place SYNTH_DIR=$(GRADE90_SYNTH) EQUIVALENCE_NETLIST=$(GRADE90_FLOW)/3_place.v \
	  EQUIVALENCE_DROP=scan_out RTL="$(ECO_RTL)"

grade90-layout: $(GRADE90_SYNTH)/$(TOP).v
	$(GRADE90_MAKE) layout

grade90-route: $(GRADE90_SYNTH)/$(TOP).v
	$(GRADE90_MAKE) route

grade90-final: $(GRADE90_SYNTH)/$(TOP).v
	$(GRADE90_MAKE) eco

grade90-gds: $(GRADE90_SYNTH)/$(TOP).v
	$(GRADE90_MAKE) gds

grade90-views: $(GRADE90_SYNTH)/$(TOP).v
	$(GRADE90_MAKE) views handoff-views

grade90-handoff: $(GRADE90_SYNTH)/$(TOP).v
	$(GRADE90_MAKE) handoff

# The own checks of the other layouts, and the abstract's pin compatibility
# with release 1.1's
grade90-own-checks: $(GRADE90_SYNTH)/$(TOP).v
	$(GRADE90_MAKE) -k own-checks check-pin-compat test-check-pin-compat

# The checks that read the grade's sign-off parasitics, for after its run
grade90-signoff-checks: $(GRADE90_SYNTH)/$(TOP).v
	$(GRADE90_MAKE) -k $(SIGNOFF_CHECKS)

grade90-reports: $(GRADE90_SYNTH)/$(TOP).v
	$(GRADE90_MAKE) sram-pins read-flops port-timing worst-paths
