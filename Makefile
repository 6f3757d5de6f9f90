# build/ is a link to a cache folder on the development machines; a clean
# checkout gets a plain folder
BUILD ?= build
THREADS ?= 8
SIGNOFF_CONFIG := signoff/lamegor_me.toml
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: all test model-test signoff-function signoff-early checks-landing signoff clean

all: place

include Makefile.flow
include Makefile.checks
include tools/sim.mk
include Makefile.bench

# the bench logs of the sign-off run hold the latency figure
CHECK_BENCH_LOGS = $(wildcard $(SIGNOFF_OUT)/function/bench/run.test=latency.log)

# every landing: model, bench and mutants, the flow through placement, the
# floorplan rules, the constraints on the placed design and the quick checks
test: model-test signoff-function place check-floorplan check-floorplan-bad signoff-early checks-landing

model-test:
	python3 -m unittest discover -s tests -p 'test_*.py'

signoff-function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function

signoff-early: $(FLOW_PLACE)/$(FLOW_TOP).def
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $< --out $(SIGNOFF_OUT)/early

checks-landing: check-utilization check-utilization-bad check-vt-mix check-vt-mix-bad \
    check-level-read check-level-read-bad check-fill-latency check-fill-latency-bad

# the whole sign-off and every own check, outside CI
signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT)/full
	$(MAKE) checks checks-bad

clean:
	rm -rf $(BUILD)/flow $(BUILD)/bench $(BUILD)/signoff $(BUILD)/checks
