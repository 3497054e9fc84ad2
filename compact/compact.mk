# Release 1.3: the patched RTL of release 1.1 at 80 MHz in a compact outline

COMPACT_DIR ?= build/compact
COMPACT_FLOW := $(COMPACT_DIR)/flow
COMPACT_SETTINGS := flow/compact.tcl
COMPACT_HANDOFF := views/1.3

# The layout targets of the top Makefile, pointed at the patched RTL's
# netlist, the derivative's settings and its build folders
COMPACT_MAKE = $(MAKE) NETLIST=$(ECO_SYNTH)/$(TOP).v FLOW=$(COMPACT_FLOW) FLOW_SETTINGS=$(COMPACT_SETTINGS) \
  HANDOFF=$(COMPACT_HANDOFF) REPORTS=$(COMPACT_DIR)/reports LAYOUT_REPORTS=$(COMPACT_DIR)/reports CHECKS_BUILD=$(COMPACT_DIR)/checks \
  RESET_X_RTL=$(ECO_SOURCE)/rtl BENCH_X_SOURCE=$(ECO_SOURCE) SIGNOFF_PARASITICS=build/signoff/$(TOP)_compact/parasitics \
  GRADE_CONFIG=signoff/milnthorpe_demod_compact.toml=constraints/grade.tcl PENDING_NAME=compact

.PHONY: compact-place compact-equivalence compact-layout compact-route compact-final compact-gds compact-views compact-handoff
.PHONY: compact-own-checks compact-signoff-checks compact-reports
compact-place: $(ECO_SYNTH)/$(TOP).v
	$(COMPACT_MAKE) place

# Prove the placed netlist equal to the patched RTL, scan outputs aside
compact-equivalence: $(ECO_SYNTH)/$(TOP).v
	$(COMPACT_MAKE) place
	$(MAKE) equivalence EQUIVALENCE_NAME=compact_place SYNTH_DIR=$(ECO_SYNTH) EQUIVALENCE_NETLIST=$(COMPACT_FLOW)/3_place.v \
	  EQUIVALENCE_DROP=scan_out RTL="$(ECO_RTL)"

compact-layout: $(ECO_SYNTH)/$(TOP).v
	$(COMPACT_MAKE) layout

compact-route: $(ECO_SYNTH)/$(TOP).v
	$(COMPACT_MAKE) route

compact-final: $(ECO_SYNTH)/$(TOP).v
	$(COMPACT_MAKE) eco

compact-gds: $(ECO_SYNTH)/$(TOP).v
	$(COMPACT_MAKE) gds

compact-views: $(ECO_SYNTH)/$(TOP).v
	$(COMPACT_MAKE) views handoff-views

compact-handoff: $(ECO_SYNTH)/$(TOP).v
	$(COMPACT_MAKE) handoff

compact-own-checks: $(ECO_SYNTH)/$(TOP).v
	$(COMPACT_MAKE) -k own-checks

# The checks that read the derivative's sign-off parasitics, for after its run
compact-signoff-checks: $(ECO_SYNTH)/$(TOP).v
	$(COMPACT_MAKE) -k $(SIGNOFF_CHECKS)

# The timing reports need the derivative's sign-off run, whose parasitics they read
compact-reports: $(ECO_SYNTH)/$(TOP).v
	$(COMPACT_MAKE) sram-pins read-flops port-timing worst-paths

# The floorplan check on the derivative's placement, with its own figures,
# and its failure on broken copies
.PHONY: compact-check-floorplan compact-test-check-floorplan
compact-check-floorplan: $(ECO_SYNTH)/$(TOP).v
	$(COMPACT_MAKE) check-floorplan FLOORPLAN_DEF=$(COMPACT_FLOW)/3_place.def

compact-test-check-floorplan: $(ECO_SYNTH)/$(TOP).v
	$(COMPACT_MAKE) test-check-floorplan
