EQCHECK_TOP := lamegor_me
EQCHECK_BUILD := $(if $(BUILD),$(BUILD),build)/eqcheck
EQCHECK_NETLIST ?= $(if $(BUILD),$(BUILD),build)/flow/final/$(EQCHECK_TOP).v
EQCHECK_THREADS ?= 4
EQCHECK_BUDGET_S ?= 1200
EQCHECK_MEMORY_GB ?= 16
EQCHECK_LANES ?= $(if $(FLOW_LANES),$(FLOW_LANES),5)
EQCHECK_PLATFORM ?= $(if $(FLOW_PLATFORM),$(FLOW_PLATFORM),$(if $(BUILD),$(BUILD),build)/flow/platform)
EQCHECK_JOB := python3 $(CURDIR)/tools/eqcheck_job.py

# sources, clocks and macros as the design description lists them
eqcheck_design = $(shell python3 -c 'import json; print(" ".join($(1) for item in json.load(open("design.json"))["$(2)"]))')
EQCHECK_SOURCES = $(call eqcheck_design,item,files)
EQCHECK_CLOCKS = $(call eqcheck_design,item["port"],clocks)
EQCHECK_MACROS = $(call eqcheck_design,item,macros)

# Every threshold flavour at the slow corner, since layout repair mixes them.
# The macros come last because the first library sets the units.
EQCHECK_LIBERTY = $(sort $(wildcard $(EQCHECK_PLATFORM)/lib/asap7sc7p5t_*_SS_*)) \
    $(EQCHECK_MACROS:%=$(EQCHECK_PLATFORM)/lib/%.lib)

# The chains are stitched in layout and the RTL ties scan_out low, so the
# outputs are left out of both designs and scan_en is held low.
EQCHECK_SCAN_OUTPUTS := scan_out
EQCHECK_CONSTANTS := scan_en=0

# A change on the data input of this register reaches ord_tready within a few
# cycles, which the search finds. A change deep in the data path leaves the
# check without an answer (exit 2) at the end of its budget instead.
EQCHECK_BAD_REGISTER ?= u_dispatch\.ord_ready

# eqcheck refuses a path through a symbolic link (build/ is one on the
# development machines) and inputs in its own folder, so it runs in the real
# folder with its inputs in in/
EQCHECK_REAL = $(shell realpath -m $(EQCHECK_BUILD))

.PHONY: eqcheck eqcheck-bad eqcheck-inputs

eqcheck-inputs:
	@test -f $(EQCHECK_NETLIST) || { echo "eqcheck: $(EQCHECK_NETLIST) is missing, run the flow first"; exit 1; }
	rm -rf $(EQCHECK_BUILD)/in $(EQCHECK_BUILD)/synth
	mkdir -p $(EQCHECK_BUILD)/in $(EQCHECK_BUILD)/synth

# inner stages of the flow's synthesis, as hints
	FLOW_THREADS=$(EQCHECK_THREADS) FLOW_SYNTH_DIR=$(EQCHECK_BUILD)/synth FLOW_SOURCES="$(FLOW_SOURCES)" \
	  EQCHECK_STAGES=$(EQCHECK_BUILD)/in/stages gatesyn tools/eqcheck_synth.tcl > $(EQCHECK_BUILD)/synth/synth.log 2>&1 \
	  || { tail -20 $(EQCHECK_BUILD)/synth/synth.log; exit 1; }
	if cmp -s $(EQCHECK_BUILD)/synth/$(EQCHECK_TOP).v $(FLOW_SYNTH)/$(EQCHECK_TOP).v; then \
	  echo "hints from a synthesis identical to the flow's" > $(EQCHECK_BUILD)/stages.txt; \
	else \
	  echo "hints from a synthesis that differs from the flow's, which can leave the proof open" > $(EQCHECK_BUILD)/stages.txt; \
	fi

# reference
	gatesyn ref --top $(EQCHECK_TOP) $(EQCHECK_LIBERTY:%=--lib %) -G LANES=$(EQCHECK_LANES) \
	  $(EQCHECK_SCAN_OUTPUTS:%=--remove-port %) --threads $(EQCHECK_THREADS) \
	  --findings $(EQCHECK_BUILD)/ref.findings -o $(EQCHECK_BUILD)/in/ref.v $(EQCHECK_SOURCES) \
	  > $(EQCHECK_BUILD)/ref.log 2>&1 || { tail -20 $(EQCHECK_BUILD)/ref.log; exit 1; }

# $(1) candidate netlist under in/, $(2) prefix of the run's files
define eqcheck_run
	liberty=$$(realpath -e $(EQCHECK_LIBERTY)) || exit 1; \
	$(EQCHECK_JOB) job $(EQCHECK_BUILD)/$(2)job.yaml --top $(EQCHECK_TOP) \
	  --golden in/ref.v --candidate in/$(1) --boxes in/ref.v.boxes \
	  $$(printf ' --liberty %s' $$liberty) $(EQCHECK_CLOCKS:%=--clock %) $(EQCHECK_CONSTANTS:%=--constant %) \
	  --hints in/stages --threads $(EQCHECK_THREADS) --budget $(EQCHECK_BUDGET_S) --memory $(EQCHECK_MEMORY_GB) \
	  --report $(2)report.json --log $(2)eqcheck.log
	cd $(EQCHECK_REAL) || exit 1; rm -f $(2)report.json $(2)eqcheck.log; start=$$(date +%s); \
	timeout --kill-after=60 $$(($(EQCHECK_BUDGET_S) + 300)) eqcheck --config $(2)job.yaml > $(2)run.log 2>&1; \
	echo $$? > $(2)exit.txt; \
	$(EQCHECK_JOB) summary $(2)summary.txt --report $(2)report.json --netlist $(EQCHECK_NETLIST) \
	  --command "eqcheck --config $(2)job.yaml, in $(EQCHECK_REAL)" --exit $$(cat $(2)exit.txt) \
	  --elapsed $$(($$(date +%s) - start)) --note "$$(cat stages.txt)" $(3); \
	cat $(2)summary.txt
endef

# only exit 0 is a proof; 2 is no answer and fails like a difference
eqcheck: eqcheck-inputs
	$(EQCHECK_JOB) netlist $(EQCHECK_NETLIST) $(EQCHECK_BUILD)/in/net.v $(EQCHECK_SCAN_OUTPUTS:%=--remove-port %)
	$(call eqcheck_run,net.v,)
	test "$$(cat $(EQCHECK_BUILD)/exit.txt)" = 0
	grep -q "Verdict: EQUIVALENT (exit 0)" $(EQCHECK_BUILD)/run.log
	@echo "eqcheck: $(EQCHECK_NETLIST) is equivalent to the RTL"

# one gate on a register's data input turned to its opposite function, which
# the check must report as a difference
eqcheck-bad: eqcheck-inputs
	$(EQCHECK_JOB) netlist $(EQCHECK_NETLIST) $(EQCHECK_BUILD)/in/bad.v $(EQCHECK_SCAN_OUTPUTS:%=--remove-port %) \
	  --swap-register '$(EQCHECK_BAD_REGISTER)' $(EQCHECK_LIBERTY:%=--liberty %) > $(EQCHECK_BUILD)/bad_change.txt
	$(call eqcheck_run,bad.v,bad_,--note "$$(cat bad_change.txt)")
	test "$$(cat $(EQCHECK_BUILD)/bad_exit.txt)" = 1
	grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(EQCHECK_BUILD)/bad_run.log
	@echo "eqcheck-bad: the changed netlist failed as it should"
