# Release 1.8: release 1.7's function with the clock-domain handshakes and
# STATUS.idle mended, laid out again from synthesis in the full and grade
# slots of release 1.7 (make handshake-full-*, handshake-90-*), and as a
# functional ECO on release 1.7's routed compact derivative
# (make handshake-compact-*)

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

# The compact derivative: 1.8's change as a functional ECO on release 1.7's
# routed compact derivative, whose pins, straps and clock tree it keeps
HANDSHAKE_COMPACT_DIR := $(HANDSHAKE_DIR)/compact_eco
HANDSHAKE_COMPACT_FLOW := $(HANDSHAKE_COMPACT_DIR)/flow
HANDSHAKE_ECO_STAGE := 9_handshake
HANDSHAKE_COMPACT_FINAL := $(HANDSHAKE_COMPACT_FLOW)/$(HANDSHAKE_ECO_STAGE)
HANDSHAKE_COMPACT_BASE := $(BURST_REPORT_DIR)/compact/flow
HANDSHAKE_COMPACT_BASE_FINAL := $(HANDSHAKE_COMPACT_BASE)/$(BURST_REPORT_STAGE)
HANDSHAKE_COMPACT_SETTINGS := handshake/compact.tcl
HANDSHAKE_CLOCK_ROOTS := --tree-clock u_occ_dsp.u_clock_mux.u_cell=clk_dsp --tree-clock u_occ_smp.u_clock_mux.u_cell=clk_smp
handshake-compact_MAKE = $(MAKE) NETLIST=$(HANDSHAKE_SYNTH)/$(TOP).v FLOW=$(HANDSHAKE_COMPACT_FLOW) FINAL=$(HANDSHAKE_COMPACT_FINAL) \
  FLOW_SETTINGS=$(LOW_POWER_COMPACT_SETTINGS) CONSTRAINTS=constraints GATING_DESIGN=handshake/design.json \
  SCAN_CHAIN_LIST=$(HANDSHAKE_COMPACT_FLOW)/scan.log SDC=constraints/func.sdc HANDOFF=views/1.8/compact \
  REPORTS=$(HANDSHAKE_COMPACT_DIR)/reports LAYOUT_REPORTS=$(HANDSHAKE_COMPACT_DIR)/reports CHECKS_BUILD=$(HANDSHAKE_COMPACT_DIR)/checks \
  FLOORPLAN_DEF=$(HANDSHAKE_COMPACT_FINAL).def RESET_X_RTL=$(HANDSHAKE_SOURCE)/rtl BENCH_X_SOURCE=$(HANDSHAKE_SOURCE) \
  SIGNOFF_PARASITICS=build/signoff/$(TOP)_compact_handshake/parasitics PENDING_NAME=$(TOP)_compact_handshake \
  PIN_COMPAT_REFERENCE=views/1.7/compact/milnthorpe_demod.lef PIN_COMPAT_REPORTS=$(HANDSHAKE_COMPACT_DIR)/reports \
  GRADE_CONFIG=signoff/$(TOP)_compact_handshake.toml=constraints/grade.tcl FLOW_INPUTS=views/1.4/milnthorpe_demod.lef

.PHONY: handshake-compact-patch handshake-compact-layout handshake-compact-gds handshake-compact-views
.PHONY: handshake-compact-handoff handshake-compact-own-checks handshake-compact-signoff-checks handshake-compact-reports
.PHONY: handshake-compact-pictures
handshake-compact-patch: $(HANDSHAKE_COMPACT_FLOW)/patch.tcl
handshake-compact-layout: $(HANDSHAKE_COMPACT_FINAL).def

# The change against the base's final netlist: registers matched by name
# without the flop kind, since a register that loses its reset changes kind.
# The new STATUS.idle enters at the base's idle, whose loads the three gates
# of the cut take: copied from synthesis, the changed registers' cones held
# 561 cells, the read multiplexer among them.
HANDSHAKE_IDLE_CUT := handshake/idle_cut.v handshake/idle_cut.json
$(HANDSHAKE_COMPACT_FLOW)/patch.tcl: $(HANDSHAKE_COMPACT_BASE_FINAL).def $(HANDSHAKE_SYNTH)/$(TOP).v scripts/eco_diff.py $(HANDSHAKE_IDLE_CUT)
	mkdir -p $(HANDSHAKE_COMPACT_FLOW)
	$(PYTHON) scripts/eco_diff.py --base $(HANDSHAKE_COMPACT_BASE_FINAL).v --new $(HANDSHAKE_SYNTH)/$(TOP).v --liberty $(BURST_REPORT_LIBERTY) \
	  --by-stem $(HANDSHAKE_CLOCK_ROOTS) --cut-netlist handshake/idle_cut.v --cut-bindings handshake/idle_cut.json \
	  --prefix handshake_ --out $(HANDSHAKE_COMPACT_FLOW)/patch.json --tcl $@ \
	  > $(HANDSHAKE_COMPACT_FLOW)/patch.log 2>&1 || { tail -5 $(HANDSHAKE_COMPACT_FLOW)/patch.log; exit 1; }
	grep "^eco_diff: [0-9]* \(new\|registers\|cone\|pins\)\|^eco_diff: synthesis" $(HANDSHAKE_COMPACT_FLOW)/patch.log

