# ==============================================================================
# stop.mk            simulator runs of the input stop testbench
# ==============================================================================

STOP_DIR     := $(BUILD)/stop
STOP_THREADS ?= 2
STOP_MODELS  := models/ICGx2_ASAP7_75t_R.sv models/fakeregfile_64x64.sv models/fakeram_256x128.sv
STOP_BAD     := $(sort $(wildcard tests/stop/bad/*.patch))
STOP_PERIODS := 1.0 0.8333

# The stop testbench is locked at its release 1.10 form, so the case of a
# stop during a drop runs in a copy of it that adds the case. Each run is
# BENCH:CASE.
STOP_BENCH       := tests/stop/rlc_stop_tb.sv
STOP_TOP         := rlc_stop_tb
STOP_CASES       := no_bubble rows_32 rows_16 framing drop
STOP_DROP_BENCH  := tests/stop/rlc_stop_drop_tb.sv
STOP_DROP_TOP    := rlc_stop_drop_tb
STOP_DROP_CASES  := too_long
STOP_JOBS        := $(addprefix main:,$(STOP_CASES)) $(addprefix drop:,$(STOP_DROP_CASES))

# Every run ends in about a second, so one still going after two minutes
# has hung.
STOP_SIM = timeout 120 $(SIM_CMD) sim --threads $(STOP_THREADS)

# Run job $$job (BENCH:CASE) at $$period on the files in $$files into $$log,
# leaving the case in $$name and its exit in $$result
define STOP_RUN
result=0; \
name=$${job#*:}; \
if test "$${job%%:*}" = drop; then bench=$(STOP_DROP_BENCH); top=$(STOP_DROP_TOP); \
else bench=$(STOP_BENCH); top=$(STOP_TOP); fi; \
$(STOP_SIM) $$files $(STOP_MODELS) $$bench --top $$top +case=$$name +period_ns=$$period \
  > $$log 2>&1 || result=$$?
endef

.PHONY: check-stop check-stop-bad check-stop-before

# ------------------------------------------------------------------------------
# Testbench on the RTL
# ------------------------------------------------------------------------------

# A run passes on exit 0 with the PASS line of its case and BENCH PASS last.
check-stop:
	@mkdir -p $(STOP_DIR)/rtl
	@status=0; \
	files="$(RTL_FILES)"; \
	for period in $(STOP_PERIODS); do \
	  for job in $(STOP_JOBS); do \
	    log=$(STOP_DIR)/rtl/$${job#*:}-$$period.log; \
	    $(STOP_RUN); \
	    line=$$(grep -E "^(PASS|FAIL) $$name:" $$log | tail -1); \
	    echo "$$period ns, $${line:-$$name: no result line}"; \
	    if test $$result -ne 0 || ! grep -q "^PASS $$name:" $$log || grep -q "^FAIL $$name:" $$log \
	       || test "$$(grep -v '^\s*$$' $$log | tail -1)" != "BENCH PASS"; then \
	      echo "  log in $$log"; \
	      status=1; \
	    fi; \
	  done; \
	done; \
	test $$status -eq 0 || { echo "stop testbench failed on the RTL"; exit 1; }

# ------------------------------------------------------------------------------
# Broken copies
# ------------------------------------------------------------------------------

# Each patch is applied to its own copy of rtl/ and every case runs on it at
# both periods. A run whose last line is BENCH FAIL catches the copy (x in
# the table). A run that ends otherwise, in a crash or a time-out, catches
# nothing (? in the table). A copy that does not apply or that no run
# catches fails the target.
check-stop-bad: check-stop
	@test -n "$(STOP_BAD)" || { echo "no broken copies in tests/stop/bad"; exit 1; }
	@rm -rf $(STOP_DIR)/bad
	@mkdir -p $(STOP_DIR)/bad
	@status=0; \
	column=0; \
	for period in $(STOP_PERIODS); do \
	  for job in $(STOP_JOBS); do \
	    column=$$((column + 1)); \
	    echo "run $$column: $${job#*:} at $$period ns"; \
	  done; \
	done; \
	printf '%-30s' "broken copy"; \
	for index in $$(seq 1 $$column); do printf ' %-2s' $$index; done; \
	echo; \
	for patch in $(STOP_BAD); do \
	  copy=$$(basename $$patch .patch); \
	  tree=$(STOP_DIR)/bad/$$copy; \
	  mkdir -p $$tree; \
	  cp -r rtl $$tree/; \
	  if ! patch -p0 -s -d $$tree --no-backup-if-mismatch < $$patch > $$tree/patch.log 2>&1; then \
	    echo "$$copy: patch does not apply, see $$tree/patch.log"; \
	    status=1; \
	    continue; \
	  fi; \
	  files="$(addprefix $$tree/,$(RTL_FILES))"; \
	  caught=0; \
	  printf '%-30s' $$copy; \
	  for period in $(STOP_PERIODS); do \
	    for job in $(STOP_JOBS); do \
	      log=$$tree/$${job#*:}-$$period.log; \
	      $(STOP_RUN); \
	      verdict=$$(grep -v '^\s*$$' $$log | tail -1); \
	      if ! grep -q "^case $$name," $$log; then \
	        mark=-; \
	        status=1; \
	      elif test "$${verdict%%:*}" = "BENCH FAIL"; then \
	        mark=x; \
	        caught=1; \
	      elif test "$$verdict" = "BENCH PASS" && test $$result -eq 0; then \
	        mark=.; \
	      else \
	        mark=?; \
	      fi; \
	      printf ' %-2s' $$mark; \
	    done; \
	  done; \
	  echo; \
	  if test $$caught -eq 0; then \
	    echo "$$copy: NOT caught by any run, logs in $$tree"; \
	    status=1; \
	  fi; \
	done; \
	test $$status -eq 0 || { echo "stop testbench: broken copies left uncaught"; exit 1; }; \
	echo "every one of $(words $(STOP_BAD)) broken copies ends in BENCH FAIL in some run"

# ------------------------------------------------------------------------------
# RTL before the mend
# ------------------------------------------------------------------------------

# The decoder of release 1.10 counts a wrapped slot of its link store as
# empty, so too_long hangs it in a row when the stop is pending at a row
# start. Every run of STOP_BEFORE_CASES on that RTL must end in BENCH FAIL
# with the FAIL line of its case and a decoder closed inside a row.
STOP_BEFORE       ?= 72074999b7841289af45bdc773aea80c06076e6b
STOP_BEFORE_CASES := drop:too_long

check-stop-before:
	@rm -rf $(STOP_DIR)/before
	@mkdir -p $(STOP_DIR)/before
	@git archive $(STOP_BEFORE) rtl | tar -x -C $(STOP_DIR)/before
	@status=0; \
	files="$(addprefix $(STOP_DIR)/before/,$(RTL_FILES))"; \
	for period in $(STOP_PERIODS); do \
	  for job in $(STOP_BEFORE_CASES); do \
	    log=$(STOP_DIR)/before/$${job#*:}-$$period.log; \
	    $(STOP_RUN); \
	    verdict=$$(grep -v '^\s*$$' $$log | tail -1); \
	    if test "$${verdict%%:*}" = "BENCH FAIL" && grep -q "^FAIL $$name:" $$log \
	       && grep -qE "^ERROR at cycle [0-9]+: dec[01] input closed after r[0-9.]+, inside a row" $$log; then \
	      echo "$$period ns, $$name: $$verdict"; \
	    else \
	      echo "$$period ns, $$name: $${verdict:-no result}, not the expected failure, log in $$log"; \
	      status=1; \
	    fi; \
	  done; \
	done; \
	test $$status -eq 0 || { echo "stop testbench: a case passed or did not run on the RTL of $(STOP_BEFORE)"; exit 1; }; \
	echo "every run of $(STOP_DROP_CASES) ends in BENCH FAIL on the RTL of $(STOP_BEFORE)"
