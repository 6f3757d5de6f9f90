# settings of the layout tool's own for the top level
TOP_PLACE_HOOK := tools/top_hook.tcl