# The ECO reruns when its script, its patch or the base layout changes
$(HANDSHAKE_COMPACT_FLOW)/layout.hash: FORCE $(HANDSHAKE_COMPACT_BASE_FINAL).def $(HANDSHAKE_COMPACT_FLOW)/patch.tcl flow/config.tcl flow/setup.tcl \
    $(wildcard flow/lib/*.tcl) $(wildcard constraints/*.sdc constraints/*.tcl) $(LOW_POWER_COMPACT_SETTINGS) flow/corners.tcl \
    handshake/eco.tcl $(HANDSHAKE_COMPACT_SETTINGS)
	@mkdir -p $(HANDSHAKE_COMPACT_FLOW)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.$$PPID.new
	@if cmp -s $@.$$PPID.new $@; then rm $@.$$PPID.new; else mv $@.$$PPID.new $@; echo "handshake-compact: layout inputs changed"; fi

# The base's parasitics go beside the ECO, which times its input on them
$(HANDSHAKE_COMPACT_FINAL).def: $(HANDSHAKE_COMPACT_FLOW)/layout.hash
	for corner in $(VIEW_CORNERS); do cp $(HANDSHAKE_COMPACT_BASE_FINAL)_$$corner.spef $(HANDSHAKE_COMPACT_FLOW)/; done
	FLOW_DIR=$(HANDSHAKE_COMPACT_FLOW) THREADS=$(THREADS) SDC=constraints/func.sdc SRAM_VIEWS=$(SRAM_VIEWS) FLOW_SETTINGS=$(LOW_POWER_COMPACT_SETTINGS) \
	  STAGE_INPUT=$(HANDSHAKE_COMPACT_BASE_FINAL).odb ECO_PATCH=$(HANDSHAKE_COMPACT_FLOW)/patch.tcl SCAN_LOG=$(HANDSHAKE_COMPACT_BASE)/scan.log \
	  ECO_SETTINGS=$(HANDSHAKE_COMPACT_SETTINGS) \
	  $(PLACE_ROUTE) -exit handshake/eco.tcl 2>&1 \
	  | tee $(HANDSHAKE_COMPACT_FLOW)/eco.log | { grep --line-buffered "^eco:\|Error" || true; }
	test -s $@

handshake-compact-gds: $(HANDSHAKE_COMPACT_FINAL).def
	$(handshake-compact_MAKE) gds

handshake-compact-views: $(HANDSHAKE_COMPACT_FINAL).def
	$(handshake-compact_MAKE) views handoff-views

handshake-compact-handoff: $(HANDSHAKE_COMPACT_FINAL).def
	$(handshake-compact_MAKE) handoff

# The own checks of the other layouts, the pin comparison with release 1.7's
# compact abstract and the SRAM clock gating check on the final netlist
handshake-compact-own-checks: $(HANDSHAKE_COMPACT_FINAL).def
	$(handshake-compact_MAKE) -k own-checks check-pin-compat test-check-pin-compat gating-check GATING_NETLIST=$(HANDSHAKE_COMPACT_FINAL).v

# The checks that read the layout's sign-off parasitics, for after its run
handshake-compact-signoff-checks: $(HANDSHAKE_COMPACT_FINAL).def
	$(handshake-compact_MAKE) -k $(SIGNOFF_CHECKS)

# The timing reports on its sign-off parasitics, the SRAM gates' enables among them
handshake-compact-reports: $(HANDSHAKE_COMPACT_FINAL).def
	$(handshake-compact_MAKE) -k sram-pins read-flops port-timing worst-paths sram-gates

# Pictures of the final layout with the ECO's cells marked, and of its
# clk_dsp tree, into runs/
handshake-compact-pictures: $(HANDSHAKE_COMPACT_FINAL).def
	$(handshake-compact_MAKE) review-pictures PICTURE_DIR=$(HANDSHAKE_COMPACT_DIR)/pictures
	QT_QPA_PLATFORM=offscreen DEF=$(HANDSHAKE_COMPACT_FINAL).def ECO_CELLS=$(HANDSHAKE_COMPACT_FINAL)_cells.txt \
	  IMAGE=runs/handshake_compact_cells.png $(OPENROAD) -no_init -exit scripts/eco_cells_picture.tcl 2>&1 | { grep "^picture:\|Error" || true; }
	test -s runs/handshake_compact_cells.png
	cp $(HANDSHAKE_COMPACT_DIR)/pictures/layout.png runs/handshake_compact_layout.png
	cp $(HANDSHAKE_COMPACT_DIR)/pictures/clk_dsp_tree.png runs/handshake_compact_clk_dsp_tree.png

include handshake/bench.mk
