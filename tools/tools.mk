# synthesis by gatesyn, layout by laypnr
FLOW_SYNTH_SCRIPT := tools/synth.tcl
FLOW_SYNTHESIZE = gatesyn $(FLOW_SYNTH_SCRIPT)
FLOW_LAYOUT = laypnr -threads $(FLOW_THREADS) -no_splash -exit
FLOW_PLACE_HOOK := tools/place_hook.tcl
export FLOW_PLACE_HOOK
