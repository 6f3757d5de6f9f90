# The flow's own synthesis, run again with its inner stages written out. The
# same inputs give the same netlist, so the stages guide the proof of every
# later netlist of the flow.
rename synthesize flow_synthesize
proc synthesize {args} {
    flow_synthesize {*}$args -stages $::env(EQCHECK_STAGES)
}

source [file join [file dirname [info script]] synth.tcl]
