# Release 1.8 bench: the runs of handshake/design.json on the 1.8 copy, the
# handshake cases on release 1.7's RTL, and the ring node unit test

HANDSHAKE_BENCH := $(HANDSHAKE_DIR)/bench
HANDSHAKE_BEFORE := $(HANDSHAKE_DIR)/bench_before
HANDSHAKE_UNITS := $(HANDSHAKE_DIR)/units
HANDSHAKE_UNITS_BEFORE := $(HANDSHAKE_DIR)/units_before
HANDSHAKE_DESIGN := handshake/design.json

# The runs as sign-off gives them, without their cases folder, because the
# copy's runner starts each run in the copy's root
HANDSHAKE_RUNS = $(shell $(PYTHON) -c "import json, shlex; \
  runs = json.load(open('$(HANDSHAKE_DESIGN)'))['bench']['plusargs']; \
  print(' '.join(shlex.quote(' '.join(part for part in run.split() if not part.startswith('+cases='))) for run in runs))")

# Each handshake case and the error that it must give on release 1.7's RTL
HANDSHAKE_CASES := idle_lock answer_reset_dsp answer_reset_smp transfer_reset
HANDSHAKE_ERROR_idle_lock := read dsp 0x01: 00000001, expected 00000000 (mask 00000001)
HANDSHAKE_ERROR_answer_reset_dsp := read dsp 0x02 answered 80 with 00000000
HANDSHAKE_ERROR_answer_reset_smp := read smp 0x02 answered 80 with 00000000
HANDSHAKE_ERROR_transfer_reset := after a core reset

.PHONY: handshake-bench handshake-bench-before handshake-unit handshake-unit-before
handshake-bench: $(HANDSHAKE_DIR)/source.done
	$(PYTHON) $(HANDSHAKE_SOURCE)/tests/run_bench.py --build $(CURDIR)/$(HANDSHAKE_BENCH) --threads $(THREADS) \
	  $(HANDSHAKE_RUNS)

# Release 1.7's RTL is the 1.8 copy with the RTL patch taken back, made as a
# patch from the two copies for the runner's --patch. Each run that chains a
# handshake case must fail on it with that case's error.
handshake-bench-before: $(HANDSHAKE_DIR)/source.done $(BURST_REPORT_DIR)/source.done
	rm -rf $(HANDSHAKE_BEFORE)/a $(HANDSHAKE_BEFORE)/b
	mkdir -p $(HANDSHAKE_BEFORE)/a $(HANDSHAKE_BEFORE)/b
	cp -r $(HANDSHAKE_SOURCE)/rtl $(HANDSHAKE_BEFORE)/a/rtl
	cp -r $(BURST_REPORT_SOURCE)/rtl $(HANDSHAKE_BEFORE)/b/rtl
	cd $(HANDSHAKE_BEFORE) && { diff -ruN a/rtl b/rtl > release_1.7.patch; test $$? -eq 1; } \
	  || { echo "handshake-bench-before: the 1.8 copy's RTL equals release 1.7's"; exit 1; }
	build=; \
	for name in $(HANDSHAKE_CASES); do \
	  plusargs=$$($(PYTHON) -c "import json, sys; \
	    runs = [run for run in json.load(open('$(HANDSHAKE_DESIGN)'))['bench']['plusargs'] if '+then=$$name' in run.split()]; \
	    runs or sys.exit('handshake-bench-before: no run chains $$name'); \
	    print(' '.join(part for part in runs[0].split() if not part.startswith('+cases=')))") || exit 1; \
	  case $$name in \
	    idle_lock) text='$(HANDSHAKE_ERROR_idle_lock)';; \
	    answer_reset_dsp) text='$(HANDSHAKE_ERROR_answer_reset_dsp)';; \
	    answer_reset_smp) text='$(HANDSHAKE_ERROR_answer_reset_smp)';; \
	    transfer_reset) text='$(HANDSHAKE_ERROR_transfer_reset)';; \
	  esac; \
	  echo "handshake-bench-before: $$name in $$plusargs"; \
	  $(PYTHON) $(HANDSHAKE_SOURCE)/tests/run_bench.py "$$plusargs" --rtl $(CURDIR)/$(HANDSHAKE_SOURCE)/rtl \
	    --patch $(CURDIR)/$(HANDSHAKE_BEFORE)/release_1.7.patch --expect-fail "$$text" \
	    --build $(CURDIR)/$(HANDSHAKE_BEFORE) --threads $(THREADS) $$build || exit 1; \
	  build=--no-build; \
	done
	@echo "handshake-bench-before: every handshake case failed on release 1.7's RTL, as it must"

# The ring node alone, with a register block's request synchronizer in each
# domain's clock, across ring resets
handshake-unit: $(HANDSHAKE_DIR)/source.done
	mkdir -p $(HANDSHAKE_UNITS)
	printf '%s\n' $(HANDSHAKE_SOURCE)/rtl/sync_2ff.sv $(HANDSHAKE_SOURCE)/rtl/ring_node.sv \
	  handshake/ring_node_hold_tb.sv > $(HANDSHAKE_UNITS)/ring_node_hold_tb.f
	$(SIM) -f $(HANDSHAKE_UNITS)/ring_node_hold_tb.f --top ring_node_hold_tb > $(HANDSHAKE_UNITS)/ring_node_hold_tb.log 2>&1 \
	  && grep -q "^PASS ring_node_hold_tb" $(HANDSHAKE_UNITS)/ring_node_hold_tb.log \
	  || { grep "FAIL" $(HANDSHAKE_UNITS)/ring_node_hold_tb.log | head -5; echo "handshake-unit: FAIL ($(HANDSHAKE_UNITS)/ring_node_hold_tb.log)"; exit 1; }
	grep "^ring_node_hold: .* resets met" $(HANDSHAKE_UNITS)/ring_node_hold_tb.log
	@echo "handshake-unit: pass on $(HANDSHAKE_SOURCE)/rtl/ring_node.sv"

# The same bench on release 1.7's ring node, which must fail on fields that
# change under a pending request
handshake-unit-before:
	mkdir -p $(HANDSHAKE_UNITS_BEFORE)
	printf '%s\n' rtl/sync_2ff.sv rtl/ring_node.sv handshake/ring_node_hold_tb.sv > $(HANDSHAKE_UNITS_BEFORE)/ring_node_hold_tb.f
	if $(SIM) -f $(HANDSHAKE_UNITS_BEFORE)/ring_node_hold_tb.f --top ring_node_hold_tb \
	    > $(HANDSHAKE_UNITS_BEFORE)/ring_node_hold_tb.log 2>&1; then \
	  echo "handshake-unit-before: the bench passed on rtl/ring_node.sv, but must fail"; exit 1; fi
	grep -q "FAIL .* fields changed .* while the synchronized request is pending" $(HANDSHAKE_UNITS_BEFORE)/ring_node_hold_tb.log \
	  || { tail -5 $(HANDSHAKE_UNITS_BEFORE)/ring_node_hold_tb.log; echo "handshake-unit-before: failed without the expected error"; exit 1; }
	grep -m 2 "FAIL .* fields changed" $(HANDSHAKE_UNITS_BEFORE)/ring_node_hold_tb.log
	grep "^FAIL ring_node_hold_tb" $(HANDSHAKE_UNITS_BEFORE)/ring_node_hold_tb.log
	@echo "handshake-unit-before: rtl/ring_node.sv failed, as it must"
