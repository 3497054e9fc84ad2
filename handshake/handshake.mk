# Release 1.8: release 1.7's function with the clock-domain handshakes and
# STATUS.idle mended, laid out again from synthesis in the three slots of
# release 1.7 (make handshake-full-*, handshake-90-*, handshake-compact-*)

HANDSHAKE_DIR ?= build/handshake
HANDSHAKE_SOURCE := $(HANDSHAKE_DIR)/source
HANDSHAKE_RTL_PATCH := handshake/rtl.patch
HANDSHAKE_TB_PATCH := handshake/tb.patch
HANDSHAKE_SYNTH := $(HANDSHAKE_DIR)/synth
HANDSHAKE_SYNTH_90 := $(HANDSHAKE_DIR)/synth_90
HANDSHAKE_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('handshake/design.json'))['files']))")

.PHONY: handshake-source handshake-synth handshake-synth-90 handshake-equivalence handshake-equivalence-90
handshake-source: $(HANDSHAKE_DIR)/source.done
handshake-synth: $(HANDSHAKE_SYNTH)/$(TOP).v
handshake-synth-90: $(HANDSHAKE_SYNTH_90)/$(TOP).v

# A copy of release 1.7's sources and bench with 1.8's two patches applied
# without fuzz, made again only when the content of a source or a patch
# changes
$(HANDSHAKE_DIR)/source.hash: FORCE $(BURST_REPORT_DIR)/source.done $(HANDSHAKE_RTL_PATCH) $(wildcard $(HANDSHAKE_TB_PATCH))
	@mkdir -p $(HANDSHAKE_DIR)
	@{ (cd $(BURST_REPORT_SOURCE) && find . -type f -not -path '*/__pycache__/*' | sort | xargs sha256sum); \
	   sha256sum $(HANDSHAKE_RTL_PATCH) $(wildcard $(HANDSHAKE_TB_PATCH)); } | sha256sum > $@.$$PPID.new
	@if cmp -s $@.$$PPID.new $@; then rm $@.$$PPID.new; else mv $@.$$PPID.new $@; echo "handshake-source: sources or patches changed"; fi

$(HANDSHAKE_DIR)/source.done: $(HANDSHAKE_DIR)/source.hash
	rm -rf $(HANDSHAKE_SOURCE) $@
	mkdir -p $(HANDSHAKE_SOURCE)
	cp -r $(BURST_REPORT_SOURCE)/. $(HANDSHAKE_SOURCE)/
	find $(HANDSHAKE_SOURCE) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(HANDSHAKE_RTL_PATCH) $(wildcard $(HANDSHAKE_TB_PATCH)); do \
	  echo "handshake-source: applying $$patch"; \
	  patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -d $(HANDSHAKE_SOURCE) -i $(CURDIR)/$$patch \
	    || { echo "handshake-source: $$patch does not apply"; exit 1; }; \
	done
	touch $@

