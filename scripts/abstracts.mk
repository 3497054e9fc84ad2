# Pin compatibility of the block abstract with a released one

PIN_COMPAT_REFERENCE ?= views/1.1/milnthorpe_demod.lef
PIN_COMPAT_ABSTRACT ?= $(VIEWS)/$(TOP).lef
PIN_COMPAT_REPORTS ?= $(FLOW)/views
PIN_COMPAT_TEST ?= $(FLOW)/pin_compat_test
COMPARE_ABSTRACTS = $(PYTHON) scripts/compare_abstracts.py

.PHONY: check-pin-compat test-check-pin-compat

check-pin-compat: $(PIN_COMPAT_ABSTRACT)
	mkdir -p $(PIN_COMPAT_REPORTS)
	$(COMPARE_ABSTRACTS) $(PIN_COMPAT_REFERENCE) $(PIN_COMPAT_ABSTRACT) --report $(PIN_COMPAT_REPORTS)/pin_compat.txt \
	  | { grep "FAIL\|info\|^compare:" || true; }

# Run the comparison of one broken copy with the abstract it came from. The
# copy must differ from the abstract, the comparison must fail, and its log
# must hold the expected FAIL line.
define pin_compat_broken
! cmp -s $(PIN_COMPAT_ABSTRACT) $(PIN_COMPAT_TEST)/$(1).lef
if $(COMPARE_ABSTRACTS) $(PIN_COMPAT_ABSTRACT) $(PIN_COMPAT_TEST)/$(1).lef > $(PIN_COMPAT_TEST)/$(1).log 2>&1; then \
  echo "pin-compat: passed $(2)"; exit 1; fi
grep "$(3)" $(PIN_COMPAT_TEST)/$(1).log
endef

# Compare each broken copy with the unbroken abstract rather than with the
# reference, so that the copy's one change is the only difference
test-check-pin-compat: $(PIN_COMPAT_ABSTRACT)
	rm -rf $(PIN_COMPAT_TEST)
	mkdir -p $(PIN_COMPAT_TEST)
	$(COMPARE_ABSTRACTS) $(PIN_COMPAT_ABSTRACT) $(PIN_COMPAT_ABSTRACT) > $(PIN_COMPAT_TEST)/unchanged.log
	tail -1 $(PIN_COMPAT_TEST)/unchanged.log
	awk '/^  PIN sched_valid$$/ { pin = 1 } pin && $$1 == "RECT" { $$3 += 0.46; $$5 += 0.46 } /^  END sched_valid$$/ { pin = 0 } 1' \
	  $< > $(PIN_COMPAT_TEST)/pin_moved.lef
	$(call pin_compat_broken,pin_moved,sched_valid moved by one met3 track,^pins: FAIL pin sched_valid: met3 rect .* moved to )
	sed '/^  PIN clk_smp$$/,/^  END clk_smp$$/s/USE CLOCK ;/USE SIGNAL ;/' $< > $(PIN_COMPAT_TEST)/use_changed.lef
	$(call pin_compat_broken,use_changed,clk_smp as USE SIGNAL,^pins: FAIL pin clk_smp: USE CLOCK changed to SIGNAL$$)
	sed '/^  PIN dsp_rst_n$$/,/^  END dsp_rst_n$$/d' $< > $(PIN_COMPAT_TEST)/pin_removed.lef
	$(call pin_compat_broken,pin_removed,an abstract without dsp_rst_n,^pins: FAIL pin dsp_rst_n missing from the abstract$$)
	awk '/^  PIN VDD$$/ { pin = 1 } pin && $$1 == "RECT" && !moved { $$3 += 5.6; $$5 += 5.6; moved = 1 } /^  END VDD$$/ { pin = 0 } 1' \
	  $< > $(PIN_COMPAT_TEST)/strap_moved.lef
	$(call pin_compat_broken,strap_moved,a moved VDD strap,^supply: FAIL pin VDD: met5 rect .* moved to )
	awk '$$1 == "SIZE" { $$2 += 0.46 } 1' $< > $(PIN_COMPAT_TEST)/size_changed.lef
	$(call pin_compat_broken,size_changed,a wider die,^die: FAIL SIZE .* changed to )
	sed '/^  CLASS BLOCK ;$$/a\  SITE unithd ;' $< > $(PIN_COMPAT_TEST)/unparsed.lef
	$(call pin_compat_broken,unparsed,an abstract with a statement it cannot place,^compare: FAIL .*unparsed statement in MACRO)
	$(call pin_compat_broken,missing,an abstract that is not there,^compare: FAIL cannot read )
	@echo "pin-compat: failed on the moved pin, the changed USE, the removed pin, the moved strap, the changed SIZE, the unparsed statement and the missing file, as it must"
