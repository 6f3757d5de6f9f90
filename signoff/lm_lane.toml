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

# the lane is tested where it stands, so its power is that of the top's workload
[power]
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the lane's two chains stitched after global placement"
