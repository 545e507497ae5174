# ==============================================================================
# scan.mk            simulator run of the scan shift check
# ==============================================================================

SCAN_DIR      ?= $(LAYOUT_BUILD)/scan
SCAN_NETLIST  ?= $(FLOW_FINAL_RESULTS)/6_final.v
SCAN_THREADS  ?= 2
SCAN_BAD_EDIT := tests/cases/scan/scan_enable_cut.awk

.PHONY: check-scan check-scan-bad

# ------------------------------------------------------------------------------
# Shift through every chain
# ------------------------------------------------------------------------------

# The cell and macro models are those of checks.mk. The kit models RVT cells
# only, so the simulated copy names the RVT twin of every LVT and SLVT cell.
# The chain lengths and their polarity come from the netlist's own
# stitching. The run's exit code is kept in the folder.
define scan_run
	@mkdir -p $(2)
	@test -s "$(1)" || { echo "scan: netlist '$(1)' is missing or empty"; exit 1; }
	@test $(words $(STDCELL_MODELS)) -eq 6 || { echo "scan: expected 6 cell model files"; exit 1; }
	sed -E 's/^(\s+[A-Za-z0-9]+_ASAP7_75t_)(L|SL)(\s)/\1R\3/' $(1) > $(2)/netlist.v
	python3 scripts/scan_chains.py $(addprefix --lef ,$(LEFS)) --out $(2)/rlc_scan_chains_pkg.sv \
	  --order $(2)/order.txt $(1)
	$(SIM_CMD) sim --threads $(SCAN_THREADS) -nospecify $(2)/netlist.v \
	  $(addprefix -v ,$(STDCELL_MODELS)) $(MACRO_MODELS) \
	  $(2)/rlc_scan_chains_pkg.sv tests/scan_shift_tb.sv --top rlc_scan_shift_tb > $(2)/shift.log 2>&1; \
	  echo $$? > $(2)/shift.status
	@grep -E '^SCAN (chain +[0-9]+:|PASS)|FAIL' $(2)/shift.log | head -30
endef

check-scan:
	$(call scan_run,$(SCAN_NETLIST),$(SCAN_DIR)/netlist)
	@test "$$(cat $(SCAN_DIR)/netlist/shift.status)" = 0 && grep -q '^SCAN PASS' $(SCAN_DIR)/netlist/shift.log \
	  || { echo "scan shift failed, log in $(SCAN_DIR)/netlist/shift.log"; exit 1; }

# A chain cut by one scan flop without scan_en must fail the run, and the
# testbench must have judged every chain rather than stopped early.
check-scan-bad:
	@mkdir -p $(SCAN_DIR)/bad
	awk -f $(SCAN_BAD_EDIT) $(SCAN_NETLIST) > $(SCAN_DIR)/bad/cut.v
	$(call scan_run,$(SCAN_DIR)/bad/cut.v,$(SCAN_DIR)/bad)
	@test "$$(cat $(SCAN_DIR)/bad/shift.status)" != 0 && ! grep -q '^SCAN PASS' $(SCAN_DIR)/bad/shift.log \
	  || { echo "scan check passed $(SCAN_BAD_EDIT)"; exit 1; }
	@test $$(grep -cE '^SCAN chain +[0-9]+:' $(SCAN_DIR)/bad/shift.log) -eq 17
	@grep -q '^ERROR.*SCAN FAIL' $(SCAN_DIR)/bad/shift.log
	@echo "scan check fails on $(SCAN_BAD_EDIT), as it must"
