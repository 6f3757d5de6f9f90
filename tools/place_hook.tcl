# Repairs keep the netlist's logic, since rebuilding it shares gates between
# lanes whose regions lie far apart.
set_opt_config -keep_logic 1
