# testbench runs in Poppy, four-state

BUILD ?= build
POPPY ?= poppy
BENCH_TOP := lamegor_me_tb
BENCH_RUNS ?= workload single_lane latency hazards orders registers contention stalls random reset_core reset_fabric reset_both
BENCH_PERIOD_NS ?= 0.952
BENCH_SEED ?= 1
BENCH_LOGS := $(BUILD)/bench/fourstate

.PHONY: bench-poppy

# a run passes when Poppy exits 0 and the bench's last line is BENCH PASS
bench-poppy:
	@mkdir -p $(BENCH_LOGS)
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_LOGS)/$$run.log; \
	  $(POPPY) sim --timescale 1ns/1ps --seed $(BENCH_SEED) --top $(BENCH_TOP) \
	    -f rtl/files.f models/*.sv tb/lamegor_me_tb.sv \
	    +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
	    echo "pass  $$run  $$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  else \
	    echo "FAIL  $$run  (exit $$status, see $$log)"; failed="$$failed $$run"; \
	  fi; \
	done; \
	test -z "$$failed"
