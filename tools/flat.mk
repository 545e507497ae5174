# ==============================================================================
# flat.mk            flat-word and packer checkers, on the RTL and broken copies
# ==============================================================================

FLAT_DIR     := $(BUILD)/flat
FLAT_THREADS ?= 2
FLAT_MODELS  := models/ICGx2_ASAP7_75t_R.sv models/fakeregfile_64x64.sv models/fakeram_256x128.sv
FLAT_CHECKS  := tests/flat/rlc_flat_match_check.sv tests/flat/rlc_flat_packer_check.sv \
                tests/flat/rlc_flat_bind.sv
FLAT_BAD     := $(sort $(wildcard tests/flat/bad/*.patch))
FLAT_CASES   := flat_alternating flat_after_flat flat_edges flat_short_rows flat_endings

# Each case runs once with a steady source and sink, and once with input
# gaps and link back-pressure. The locked workload and encode runs take the
# checkers too, and one busy run starts from random register contents in
# the slice.
FLAT_RUNS    := $(FLAT_CASES) $(addsuffix _busy,$(FLAT_CASES)) workload encode random_start

# Every run ends in about a second, so one still going after two minutes
# has hung.
FLAT_SIM = timeout 120 $(SIM_CMD) sim --threads $(FLAT_THREADS)

# Run $$name on the files in $$files into $$log, leaving its exit in $$result
define FLAT_RUN
result=0; \
case $$name in \
  workload|encode) \
    $(FLAT_SIM) $$files $(FLAT_MODELS) $(FLAT_CHECKS) tb/rlc_slice_tb.sv --top rlc_slice_tb \
      +test=$$name > $$log 2>&1 || result=$$?;; \
  random_start) \
    $(FLAT_SIM) --two-state=random:7 --two-state-module rlc_slice $$files $(FLAT_MODELS) $(FLAT_CHECKS) \
      tests/flat/rlc_flat_tb.sv --top rlc_flat_tb +case=flat_alternating +stall +backpressure \
      > $$log 2>&1 || result=$$?;; \
  *_busy) \
    $(FLAT_SIM) $$files $(FLAT_MODELS) $(FLAT_CHECKS) tests/flat/rlc_flat_tb.sv --top rlc_flat_tb \
      +case=$${name%_busy} +stall +backpressure > $$log 2>&1 || result=$$?;; \
  *) \
    $(FLAT_SIM) $$files $(FLAT_MODELS) $(FLAT_CHECKS) tests/flat/rlc_flat_tb.sv --top rlc_flat_tb \
      +case=$$name > $$log 2>&1 || result=$$?;; \
esac
endef

# A run passes on exit 0 with BENCH PASS and four checker lines, each with
# work counted and no error. The mark says what failed: L the bench's own
# checks, C a checker, B both.
define FLAT_VERDICT
bench=1; \
checker=1; \
grep -qx 'BENCH PASS' $$log || bench=0; \
test "$$(grep '^CHECK ' $$log | sort -u | grep -c ' errors 0')" -eq 4 || checker=0; \
test "$$(grep '^CHECK ' $$log | sort -u | wc -l)" -eq 4 || checker=0; \
test "$$(grep '^CHECK ' $$log | grep -c -e ' words 0 ' -e ' edges 0 ')" -eq 0 || checker=0; \
if test $$result -ne 0 && test $$bench$$checker = 11; then bench=0; fi; \
case $$bench$$checker in \
  11) mark=pass;; \
  01) mark=L;; \
  10) mark=C;; \
  *)  mark=B;; \
esac
endef

.PHONY: check-flat check-flat-bad flat-cases

# ------------------------------------------------------------------------------
# Case folders
# ------------------------------------------------------------------------------

flat-cases:
	python3 tests/flat/gen_flat.py --shifts 32

# ------------------------------------------------------------------------------
# Checkers on the RTL
# ------------------------------------------------------------------------------

check-flat:
	@mkdir -p $(FLAT_DIR)/rtl
	@status=0; \
	files="$(RTL_FILES)"; \
	for name in $(FLAT_RUNS); do \
	  log=$(FLAT_DIR)/rtl/$$name.log; \
	  $(FLAT_RUN); \
	  $(FLAT_VERDICT); \
	  grep '^CHECK ' $$log | sed -e "s/^CHECK /$$name: /" -e 's/rlc_[a-z_]*tb\.dut\.//'; \
	  echo "$$name: $$mark"; \
	  test $$mark = pass || { echo "  log in $$log"; status=1; }; \
	done; \
	test $$status -eq 0 || { echo "flat-word checkers failed on the RTL"; exit 1; }

# ------------------------------------------------------------------------------
# Broken copies
# ------------------------------------------------------------------------------

# Each patch is applied to its own copy of rtl/ and every run goes on it.
# A copy that passes every run is not caught, and the target fails.
check-flat-bad: check-flat
	@test -n "$(FLAT_BAD)" || { echo "no broken copies in tests/flat/bad"; exit 1; }
	@rm -rf $(FLAT_DIR)/bad
	@mkdir -p $(FLAT_DIR)/bad
	@status=0; \
	column=0; \
	for name in $(FLAT_RUNS); do column=$$((column + 1)); echo "run $$column: $$name"; done; \
	printf '%-22s' "broken copy"; \
	column=0; \
	for name in $(FLAT_RUNS); do column=$$((column + 1)); printf ' %-3s' $$column; done; \
	echo; \
	for patch in $(FLAT_BAD); do \
	  copy=$$(basename $$patch .patch); \
	  tree=$(FLAT_DIR)/bad/$$copy; \
	  mkdir -p $$tree; \
	  cp -r rtl $$tree/; \
	  if ! patch -p0 -s -d $$tree --no-backup-if-mismatch < $$patch > $$tree/patch.log 2>&1; then \
	    echo "$$copy: patch does not apply, see $$tree/patch.log"; \
	    status=1; \
	    continue; \
	  fi; \
	  files="$(addprefix $$tree/,$(RTL_FILES))"; \
	  caught=0; \
	  printf '%-22s' $$copy; \
	  for name in $(FLAT_RUNS); do \
	    log=$$tree/$$name.log; \
	    $(FLAT_RUN); \
	    $(FLAT_VERDICT); \
	    if ! grep -q '^test ' $$log; then \
	      printf ' %-3s' -; \
	      status=1; \
	    elif test $$mark = pass; then \
	      printf ' %-3s' .; \
	    else \
	      printf ' %-3s' $$mark; \
	      caught=1; \
	    fi; \
	  done; \
	  echo; \
	  if test $$caught -eq 0; then \
	    echo "$$copy: NOT caught by any run"; \
	    status=1; \
	  fi; \
	done; \
	test $$status -eq 0 || { echo "flat-word checkers: broken copies left uncaught"; exit 1; }; \
	echo "every one of $(words $(FLAT_BAD)) broken copies is caught"
