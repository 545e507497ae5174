# ==============================================================================
# toggles.mk         copy-compare input toggles, raw and in differences
# ==============================================================================

TOGGLES_DIR     := $(BUILD)/toggles
TOGGLES_THREADS ?= 2
TOGGLES_SEED    ?= 1
TOGGLES_TESTS   := workload encode random
TOGGLES_MODELS  := models/ICGx2_ASAP7_75t_R.sv models/fakeregfile_64x64.sv models/fakeram_256x128.sv
TOGGLES_FILES   := $(foreach test,$(TOGGLES_TESTS),$(TOGGLES_DIR)/$(test).operands)

# Every run ends in about a second, so one still going after two minutes
# has hung.
TOGGLES_SIM = timeout 120 $(SIM_CMD) sim --threads $(TOGGLES_THREADS)

.PHONY: compare-toggles compare-toggles-bad

# ------------------------------------------------------------------------------
# Locked testbench runs with the operand monitor
# ------------------------------------------------------------------------------

# A file is kept only from a run that ends in BENCH PASS.
compare-toggles:
	@mkdir -p $(TOGGLES_DIR)
	@for test in $(TOGGLES_TESTS); do \
	  file=$(TOGGLES_DIR)/$$test.operands; \
	  log=$(TOGGLES_DIR)/$$test.log; \
	  rm -f $$file; \
	  echo "+test=$$test, log in $$log"; \
	  $(TOGGLES_SIM) $(RTL_FILES) $(TOGGLES_MODELS) tests/compare_operands.sv tb/rlc_slice_tb.sv \
	    --top rlc_slice_tb +test=$$test +seed=$(TOGGLES_SEED) +compare_operands=$$file.tmp > $$log 2>&1 \
	    || { echo "run +test=$$test failed"; exit 1; }; \
	  test "$$(grep -v '^\s*$$' $$log | tail -1)" = "BENCH PASS" || { echo "run +test=$$test did not pass"; exit 1; }; \
	  mv $$file.tmp $$file; \
	done
	@python3 scripts/compare_toggles.py $(TOGGLES_FILES) | tee $(TOGGLES_DIR)/toggles.txt; \
	  test $${PIPESTATUS[0]} -eq 0

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# Each bad file must stop the script with its own message. The missing file
# is not in the folder on purpose.
TOGGLES_BAD_DIR := tests/cases/toggles_bad

compare-toggles-bad:
	@mkdir -p $(TOGGLES_DIR)/bad
	@status=0; \
	for name in missing empty unparsed no_words cut_off; do \
	  case $$name in \
	    missing)  expected='no such file';; \
	    empty)    expected='empty file';; \
	    unparsed) expected='line 2 not understood';; \
	    no_words) expected='no words recorded';; \
	    cut_off)  expected='the run did not finish';; \
	  esac; \
	  file=$(TOGGLES_BAD_DIR)/$$name.operands; \
	  python3 scripts/compare_toggles.py $$file > $(TOGGLES_DIR)/bad/$$name.out 2>&1; \
	  result=$$?; \
	  message=$$(tail -1 $(TOGGLES_DIR)/bad/$$name.out); \
	  if test $$result -eq 1 && grep -qF "compare_toggles: $$file" <<< "$$message" \
	      && grep -qF "$$expected" <<< "$$message"; then \
	    echo "$$name: $$message"; \
	  else \
	    echo "$$name: exit $$result without '$$expected', output in $(TOGGLES_DIR)/bad/$$name.out"; \
	    status=1; \
	  fi; \
	done; \
	test $$status -eq 0 || { echo "compare_toggles.py passed a bad input"; exit 1; }; \
	echo "compare_toggles.py fails on every bad input, as it must"
