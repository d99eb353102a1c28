include = "signoff/nie_w128.limits.toml"
design = "rtl/nie_w128/design.json"

[files]
synth = "build/nie_w128/synth.v"
def = "build/nie_w128/final.def"
gds = "build/nie_w128/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["build/nie_w128/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/nie_w128/constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports with scan_out tied low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset is asynchronous at the pin and passes a two-flop synchronizer before it acts synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req_level_q", "u_regs.ack_level_q"]
reason = "the register port's request and acknowledge levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_addr_q", "u_regs.held_write_q", "u_regs.held_wdata_q"]
reason = "address, write flag and write data stay stable while the request level crosses, and the core side takes them only once its synchronized copy of the level has changed"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_hold_q"]
reason = "the read data stays stable while the acknowledge level crosses, and the cfg side takes it only once its synchronized copy of the level has changed; the core loads it only when it executes an access, once for each request, since a core reset leaves the acknowledge level high while the request level is"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]", "cfg_wdata[7]", "cfg_addr[0]", "cfg_addr[1]"]
reason = "CONFIG is the only writable register and has no field in these data bits; registers are word-aligned, so the low address bits are ignored"

[power]
workload = "test=workload"

[[goal]]
figure = "power_mw"
max = 115
