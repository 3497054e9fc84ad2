# Timing reports, pictures and committed summaries of the final layout

LAYOUT_REPORTS ?= build/reports
TYPICAL_SPEF := $(FINAL)_typical.spef
SIGNOFF_PARASITICS ?= build/signoff/$(TOP)/parasitics
REPORT_ENV = $(LAYOUT_ENV) REPORT_TYPICAL_SPEF=$(TYPICAL_SPEF) REPORT_PARASITICS=$(SIGNOFF_PARASITICS)
REPORT_TESTS := $(LAYOUT_REPORTS)/report_tests
PICTURE_DIR ?= runs
PIN_TABLE ?= doc/pins.inc
OCC_REPORT ?= runs/occ_simulation.txt
CROSSING_SUMMARY ?= runs/capture_crossings_summary.txt
WORST_PATHS_EXCERPT ?= $(LAYOUT_REPORTS)/worst_paths_excerpt.txt

.PHONY: help-reports sram-pins test-sram-pins read-flops test-read-flops worst-paths worst-paths-excerpt test-worst-paths port-timing test-port-timing pin-table test-pin-table
.PHONY: review-pictures occ-report test-occ-report capture-crossings-report test-capture-crossings-report
.PHONY: sram-gates test-sram-gates
.PHONY: test-reports

help-reports:
	@echo "make sram-pins          SRAM input pin slew at ss and tt against the constraints' SRAM limits"
	@echo "make test-sram-pins     see the SRAM pin report fail on a low limit and without the limits"
	@echo "make read-flops         read flop distance from dout0 and the half-cycle read slack per macro"
	@echo "make test-read-flops    see the read flop report fail on a required slack above the measured"
	@echo "make sram-gates         enable setup and hold at each SRAM clock gate, and what drives each clk0 (release 1.5)"
	@echo "make test-sram-gates    see the gate report fail on a required slack above the measured"
	@echo "make worst-paths        five worst setup and hold paths per clock pair, mode and corner"
	@echo "make worst-paths-excerpt   every mode's worst paths at ss, and hold at ff, into $(WORST_PATHS_EXCERPT)"
	@echo "make test-worst-paths   see the path report fail without a layout and without the shift constraints"
	@echo "make port-timing        worst setup and hold slack of each port group in func mode"
	@echo "make pin-table          pin and met5 strap tables of the final layout into $(PIN_TABLE)"
	@echo "make test-pin-table     see the strap table fail on a strap off the pitch"
	@echo "make test-port-timing   see the port report fail on a budget over the clock period"
	@echo "make review-pictures    final layout and clk_dsp tree pictures into PICTURE_DIR (default runs)"
	@echo "make occ-report         OCC simulation table into $(OCC_REPORT)"
	@echo "make test-occ-report    see the OCC table fail on a controller that gives three pulses"
	@echo "make capture-crossings-report   capture crossing list and its summary in $(CROSSING_SUMMARY)"
	@echo "make test-capture-crossings-report   see the summary fail on a cut-off crossing list"
	@echo "make test-reports       every test above"

# Parasitics at the typical corner, which the final stage extracts
$(TYPICAL_SPEF): $(FINAL).def

sram-pins: $(TYPICAL_SPEF)
	$(REPORT_ENV) SRAM_PINS_REPORT=$(LAYOUT_REPORTS)/sram_pins.txt $(PLACE_ROUTE) -exit scripts/sram_pins.tcl 2>&1 \
	  | tee $(LAYOUT_REPORTS)/sram_pins.log | { grep --line-buffered "^sram:\|Error" || true; }

