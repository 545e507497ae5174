# ==============================================================================
# decrules.mk        simulator runs of the decoder rules testbench
# ==============================================================================

DECRULES_DIR     := $(BUILD)/decrules
DECRULES_THREADS ?= 2
DECRULES_BENCH   := tests/decrules/rlc_decrules_tb.sv
DECRULES_TOP     := rlc_decrules_tb
DECRULES_MODELS  := models/ICGx2_ASAP7_75t_R.sv models/fakeregfile_64x64.sv models/fakeram_256x128.sv
DECRULES_GEN     := tests/decrules/gen_decrules.py
DECRULES_DATA    := tests/cases/decrules
DECRULES_CASES   := stop copy_rows late_literal uneven stray_start blank_row cut_row literal_wait first_token \
                    idle_start literal_rows literal_stray dict_blank error_tail late_store literal_gap \
                    literal_admit late_error random random_errors

# Each run is SHIFTS:period_ns
DECRULES_RUNS    := 32:1.0 32:0.8333 8:1.0 8:0.8333

# The RTL under test (rtl, or a copy such as build/decrules/head/rtl), and
# the commits whose RTL the cases were first seen to fail on: the cases of
# DECRULES_CASES_19 on DECRULES_BEFORE_19 (release 1.9), those of
# DECRULES_CASES_110 on DECRULES_BEFORE_110 (release 1.10), those of
# DECRULES_KEPT on none (copy_rows passes on the older commits, since the
# row start limit of 7 words lets both in, and late_error on release 1.10,
# whose gate keeps the same cycle for an error), all others on
# DECRULES_BEFORE
DECRULES_RTL        ?= rtl
DECRULES_BEFORE     ?= 52997025fc0adce3b87c16d21673539fc72e6d85
DECRULES_BEFORE_19  ?= 13f31e5629ae2ced1370e2d55e282baa1e931669
DECRULES_BEFORE_110 ?= 72074999b7841289af45bdc773aea80c06076e6b
DECRULES_CASES_19   := literal_rows error_tail late_store literal_gap random_errors
DECRULES_CASES_110  := literal_admit
DECRULES_KEPT       := copy_rows late_error

# Every run ends in a few seconds, so one still going after two minutes has
# hung.
DECRULES_SIM = timeout 120 $(SIM_CMD) sim --threads $(DECRULES_THREADS)

