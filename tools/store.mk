# ==============================================================================
# store.mk           simulator runs of the word store testbench
# ==============================================================================

STORE_DIR     := $(BUILD)/store
STORE_THREADS ?= 2
STORE_RTL     := rtl/rlc_enc_store.sv
STORE_BENCH   := tests/store/rlc_enc_store_tb.sv
STORE_TOP     := rlc_enc_store_tb
STORE_BAD     := $(sort $(wildcard tests/store/bad/*.sv))
STORE_CASES   := pointer_wrap full_backpressure write_while_read literal_second_cycle \
                 not_kept clear_mid_row disable_mid_row random

# Every run finishes in well under a second, so a run still going after two
# minutes has hung.
STORE_SIM = timeout 120 $(SIM_CMD) sim --threads $(STORE_THREADS)

.PHONY: check-store check-store-bad

# ------------------------------------------------------------------------------
# Testbench on the RTL
# ------------------------------------------------------------------------------

# Passes on exit 0 with a PASS line for every case and BENCH PASS last.
check-store:
	@mkdir -p $(STORE_DIR)
	@status=0; \
	$(STORE_SIM) $(STORE_RTL) $(STORE_BENCH) --top $(STORE_TOP) > $(STORE_DIR)/store.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|ERROR|BENCH)' $(STORE_DIR)/store.log | head -40; \
	for name in $(STORE_CASES); do \
	  grep -q "^PASS $$name:" $(STORE_DIR)/store.log || { echo "no PASS line of case $$name"; status=1; }; \
	done; \
	test "$$(grep -v '^\s*$$' $(STORE_DIR)/store.log | tail -1)" = "BENCH PASS" || status=1; \
	test $$status -eq 0 || { echo "store testbench failed, log in $(STORE_DIR)/store.log"; exit 1; }

# ------------------------------------------------------------------------------
# Broken copies
# ------------------------------------------------------------------------------

# Each broken copy of the store must end in BENCH FAIL, which also shows that
# it compiled and ran to the end. The bench copy whose model keeps a word
# without room must trip the model's own check of writes into live slots.
STORE_MODEL_BAD := $(STORE_DIR)/bad/keep_without_room_tb.sv

check-store-bad: check-store
	@mkdir -p $(STORE_DIR)/bad
	@test -n "$(STORE_BAD)" || { echo "no broken copies in tests/store/bad"; exit 1; }
	@status=0; \
	for copy in $(STORE_BAD); do \
	  name=$$(basename $$copy .sv); \
	  log=$(STORE_DIR)/bad/$$name.log; \
	  result=0; \
	  $(STORE_SIM) $$copy $(STORE_BENCH) --top $(STORE_TOP) > $$log 2>&1 || result=$$?; \
	  if test $$result -ne 0 && grep -q '^BENCH FAIL' $$log; then \
	    echo "$$name: caught by $$(sed -n 's/^FAIL \([a-z0-9_]*\):.*/\1/p' $$log | tr '\n' ' ')"; \
	  else \
	    echo "$$name: NOT caught, log in $$log"; \
	    status=1; \
	  fi; \
	done; \
	sed 's/return trial.fault == "";/return 1;/' $(STORE_BENCH) > $(STORE_MODEL_BAD); \
	if cmp -s $(STORE_BENCH) $(STORE_MODEL_BAD); then \
	  echo "model fault could not be placed in $(STORE_MODEL_BAD)"; \
	  status=1; \
	else \
	  result=0; \
	  $(STORE_SIM) $(STORE_RTL) $(STORE_MODEL_BAD) --top $(STORE_TOP) > $(STORE_DIR)/bad/model.log 2>&1 || result=$$?; \
	  if test $$result -ne 0 && grep -q 'model:.*write into live slot' $(STORE_DIR)/bad/model.log; then \
	    echo "model keeping without room: caught by its live slot check"; \
	  else \
	    echo "model keeping without room: NOT caught, log in $(STORE_DIR)/bad/model.log"; \
	    status=1; \
	  fi; \
	fi; \
	test $$status -eq 0 || { echo "store testbench passed a broken input"; exit 1; }; \
	echo "store testbench fails on all $(words $(STORE_BAD)) broken copies and the broken model, as it must"