# A clock pin limit below the measured slew must fail, and so must
# constraints that set no SRAM limit
test-sram-pins: $(TYPICAL_SPEF)
	rm -rf $(REPORT_TESTS)/sram_pins
	mkdir -p $(REPORT_TESTS)/sram_pins/constraints
	if $(REPORT_ENV) SRAM_CORNERS=slow SRAM_MODES=func SRAM_CLOCK_SLEW_LIMIT=0.15 \
	  SRAM_PINS_REPORT=$(REPORT_TESTS)/sram_pins/low_limit.txt \
	  $(PLACE_ROUTE) -exit scripts/sram_pins.tcl > $(REPORT_TESTS)/sram_pins/low_limit.log 2>&1; then \
	  echo "sram: passed with a 0.15 ns clock pin limit"; exit 1; fi
	grep "clk0 .*FAIL$$" $(REPORT_TESTS)/sram_pins/low_limit.txt | head -3
	cp constraints/*.sdc constraints/*.tcl $(REPORT_TESTS)/sram_pins/constraints
	sed -i '/^set sram_\(clock_\)\?max_transition/d' $(REPORT_TESTS)/sram_pins/constraints/common.tcl
	! grep -q "sram_.*max_transition" $(REPORT_TESTS)/sram_pins/constraints/common.tcl
	if $(REPORT_ENV) REPORT_SDC_DIR=$(REPORT_TESTS)/sram_pins/constraints SRAM_CORNERS=slow SRAM_MODES=func \
	  SRAM_PINS_REPORT=$(REPORT_TESTS)/sram_pins/no_limit.txt \
	  $(PLACE_ROUTE) -exit scripts/sram_pins.tcl > $(REPORT_TESTS)/sram_pins/no_limit.log 2>&1; then \
	  echo "sram: passed without SRAM limits in the constraints"; exit 1; fi
	grep "^FAIL the constraints set no single" $(REPORT_TESTS)/sram_pins/no_limit.txt
	@echo "sram: failed on both broken inputs, as it must"

read-flops:
	mkdir -p $(LAYOUT_REPORTS)
	$(REPORT_ENV) READ_FLOPS_REPORT=$(LAYOUT_REPORTS)/read_flops.txt $(PLACE_ROUTE) -exit scripts/read_flops.tcl 2>&1 \
	  | tee $(LAYOUT_REPORTS)/read_flops.log | { grep --line-buffered "^read:\|Error" || true; }

# A required slack above every read path's must fail
test-read-flops:
	rm -rf $(REPORT_TESTS)/read_flops
	mkdir -p $(REPORT_TESTS)/read_flops
	if $(REPORT_ENV) READ_FLOPS_MIN_SLACK=5.0 READ_FLOPS_REPORT=$(REPORT_TESTS)/read_flops/high_slack.txt \
	  $(PLACE_ROUTE) -exit scripts/read_flops.tcl > $(REPORT_TESTS)/read_flops/high_slack.log 2>&1; then \
	  echo "read: passed with a required slack of 5 ns"; exit 1; fi
	grep "^FAIL .* setup slack .* below 5.0 ns" $(REPORT_TESTS)/read_flops/high_slack.txt | head -3
	@echo "read: failed on a required slack of 5 ns, as it must"

# The enable of each SRAM's clock gate, from the registers to its GATE pin
sram-gates: $(FINAL).def
	mkdir -p $(LAYOUT_REPORTS)
	$(REPORT_ENV) SRAM_GATES_REPORT=$(LAYOUT_REPORTS)/sram_gates.txt $(PLACE_ROUTE) -exit scripts/sram_gates.tcl 2>&1 \
	  | tee $(LAYOUT_REPORTS)/sram_gates.log | { grep --line-buffered "^gates:\|Error" || true; }

# A required slack above every enable path's must fail
test-sram-gates: $(FINAL).def
	rm -rf $(REPORT_TESTS)/sram_gates
	mkdir -p $(REPORT_TESTS)/sram_gates
	if $(REPORT_ENV) SRAM_GATES_MIN_SLACK=20.0 SRAM_GATES_REPORT=$(REPORT_TESTS)/sram_gates/high_slack.txt \
	  $(PLACE_ROUTE) -exit scripts/sram_gates.tcl > $(REPORT_TESTS)/sram_gates/high_slack.log 2>&1; then \
	  echo "gates: passed with a required slack of 20 ns"; exit 1; fi
	grep "^FAIL .* enable setup slack .* below 20.0 ns" $(REPORT_TESTS)/sram_gates/high_slack.txt | head -3
	@echo "gates: failed on a required slack of 20 ns, as it must"

worst-paths: $(TYPICAL_SPEF)
	$(REPORT_ENV) WORST_PATHS_REPORT=$(LAYOUT_REPORTS)/worst_paths.txt $(PLACE_ROUTE) -exit scripts/worst_paths.tcl 2>&1 \
	  | tee $(LAYOUT_REPORTS)/worst_paths.log | { grep --line-buffered "^paths:\|Error" || true; }

# Cut the committed excerpt from the full report, which must hold every mode
worst-paths-excerpt:
	$(PYTHON) scripts/worst_paths_excerpt.py $(LAYOUT_REPORTS)/worst_paths.txt --modes "$(MODES)" --out $(WORST_PATHS_EXCERPT)

# A run without a layout, and one whose shift constraints are missing, must
# fail, and so must an excerpt of the second
test-worst-paths:
	rm -rf $(REPORT_TESTS)/worst_paths
	mkdir -p $(REPORT_TESTS)/worst_paths
	if $(REPORT_ENV) FLOW_DIR=$(REPORT_TESTS)/worst_paths/no_layout WORST_PATHS_MODES=func WORST_PATHS_CORNERS=slow \
	  WORST_PATHS_REPORT=$(REPORT_TESTS)/worst_paths/no_layout.txt \
	  $(PLACE_ROUTE) -exit scripts/worst_paths.tcl > $(REPORT_TESTS)/worst_paths/no_layout.log 2>&1; then \
	  echo "paths: passed without a layout"; exit 1; fi
	grep "^FAIL func at slow cannot be read" $(REPORT_TESTS)/worst_paths/no_layout.txt
	@echo "paths: failed without a layout, as it must"
	cp -r constraints $(REPORT_TESTS)/worst_paths/constraints
	rm $(REPORT_TESTS)/worst_paths/$(CONSTRAINTS)/shift.sdc
	if $(REPORT_ENV) REPORT_SDC_DIR=$(REPORT_TESTS)/worst_paths/$(CONSTRAINTS) WORST_PATHS_CORNERS=slow \
	  WORST_PATHS_REPORT=$(REPORT_TESTS)/worst_paths/no_shift.txt \
	  $(PLACE_ROUTE) -exit scripts/worst_paths.tcl > $(REPORT_TESTS)/worst_paths/no_shift.log 2>&1; then \
	  echo "paths: passed without the shift constraints"; exit 1; fi
	grep "^FAIL shift at slow cannot be read: .*missing .*/shift.sdc" $(REPORT_TESTS)/worst_paths/no_shift.txt
	grep -c "^\(func\|capture\), ss_100C_1v60$$" $(REPORT_TESTS)/worst_paths/no_shift.txt | grep -qx 2
	@echo "paths: failed without the shift constraints, as it must"
	if $(PYTHON) scripts/worst_paths_excerpt.py $(REPORT_TESTS)/worst_paths/no_shift.txt --modes "$(MODES)" \
	  --out $(REPORT_TESTS)/worst_paths/no_shift_excerpt.txt; then echo "paths: the excerpt passed without shift"; exit 1; fi
	grep "^FAIL no shift section at ss_100C_1v60" $(REPORT_TESTS)/worst_paths/no_shift_excerpt.txt
	@echo "paths: the excerpt failed without shift, as it must"