# Run case $$name of $$run on the files in $$files into $$log, leaving its
# exit in $$result
define DECRULES_RUN
result=0; \
shifts=$${run%%:*}; \
period=$${run##*:}; \
$(DECRULES_SIM) $$files $(DECRULES_MODELS) $(DECRULES_BENCH) --top $(DECRULES_TOP) +define+DECRULES_SHIFTS=$$shifts \
  +case=$$name +period_ns=$$period +cases=$(DECRULES_DATA) > $$log 2>&1 || result=$$?
endef

.PHONY: decrules-cases check-decrules-cases check-decrules check-decrules-before check-decrules-mutant20 \
        check-decrules-late-bound

# ------------------------------------------------------------------------------
# Case files
# ------------------------------------------------------------------------------

decrules-cases:
	python3 $(DECRULES_GEN) $(DECRULES_DATA)

# The committed case files must be what the generator and the reference
# model give now.
check-decrules-cases:
	@rm -rf $(DECRULES_DIR)/cases
	@mkdir -p $(DECRULES_DIR)
	@python3 $(DECRULES_GEN) $(DECRULES_DIR)/cases
	@diff -r -q $(DECRULES_DATA) $(DECRULES_DIR)/cases \
	  || { echo "$(DECRULES_DATA) differs from what $(DECRULES_GEN) writes, run make decrules-cases"; exit 1; }

# ------------------------------------------------------------------------------
# Testbench on the RTL
# ------------------------------------------------------------------------------

# A run passes on exit 0 with the PASS line of its case and BENCH PASS last.
check-decrules: check-decrules-cases
	@test -d $(DECRULES_RTL) || { echo "no RTL folder $(DECRULES_RTL)"; exit 1; }
	@mkdir -p $(DECRULES_DIR)/runs
	@status=0; \
	files="$(patsubst rtl/%,$(DECRULES_RTL)/%,$(RTL_FILES))"; \
	for run in $(DECRULES_RUNS); do \
	  for name in $(DECRULES_CASES); do \
	    log=$(DECRULES_DIR)/runs/$$name-$${run/:/-}.log; \
	    $(DECRULES_RUN); \
	    line=$$(grep -E "^(PASS|FAIL) $$name:" $$log | tail -1); \
	    echo "SHIFTS $$shifts, $$period ns, $${line:-$$name: no result line}" | cut -c1-180; \
	    if test $$result -ne 0 || ! grep -q "^PASS $$name:" $$log || grep -q "^FAIL $$name:" $$log \
	       || test "$$(grep -v '^\s*$$' $$log | tail -1)" != "BENCH PASS"; then \
	      echo "  log in $$log"; \
	      status=1; \
	    fi; \
	  done; \
	done; \
	test $$status -eq 0 || { echo "decoder rules testbench failed on $(DECRULES_RTL)"; exit 1; }

# ------------------------------------------------------------------------------
# RTL before the mend
# ------------------------------------------------------------------------------

# Every case runs in every run on the RTL of the commit that it was
# written against, DECRULES_BEFORE_19 for the cases of DECRULES_CASES_19,
# DECRULES_BEFORE_110 for those of DECRULES_CASES_110 and DECRULES_BEFORE
# for the others but DECRULES_KEPT, which show - and do not run. A run
# whose last line is BENCH FAIL, with the FAIL line of its case, catches
# the RTL (x in the table). A run that passes shows . and one that ends
# otherwise, in a crash or a time-out, shows ?. The target fails unless
# every case is caught in every run.
check-decrules-before: check-decrules-cases
	@rm -rf $(DECRULES_DIR)/before
	@mkdir -p $(DECRULES_DIR)/before/base $(DECRULES_DIR)/before/base_19 $(DECRULES_DIR)/before/base_110
	@git archive $(DECRULES_BEFORE) rtl | tar -x -C $(DECRULES_DIR)/before/base
	@git archive $(DECRULES_BEFORE_19) rtl | tar -x -C $(DECRULES_DIR)/before/base_19
	@git archive $(DECRULES_BEFORE_110) rtl | tar -x -C $(DECRULES_DIR)/before/base_110
	@status=0; \
	printf '%-14s %-8s' "case" "commit"; \
	for run in $(DECRULES_RUNS); do printf ' %-9s' $$run; done; \
	echo; \
	for name in $(DECRULES_CASES); do \
	  case " $(DECRULES_KEPT) " in \
	    *" $$name "*) printf '%-14s %-8s' $$name none; \
	                  for run in $(DECRULES_RUNS); do printf ' %-9s' -; done; \
	                  echo; continue ;; \
	  esac; \
	  tree=base; commit=$(DECRULES_BEFORE); \
	  case " $(DECRULES_CASES_19) " in *" $$name "*) tree=base_19; commit=$(DECRULES_BEFORE_19) ;; esac; \
	  case " $(DECRULES_CASES_110) " in *" $$name "*) tree=base_110; commit=$(DECRULES_BEFORE_110) ;; esac; \
	  files="$(addprefix $(DECRULES_DIR)/before/$$tree/,$(RTL_FILES))"; \
	  printf '%-14s %-8s' $$name $${commit:0:8}; \
	  for run in $(DECRULES_RUNS); do \
	    log=$(DECRULES_DIR)/before/$$name-$${run/:/-}.log; \
	    $(DECRULES_RUN); \
	    verdict=$$(grep -v '^\s*$$' $$log | tail -1); \
	    if test "$${verdict%%:*}" = "BENCH FAIL" && grep -q "^FAIL $$name:" $$log; then \
	      mark=x; \
	    elif test "$$verdict" = "BENCH PASS" && test $$result -eq 0; then \
	      mark=.; \
	      status=1; \
	    else \
	      mark=?; \
	      status=1; \
	    fi; \
	    printf ' %-9s' $$mark; \
	  done; \
	  echo; \
	done; \
	echo "logs in $(DECRULES_DIR)/before"; \
	test $$status -eq 0 || { echo "decoder rules testbench: some case passed or did not run on the RTL it was written against"; exit 1; }; \
	echo "every case ends in BENCH FAIL in every run on the RTL it was written against"

# ------------------------------------------------------------------------------
# Row start gate mutant
# ------------------------------------------------------------------------------

DECRULES_MUTANT_DIR  := $(DECRULES_DIR)/mutant20
DECRULES_MUTANT_CASE := idle_start

