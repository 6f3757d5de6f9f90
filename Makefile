# build/ is a link to a cache folder on the development machines; a clean
# checkout gets a plain folder
BUILD ?= build
THREADS ?= 8
# a whole sign-off run of the top takes about 36 GB at four jobs
SIGNOFF_JOBS ?= 4
# --record after a change that moves the main figures
SIGNOFF_FLAGS ?=
SIGNOFF_LANE := signoff/lm_lane.toml
SIGNOFF_TOP := signoff/lamegor_me_l8.toml
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: all test check-route-bad model-test signoff-function lane-function checks-landing checks-landing-bad signoff \
    signoff-lane signoff-top clean

all: top

include Makefile.platform
include Makefile.flow
include Makefile.lane
include Makefile.top
include tools/eqcheck.mk
include Makefile.checks
include tools/sim.mk
include Makefile.bench

# every landing: the model, the bench with mutants and coverage at both
# levels, both levels through detailed routing with their routed gates, the
# early sign-off of each placed level, the equivalence of each final netlist
# with its RTL, and the quick own checks
test: model-test signoff-function lane-function \
    lane lane-route-gate lane-early lane-scan-shift eqcheck-lane eqcheck-lane-bad \
    top top-route-gate top-early top-floorplan-bad eqcheck-top eqcheck-top-bad check-route-bad \
    check-floorplan check-floorplan-bad checks-landing checks-landing-bad

model-test:
	python3 -m unittest discover -s tests -p 'test_*.py'

signoff-function:
	signoff run $(SIGNOFF_TOP) -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function

lane-function:
	signoff run $(SIGNOFF_LANE) -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/lane_function

# the bench's latency run of the function checks holds the latency figure
checks-landing: CHECK_LATENCY_LOG = $(SIGNOFF_OUT)/function/bench/run.test=latency.log
checks-landing: signoff-function top lane check-utilization check-vt-mix check-level-read check-fill-latency \
    check-scan-shift

checks-landing-bad: check-utilization-bad check-vt-mix-bad check-level-read-bad check-fill-latency-bad \
    check-scan-shift-case check-scan-shift-bad

# both levels to GDS, the whole sign-off of the lane and then of the top, and
# every own check, outside CI; the own checks all run, and any miss fails the target
signoff: signoff-top
	$(MAKE) -k checks checks-bad

signoff-lane: lane-gds lane-views
	signoff run $(SIGNOFF_LANE) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/lm_lane

signoff-top: signoff-lane top-gds
	signoff run $(SIGNOFF_TOP) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/lamegor_me_l8

# the routed gate of both levels must fail on an unmatched constraint, a port
# without input delay, an unconstrained endpoint, two unrouted nets, a router
# violation, two slew or capacitance violations and negative setup slack
check-route-bad:
	@mkdir -p $(BUILD)/checks/bad
	! python3 scripts/check_route.py --pending signoff/pending --design design.json --gate tests/cases/check_route_gate_bad.txt --drc tests/cases/check_route_drc_bad.rpt \
	    > $(BUILD)/checks/bad/route_gate.txt
	grep -q "1 unmatched constraints: .*rpl_tdata\[300\]" $(BUILD)/checks/bad/route_gate.txt
	grep -q "missing set_input_delay. ahb_hsel;" $(BUILD)/checks/bad/route_gate.txt
	grep -q "1 unconstrained endpoints" $(BUILD)/checks/bad/route_gate.txt
	grep -q "2 unrouted nets: net101 net102" $(BUILD)/checks/bad/route_gate.txt
	grep -q "router_violations 1, not listed" $(BUILD)/checks/bad/route_gate.txt
	grep -q "setup_slack_ps -12.5, not listed" $(BUILD)/checks/bad/route_gate.txt
	grep -q "electrical_violations 2, not listed" $(BUILD)/checks/bad/route_gate.txt
	@echo "check-route-bad: failed as it should"

clean:
	rm -rf $(BUILD)/lane $(BUILD)/top $(BUILD)/signoff $(BUILD)/checks $(BUILD)/eqcheck
