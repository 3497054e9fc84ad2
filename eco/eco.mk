# Functional ECO on a patched copy

PYTHON ?= python3
ECO_DIR := build/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_SYNTH := $(ECO_DIR)/synth
ECO_FILES := $(sort design.json $(shell find rtl tb tests model -type f -not -path '*/__pycache__/*'))
ECO_PATCHES := $(sort $(wildcard eco/*_rtl.patch)) $(sort $(wildcard eco/*_tb.patch))
ECO_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('eco/design.json'))['files']))")

.PHONY: eco-source eco-synth eco-equivalence eco-bench eco-bench-broken eco-bench-meet-broken
eco-source: $(ECO_DIR)/source.done
eco-synth: $(ECO_SYNTH)/$(TOP).v

# The copy is made again only when the content of a source or a patch
# changes, or when a patch is added or removed.
$(ECO_DIR)/source.hash: FORCE $(ECO_FILES) $(ECO_PATCHES)
	@mkdir -p $(ECO_DIR)
	@sha256sum $(ECO_FILES) $(ECO_PATCHES) | sha256sum > $@.$$PPID.new
	@if cmp -s $@.$$PPID.new $@; then rm $@.$$PPID.new; else mv $@.$$PPID.new $@; echo "eco-source: sources or patches changed"; fi

# Apply the patches without fuzz, so that a patch written against other
# sources fails here instead of landing on the wrong lines.
$(ECO_DIR)/source.done: $(ECO_DIR)/source.hash
	test -n "$(wildcard eco/*_rtl.patch)" || { echo "eco-source: no RTL patch in eco/"; exit 1; }
	rm -rf $(ECO_SOURCE) $@
	mkdir -p $(ECO_SOURCE)
	@echo "eco-source: copying $(words $(ECO_FILES)) files into $(ECO_SOURCE)"
	@cp --parents $(ECO_FILES) $(ECO_SOURCE)
	for patch in $(ECO_PATCHES); do \
	  echo "eco-source: applying $$patch"; \
	  patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) -i $(CURDIR)/$$patch \
	    || { echo "eco-source: $$patch does not apply"; exit 1; }; \
	done
	touch $@

# Synthesis reruns only when the patched RTL, the constraints or the script change
$(ECO_DIR)/synth.hash: FORCE $(ECO_DIR)/source.done $(CONSTRAINT_FILES) tools/synth.tcl
	@sha256sum $(ECO_SOURCE)/rtl/*.sv $(CONSTRAINT_FILES) tools/synth.tcl | sha256sum > $@.$$PPID.new
	@if cmp -s $@.$$PPID.new $@; then rm $@.$$PPID.new; else mv $@.$$PPID.new $@; echo "eco-synth: RTL or settings changed"; fi

$(ECO_SYNTH)/$(TOP).v: $(ECO_DIR)/synth.hash
	rm -rf $(ECO_SYNTH)
	mkdir -p $(ECO_SYNTH)
	RTL_DIR=$(ECO_SOURCE)/rtl THREADS=$(THREADS) $(SYNTHESIS) tools/synth.tcl $(ECO_SYNTH) $(TAPS) > $(ECO_SYNTH)/synth.log 2>&1 \
	  || (tail -20 $(ECO_SYNTH)/synth.log; false)
	grep -h "^cells\|^registers\|^area" $(ECO_SYNTH)/results.rpt

# Prove the netlist against the patched RTL, with the stage files of its own synthesis
eco-equivalence: $(ECO_SYNTH)/$(TOP).v
	$(MAKE) equivalence EQUIVALENCE_NAME=eco SYNTH_DIR=$(ECO_SYNTH) EQUIVALENCE_NETLIST=$(ECO_SYNTH)/$(TOP).v \
	  EQUIVALENCE_DROP= RTL="$(ECO_RTL)"

# Run the copy's own bench runner, which takes its runs, testbench and cases
# from the copy. The build folder must be absolute, because the runs start in
# the copy's root.
eco-bench: $(ECO_DIR)/source.done
	$(PYTHON) $(ECO_SOURCE)/tests/run_bench.py --build $(CURDIR)/$(ECO_DIR)/bench --threads $(THREADS)

# Each fault of the new bit must fail the run and print the error that the
# second line of its patch names
eco-bench-broken: $(ECO_DIR)/source.done eco-bench-meet-broken
	for patch in tests/cases/eco_broken/*.patch; do \
	  run=$$(sed -n '2s/^The \([a-z_]*\) .*/\1/p' $$patch); \
	  text=$$(sed -n '2s/^[^:]*: //p' $$patch); \
	  if [ -z "$$run" ] || [ -z "$$text" ]; then echo "eco-bench-broken: $$patch names no run and error"; exit 1; fi; \
	  echo "eco-bench-broken: $$(basename $$patch .patch) in +test=$$run"; \
	  $(PYTHON) $(ECO_SOURCE)/tests/run_bench.py +test=$$run --rtl $(CURDIR)/$(ECO_SOURCE)/rtl --patch $(CURDIR)/$$patch \
	    --expect-fail "$$text" --build $(CURDIR)/$(ECO_DIR)/bench_broken/$$(basename $$patch .patch) --threads $(THREADS) || exit 1; \
	done
	@echo "eco-bench-broken: every fault of the new bit failed its run, as it must"

# Faults of the patched bench's drop meetings. Each is applied to a copy of
# the patched sources, and its run must fail with the error that the second
# line of the fault names.
ECO_MEET_BROKEN := $(ECO_DIR)/meet_broken

eco-bench-meet-broken: $(ECO_DIR)/source.done
	test -n "$(wildcard tests/cases/eco_bench_broken/*.patch)" \
	  || { echo "eco-bench-meet-broken: no bench fault in tests/cases/eco_bench_broken"; exit 1; }
	rm -rf $(ECO_MEET_BROKEN)
	for patch in tests/cases/eco_bench_broken/*.patch; do \
	  name=$$(basename $$patch .patch); \
	  run=$$(sed -n '2s/^The \([a-z_]*\) .*/\1/p' $$patch); \
	  text=$$(sed -n '2s/^[^:]*: //p' $$patch); \
	  if [ -z "$$run" ] || [ -z "$$text" ]; then echo "eco-bench-meet-broken: $$patch names no run and error"; exit 1; fi; \
	  echo "eco-bench-meet-broken: $$name in +test=$$run"; \
	  mkdir -p $(ECO_MEET_BROKEN)/$$name; \
	  cp -r $(ECO_SOURCE) $(ECO_MEET_BROKEN)/$$name/source; \
	  patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_MEET_BROKEN)/$$name/source -i $(CURDIR)/$$patch \
	    || { echo "eco-bench-meet-broken: $$name does not apply"; exit 1; }; \
	  if $(PYTHON) $(ECO_MEET_BROKEN)/$$name/source/tests/run_bench.py +test=$$run \
	      --build $(CURDIR)/$(ECO_MEET_BROKEN)/$$name/bench --threads $(THREADS); then \
	    echo "eco-bench-meet-broken: $$name passed its run"; exit 1; \
	  fi; \
	  grep -F "$$text" $(ECO_MEET_BROKEN)/$$name/bench/test=$$run.log | grep ERROR \
	    || { echo "eco-bench-meet-broken: $$name failed without '$$text'"; exit 1; }; \
	done
	@echo "eco-bench-meet-broken: every fault of the drop meetings failed its run, as it must"
