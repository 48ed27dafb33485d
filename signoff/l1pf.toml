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
# The parent's bumps stand 50 um apart on each rail, with every VSS column 25 um east of a
# VDD column, centred on the 219 um by 111.5 um die in two rows 50 um apart. Each bump is
# taken at the nearest M9 strap of its rail, whose centres repeat every 21.6 um.
[power]
mode = "func"
sources.VDD = [["M9", 6.96, 30.76], ["M9", 50.16, 30.76], ["M9", 114.96, 30.76], ["M9", 158.16, 30.76], ["M9", 201.36, 30.76],
               ["M9", 6.96, 80.75], ["M9", 50.16, 80.75], ["M9", 114.96, 80.75], ["M9", 158.16, 80.75], ["M9", 201.36, 80.75]]
sources.VSS = [["M9", 31.76, 30.76], ["M9", 74.96, 30.76], ["M9", 139.76, 30.76], ["M9", 182.96, 30.76],
               ["M9", 31.76, 80.75], ["M9", 74.96, 80.75], ["M9", 139.76, 80.75], ["M9", 182.96, 80.75]]
