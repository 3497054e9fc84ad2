# The compact derivatives: the patched RTL of release 1.1 at 80 MHz in a
# compact outline. Release 1.3 (make compact-*) and release 1.4, which lays
# the same slot out again with its clk_dsp tree rebuilt (make compact-b-*),
# each with its own settings, build folder, sign-off configuration and views.

# The layout targets of the top Makefile for one derivative, pointed at the
# patched RTL's netlist, its settings and its build folders. Arguments: $1
# the target prefix, $2 the build folder, $3 the settings file, $4 the
# hand-off folder, $5 the sign-off configuration's name, $6 the name of its
# rows in signoff/pending.
define compact_derivative
$(1)_FLOW := $(2)/flow
$(1)_MAKE = $$(MAKE) NETLIST=$$(ECO_SYNTH)/$$(TOP).v FLOW=$(2)/flow FLOW_SETTINGS=$(3) \
  HANDOFF=$(4) REPORTS=$(2)/reports LAYOUT_REPORTS=$(2)/reports CHECKS_BUILD=$(2)/checks \
  RESET_X_RTL=$$(ECO_SOURCE)/rtl BENCH_X_SOURCE=$$(ECO_SOURCE) SIGNOFF_PARASITICS=build/signoff/$(5)/parasitics \
  GRADE_CONFIG=signoff/$(5).toml=constraints/grade.tcl PENDING_NAME=$(6)

.PHONY: $(1)-place $(1)-equivalence $(1)-layout $(1)-route $(1)-final $(1)-gds $(1)-views $(1)-handoff
.PHONY: $(1)-own-checks $(1)-signoff-checks $(1)-reports $(1)-check-floorplan $(1)-test-check-floorplan
$(1)-place: $$(ECO_SYNTH)/$$(TOP).v
	$$($(1)_MAKE) place

# Prove the placed netlist equal to the patched RTL, scan outputs aside
$(1)-equivalence: $$(ECO_SYNTH)/$$(TOP).v
	$$($(1)_MAKE) place
	$$(MAKE) equivalence EQUIVALENCE_NAME=$(subst -,_,$(1))_place SYNTH_DIR=$$(ECO_SYNTH) EQUIVALENCE_NETLIST=$(2)/flow/3_place.v \
	  EQUIVALENCE_DROP=scan_out RTL="$$(ECO_RTL)"

$(1)-layout: $$(ECO_SYNTH)/$$(TOP).v
	$$($(1)_MAKE) layout

$(1)-route: $$(ECO_SYNTH)/$$(TOP).v
	$$($(1)_MAKE) route

$(1)-final: $$(ECO_SYNTH)/$$(TOP).v
	$$($(1)_MAKE) eco

$(1)-gds: $$(ECO_SYNTH)/$$(TOP).v
	$$($(1)_MAKE) gds

$(1)-views: $$(ECO_SYNTH)/$$(TOP).v
	$$($(1)_MAKE) views handoff-views

$(1)-handoff: $$(ECO_SYNTH)/$$(TOP).v
	$$($(1)_MAKE) handoff

$(1)-own-checks: $$(ECO_SYNTH)/$$(TOP).v
	$$($(1)_MAKE) -k own-checks

# The checks that read the derivative's sign-off parasitics, for after its run
$(1)-signoff-checks: $$(ECO_SYNTH)/$$(TOP).v
	$$($(1)_MAKE) -k $$(SIGNOFF_CHECKS)

# The timing reports need the derivative's sign-off run, whose parasitics they read
$(1)-reports: $$(ECO_SYNTH)/$$(TOP).v
	$$($(1)_MAKE) sram-pins read-flops port-timing worst-paths

# The floorplan check on the derivative's placement, with its own figures,
# and its failure on broken copies
$(1)-check-floorplan: $$(ECO_SYNTH)/$$(TOP).v
	$$($(1)_MAKE) check-floorplan FLOORPLAN_DEF=$(2)/flow/3_place.def

$(1)-test-check-floorplan: $$(ECO_SYNTH)/$$(TOP).v
	$$($(1)_MAKE) test-check-floorplan
endef

# Release 1.3
$(eval $(call compact_derivative,compact,build/compact,flow/compact.tcl,views/1.3,$(TOP)_compact,compact))

# Release 1.4
$(eval $(call compact_derivative,compact-b,build/compact_b,flow/compact_b.tcl,views/1.4,$(TOP)_compact_b,compact_b))