port-timing: $(FINAL).def
	$(REPORT_ENV) PORT_REPORT=$(LAYOUT_REPORTS)/port_timing.txt $(PLACE_ROUTE) -exit scripts/port_timing.tcl 2>&1 \
	  | tee $(LAYOUT_REPORTS)/port_timing.log | { grep --line-buffered "^ports:\|Error" || true; }

# Pin and met5 strap tables for the integration notes
pin-table: $(FINAL).def
	$(PYTHON) scripts/pin_table.py --def $(FINAL).def --out $(PIN_TABLE)

# A met5 strap moved off the pitch must fail the strap table
test-pin-table: $(FINAL).def
	rm -rf $(REPORT_TESTS)/pin_table
	mkdir -p $(REPORT_TESTS)/pin_table
	sed '0,/met5 1600 + SHAPE STRIPE ( 0 \([0-9]*\)0 )/s//met5 1600 + SHAPE STRIPE ( 0 \15 )/' $(FINAL).def > $(REPORT_TESTS)/pin_table/moved_strap.def
	! cmp -s $(FINAL).def $(REPORT_TESTS)/pin_table/moved_strap.def
	if $(PYTHON) scripts/pin_table.py --def $(REPORT_TESTS)/pin_table/moved_strap.def --out $(REPORT_TESTS)/pin_table/pins.rst \
	  > $(REPORT_TESTS)/pin_table/moved_strap.log 2>&1; then echo "pins: passed with a strap off the pitch"; exit 1; fi
	grep "not evenly spaced" $(REPORT_TESTS)/pin_table/moved_strap.log
	@echo "pins: failed with a strap off the pitch, as it must"

