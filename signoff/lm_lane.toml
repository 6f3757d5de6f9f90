include = "signoff/lm_lane.limits.toml"
design = "designs/lm_lane.json"

# the lane's build folder, which the other arrangement replaces with -D lane=build/lane_columns
[vars]
lane = "build/lane"

[files]
synth = "$lane/synth/lm_lane.v"
def = "$lane/final/lm_lane.def"
gds = "$lane/final/lm_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/lm_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lm_lane_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

# the pool macro of the top's bench, which needs only its model here
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# Port budgets, split against the top as the functional constraints give them.
# The first entry holds every port, and the later ones raise the bound for
# the groups that the top needs more of the period for.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = ["event_valid*", "event_data*"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = ["rst"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_en", "scan_in*"]
input_ns = [0.0, 0.3808]

[[timing.port]]
name = ["event_taken"]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.3808]

# the lane is tested where it stands, so its power is that of the top's workload
[power]
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the lane's two chains stitched after global placement"
