# Release 1.5: the function of release 1.1 at clk_dsp 80 MHz on its die and
# pins, with each SRAM clocked only in the cycles that access it, from
# synthesis to GDS

LOW_POWER_DIR ?= build/low_power
LOW_POWER_SOURCE := $(LOW_POWER_DIR)/source
LOW_POWER_SYNTH := $(LOW_POWER_DIR)/synth
LOW_POWER_FLOW := $(LOW_POWER_DIR)/flow
LOW_POWER_SETTINGS := flow/low_power.tcl
LOW_POWER_HANDOFF := views/1.5
LOW_POWER_PATCHES := $(sort $(wildcard low_power/*_rtl.patch))
LOW_POWER_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('low_power/design.json'))['files']))")

# The layout targets of the top Makefile, pointed at 1.5's netlist, settings
# and build folders. The constraints are release 1.1's.
LOW_POWER_MAKE = $(MAKE) NETLIST=$(LOW_POWER_SYNTH)/$(TOP).v FLOW=$(LOW_POWER_FLOW) \
  FLOW_SETTINGS=$(LOW_POWER_SETTINGS) FLOW_INPUTS=views/1.1/milnthorpe_demod.lef HANDOFF=$(LOW_POWER_HANDOFF) \
  REPORTS=$(LOW_POWER_DIR)/reports LAYOUT_REPORTS=$(LOW_POWER_DIR)/reports CHECKS_BUILD=$(LOW_POWER_DIR)/checks \
  RESET_X_RTL=$(LOW_POWER_SOURCE)/rtl BENCH_X_SOURCE=$(ECO_SOURCE) BENCH_X_PATCH=$(LOW_POWER_PATCHES) \
  SIGNOFF_PARASITICS=build/signoff/$(TOP)_low_power/parasitics PENDING_NAME=$(TOP)_low_power \
  GRADE_CONFIG=signoff/milnthorpe_demod_low_power.toml=constraints/grade.tcl PIN_COMPAT_REPORTS=$(LOW_POWER_DIR)/reports

.PHONY: low-power-source low-power-synth low-power-place low-power-equivalence low-power-layout low-power-route
.PHONY: low-power-final low-power-gds low-power-views low-power-handoff low-power-own-checks low-power-signoff-checks low-power-reports
.PHONY: low-power-pictures
low-power-source: $(LOW_POWER_DIR)/source.done
low-power-synth: $(LOW_POWER_SYNTH)/$(TOP).v

# A copy of the RTL of release 1.1 (release 1.0's with the ECO's patch), with
# 1.5's own patch applied without fuzz. It is made again only when the
# content of the copy it starts from or of a patch changes.
$(LOW_POWER_DIR)/source.hash: FORCE $(ECO_DIR)/source.done $(LOW_POWER_PATCHES)
	@mkdir -p $(LOW_POWER_DIR)
	@sha256sum $(ECO_SOURCE)/rtl/*.sv $(LOW_POWER_PATCHES) | sha256sum > $@.$$PPID.new
	@if cmp -s $@.$$PPID.new $@; then rm $@.$$PPID.new; else mv $@.$$PPID.new $@; echo "low-power-source: RTL or patches changed"; fi

$(LOW_POWER_DIR)/source.done: $(LOW_POWER_DIR)/source.hash
	test -n "$(LOW_POWER_PATCHES)" || { echo "low-power-source: no RTL patch in low_power/"; exit 1; }
	rm -rf $(LOW_POWER_SOURCE) $@
	mkdir -p $(LOW_POWER_SOURCE)/rtl
	cp $(ECO_SOURCE)/rtl/*.sv $(LOW_POWER_SOURCE)/rtl/
	for patch in $(LOW_POWER_PATCHES); do \
	  echo "low-power-source: applying $$patch"; \
	  patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -d $(LOW_POWER_SOURCE) -i $(CURDIR)/$$patch \
	    || { echo "low-power-source: $$patch does not apply"; exit 1; }; \
	done
	touch $@

# Synthesis of 1.5's RTL with release 1.1's constraints reruns only when the
# RTL, the constraints or the script change
$(LOW_POWER_DIR)/synth.hash: FORCE $(LOW_POWER_DIR)/source.done $(CONSTRAINT_FILES) tools/synth.tcl
	@sha256sum $(LOW_POWER_SOURCE)/rtl/*.sv $(CONSTRAINT_FILES) tools/synth.tcl | sha256sum > $@.$$PPID.new
	@if cmp -s $@.$$PPID.new $@; then rm $@.$$PPID.new; else mv $@.$$PPID.new $@; echo "low-power-synth: RTL or settings changed"; fi

$(LOW_POWER_SYNTH)/$(TOP).v: $(LOW_POWER_DIR)/synth.hash
	rm -rf $(LOW_POWER_SYNTH)
	mkdir -p $(LOW_POWER_SYNTH)
	RTL_DIR=$(LOW_POWER_SOURCE)/rtl THREADS=$(THREADS) $(SYNTHESIS) tools/synth.tcl $(LOW_POWER_SYNTH) $(TAPS) \
	  > $(LOW_POWER_SYNTH)/synth.log 2>&1 || (tail -20 $(LOW_POWER_SYNTH)/synth.log; false)
	grep -h "^cells\|^registers\|^area" $(LOW_POWER_SYNTH)/results.rpt

low-power-place: $(LOW_POWER_SYNTH)/$(TOP).v
	$(LOW_POWER_MAKE) place

# Prove the placed netlist equal to 1.5's RTL, scan outputs aside
low-power-equivalence: $(LOW_POWER_SYNTH)/$(TOP).v
	$(LOW_POWER_MAKE) place
	$(MAKE) equivalence EQUIVALENCE_NAME=low_power_place SYNTH_DIR=$(LOW_POWER_SYNTH) EQUIVALENCE_NETLIST=$(LOW_POWER_FLOW)/3_place.v \
	  EQUIVALENCE_DROP=scan_out RTL="$(LOW_POWER_RTL)"

low-power-layout: $(LOW_POWER_SYNTH)/$(TOP).v
	$(LOW_POWER_MAKE) layout

low-power-route: $(LOW_POWER_SYNTH)/$(TOP).v
	$(LOW_POWER_MAKE) route

low-power-final: $(LOW_POWER_SYNTH)/$(TOP).v
	$(LOW_POWER_MAKE) eco

low-power-gds: $(LOW_POWER_SYNTH)/$(TOP).v
	$(LOW_POWER_MAKE) gds

low-power-views: $(LOW_POWER_SYNTH)/$(TOP).v
	$(LOW_POWER_MAKE) views handoff-views

low-power-handoff: $(LOW_POWER_SYNTH)/$(TOP).v
	$(LOW_POWER_MAKE) handoff

# The own checks of the other layouts, the abstract's pin compatibility with
# release 1.1's and the SRAM clock gating check on the final netlist
low-power-own-checks: $(LOW_POWER_SYNTH)/$(TOP).v
	$(LOW_POWER_MAKE) -k own-checks check-pin-compat test-check-pin-compat gating-check test-gating-check \
	  GATING_NETLIST=$(LOW_POWER_FLOW)/7_eco.v

# The checks that read 1.5's sign-off parasitics, for after its run
low-power-signoff-checks: $(LOW_POWER_SYNTH)/$(TOP).v
	$(LOW_POWER_MAKE) -k $(SIGNOFF_CHECKS)

# The timing reports on 1.5's sign-off parasitics, the SRAM gates' enables
# among them
low-power-reports: $(LOW_POWER_SYNTH)/$(TOP).v
	$(LOW_POWER_MAKE) -k sram-pins read-flops port-timing worst-paths sram-gates test-sram-gates

# Pictures of the final layout and its clk_dsp tree, and the OCC table cut
# from its netlist, into runs/
low-power-pictures: $(LOW_POWER_SYNTH)/$(TOP).v
	$(LOW_POWER_MAKE) review-pictures occ-report PICTURE_DIR=$(LOW_POWER_DIR)/pictures OCC_REPORT=runs/low_power_occ_simulation.txt
	cp $(LOW_POWER_DIR)/pictures/layout.png runs/low_power_layout.png
	cp $(LOW_POWER_DIR)/pictures/clk_dsp_tree.png runs/low_power_clk_dsp_tree.png
