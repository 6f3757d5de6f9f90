include = "signoff/lamegor_me_l8.limits.toml"
design = "design.json"
patience = 3

# the build folders of the two levels, which a trial layout can replace with -D
[vars]
flow = "build/top"
lane = "build/lane"

[files]
synth = "$flow/synth/lamegor_me.v"
def = "$flow/final/lamegor_me.def"
gds = "$flow/final/lamegor_me.gds"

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
name = "lm_lane"
lef = "$lane/views/lm_lane.lef"
gds = "$lane/final/lm_lane.gds"
lib = { slow = "$lane/views/lm_lane_ss.lib", typical = "$lane/views/lm_lane_tt.lib", fast = "$lane/views/lm_lane_ff.lib" }

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["models/fakeram7_128x64.sv"]

[power]
workload = "test=workload"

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

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a register slave treats SEQ as NONSEQ and BUSY as IDLE, so only bit 1 of HTRANS is read"

[[allow]]
what = "unread_input"
names = [
    "rpl_tdata[4]", "rpl_tdata[5]", "rpl_tdata[6]", "rpl_tdata[7]", "rpl_tdata[25]", "rpl_tdata[26]", "rpl_tdata[27]", "rpl_tdata[28]",
    "rpl_tdata[29]", "rpl_tdata[30]", "rpl_tdata[31]", "rpl_tdata[96]", "rpl_tdata[97]", "rpl_tdata[98]", "rpl_tdata[99]", "rpl_tdata[100]",
    "rpl_tdata[101]", "rpl_tdata[102]", "rpl_tdata[103]", "rpl_tdata[104]", "rpl_tdata[105]", "rpl_tdata[106]", "rpl_tdata[107]", "rpl_tdata[108]",
    "rpl_tdata[109]", "rpl_tdata[110]", "rpl_tdata[111]", "rpl_tdata[112]", "rpl_tdata[113]", "rpl_tdata[114]", "rpl_tdata[115]", "rpl_tdata[116]",
    "rpl_tdata[117]", "rpl_tdata[118]", "rpl_tdata[119]", "rpl_tdata[120]", "rpl_tdata[121]", "rpl_tdata[122]", "rpl_tdata[123]", "rpl_tdata[124]",
    "rpl_tdata[125]", "rpl_tdata[126]", "rpl_tdata[127]", "rpl_tdata[132]", "rpl_tdata[133]", "rpl_tdata[134]", "rpl_tdata[135]", "rpl_tdata[153]",
    "rpl_tdata[154]", "rpl_tdata[155]", "rpl_tdata[156]", "rpl_tdata[157]", "rpl_tdata[158]", "rpl_tdata[159]", "rpl_tdata[224]", "rpl_tdata[225]",
    "rpl_tdata[226]", "rpl_tdata[227]", "rpl_tdata[228]", "rpl_tdata[229]", "rpl_tdata[230]", "rpl_tdata[231]", "rpl_tdata[232]", "rpl_tdata[233]",
    "rpl_tdata[234]", "rpl_tdata[235]", "rpl_tdata[236]", "rpl_tdata[237]", "rpl_tdata[238]", "rpl_tdata[239]", "rpl_tdata[240]", "rpl_tdata[241]",
    "rpl_tdata[242]", "rpl_tdata[243]", "rpl_tdata[244]", "rpl_tdata[245]", "rpl_tdata[246]", "rpl_tdata[247]", "rpl_tdata[248]", "rpl_tdata[249]",
    "rpl_tdata[250]", "rpl_tdata[251]", "rpl_tdata[252]", "rpl_tdata[253]", "rpl_tdata[254]", "rpl_tdata[255]",
]
reason = "zero fields of both replay records (bits 7:4 and 31:25) and the time stamp bits above 95, which the block does not keep"

[[allow]]
what = "unread_input"
names = [
    "ord_tdata[4]", "ord_tdata[5]", "ord_tdata[6]", "ord_tdata[7]", "ord_tdata[25]", "ord_tdata[26]", "ord_tdata[27]", "ord_tdata[28]",
    "ord_tdata[29]", "ord_tdata[30]", "ord_tdata[31]", "ord_tdata[78]", "ord_tdata[79]",
]
reason = "zero fields of the strategy record (bits 7:4, 31:25 and 79:78)"

[[allow]]
what = "constant_output"
names = [
    "fill_tdata[7]", "fill_tdata[12]", "fill_tdata[13]", "fill_tdata[14]", "fill_tdata[15]", "fill_tdata[16]", "fill_tdata[17]",
    "fill_tdata[18]", "fill_tdata[19]", "fill_tdata[20]", "fill_tdata[21]", "fill_tdata[22]", "fill_tdata[23]", "fill_tdata[25]", "fill_tdata[26]",
    "fill_tdata[27]", "fill_tdata[28]", "fill_tdata[29]", "fill_tdata[30]", "fill_tdata[31]", "fill_tdata[78]", "fill_tdata[79]",
    "fill_tdata[135]", "fill_tdata[140]", "fill_tdata[141]", "fill_tdata[142]", "fill_tdata[143]", "fill_tdata[144]", "fill_tdata[145]", "fill_tdata[146]",
    "fill_tdata[147]", "fill_tdata[148]", "fill_tdata[149]", "fill_tdata[150]", "fill_tdata[151]", "fill_tdata[153]", "fill_tdata[154]", "fill_tdata[155]",
    "fill_tdata[156]", "fill_tdata[157]", "fill_tdata[158]", "fill_tdata[159]", "fill_tdata[206]", "fill_tdata[207]",
]
reason = "zero fields of both fill records (bits 23:16, 31:25 and 79:78) and the bits that no reason or instrument slot sets (bit 3 of the reason, and bits 15:12 of the slot, as 16 instruments need four bits)"


# the outline fixed from the trial netlists at 62% over all levels
[[goal]]
figure = "die_area_um2"
max = 47659.7
