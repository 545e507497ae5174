# ==============================================================================
# held.mk            simulator runs of the held-data testbench
# ==============================================================================

HELD_DIR     := $(BUILD)/held
HELD_THREADS ?= 2
HELD_BENCH   := tests/held/rlc_held_tb.sv
HELD_TOP     := rlc_held_tb
HELD_BAD     := $(sort $(wildcard tests/held/bad/*.patch))
HELD_CASES   := traffic resets
HELD_PERIODS := 1.0 0.8333

# The bench holds the ring and the control unit alone, so it reads only
# these files, from HELD_RTL (rtl, or a copy such as build/held/head/rtl).
HELD_RTL     ?= rtl
HELD_SOURCES := rlc_sync.sv rlc_control.sv rlc_ring.sv

# Every run ends in well under a second, so one still going after a minute
# has hung.
HELD_SIM = timeout 60 $(SIM_CMD) sim --threads $(HELD_THREADS)

# Run case $$name at $$period on the files in $$files into $$log, leaving
# its exit in $$result
define HELD_RUN
result=0; \
$(HELD_SIM) $$files $(HELD_BENCH) --top $(HELD_TOP) +case=$$name +period_ns=$$period \
  > $$log 2>&1 || result=$$?
endef

.PHONY: check-held check-held-bad

# ------------------------------------------------------------------------------
# Testbench on the RTL
# ------------------------------------------------------------------------------

# A run passes on exit 0 with the PASS line of its case and BENCH PASS last.
check-held:
	@mkdir -p $(HELD_DIR)/rtl
	@status=0; \
	files="$(addprefix $(HELD_RTL)/,$(HELD_SOURCES))"; \
	for period in $(HELD_PERIODS); do \
	  for name in $(HELD_CASES); do \
	    log=$(HELD_DIR)/rtl/$$name-$$period.log; \
	    $(HELD_RUN); \
	    line=$$(grep -E "^(PASS|FAIL) $$name:" $$log | tail -1); \
	    echo "$$period ns, $${line:-$$name: no result line}"; \
	    grep -E "^(status|controls|resets):" $$log | sed 's/^/  /'; \
	    if test $$result -ne 0 || ! grep -q "^PASS $$name:" $$log || grep -q "^FAIL $$name:" $$log \
	       || test "$$(grep -v '^\s*$$' $$log | tail -1)" != "BENCH PASS"; then \
	      echo "  log in $$log"; \
	      status=1; \
	    fi; \
	  done; \
	done; \
	test $$status -eq 0 || { echo "held-data testbench failed on $(HELD_RTL)"; exit 1; }

# ------------------------------------------------------------------------------
# Broken copies
# ------------------------------------------------------------------------------

# Each patch is applied to its own copy of HELD_RTL and every case runs on
# it at both periods. A run that ends in BENCH FAIL with a change of held
# data under its handshake catches the copy (x in the table). A run that
# fails only on its least counts, crashes or times out catches nothing
# (? in the table), and a run that does not start fails the target (-).
check-held-bad: check-held
	@test -n "$(HELD_BAD)" || { echo "no broken copies in tests/held/bad"; exit 1; }
	@rm -rf $(HELD_DIR)/bad
	@mkdir -p $(HELD_DIR)/bad
	@status=0; \
	column=0; \
	for period in $(HELD_PERIODS); do \
	  for name in $(HELD_CASES); do \
	    column=$$((column + 1)); \
	    echo "run $$column: $$name at $$period ns"; \
	  done; \
	done; \
	printf '%-32s' "broken copy"; \
	for index in $$(seq 1 $$column); do printf ' %-2s' $$index; done; \
	echo; \
	for patch in $(HELD_BAD); do \
	  copy=$$(basename $$patch .patch); \
	  tree=$(HELD_DIR)/bad/$$copy; \
	  mkdir -p $$tree/rtl; \
	  cp -r $(HELD_RTL)/. $$tree/rtl/; \
	  if ! patch -p0 -s -d $$tree --no-backup-if-mismatch < $$patch > $$tree/patch.log 2>&1; then \
	    echo "$$copy: patch does not apply, see $$tree/patch.log"; \
	    status=1; \
	    continue; \
	  fi; \
	  files="$(addprefix $$tree/rtl/,$(HELD_SOURCES))"; \
	  caught=0; \
	  printf '%-32s' $$copy; \
	  for period in $(HELD_PERIODS); do \
	    for name in $(HELD_CASES); do \
	      log=$$tree/$$name-$$period.log; \
	      $(HELD_RUN); \
	      verdict=$$(grep -v '^\s*$$' $$log | tail -1); \
	      if ! grep -q "^case $$name," $$log; then \
	        mark=-; \
	        status=1; \
	      elif test "$${verdict%%:*}" = "BENCH FAIL" \
	           && grep -qE "^ERROR .* with the (request|acknowledge) high$$" $$log; then \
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
	  grep -hE "^(status|controls):" $$tree/$(firstword $(HELD_CASES))-$(firstword $(HELD_PERIODS)).log \
	    | sed 's/^/  /'; \
	  if test $$caught -eq 0; then \
	    echo "$$copy: NOT caught by any run, logs in $$tree"; \
	    status=1; \
	  fi; \
	done; \
	test $$status -eq 0 || { echo "held-data testbench: broken copies left uncaught"; exit 1; }; \
	echo "every one of $(words $(HELD_BAD)) broken copies changes held data under its handshake in some run"
