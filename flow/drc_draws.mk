# ==============================================================================
# drc_draws.mk                  DRC on further window draws
# ==============================================================================

# The drc check samples 69 of the die's 345 windows. Each seed draws other
# windows from the same final layout, in a run folder of its own.
DRC_SEEDS     ?= 1 2 3 4 5 6 7 8 9 10 11 12
DRC_CONFIG    ?= $(SIGNOFF_CONFIG)
DRC_FULL      ?= $(SIGNOFF_OUT)/full
DRC_DRAWS_DIR ?= $(BUILD)/drc_seeds
DRC_JOBS      ?= 3
DRC_CSV       ?= runs/drc_windows.csv
DRC_BAD_CASES := tests/cases/checks/drc_bad

# Windows that the draws must cover, such as those that the nets of a
# metal-only change cross (make metal-eco-windows); none by default
DRC_NEED      ?=

.PHONY: drc-draws drc-windows check-drc-windows-bad

drc-draws:
	@mkdir -p $(DRC_DRAWS_DIR)
	@for seed in $(DRC_SEEDS); do \
	  echo "drc draw of seed $$seed, log in $(DRC_DRAWS_DIR)/seed$$seed.log"; \
	  signoff run $(DRC_CONFIG) --only drc --seed $$seed -j $(DRC_JOBS) \
	    --out $(DRC_DRAWS_DIR)/seed$$seed > $(DRC_DRAWS_DIR)/seed$$seed.log 2>&1 || exit 1; \
	done

# The window clips are read with the klayout module, which PYTHON_EXE has.
DRC_PYTHON = test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE, a Python with the klayout module, is not set"; exit 1; }

# Windows and markers of the whole sign-off run and of every seed's draw
drc-windows:
	@$(DRC_PYTHON)
	$(PYTHON_EXE) scripts/drc_windows.py full=$(DRC_FULL) \
	  $(foreach seed,$(DRC_SEEDS),seed$(seed)=$(DRC_DRAWS_DIR)/seed$(seed)) --csv $(DRC_CSV) \
	  $(if $(DRC_NEED),--need $(DRC_NEED))

check-drc-windows-bad:
	@$(DRC_PYTHON)
	@for case in no_report no_drc no_counts; do \
	  $(PYTHON_EXE) scripts/drc_windows.py bad=$(DRC_BAD_CASES)/$$case > /dev/null; \
	  test $$? -eq 2 || { echo "drc_windows: bad case $$case was not rejected"; exit 1; }; \
	done
	@echo "drc_windows fails on its three bad inputs, as it must"
