# build/ is a link to a cache folder on the development machines; a clean
# checkout gets a plain folder
BUILD ?= build
THREADS ?= 8
# a whole sign-off run takes about 36 GB at four jobs
SIGNOFF_JOBS ?= 4
# --record after a change that moves the main figures
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIG := signoff/lamegor_me.toml
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: all test eco-test model-test signoff-function signoff-early checks-landing signoff signoff-release handoff clean

all: place

include Makefile.platform
include Makefile.flow
-include Makefile.lane
-include Makefile.top
include Makefile.backend
include Makefile.handoff
include tools/eqcheck.mk
include Makefile.checks
include tools/sim.mk
include Makefile.bench
include Makefile.eco

# the bench logs of the sign-off run hold the latency figure
CHECK_BENCH_LOGS = $(firstword $(wildcard $(SIGNOFF_OUT)/full/bench/run.test=latency.log \
    $(SIGNOFF_OUT)/function/bench/run.test=latency.log))

# every landing: model, bench, mutants and coverage, the flow through
# detailed routing, the floorplan rules, the constraints on the placed design,
# the quick checks, the routed block's gate and equivalence with the RTL
test: model-test signoff-function place check-floorplan check-floorplan-bad signoff-early checks-landing \
    routed route-gate check-route-bad eqcheck eqcheck-bad eco-test

# the ECO on the routed release database: the patched copy's model tests,
# bench, mutants and coverage, the ECO stage itself, its landing gate and
# the proof of its final netlist against the patched RTL
eco-test: eco-model-test eco-function eco eco-route-gate eco-eqcheck

model-test:
	python3 -m unittest discover -s tests -p 'test_*.py'

signoff-function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function

signoff-early: $(FLOW_PLACE)/$(FLOW_TOP).def
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $< --out $(SIGNOFF_OUT)/early

checks-landing: check-utilization check-utilization-bad check-vt-mix check-vt-mix-bad \
    check-level-read check-level-read-bad check-fill-latency check-fill-latency-bad

# the views of release 1.3 from the ECO's database in build/eco1/handoff,
# and those of release 1.2 in build/handoff
handoff: eco-handoff handoff-views

# the block to GDS, the whole sign-off and every own check, then the ECO on
# that database with its own sign-off and checks, outside CI; with make -j 2
# the two sign-off runs go side by side
signoff: signoff-release eco-signoff

signoff-release: final handoff-views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full
	$(MAKE) checks checks-bad

clean:
	rm -rf $(BUILD)/flow $(BUILD)/bench $(BUILD)/signoff $(BUILD)/checks $(BUILD)/eqcheck $(BUILD)/handoff $(BUILD)/eco1
