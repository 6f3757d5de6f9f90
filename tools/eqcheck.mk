EQCHECK_BUILD := $(if $(BUILD),$(BUILD),build)/eqcheck
EQCHECK_THREADS ?= 4
EQCHECK_BUDGET_S ?= 1200
EQCHECK_MEMORY_GB ?= 16
EQCHECK_PLATFORM ?= $(FLOW_PLATFORM)
EQCHECK_JOB := python3 $(CURDIR)/tools/eqcheck_job.py

# Every threshold flavour at the slow corner, since layout repair mixes them.
# The macros come last because the first library sets the units.
EQCHECK_CELL_LIBERTY = $(sort $(wildcard $(EQCHECK_PLATFORM)/lib/asap7sc7p5t_*_SS_*))

# The chains are stitched in layout and the RTL ties scan_out low, so the
# outputs are left out of both designs and scan_en is held low.
EQCHECK_SCAN_OUTPUTS := scan_out
EQCHECK_CONSTANTS := scan_en=0

.PHONY: eqcheck eqcheck-bad

# $(1) level, $(2) top module, $(3) final netlist, $(4) the flow's synthesized
# netlist, $(5) environment of the flow's synthesis, $(6) RTL files, $(7)
# clock ports, $(8) macros and blocks with their Liberty, $(9) blocks kept as
# black boxes, $(10) register whose data input the bad case changes
#
# eqcheck refuses a path through a symbolic link (build/ is one on the
# development machines) and inputs in its own folder, so it runs in the real
# folder with its inputs in in/.
define eqcheck_level
EQCHECK_DIR_$(1) := $(EQCHECK_BUILD)/$(1)
EQCHECK_REAL_$(1) = $$(shell realpath -m $$(EQCHECK_DIR_$(1)))
EQCHECK_LIBERTY_$(1) = $$(EQCHECK_CELL_LIBERTY) $(8)

.PHONY: eqcheck-$(1) eqcheck-$(1)-bad eqcheck-$(1)-inputs

eqcheck-$(1)-inputs:
	@test -f $(3) || { echo "eqcheck: $(3) is missing, run the flow first"; exit 1; }
	rm -rf $$(EQCHECK_DIR_$(1))/in $$(EQCHECK_DIR_$(1))/synth
	mkdir -p $$(EQCHECK_DIR_$(1))/in $$(EQCHECK_DIR_$(1))/synth
	$(5) FLOW_THREADS=$(EQCHECK_THREADS) FLOW_SYNTH_DIR=$$(EQCHECK_DIR_$(1))/synth \
	  EQCHECK_STAGES=$$(EQCHECK_DIR_$(1))/in/stages gatesyn tools/eqcheck_synth.tcl \
	  > $$(EQCHECK_DIR_$(1))/synth/synth.log 2>&1 || { tail -20 $$(EQCHECK_DIR_$(1))/synth/synth.log; exit 1; }
	if cmp -s $$(EQCHECK_DIR_$(1))/synth/$(2).v $(4); then \
	  echo "hints from a synthesis identical to the flow's" > $$(EQCHECK_DIR_$(1))/stages.txt; \
	else \
	  echo "hints from a synthesis that differs from the flow's, which can leave the proof open" \
	    > $$(EQCHECK_DIR_$(1))/stages.txt; \
	fi
	gatesyn ref --top $(2) $$(EQCHECK_LIBERTY_$(1):%=--lib %) $(9:%=--blackbox %) \
	  $(EQCHECK_SCAN_OUTPUTS:%=--remove-port %) --threads $(EQCHECK_THREADS) \
	  --findings $$(EQCHECK_DIR_$(1))/ref.findings -o $$(EQCHECK_DIR_$(1))/in/ref.v $(6) \
	  > $$(EQCHECK_DIR_$(1))/ref.log 2>&1 || { tail -20 $$(EQCHECK_DIR_$(1))/ref.log; exit 1; }

# only exit 0 is a proof; 2 is no answer and fails like a difference
eqcheck-$(1): eqcheck-$(1)-inputs
	$(EQCHECK_JOB) netlist $(3) $$(EQCHECK_DIR_$(1))/in/net.v $(EQCHECK_SCAN_OUTPUTS:%=--remove-port %)
	$$(call eqcheck_run,$(1),$(2),$(3),$(7),net.v,)
	test "$$$$(cat $$(EQCHECK_DIR_$(1))/exit.txt)" = 0
	grep -q "Verdict: EQUIVALENT (exit 0)" $$(EQCHECK_DIR_$(1))/run.log
	@echo "eqcheck-$(1): $(3) is equivalent to the RTL"

