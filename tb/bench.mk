BENCH_CONFIG ?= design.json
BENCH_BUILD ?= build/tb
BENCH_THREADS ?= 4

# Prints one entry of the configuration, a list as words.
DESIGN_QUERY := python3 -c 'import json, sys, functools; \
  v = functools.reduce(lambda a, k: a[int(k)] if k.isdigit() else a[k], sys.argv[2:], json.load(open(sys.argv[1]))); \
  print("\n".join(v) if isinstance(v, list) else v)' $(BENCH_CONFIG)

RTL_FILES := $(shell $(DESIGN_QUERY) files)
BENCH_TOP := $(shell $(DESIGN_QUERY) bench top)
BENCH_FILES := $(shell $(DESIGN_QUERY) bench files)
BENCH_INCLUDES := $(shell $(DESIGN_QUERY) bench inc)
BENCH_PERIOD := $(shell $(DESIGN_QUERY) clocks 0 period_ns)
MODEL_FILES := $(wildcard tb/models/*.v) $(wildcard tb/cells/*.v)
BENCH_SOURCES := $(MODEL_FILES) $(RTL_FILES) $(BENCH_FILES)
BENCH_DEPENDS := $(BENCH_SOURCES) $(wildcard $(addsuffix /*.svh,$(BENCH_INCLUDES))) $(BENCH_CONFIG)
VERILATOR_BENCH := $(BENCH_BUILD)/verilator/$(BENCH_TOP)

# One run a line, as the plusargs of the configuration give them.
BENCH_RUNS := $(BENCH_BUILD)/runs.txt

# Passes a log whose last line is BENCH PASS, and counts the results.
define run_bench_list
	@mkdir -p $(BENCH_BUILD)/logs/$(1)
	@passed=0; failed=0; \
	while IFS= read -r arguments; do \
	  name=$$(echo "$$arguments" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_BUILD)/logs/$(1)/$$name.log; \
	  start=$$(date +%s%N); \
	  $(2) $$arguments +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); echo "pass  $$name  $$milliseconds ms"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$name  $$milliseconds ms  ($$log)"; grep -m 3 ERROR $$log; \
	  fi; \
	done < $(3); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

.PHONY: bench bench-four-state xcheck bench-runs

bench-runs:
	@mkdir -p $(BENCH_BUILD)
	@$(DESIGN_QUERY) bench plusargs > $(BENCH_RUNS)

$(VERILATOR_BENCH): $(BENCH_DEPENDS)
	@mkdir -p $(BENCH_BUILD)/verilator
	verilator --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_BUILD)/verilator -o $(BENCH_TOP) \
	  $(addprefix -I,$(BENCH_INCLUDES)) $(BENCH_SOURCES) > $(BENCH_BUILD)/verilator.log 2>&1 \
	  || (tail -n 30 $(BENCH_BUILD)/verilator.log; exit 1)

bench: $(VERILATOR_BENCH) bench-runs
	$(call run_bench_list,verilator,$(VERILATOR_BENCH),$(BENCH_RUNS))

# The four-state simulator's command line comes from the tools include.
FOUR_STATE_COMMAND = $(call FOUR_STATE_SIM,$(BENCH_TOP),$(BENCH_INCLUDES),$(BENCH_SOURCES))

bench-four-state: bench-runs
	@test -n '$(FOUR_STATE_SIM)' || (echo "no four-state simulator is configured"; exit 1)
	$(call run_bench_list,four_state,$(FOUR_STATE_COMMAND),$(BENCH_RUNS))

# A short four-state run in which no control output may be unknown after reset.
xcheck:
	@test -n '$(FOUR_STATE_SIM)' || (echo "no four-state simulator is configured"; exit 1)
	@mkdir -p $(BENCH_BUILD)
	@echo "+test=xcheck" > $(BENCH_BUILD)/xcheck_runs.txt
	$(call run_bench_list,xcheck,$(FOUR_STATE_COMMAND),$(BENCH_BUILD)/xcheck_runs.txt)
