include = "signoff/l1pf.limits.toml"
design = "design.json"

[files]
synth = "build/synth/l1pf.v"
def = "build/flow/l1pf/final.def"
gds = "build/flow/l1pf/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/l1pf.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l1pf.sdc"]

# PORTS
# Scan ports keep a fifth of the 10 ns shift period outside the block. In shift mode every
# other port keeps its functional budget, so one entry with the tightest of them covers all.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

# In functional mode the scan ports keep the load and request budgets.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# MACROS
# The kit ships one typical Liberty for the register file. It stands for every corner, and the
# constraints derate it by 10%, so its timing is an estimate.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.v"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.req", "u_cfg_regs.ack", "u_cfg_regs.core_ready"]
reason = "four-phase bus handshake: request into the core domain, acknowledge and core ready into the fabric domain, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.addr", "u_ahb_slave.write", "u_ahb_slave.wdata", "u_cfg_regs.rdata", "u_cfg_regs.err"]
reason = "address, direction and write data are held while the request is high and captured behind the synchronized request; read data and error are held while the acknowledge is high and captured behind the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through each domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "the tester holds both resets inactive while the chains shift"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chain stitching and lockup latches are added by the layout flow after the first global placement"

# POWER
# The parent's bumps stand 50 um apart on each rail in two rows 50 um apart (y 33.7 and
# 83.7 um), VDD columns nominally at x 15, 65, 115, 165 and 215 um and every VSS column 25 um
# east of a VDD column. Each bump is taken on the nearest M9 strap of its rail; the straps
# repeat every 21.6 um, VDD from x 9.36 um and VSS from x 6.16 um.
[power]
mode = "func"
sources.VDD = [["M9", 9.36, 33.7], ["M9", 74.16, 33.7], ["M9", 117.36, 33.7], ["M9", 160.56, 33.7], ["M9", 225.36, 33.7],
               ["M9", 9.36, 83.7], ["M9", 74.16, 83.7], ["M9", 117.36, 83.7], ["M9", 160.56, 83.7], ["M9", 225.36, 83.7]]
sources.VSS = [["M9", 49.36, 33.7], ["M9", 92.56, 33.7], ["M9", 135.76, 33.7], ["M9", 200.56, 33.7],
               ["M9", 49.36, 83.7], ["M9", 92.56, 83.7], ["M9", 135.76, 83.7], ["M9", 200.56, 83.7]]

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the clock domains; they are transparent only in shift mode"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "an AHB-Lite slave tells a transfer from IDLE and BUSY by htrans[1] alone, and BUSY is treated as IDLE"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]",
         "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
         "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register field lies above bit 15 of the register map"

[[allow]]
what = "unread_input"
names = ["ld0_status[3]", "ld1_status[3]"]
reason = "stores train and credit exactly as loads, so the store bit selects nothing in this revision"