# A copy of rtl whose row start gate ignores the finish count while the
# parser still holds link words. The sed must change exactly one line, so
# a change to that line in rtl fails the target rather than testing an
# unbroken copy. idle_start must end in BENCH FAIL in every run, with a
# FAIL line that counts rows over the latency bound (x in the table). A
# run that passes shows . and one that fails otherwise shows ?.
check-decrules-mutant20: check-decrules-cases
	@rm -rf $(DECRULES_MUTANT_DIR)
	@mkdir -p $(DECRULES_MUTANT_DIR)
	@cp -r rtl $(DECRULES_MUTANT_DIR)/
	@sed -i "s/assign late_held    = (finish > 9'd4 ? finish : 9'd4)/assign late_held    = (1'b0 ? finish : 9'd4)/" \
	  $(DECRULES_MUTANT_DIR)/rtl/rlc_dec_parser.sv
	@removed=$$(diff -r rtl $(DECRULES_MUTANT_DIR)/rtl | grep -c '^<'); \
	added=$$(diff -r rtl $(DECRULES_MUTANT_DIR)/rtl | grep -c '^>'); \
	test "$$removed $$added" = "1 1" \
	  || { echo "the mutant sed removed $$removed and added $$added lines in the copy of rtl, not one each"; exit 1; }
	@status=0; \
	name=$(DECRULES_MUTANT_CASE); \
	files="$(patsubst rtl/%,$(DECRULES_MUTANT_DIR)/rtl/%,$(RTL_FILES))"; \
	printf '%-14s' "case"; \
	for run in $(DECRULES_RUNS); do printf ' %-9s' $$run; done; \
	echo; \
	printf '%-14s' $$name; \
	for run in $(DECRULES_RUNS); do \
	  log=$(DECRULES_MUTANT_DIR)/$$name-$${run/:/-}.log; \
	  $(DECRULES_RUN); \
	  verdict=$$(grep -v '^\s*$$' $$log | tail -1); \
	  if test "$${verdict%%:*}" = "BENCH FAIL" && grep -Eq "^FAIL $$name: .*, [1-9][0-9]* over [0-9]+ cycles" $$log; then \
	    mark=x; \
	  elif test "$$verdict" = "BENCH PASS" && test $$result -eq 0; then \
	    mark=.; \
	    status=1; \
	  else \
	    mark=?; \
	    status=1; \
	  fi; \
	  printf ' %-9s' $$mark; \
	done; \
	echo; \
	echo "logs in $(DECRULES_MUTANT_DIR)"; \
	test $$status -eq 0 || { echo "decoder rules testbench: $$name passed or did not run on the row start gate mutant"; exit 1; }; \
	echo "$$name ends in BENCH FAIL in every run on the row start gate mutant"

# ------------------------------------------------------------------------------
# Parse bound one word higher
# ------------------------------------------------------------------------------

DECRULES_BOUND_DIR  := $(DECRULES_DIR)/late_bound
DECRULES_BOUND_CASE := late_error

# A copy of rtl whose row start gate admits one more word of the last row
# still to parse, so that it keeps no cycle for an error among them. The
# sed must change exactly one line. late_error must end in BENCH FAIL in
# every run, with a FAIL line that counts rows over the latency bound.
check-decrules-late-bound: check-decrules-cases
	@rm -rf $(DECRULES_BOUND_DIR)
	@mkdir -p $(DECRULES_BOUND_DIR)
	@cp -r rtl $(DECRULES_BOUND_DIR)/
	@sed -i "s/localparam logic \[8:0\] LATE_MAX   = 9'd2;/localparam logic [8:0] LATE_MAX   = 9'd3;/" \
	  $(DECRULES_BOUND_DIR)/rtl/rlc_dec_parser.sv
	@removed=$$(diff -r rtl $(DECRULES_BOUND_DIR)/rtl | grep -c '^<'); \
	added=$$(diff -r rtl $(DECRULES_BOUND_DIR)/rtl | grep -c '^>'); \
	test "$$removed $$added" = "1 1" \
	  || { echo "the bound sed removed $$removed and added $$added lines in the copy of rtl, not one each"; exit 1; }
	@status=0; \
	name=$(DECRULES_BOUND_CASE); \
	files="$(patsubst rtl/%,$(DECRULES_BOUND_DIR)/rtl/%,$(RTL_FILES))"; \
	printf '%-14s' "case"; \
	for run in $(DECRULES_RUNS); do printf ' %-9s' $$run; done; \
	echo; \
	printf '%-14s' $$name; \
	for run in $(DECRULES_RUNS); do \
	  log=$(DECRULES_BOUND_DIR)/$$name-$${run/:/-}.log; \
	  $(DECRULES_RUN); \
	  verdict=$$(grep -v '^\s*$$' $$log | tail -1); \
	  if test "$${verdict%%:*}" = "BENCH FAIL" && grep -Eq "^FAIL $$name: .*, [1-9][0-9]* over [0-9]+ cycles" $$log; then \
	    mark=x; \
	  elif test "$$verdict" = "BENCH PASS" && test $$result -eq 0; then \
	    mark=.; \
	    status=1; \
	  else \
	    mark=?; \
	    status=1; \
	  fi; \
	  printf ' %-9s' $$mark; \
	done; \
	echo; \
	echo "logs in $(DECRULES_BOUND_DIR)"; \
	test $$status -eq 0 || { echo "decoder rules testbench: $$name passed or did not run with the parse bound one word higher"; exit 1; }; \
	echo "$$name ends in BENCH FAIL in every run with the parse bound one word higher"
