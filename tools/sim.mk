# Simulation of hoya_bfn_tb with Verilator and Poppy

SIM_DIR      ?= build/sim
SIM_TOP      := hoya_bfn_tb
SIM_THREADS  ?= 4
SIM_PERIOD   ?= 0.8888
SIM_SEED     ?= 1
SIM_RUNS     := tb/runs.txt
SIM_CASES    := $(basename $(wildcard tests/cases/*.stim))

# Sources in compile order
SIM_RTL      := rtl/bfn_pkg.sv $(filter-out rtl/bfn_pkg.sv,$(wildcard rtl/bfn_*.sv)) rtl/hoya_bfn.sv
SIM_MODELS   := macro/fakeregfile_64x64.sv tb/cells/icg_model.sv
SIM_BENCH    := tb/bfn_tb_pkg.sv tb/hoya_bfn_tb.sv
SIM_SOURCES  := $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)

VERILATOR       ?= verilator
VERILATOR_FLAGS := --binary --timing -j $(SIM_THREADS) --top-module $(SIM_TOP) \
                   --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style
POPPY           ?= poppy
POPPY_FLAGS     := --top $(SIM_TOP) --seed $(SIM_SEED) --threads $(SIM_THREADS)

SIM_BIN        := $(SIM_DIR)/verilator/V$(SIM_TOP)
SIM_RANDOM_BIN := $(SIM_DIR)/verilator_x/V$(SIM_TOP)

# Verdict of one log: BENCH PASS as the last line, ignoring the simulator's report and figures
sim_verdict = last=$$(grep -v -E '^(- |FIGURE |\s*$$)' $(1) | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|%Error" $(1); then verdict=pass; else verdict=FAIL; status=1; fi

# Name of a run from its plusargs, as sign-off names it
sim_name = $$(echo "$(1)" | sed 's/^+//; s/ +/,/g')

.PHONY: sim sim-build sim-runs sim-random-start sim-poppy sim-cases sim-cases-poppy sim-clean

sim: sim-runs

$(SIM_BIN): $(SIM_SOURCES)
	@mkdir -p $(dir $@)
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(dir $@) $(SIM_SOURCES) > $(SIM_DIR)/verilator_build.log 2>&1 \
	  || (tail -40 $(SIM_DIR)/verilator_build.log; exit 1)

$(SIM_RANDOM_BIN): $(SIM_SOURCES)
	@mkdir -p $(dir $@)
	$(VERILATOR) $(VERILATOR_FLAGS) --x-initial unique --x-assign unique -Mdir $(dir $@) $(SIM_SOURCES) \
	  > $(SIM_DIR)/verilator_x_build.log 2>&1 || (tail -40 $(SIM_DIR)/verilator_x_build.log; exit 1)

sim-build: $(SIM_BIN)

# Run every line of the run list with the sign-off period
sim-runs: $(SIM_BIN)
	@mkdir -p $(SIM_DIR)/logs
	@status=0; \
	while read -r args; do \
	  [ -z "$$args" ] && continue; \
	  name=$(call sim_name,$$args); \
	  log=$(SIM_DIR)/logs/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(SIM_BIN) $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  $(call sim_verdict,$$log); \
	  printf '%-26s %-5s %6.2f s\n' "$$name" $$verdict $$(echo "$$end - $$start" | bc); \
	done < $(SIM_RUNS); \
	exit $$status

# Run every line from random and all-ones start states
sim-random-start: $(SIM_RANDOM_BIN)
	@mkdir -p $(SIM_DIR)/logs_x
	@status=0; \
	for start in 2 1; do \
	  while read -r args; do \
	    [ -z "$$args" ] && continue; \
	    name=$(call sim_name,$$args); \
	    log=$(SIM_DIR)/logs_x/$$name.start$$start.log; \
	    $(SIM_RANDOM_BIN) $$args +verilator+rand+reset+$$start +verilator+seed+$(SIM_SEED) \
	      +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	    $(call sim_verdict,$$log); \
	    printf '%-26s start %s %s\n' "$$name" $$start $$verdict; \
	  done < $(SIM_RUNS); \
	done; \
	exit $$status

$(SIM_DIR)/poppy.f: $(SIM_SOURCES)
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' --timescale 1ns/1ps $(SIM_SOURCES) > $@

# Run every line in Poppy, four-state; reset_both also starts the design from a random two-state
sim-poppy: $(SIM_DIR)/poppy.f
	@mkdir -p $(SIM_DIR)/poppy
	@status=0; \
	while read -r args; do \
	  [ -z "$$args" ] && continue; \
	  name=$(call sim_name,$$args); \
	  log=$(SIM_DIR)/poppy/$$name.log; \
	  start=""; \
	  case "$$args" in *reset_both*) start="--two-state=random:$(SIM_SEED) --two-state-module hoya_bfn";; esac; \
	  $(POPPY) sim -f $(SIM_DIR)/poppy.f $(POPPY_FLAGS) $$start $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1 || status=1; \
	  $(call sim_verdict,$$log); \
	  printf '%-26s %s\n' "$$name" $$verdict; \
	done < $(SIM_RUNS); \
	exit $$status

# Replay committed cases against the design and the bench's scoreboard
sim-cases: $(SIM_BIN)
	@mkdir -p $(SIM_DIR)/cases
	@test -n "$(SIM_CASES)" || (echo "no cases in tests/cases"; exit 1)
	@status=0; \
	for case in $(SIM_CASES); do \
	  log=$(SIM_DIR)/cases/$$(basename $$case).log; \
	  $(SIM_BIN) +test=case +case=$$case +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  $(call sim_verdict,$$log); \
	  printf '%-26s %s\n' "$$(basename $$case)" $$verdict; \
	done; \
	exit $$status

sim-cases-poppy: $(SIM_DIR)/poppy.f
	@mkdir -p $(SIM_DIR)/poppy
	@test -n "$(SIM_CASES)" || (echo "no cases in tests/cases"; exit 1)
	@status=0; \
	for case in $(SIM_CASES); do \
	  log=$(SIM_DIR)/poppy/case_$$(basename $$case).log; \
	  $(POPPY) sim -f $(SIM_DIR)/poppy.f $(POPPY_FLAGS) +test=case +case=$$case +period_ns=$(SIM_PERIOD) > $$log 2>&1 || status=1; \
	  $(call sim_verdict,$$log); \
	  printf '%-26s %s\n' "$$(basename $$case)" $$verdict; \
	done; \
	exit $$status

sim-clean:
	rm -rf $(SIM_DIR)

# Show that the bench refuses a design whose SRAM enables leave the plan:
# tile 2's second read stage is held enabled in a copy of the staging control.
# Assertions are left out, as in the mutant runs, because the design's own
# assertion on an empty read mask would stop the run first.
SIM_BAD_DIR  := $(SIM_DIR)/bad
SIM_BAD_CASE := tests/cases/sram_read_enable_stuck.sed
.PHONY: sim-sram-bad
sim-sram-bad:
	@mkdir -p $(SIM_BAD_DIR)
	sed -f $(SIM_BAD_CASE) rtl/bfn_stage_ctrl.sv > $(SIM_BAD_DIR)/bfn_stage_ctrl.sv
	@! cmp -s rtl/bfn_stage_ctrl.sv $(SIM_BAD_DIR)/bfn_stage_ctrl.sv || { echo "sim-sram-bad: the edit changed nothing"; exit 1; }
	$(VERILATOR) $(VERILATOR_FLAGS) --no-assert -Mdir $(SIM_BAD_DIR)/verilator \
	  $(subst rtl/bfn_stage_ctrl.sv,$(SIM_BAD_DIR)/bfn_stage_ctrl.sv,$(SIM_SOURCES)) > $(SIM_BAD_DIR)/verilator_build.log 2>&1 \
	  || (tail -40 $(SIM_BAD_DIR)/verilator_build.log; exit 1)
	@$(SIM_BAD_DIR)/verilator/V$(SIM_TOP) +test=staging +period_ns=$(SIM_PERIOD) > $(SIM_BAD_DIR)/staging.log 2>&1; \
	$(call sim_verdict,$(SIM_BAD_DIR)/staging.log); \
	if [ $$verdict = pass ]; then echo "sim-sram-bad: the bench passed the bad design"; exit 1; fi; \
	if ! grep -q "SRAM 2 read enable" $(SIM_BAD_DIR)/staging.log; then \
	  echo "sim-sram-bad: failed without an SRAM pin mismatch, see $(SIM_BAD_DIR)/staging.log"; exit 1; fi; \
	grep -m 2 "SRAM 2 read enable" $(SIM_BAD_DIR)/staging.log; \
	echo "sim-sram-bad: refused as expected"
