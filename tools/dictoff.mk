# ==============================================================================
# dictoff.mk         simulator runs of the dictionary-off testbench
# ==============================================================================

DICTOFF_DIR     := $(BUILD)/dictoff
DICTOFF_THREADS ?= 2
DICTOFF_BENCH   := tests/dictoff/rlc_dictoff_tb.sv
DICTOFF_TOP     := rlc_dictoff_tb
DICTOFF_MODELS  := models/ICGx2_ASAP7_75t_R.sv models/fakeregfile_64x64.sv models/fakeram_256x128.sv
DICTOFF_BAD     := $(sort $(wildcard tests/dictoff/bad/*.patch))
DICTOFF_CASES   := workload heavy clear switch readback reset_ring reset_core throughput \
                   idle_set backpressure

# Every run ends in about a second, so one still going after two minutes
# has hung.
DICTOFF_SIM = timeout 120 $(SIM_CMD) sim --threads $(DICTOFF_THREADS)

.PHONY: check-dictoff check-dictoff-bad

# ------------------------------------------------------------------------------
# Testbench on the RTL
# ------------------------------------------------------------------------------

# A case passes on exit 0 with BENCH PASS as its last line.
check-dictoff:
	@mkdir -p $(DICTOFF_DIR)/rtl
	@status=0; \
	for name in $(DICTOFF_CASES); do \
	  log=$(DICTOFF_DIR)/rtl/$$name.log; \
	  result=0; \
	  $(DICTOFF_SIM) $(RTL_FILES) $(DICTOFF_MODELS) $(DICTOFF_BENCH) --top $(DICTOFF_TOP) \
	    +test=$$name > $$log 2>&1 || result=$$?; \
	  grep '^FIGURE' $$log | sed "s/^/$$name: /"; \
	  if test $$result -eq 0 && test "$$(grep -v '^\s*$$' $$log | tail -1)" = "BENCH PASS"; then \
	    echo "$$name: pass"; \
	  else \
	    echo "$$name: FAIL, log in $$log"; \
	    status=1; \
	  fi; \
	done; \
	test $$status -eq 0 || { echo "dictionary-off testbench failed on the RTL"; exit 1; }

# ------------------------------------------------------------------------------
# Broken copies
# ------------------------------------------------------------------------------

# Each patch is applied to its own copy of rtl/ and every case runs on it.
# A run that starts and does not end in BENCH PASS catches the copy. Every
# copy must be caught by some case and every case must catch some copy,
# which the matrix shows.
check-dictoff-bad: check-dictoff
	@test -n "$(DICTOFF_BAD)" || { echo "no broken copies in tests/dictoff/bad"; exit 1; }
	@rm -rf $(DICTOFF_DIR)/bad
	@mkdir -p $(DICTOFF_DIR)/bad
	@status=0; \
	printf '%-26s' "broken copy"; \
	for name in $(DICTOFF_CASES); do printf ' %-10s' $$name; done; \
	echo; \
	for patch in $(DICTOFF_BAD); do \
	  copy=$$(basename $$patch .patch); \
	  tree=$(DICTOFF_DIR)/bad/$$copy; \
	  mkdir -p $$tree; \
	  cp -r rtl $$tree/; \
	  if ! patch -p0 -s -d $$tree --no-backup-if-mismatch < $$patch > $$tree/patch.log 2>&1; then \
	    echo "$$copy: patch does not apply, see $$tree/patch.log"; \
	    status=1; \
	    continue; \
	  fi; \
	  files="$(addprefix $$tree/,$(RTL_FILES))"; \
	  caught=0; \
	  printf '%-26s' $$copy; \
	  for name in $(DICTOFF_CASES); do \
	    log=$$tree/$$name.log; \
	    result=0; \
	    $(DICTOFF_SIM) $$files $(DICTOFF_MODELS) $(DICTOFF_BENCH) --top $(DICTOFF_TOP) \
	      +test=$$name > $$log 2>&1 || result=$$?; \
	    if ! grep -q "^test $$name," $$log; then \
	      mark=no-run; \
	      status=1; \
	    elif test $$result -eq 0 && test "$$(grep -v '^\s*$$' $$log | tail -1)" = "BENCH PASS"; then \
	      mark=pass; \
	    else \
	      mark=CAUGHT; \
	      caught=1; \
	      echo $$name >> $(DICTOFF_DIR)/bad/cases_caught; \
	    fi; \
	    printf ' %-10s' $$mark; \
	  done; \
	  echo; \
	  if test $$caught -eq 0; then \
	    echo "$$copy: NOT caught by any case"; \
	    status=1; \
	  fi; \
	done; \
	for name in $(DICTOFF_CASES); do \
	  if ! grep -qx $$name $(DICTOFF_DIR)/bad/cases_caught 2>/dev/null; then \
	    echo "case $$name catches no broken copy"; \
	    status=1; \
	  fi; \
	done; \
	test $$status -eq 0 || { echo "dictionary-off testbench: broken copies or cases left unproven"; exit 1; }; \
	echo "every one of $(words $(DICTOFF_BAD)) broken copies is caught, and every case catches one"
