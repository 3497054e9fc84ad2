# Tool calls

SYNTHESIS := gatesyn
PLACE_ROUTE := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# Four-state simulation for the project's own checks
SIM ?= poppy sim --threads 1 --build-threads 1
export SIM

TOP := milnthorpe_demod
TAPS ?= 8
THREADS ?= 4
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

KIT := $(PDK_ROOT)/sky130A/libs.ref
SLOW_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIBS := $(wildcard $(KIT)/sky130_sram_macros/lib/sky130_sram_*kbyte_1rw1r_32x*_TT_*.lib)

# Synthesis
SYNTH_DIR := build/synth

.PHONY: synth
synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/$(TOP).v: $(RTL) $(wildcard constraints/*) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	THREADS=$(THREADS) $(SYNTHESIS) tools/synth.tcl $(SYNTH_DIR) $(TAPS) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; false)
	grep -h "^cells\|^registers\|^area" $(SYNTH_DIR)/results.rpt

# Size study: make synth-taps-4 synthesizes with TAPS = 4 into build/synth/taps4
synth-taps-%:
	mkdir -p $(SYNTH_DIR)
	THREADS=$(THREADS) $(SYNTHESIS) tools/synth.tcl $(SYNTH_DIR)/taps$* $* > $(SYNTH_DIR)/taps$*.log 2>&1
	grep -h "^cells\|^registers\|^area" $(SYNTH_DIR)/taps$*/results.rpt

# Equivalence of a netlist with the RTL. EQUIVALENCE_DROP names the ports that
# the layout rewires (the scan outputs once the chains are stitched).
EQUIVALENCE_NAME ?= synth
EQUIVALENCE_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
EQUIVALENCE_DROP ?=
EQUIVALENCE_DIR = $(SYNTH_DIR)/equivalence/$(EQUIVALENCE_NAME)
comma := ,
LIBERTY_LIST = $(subst $() ,$(comma) ,$(foreach lib,$(SLOW_LIB) $(SRAM_LIBS),'$(lib)'))

.PHONY: equivalence
equivalence:
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/inputs
	$(SYNTHESIS) ref --top $(TOP) -G TAPS=$(TAPS) $(addprefix --lib ,$(SLOW_LIB) $(SRAM_LIBS)) $(addprefix --remove-port ,$(EQUIVALENCE_DROP)) \
	  -o $(EQUIVALENCE_DIR)/inputs/reference.v $(RTL)
	python3 scripts/drop_ports.py $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_DIR)/inputs/netlist.v --top $(TOP) $(EQUIVALENCE_DROP)
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/inputs/stages
	sed -e "s|@LIBERTY@|$(LIBERTY_LIST)|" -e "s|@THREADS@|$(THREADS)|" tools/equivalence.yaml.in > $(EQUIVALENCE_DIR)/job.yaml
	cd $$(readlink -f $(EQUIVALENCE_DIR)) && $(EQUIVALENCE) --config job.yaml
