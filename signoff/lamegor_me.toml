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

# the fabric reset pin forces the bus flags combinationally, so that they
# are high within the cycle in which it falls
[[crossing]]
scheme = "other"
from = ["rst_fabric_n"]
to = ["ahb_hreadyout", "ahb_hresp"]
reason = "the reset pin holds the AHB-Lite ready flag high and the response low while it is asserted"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
reason = "asserted asynchronously, released through a two-stage synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request"]
reason = "four-phase request from the fabric side into a two-stage synchronizer on the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.acknowledge"]
reason = "four-phase acknowledge from the core side into a two-stage synchronizer on the fabric clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.synchronized_reset_n"]
reason = "the core reset state, passed to the fabric side so that transfers around a core reset end with ERROR"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.request_address", "u_bridge.request_write", "u_bridge.request_data"]
reason = "holding registers, steady from before the request rises until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_registers.response_data"]
reason = "read data holding register, steady from before the acknowledge rises until the request falls"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock"]
reason = "AHB-Lite burst, protection and lock carry nothing that a register slave uses"
