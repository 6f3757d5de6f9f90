source tools/place_hook.tcl
# The repairs of the layout tool also buffer every net into or over a
# hardened block against its neighbours' switching, which no limit of the
# sign-off asks for. At the top's global route that took 6,051 buffers, so it
# is turned off.
set_signoff_parts -noise_cures 0
