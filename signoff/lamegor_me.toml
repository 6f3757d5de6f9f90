include = "signoff/lamegor_me.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/lamegor_me.v"
def = "build/flow/final/lamegor_me.def"
gds = "build/flow/final/lamegor_me.gds"

[[mode]]
name = "func"
sdc = ["constraints/lamegor_me_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lamegor_me_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["models/fakeram7_128x64.sv"]

[power]
workload = "test=workload"