# Port budgets above what the layout meets must fail
test-port-timing: $(FINAL).def
	rm -rf $(REPORT_TESTS)/port_timing
	mkdir -p $(REPORT_TESTS)/port_timing/constraints
	cp constraints/*.sdc constraints/*.tcl $(REPORT_TESTS)/port_timing/constraints
	sed -i 's/-max 6.5 \$$sample_inputs/-max 14.0 $$sample_inputs/' $(REPORT_TESTS)/port_timing/constraints/interfaces.tcl
	grep -q -- "-max 14.0 \$$sample_inputs" $(REPORT_TESTS)/port_timing/constraints/interfaces.tcl
	if $(REPORT_ENV) REPORT_SDC_DIR=$(REPORT_TESTS)/port_timing/constraints PORT_REPORT=$(REPORT_TESTS)/port_timing/over_budget.txt \
	  $(PLACE_ROUTE) -exit scripts/port_timing.tcl > $(REPORT_TESTS)/port_timing/over_budget.log 2>&1; then \
	  echo "ports: passed with a sample input budget over the clock period"; exit 1; fi
	grep "^samples .* -[0-9.]* " $(REPORT_TESTS)/port_timing/over_budget.txt
	@echo "ports: failed with a sample input budget over the clock period, as it must"

# The GUI cannot write an image this wide offscreen, so both pictures are
# drawn without it and the tree is told apart by its net class
review-pictures:
	mkdir -p $(PICTURE_DIR)
	QT_QPA_PLATFORM=offscreen DEF=$(FINAL).def IMAGE=$(PICTURE_DIR)/layout.png RESOLUTION=1.8 \
	  $(OPENROAD) -no_init -exit scripts/layout_picture.tcl 2>&1 | { grep "^picture:\|Error" || true; }
	QT_QPA_PLATFORM=offscreen DEF=$(FINAL).def IMAGE=$(PICTURE_DIR)/clk_dsp_tree.png RESOLUTION=1.8 \
	  $(OPENROAD) -no_init -exit scripts/tree_picture.tcl 2>&1 | { grep "^picture:\|Error" || true; }
	test -s $(PICTURE_DIR)/layout.png
	test -s $(PICTURE_DIR)/clk_dsp_tree.png

# Write the table of the controllers cut from the final netlist even when a
# case fails, then fail
occ-report: $(FINAL).v
	mkdir -p $(LAYOUT_REPORTS)
	status=0; $(CHECK_SIM) $(PYTHON) tests/occ/run_occ.py --build $(CHECKS_BUILD)/occ_report --netlist $(FINAL).v \
	  > $(LAYOUT_REPORTS)/occ_simulation.log 2>&1 || status=$$?; \
	$(PYTHON) scripts/occ_summary.py $(LAYOUT_REPORTS)/occ_simulation.log --out $(OCC_REPORT); \
	test $$status = 0 || { echo "occ: the simulation exited $$status"; exit 1; }

test-occ-report:
	rm -rf $(REPORT_TESTS)/occ
	mkdir -p $(REPORT_TESTS)/occ
	$(CHECK_SIM) $(PYTHON) tests/occ/run_occ.py --build $(CHECKS_BUILD)/occ_report_broken \
	  --patch tests/cases/occ_broken/occ_three_pulses.patch > $(REPORT_TESTS)/occ/three_pulses.log 2>&1 || true
	if $(PYTHON) scripts/occ_summary.py $(REPORT_TESTS)/occ/three_pulses.log --out $(REPORT_TESTS)/occ/three_pulses.txt; then \
	  echo "occ: the table passed a controller that gives three pulses"; exit 1; fi
	grep "^FAIL .*capture .*failed" $(REPORT_TESTS)/occ/three_pulses.txt | head -3
	@echo "occ: the table failed on three pulses, as it must"

capture-crossings-report:
	mkdir -p $(LAYOUT_REPORTS)
	status=0; $(LAYOUT_ENV) CROSSING_REPORT=$(LAYOUT_REPORTS)/capture_crossings.txt $(PLACE_ROUTE) -exit scripts/capture_crossings.tcl \
	  > $(LAYOUT_REPORTS)/capture_crossings.log 2>&1 || status=$$?; \
	grep "^crossings:" $(LAYOUT_REPORTS)/capture_crossings.log | tail -3; \
	$(PYTHON) scripts/crossings_summary.py $(LAYOUT_REPORTS)/capture_crossings.txt --out $(CROSSING_SUMMARY); \
	test $$status = 0 || { echo "crossings: the report exited $$status"; exit 1; }

# A list cut off before its closing line must fail
test-capture-crossings-report:
	rm -rf $(REPORT_TESTS)/crossings
	mkdir -p $(REPORT_TESTS)/crossings
	test -s $(LAYOUT_REPORTS)/capture_crossings.txt
	head -n 200 $(LAYOUT_REPORTS)/capture_crossings.txt > $(REPORT_TESTS)/crossings/cut_off.txt
	if $(PYTHON) scripts/crossings_summary.py $(REPORT_TESTS)/crossings/cut_off.txt --out $(REPORT_TESTS)/crossings/cut_off_summary.txt; then \
	  echo "crossings: the summary passed a cut-off list"; exit 1; fi
	grep "^FAIL the report has no closing line" $(REPORT_TESTS)/crossings/cut_off_summary.txt
	@echo "crossings: the summary failed on a cut-off list, as it must"

test-reports: test-sram-pins test-read-flops test-worst-paths test-port-timing test-pin-table test-occ-report test-capture-crossings-report
