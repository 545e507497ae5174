# ==============================================================================
# trace.mk           hazards run traced in both simulators
# ==============================================================================


TRACE_DIR     := $(BUILD)/trace
TRACE_THREADS ?= 2
TRACE_SEED    ?= 1
TRACE_ARGS     = +test=hazards +seed=$(TRACE_SEED) +period_ns=1
TRACE_MODELS  := models/ICGx2_ASAP7_75t_R.sv models/fakeregfile_64x64.sv models/fakeram_256x128.sv
TRACE_PROBE   := tests/hazards_trace.sv

.PHONY: trace-hazards trace-hazards-settled

# ------------------------------------------------------------------------------
# Compiled simulator builds
# ------------------------------------------------------------------------------

# A two-state build with unique X values, as the bench is meant for. The
# second build switches off the removal of assignments whose value is
# never read, which also drops the random draws on their right-hand side.
TRACE_VERILATOR = verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTITOP \
  --cc --main --exe --prefix Vbench -o bench --x-initial unique --x-assign unique

# $(1) folder, $(2) extra options, $(3) bench file
define trace_compiled
	@mkdir -p $(1)
	$(TRACE_VERILATOR) $(2) --Mdir $(1)/obj $(TRACE_MODELS) $(RTL_FILES) $(3) $(TRACE_PROBE) > $(1)/build.log 2>&1
	$(MAKE) -s -C $(1)/obj -f Vbench.mk -j $(TRACE_THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 > $(1)/compile.log 2>&1
	$(1)/obj/bench +verilator+seed+1 $(TRACE_ARGS) > $(1)/run.log 2>&1
	@grep -q '^BENCH PASS' $(1)/run.log || { echo "no BENCH PASS in $(1)/run.log"; exit 1; }
endef

# $(1) folder, $(2) bench file
define trace_event
	@mkdir -p $(1)
	$(SIM_CMD) sim --threads $(TRACE_THREADS) --timescale 1ns/1ps $(TRACE_MODELS) $(RTL_FILES) $(2) $(TRACE_PROBE) \
	  --top rlc_slice_tb --top rlc_hazards_trace $(TRACE_ARGS) > $(1)/run.log 2>&1
	@grep -q '^BENCH PASS' $(1)/run.log || { echo "no BENCH PASS in $(1)/run.log"; exit 1; }
endef

# $(1) folder of the traces
define trace_report
	@for run in event compiled compiled_all_draws; do \
	  printf '%-20s %s\n' $$run "$$(grep -m1 underruns $(1)/$$run/run.log)"; \
	done
	@for run in compiled compiled_all_draws; do \
	  for fields in random in_valid,link_ready underrun; do \
	    echo "$$run against event, $$fields:"; \
	    python3 scripts/first_difference.py $(1)/$$run/run.log $(1)/event/run.log --fields $$fields | sed 's/^/  /'; \
	  done; \
	  echo "$$run against event, every field and the ring:"; \
	  python3 scripts/first_difference.py $(1)/$$run/run.log $(1)/event/run.log --ring | sed 's/^/  /'; \
	done
endef

# ------------------------------------------------------------------------------
# Bench as released
# ------------------------------------------------------------------------------

trace-hazards:
	$(call trace_event,$(TRACE_DIR)/released/event,tb/rlc_slice_tb.sv)
	$(call trace_compiled,$(TRACE_DIR)/released/compiled,,tb/rlc_slice_tb.sv)
	$(call trace_compiled,$(TRACE_DIR)/released/compiled_all_draws,-fno-life,tb/rlc_slice_tb.sv)
	$(call trace_report,$(TRACE_DIR)/released)

# ------------------------------------------------------------------------------
# Bench with its waits settled
# ------------------------------------------------------------------------------

# A copy in the build folder whose main thread reads the monitor's counts a
# quarter period after the rising edge, which takes out the order of the two
# processes on that edge. The copy is made only if both waits are found.
TRACE_SETTLED := $(TRACE_DIR)/settled/rlc_slice_tb.sv
TRACE_WAITS   := 1334 1656

$(TRACE_SETTLED): tb/rlc_slice_tb.sv
	@mkdir -p $(@D)
	@for line in $(TRACE_WAITS); do \
	  sed -n "$${line}p" $< | grep -qx '      @(posedge clk);' || { echo "line $$line of $< is not a wait"; exit 1; }; \
	done
	sed $(foreach line,$(TRACE_WAITS),-e '$(line)s|@(posedge clk);|@(posedge clk); #(period_ns / 4.0);|') $< > $@

trace-hazards-settled: $(TRACE_SETTLED)
	$(call trace_event,$(TRACE_DIR)/settled/event,$(TRACE_SETTLED))
	$(call trace_compiled,$(TRACE_DIR)/settled/compiled,,$(TRACE_SETTLED))
	$(call trace_compiled,$(TRACE_DIR)/settled/compiled_all_draws,-fno-life,$(TRACE_SETTLED))
	$(call trace_report,$(TRACE_DIR)/settled)