# one gate on a register's data input turned to its opposite function, which
# the check must report as a difference
eqcheck-$(1)-bad: eqcheck-$(1)-inputs
	$(EQCHECK_JOB) netlist $(3) $$(EQCHECK_DIR_$(1))/in/bad.v $(EQCHECK_SCAN_OUTPUTS:%=--remove-port %) \
	  --swap-register '$(10)' $$(EQCHECK_LIBERTY_$(1):%=--liberty %) > $$(EQCHECK_DIR_$(1))/bad_change.txt
	$$(call eqcheck_run,$(1),$(2),$(3),$(7),bad.v,bad_,--note "$$$$(cat bad_change.txt)")
	test "$$$$(cat $$(EQCHECK_DIR_$(1))/bad_exit.txt)" = 1
	grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $$(EQCHECK_DIR_$(1))/bad_run.log
	@echo "eqcheck-$(1)-bad: the changed netlist failed as it should"

eqcheck: eqcheck-$(1)
eqcheck-bad: eqcheck-$(1)-bad
endef

# $(1) level, $(2) top module, $(3) final netlist, $(4) clock ports, $(5)
# candidate under in/, $(6) prefix of the run's files, $(7) more summary notes
define eqcheck_run
	liberty=$$(realpath -e $(EQCHECK_LIBERTY_$(1))) || exit 1; \
	$(EQCHECK_JOB) job $(EQCHECK_DIR_$(1))/$(6)job.yaml --top $(2) \
	  --golden in/ref.v --candidate in/$(5) --boxes in/ref.v.boxes \
	  $$(printf ' --liberty %s' $$liberty) $(4:%=--clock %) $(EQCHECK_CONSTANTS:%=--constant %) \
	  --hints in/stages --threads $(EQCHECK_THREADS) --budget $(EQCHECK_BUDGET_S) --memory $(EQCHECK_MEMORY_GB) \
	  --report $(6)report.json --log $(6)eqcheck.log
	cd $(EQCHECK_REAL_$(1)) || exit 1; rm -f $(6)report.json $(6)eqcheck.log; start=$$(date +%s); \
	timeout --kill-after=60 $$(($(EQCHECK_BUDGET_S) + 300)) eqcheck --config $(6)job.yaml > $(6)run.log 2>&1; \
	echo $$? > $(6)exit.txt; \
	$(EQCHECK_JOB) summary $(6)summary.txt --report $(6)report.json --netlist $(3) \
	  --command "eqcheck --config $(6)job.yaml, in $(EQCHECK_REAL_$(1))" --exit $$(cat $(6)exit.txt) \
	  --elapsed $$(($$(date +%s) - start)) --note "$$(cat stages.txt)" $(7); \
	cat $(6)summary.txt
endef

# the lane block, with its two level macros
EQCHECK_LANE_SYNTH_ENV = $(LANE_ENV) FLOW_SOURCES="$(LANE_RTL)" FLOW_KEEP_MODULES= FLOW_LANES= FLOW_BLOCKS=
$(eval $(call eqcheck_level,lane,$(LANE_TOP),$(LANE_FINAL)/$(LANE_TOP).v,$(LANE_SYNTH)/$(LANE_TOP).v,$(EQCHECK_LANE_SYNTH_ENV),$(LANE_RTL),clk,$(FLOW_PLATFORM)/lib/fakeregfile_128x64.lib,,event_taken))

# the top, with the lane blocks compared at their pins
EQCHECK_TOP_SYNTH_ENV = FLOW_SOURCES="$(FLOW_SOURCES)" FLOW_LANES= FLOW_BLOCKS="$(TOP_BLOCKS)" \
    FLOW_KEEP_MODULES="$(TOP_KEEP_MODULES)"
$(eval $(call eqcheck_level,top,$(FLOW_TOP),$(TOP_FINAL)/$(FLOW_TOP).v,$(TOP_SYNTH)/$(FLOW_TOP).v,$(EQCHECK_TOP_SYNTH_ENV),$(FLOW_SOURCES),clk_core clk_fabric,$(FLOW_PLATFORM)/lib/fakeram7_128x64.lib $(TOP_LANE_LIB_SLOW),lm_lane,u_dispatch\.ord_ready))