# Synthesis at release 1.7's two constraint sets: the full slot's, which the
# compact derivative shares, and the grade's with the cells that it leaves out
$(HANDSHAKE_DIR)/synth.hash: FORCE $(HANDSHAKE_DIR)/source.done $(CONSTRAINT_FILES) tools/synth.tcl
	@sha256sum $(HANDSHAKE_SOURCE)/rtl/*.sv $(CONSTRAINT_FILES) tools/synth.tcl | sha256sum > $@.$$PPID.new
	@if cmp -s $@.$$PPID.new $@; then rm $@.$$PPID.new; else mv $@.$$PPID.new $@; echo "handshake-synth: RTL or settings changed"; fi

$(HANDSHAKE_SYNTH)/$(TOP).v: $(HANDSHAKE_DIR)/synth.hash
	rm -rf $(HANDSHAKE_SYNTH)
	mkdir -p $(HANDSHAKE_SYNTH)
	RTL_DIR=$(HANDSHAKE_SOURCE)/rtl THREADS=$(THREADS) $(SYNTHESIS) tools/synth.tcl $(HANDSHAKE_SYNTH) $(TAPS) \
	  > $(HANDSHAKE_SYNTH)/synth.log 2>&1 || (tail -20 $(HANDSHAKE_SYNTH)/synth.log; false)
	grep -h "^cells\|^registers\|^area" $(HANDSHAKE_SYNTH)/results.rpt

$(HANDSHAKE_DIR)/synth_90.hash: FORCE $(HANDSHAKE_DIR)/source.done $(CONSTRAINT_FILES) $(wildcard $(GRADE90_CONSTRAINTS)/*) tools/synth.tcl
	@{ sha256sum $(HANDSHAKE_SOURCE)/rtl/*.sv $(sort $(wildcard constraints/*.sdc constraints/*.tcl $(GRADE90_CONSTRAINTS)/*)) tools/synth.tcl; \
	   echo "$(GRADE90_DONT_USE) $(GRADE90_SYNTH_SDC)"; } | sha256sum > $@.$$PPID.new
	@if cmp -s $@.$$PPID.new $@; then rm $@.$$PPID.new; else mv $@.$$PPID.new $@; echo "handshake-synth-90: RTL or settings changed"; fi

$(HANDSHAKE_SYNTH_90)/$(TOP).v: $(HANDSHAKE_DIR)/synth_90.hash
	rm -rf $(HANDSHAKE_SYNTH_90)
	mkdir -p $(HANDSHAKE_SYNTH_90)
	RTL_DIR=$(HANDSHAKE_SOURCE)/rtl SYNTH_SDC=$(GRADE90_SYNTH_SDC) SYNTH_DONT_USE="$(GRADE90_DONT_USE)" THREADS=$(THREADS) \
	  $(SYNTHESIS) tools/synth.tcl $(HANDSHAKE_SYNTH_90) $(TAPS) > $(HANDSHAKE_SYNTH_90)/synth.log 2>&1 \
	  || (tail -20 $(HANDSHAKE_SYNTH_90)/synth.log; false)
	grep -h "^cells\|^registers\|^area" $(HANDSHAKE_SYNTH_90)/results.rpt

# Prove each netlist against the patched RTL, with the stage files of its own synthesis
handshake-equivalence: $(HANDSHAKE_SYNTH)/$(TOP).v
	$(MAKE) equivalence EQUIVALENCE_NAME=handshake SYNTH_DIR=$(HANDSHAKE_SYNTH) EQUIVALENCE_NETLIST=$(HANDSHAKE_SYNTH)/$(TOP).v \
	  EQUIVALENCE_DROP= RTL="$(HANDSHAKE_RTL)"

handshake-equivalence-90: $(HANDSHAKE_SYNTH_90)/$(TOP).v
	$(MAKE) equivalence EQUIVALENCE_NAME=handshake_90 SYNTH_DIR=$(HANDSHAKE_SYNTH_90) EQUIVALENCE_NETLIST=$(HANDSHAKE_SYNTH_90)/$(TOP).v \
	  EQUIVALENCE_DROP= RTL="$(HANDSHAKE_RTL)"

# The layout targets of one 1.8 layout. Arguments: $1 the target prefix, $2
# the build folder, $3 the settings file, $4 the hand-off folder, $5 the
# sign-off configuration's name, $6 the netlist, $7 the variables that set
# its constraints and grade file, $8 the abstract whose pins it takes and
# the settings file that its own sources, each an input of every stage, $9
# the abstract of release 1.7 in the same slot, with which its own is
# compared, $10 its design file.
define handshake_layout
$(1)_FLOW := $(2)/flow
$(1)_MAKE = $$(MAKE) NETLIST=$(6) FLOW=$(2)/flow FLOW_SETTINGS=$(3) FLOW_INPUTS="$(8)" $(7) HANDOFF=$(4) \
  REPORTS=$(2)/reports LAYOUT_REPORTS=$(2)/reports CHECKS_BUILD=$(2)/checks \
  RESET_X_RTL=$$(HANDSHAKE_SOURCE)/rtl BENCH_X_SOURCE=$$(HANDSHAKE_SOURCE) \
  SIGNOFF_PARASITICS=build/signoff/$(5)/parasitics PENDING_NAME=$(5) \
  PIN_COMPAT_REFERENCE=$(9) PIN_COMPAT_REPORTS=$(2)/reports GATING_DESIGN=$(10)

.PHONY: $(1)-place $(1)-equivalence $(1)-layout $(1)-route $(1)-final $(1)-gds $(1)-views $(1)-handoff
.PHONY: $(1)-own-checks $(1)-signoff-checks $(1)-reports $(1)-pictures
$(1)-place: $(6)
	$$($(1)_MAKE) place

# Prove the placed netlist equal to 1.8's RTL, scan outputs aside
$(1)-equivalence: $(6)
	$$($(1)_MAKE) place
	$$(MAKE) equivalence EQUIVALENCE_NAME=$(subst -,_,$(1))_place SYNTH_DIR=$(dir $(6)) EQUIVALENCE_NETLIST=$(2)/flow/3_place.v \
	  EQUIVALENCE_DROP=scan_out RTL="$$(HANDSHAKE_RTL)"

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

# The own checks of the other layouts, the pin comparison with release 1.7
# in the same slot and the SRAM clock gating check on the final netlist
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

# The full slot of releases 1.5 and 1.7: release 1.1's die, pins and straps
$(eval $(call handshake_layout,handshake-full,$(HANDSHAKE_DIR)/full,flow/handshake.tcl,views/1.8/full,$(TOP)_handshake,$(HANDSHAKE_SYNTH)/$(TOP).v,GRADE_CONFIG=signoff/$(TOP)_handshake.toml=constraints/grade.tcl,views/1.1/milnthorpe_demod.lef $(LOW_POWER_SETTINGS),views/1.7/full/milnthorpe_demod.lef,handshake/design.json))

# The 90 MHz grade in the slot of releases 1.2, 1.6 and 1.7
$(eval $(call handshake_layout,handshake-90,$(HANDSHAKE_DIR)/grade90,flow/handshake_90.tcl,views/1.8/grade90,$(TOP)_90_handshake,$(HANDSHAKE_SYNTH_90)/$(TOP).v,CONSTRAINTS=$(GRADE90_CONSTRAINTS) GRADE_FILE=$(CURDIR)/$(GRADE90_CONSTRAINTS)/grade.tcl GRADE_CONFIG=signoff/$(TOP)_90_handshake.toml=$(GRADE90_CONSTRAINTS)/grade.tcl,views/1.1/milnthorpe_demod.lef $(LOW_POWER_90_SETTINGS),views/1.7/grade90/milnthorpe_demod.lef,handshake/design_90.json))

# The compact derivative in the slot of releases 1.4, 1.6 and 1.7, on the
# full slot's netlist
$(eval $(call handshake_layout,handshake-compact,$(HANDSHAKE_DIR)/compact,flow/handshake_compact.tcl,views/1.8/compact,$(TOP)_compact_handshake,$(HANDSHAKE_SYNTH)/$(TOP).v,GRADE_CONFIG=signoff/$(TOP)_compact_handshake.toml=constraints/grade.tcl,views/1.4/milnthorpe_demod.lef $(LOW_POWER_COMPACT_SETTINGS),views/1.7/compact/milnthorpe_demod.lef,handshake/design.json))
include handshake/bench.mk
