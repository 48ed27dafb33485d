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
# 83.7 um), VDD columns at x 15, 65, 115, 165 and 215 um and every VSS column 25 um east
# of a VDD column. Each bump lands on a 16 um pad over the M9 straps, which repeat every
# 5.4 um on each rail (VDD from x 5.86 um, VSS from x 3.16 um). A bump is fed along every
# strap of its rail that lies wholly under its pad, as squares of strap width. The points
# must move with the straps whenever the grid changes.
[power]
mode = "func"
sources.VDD = [
  # bump at (15, 33.7)
  ["M9", 11.26, 26.5], ["M9", 11.26, 28.1], ["M9", 11.26, 29.7], ["M9", 11.26, 31.3], ["M9", 11.26, 32.9],
  ["M9", 11.26, 34.5], ["M9", 11.26, 36.1], ["M9", 11.26, 37.7], ["M9", 11.26, 39.3], ["M9", 11.26, 40.9],
  ["M9", 16.66, 26.5], ["M9", 16.66, 28.1], ["M9", 16.66, 29.7], ["M9", 16.66, 31.3], ["M9", 16.66, 32.9],
  ["M9", 16.66, 34.5], ["M9", 16.66, 36.1], ["M9", 16.66, 37.7], ["M9", 16.66, 39.3], ["M9", 16.66, 40.9],
  ["M9", 22.06, 26.5], ["M9", 22.06, 28.1], ["M9", 22.06, 29.7], ["M9", 22.06, 31.3], ["M9", 22.06, 32.9],
  ["M9", 22.06, 34.5], ["M9", 22.06, 36.1], ["M9", 22.06, 37.7], ["M9", 22.06, 39.3], ["M9", 22.06, 40.9],
  # bump at (65, 33.7)
  ["M9", 59.86, 26.5], ["M9", 59.86, 28.1], ["M9", 59.86, 29.7], ["M9", 59.86, 31.3], ["M9", 59.86, 32.9],
  ["M9", 59.86, 34.5], ["M9", 59.86, 36.1], ["M9", 59.86, 37.7], ["M9", 59.86, 39.3], ["M9", 59.86, 40.9],
  ["M9", 65.26, 26.5], ["M9", 65.26, 28.1], ["M9", 65.26, 29.7], ["M9", 65.26, 31.3], ["M9", 65.26, 32.9],
  ["M9", 65.26, 34.5], ["M9", 65.26, 36.1], ["M9", 65.26, 37.7], ["M9", 65.26, 39.3], ["M9", 65.26, 40.9],
  ["M9", 70.66, 26.5], ["M9", 70.66, 28.1], ["M9", 70.66, 29.7], ["M9", 70.66, 31.3], ["M9", 70.66, 32.9],
  ["M9", 70.66, 34.5], ["M9", 70.66, 36.1], ["M9", 70.66, 37.7], ["M9", 70.66, 39.3], ["M9", 70.66, 40.9],
  # bump at (115, 33.7)
  ["M9", 108.46, 26.5], ["M9", 108.46, 28.1], ["M9", 108.46, 29.7], ["M9", 108.46, 31.3], ["M9", 108.46, 32.9],
  ["M9", 108.46, 34.5], ["M9", 108.46, 36.1], ["M9", 108.46, 37.7], ["M9", 108.46, 39.3], ["M9", 108.46, 40.9],
  ["M9", 113.86, 26.5], ["M9", 113.86, 28.1], ["M9", 113.86, 29.7], ["M9", 113.86, 31.3], ["M9", 113.86, 32.9],
  ["M9", 113.86, 34.5], ["M9", 113.86, 36.1], ["M9", 113.86, 37.7], ["M9", 113.86, 39.3], ["M9", 113.86, 40.9],
  ["M9", 119.26, 26.5], ["M9", 119.26, 28.1], ["M9", 119.26, 29.7], ["M9", 119.26, 31.3], ["M9", 119.26, 32.9],
  ["M9", 119.26, 34.5], ["M9", 119.26, 36.1], ["M9", 119.26, 37.7], ["M9", 119.26, 39.3], ["M9", 119.26, 40.9],
  # bump at (165, 33.7)
  ["M9", 162.46, 26.5], ["M9", 162.46, 28.1], ["M9", 162.46, 29.7], ["M9", 162.46, 31.3], ["M9", 162.46, 32.9],
  ["M9", 162.46, 34.5], ["M9", 162.46, 36.1], ["M9", 162.46, 37.7], ["M9", 162.46, 39.3], ["M9", 162.46, 40.9],
  ["M9", 167.86, 26.5], ["M9", 167.86, 28.1], ["M9", 167.86, 29.7], ["M9", 167.86, 31.3], ["M9", 167.86, 32.9],
  ["M9", 167.86, 34.5], ["M9", 167.86, 36.1], ["M9", 167.86, 37.7], ["M9", 167.86, 39.3], ["M9", 167.86, 40.9],
  # bump at (215, 33.7)
  ["M9", 211.06, 26.5], ["M9", 211.06, 28.1], ["M9", 211.06, 29.7], ["M9", 211.06, 31.3], ["M9", 211.06, 32.9],
  ["M9", 211.06, 34.5], ["M9", 211.06, 36.1], ["M9", 211.06, 37.7], ["M9", 211.06, 39.3], ["M9", 211.06, 40.9],
  ["M9", 216.46, 26.5], ["M9", 216.46, 28.1], ["M9", 216.46, 29.7], ["M9", 216.46, 31.3], ["M9", 216.46, 32.9],
  ["M9", 216.46, 34.5], ["M9", 216.46, 36.1], ["M9", 216.46, 37.7], ["M9", 216.46, 39.3], ["M9", 216.46, 40.9],
  ["M9", 221.86, 26.5], ["M9", 221.86, 28.1], ["M9", 221.86, 29.7], ["M9", 221.86, 31.3], ["M9", 221.86, 32.9],
  ["M9", 221.86, 34.5], ["M9", 221.86, 36.1], ["M9", 221.86, 37.7], ["M9", 221.86, 39.3], ["M9", 221.86, 40.9],
  # bump at (15, 83.7)
  ["M9", 11.26, 76.5], ["M9", 11.26, 78.1], ["M9", 11.26, 79.7], ["M9", 11.26, 81.3], ["M9", 11.26, 82.9],
  ["M9", 11.26, 84.5], ["M9", 11.26, 86.1], ["M9", 11.26, 87.7], ["M9", 11.26, 89.3], ["M9", 11.26, 90.9],
  ["M9", 16.66, 76.5], ["M9", 16.66, 78.1], ["M9", 16.66, 79.7], ["M9", 16.66, 81.3], ["M9", 16.66, 82.9],
  ["M9", 16.66, 84.5], ["M9", 16.66, 86.1], ["M9", 16.66, 87.7], ["M9", 16.66, 89.3], ["M9", 16.66, 90.9],
  ["M9", 22.06, 76.5], ["M9", 22.06, 78.1], ["M9", 22.06, 79.7], ["M9", 22.06, 81.3], ["M9", 22.06, 82.9],
  ["M9", 22.06, 84.5], ["M9", 22.06, 86.1], ["M9", 22.06, 87.7], ["M9", 22.06, 89.3], ["M9", 22.06, 90.9],
  # bump at (65, 83.7)
  ["M9", 59.86, 76.5], ["M9", 59.86, 78.1], ["M9", 59.86, 79.7], ["M9", 59.86, 81.3], ["M9", 59.86, 82.9],
  ["M9", 59.86, 84.5], ["M9", 59.86, 86.1], ["M9", 59.86, 87.7], ["M9", 59.86, 89.3], ["M9", 59.86, 90.9],
  ["M9", 65.26, 76.5], ["M9", 65.26, 78.1], ["M9", 65.26, 79.7], ["M9", 65.26, 81.3], ["M9", 65.26, 82.9],
  ["M9", 65.26, 84.5], ["M9", 65.26, 86.1], ["M9", 65.26, 87.7], ["M9", 65.26, 89.3], ["M9", 65.26, 90.9],
  ["M9", 70.66, 76.5], ["M9", 70.66, 78.1], ["M9", 70.66, 79.7], ["M9", 70.66, 81.3], ["M9", 70.66, 82.9],
  ["M9", 70.66, 84.5], ["M9", 70.66, 86.1], ["M9", 70.66, 87.7], ["M9", 70.66, 89.3], ["M9", 70.66, 90.9],
  # bump at (115, 83.7)
  ["M9", 108.46, 76.5], ["M9", 108.46, 78.1], ["M9", 108.46, 79.7], ["M9", 108.46, 81.3], ["M9", 108.46, 82.9],
  ["M9", 108.46, 84.5], ["M9", 108.46, 86.1], ["M9", 108.46, 87.7], ["M9", 108.46, 89.3], ["M9", 108.46, 90.9],
  ["M9", 113.86, 76.5], ["M9", 113.86, 78.1], ["M9", 113.86, 79.7], ["M9", 113.86, 81.3], ["M9", 113.86, 82.9],
  ["M9", 113.86, 84.5], ["M9", 113.86, 86.1], ["M9", 113.86, 87.7], ["M9", 113.86, 89.3], ["M9", 113.86, 90.9],
  ["M9", 119.26, 76.5], ["M9", 119.26, 78.1], ["M9", 119.26, 79.7], ["M9", 119.26, 81.3], ["M9", 119.26, 82.9],
  ["M9", 119.26, 84.5], ["M9", 119.26, 86.1], ["M9", 119.26, 87.7], ["M9", 119.26, 89.3], ["M9", 119.26, 90.9],
  # bump at (165, 83.7)
  ["M9", 162.46, 76.5], ["M9", 162.46, 78.1], ["M9", 162.46, 79.7], ["M9", 162.46, 81.3], ["M9", 162.46, 82.9],
  ["M9", 162.46, 84.5], ["M9", 162.46, 86.1], ["M9", 162.46, 87.7], ["M9", 162.46, 89.3], ["M9", 162.46, 90.9],
  ["M9", 167.86, 76.5], ["M9", 167.86, 78.1], ["M9", 167.86, 79.7], ["M9", 167.86, 81.3], ["M9", 167.86, 82.9],
  ["M9", 167.86, 84.5], ["M9", 167.86, 86.1], ["M9", 167.86, 87.7], ["M9", 167.86, 89.3], ["M9", 167.86, 90.9],
  # bump at (215, 83.7)
  ["M9", 211.06, 76.5], ["M9", 211.06, 78.1], ["M9", 211.06, 79.7], ["M9", 211.06, 81.3], ["M9", 211.06, 82.9],
  ["M9", 211.06, 84.5], ["M9", 211.06, 86.1], ["M9", 211.06, 87.7], ["M9", 211.06, 89.3], ["M9", 211.06, 90.9],
  ["M9", 216.46, 76.5], ["M9", 216.46, 78.1], ["M9", 216.46, 79.7], ["M9", 216.46, 81.3], ["M9", 216.46, 82.9],
  ["M9", 216.46, 84.5], ["M9", 216.46, 86.1], ["M9", 216.46, 87.7], ["M9", 216.46, 89.3], ["M9", 216.46, 90.9],
  ["M9", 221.86, 76.5], ["M9", 221.86, 78.1], ["M9", 221.86, 79.7], ["M9", 221.86, 81.3], ["M9", 221.86, 82.9],
  ["M9", 221.86, 84.5], ["M9", 221.86, 86.1], ["M9", 221.86, 87.7], ["M9", 221.86, 89.3], ["M9", 221.86, 90.9],
]
sources.VSS = [
  # bump at (40, 33.7)
  ["M9", 35.56, 26.5], ["M9", 35.56, 28.1], ["M9", 35.56, 29.7], ["M9", 35.56, 31.3], ["M9", 35.56, 32.9],
  ["M9", 35.56, 34.5], ["M9", 35.56, 36.1], ["M9", 35.56, 37.7], ["M9", 35.56, 39.3], ["M9", 35.56, 40.9],
  ["M9", 40.96, 26.5], ["M9", 40.96, 28.1], ["M9", 40.96, 29.7], ["M9", 40.96, 31.3], ["M9", 40.96, 32.9],
  ["M9", 40.96, 34.5], ["M9", 40.96, 36.1], ["M9", 40.96, 37.7], ["M9", 40.96, 39.3], ["M9", 40.96, 40.9],
  ["M9", 46.36, 26.5], ["M9", 46.36, 28.1], ["M9", 46.36, 29.7], ["M9", 46.36, 31.3], ["M9", 46.36, 32.9],
  ["M9", 46.36, 34.5], ["M9", 46.36, 36.1], ["M9", 46.36, 37.7], ["M9", 46.36, 39.3], ["M9", 46.36, 40.9],
  # bump at (90, 33.7)
  ["M9", 84.16, 26.5], ["M9", 84.16, 28.1], ["M9", 84.16, 29.7], ["M9", 84.16, 31.3], ["M9", 84.16, 32.9],
  ["M9", 84.16, 34.5], ["M9", 84.16, 36.1], ["M9", 84.16, 37.7], ["M9", 84.16, 39.3], ["M9", 84.16, 40.9],
  ["M9", 89.56, 26.5], ["M9", 89.56, 28.1], ["M9", 89.56, 29.7], ["M9", 89.56, 31.3], ["M9", 89.56, 32.9],
  ["M9", 89.56, 34.5], ["M9", 89.56, 36.1], ["M9", 89.56, 37.7], ["M9", 89.56, 39.3], ["M9", 89.56, 40.9],
  ["M9", 94.96, 26.5], ["M9", 94.96, 28.1], ["M9", 94.96, 29.7], ["M9", 94.96, 31.3], ["M9", 94.96, 32.9],
  ["M9", 94.96, 34.5], ["M9", 94.96, 36.1], ["M9", 94.96, 37.7], ["M9", 94.96, 39.3], ["M9", 94.96, 40.9],
  # bump at (140, 33.7)
  ["M9", 138.16, 26.5], ["M9", 138.16, 28.1], ["M9", 138.16, 29.7], ["M9", 138.16, 31.3], ["M9", 138.16, 32.9],
  ["M9", 138.16, 34.5], ["M9", 138.16, 36.1], ["M9", 138.16, 37.7], ["M9", 138.16, 39.3], ["M9", 138.16, 40.9],
  ["M9", 143.56, 26.5], ["M9", 143.56, 28.1], ["M9", 143.56, 29.7], ["M9", 143.56, 31.3], ["M9", 143.56, 32.9],
  ["M9", 143.56, 34.5], ["M9", 143.56, 36.1], ["M9", 143.56, 37.7], ["M9", 143.56, 39.3], ["M9", 143.56, 40.9],
  # bump at (190, 33.7)
  ["M9", 186.76, 26.5], ["M9", 186.76, 28.1], ["M9", 186.76, 29.7], ["M9", 186.76, 31.3], ["M9", 186.76, 32.9],
  ["M9", 186.76, 34.5], ["M9", 186.76, 36.1], ["M9", 186.76, 37.7], ["M9", 186.76, 39.3], ["M9", 186.76, 40.9],
  ["M9", 192.16, 26.5], ["M9", 192.16, 28.1], ["M9", 192.16, 29.7], ["M9", 192.16, 31.3], ["M9", 192.16, 32.9],
  ["M9", 192.16, 34.5], ["M9", 192.16, 36.1], ["M9", 192.16, 37.7], ["M9", 192.16, 39.3], ["M9", 192.16, 40.9],
  # bump at (40, 83.7)
  ["M9", 35.56, 76.5], ["M9", 35.56, 78.1], ["M9", 35.56, 79.7], ["M9", 35.56, 81.3], ["M9", 35.56, 82.9],
  ["M9", 35.56, 84.5], ["M9", 35.56, 86.1], ["M9", 35.56, 87.7], ["M9", 35.56, 89.3], ["M9", 35.56, 90.9],
  ["M9", 40.96, 76.5], ["M9", 40.96, 78.1], ["M9", 40.96, 79.7], ["M9", 40.96, 81.3], ["M9", 40.96, 82.9],
  ["M9", 40.96, 84.5], ["M9", 40.96, 86.1], ["M9", 40.96, 87.7], ["M9", 40.96, 89.3], ["M9", 40.96, 90.9],
  ["M9", 46.36, 76.5], ["M9", 46.36, 78.1], ["M9", 46.36, 79.7], ["M9", 46.36, 81.3], ["M9", 46.36, 82.9],
  ["M9", 46.36, 84.5], ["M9", 46.36, 86.1], ["M9", 46.36, 87.7], ["M9", 46.36, 89.3], ["M9", 46.36, 90.9],
  # bump at (90, 83.7)
  ["M9", 84.16, 76.5], ["M9", 84.16, 78.1], ["M9", 84.16, 79.7], ["M9", 84.16, 81.3], ["M9", 84.16, 82.9],
  ["M9", 84.16, 84.5], ["M9", 84.16, 86.1], ["M9", 84.16, 87.7], ["M9", 84.16, 89.3], ["M9", 84.16, 90.9],
  ["M9", 89.56, 76.5], ["M9", 89.56, 78.1], ["M9", 89.56, 79.7], ["M9", 89.56, 81.3], ["M9", 89.56, 82.9],
  ["M9", 89.56, 84.5], ["M9", 89.56, 86.1], ["M9", 89.56, 87.7], ["M9", 89.56, 89.3], ["M9", 89.56, 90.9],
  ["M9", 94.96, 76.5], ["M9", 94.96, 78.1], ["M9", 94.96, 79.7], ["M9", 94.96, 81.3], ["M9", 94.96, 82.9],
  ["M9", 94.96, 84.5], ["M9", 94.96, 86.1], ["M9", 94.96, 87.7], ["M9", 94.96, 89.3], ["M9", 94.96, 90.9],
  # bump at (140, 83.7)
  ["M9", 138.16, 76.5], ["M9", 138.16, 78.1], ["M9", 138.16, 79.7], ["M9", 138.16, 81.3], ["M9", 138.16, 82.9],
  ["M9", 138.16, 84.5], ["M9", 138.16, 86.1], ["M9", 138.16, 87.7], ["M9", 138.16, 89.3], ["M9", 138.16, 90.9],
  ["M9", 143.56, 76.5], ["M9", 143.56, 78.1], ["M9", 143.56, 79.7], ["M9", 143.56, 81.3], ["M9", 143.56, 82.9],
  ["M9", 143.56, 84.5], ["M9", 143.56, 86.1], ["M9", 143.56, 87.7], ["M9", 143.56, 89.3], ["M9", 143.56, 90.9],
  # bump at (190, 83.7)
  ["M9", 186.76, 76.5], ["M9", 186.76, 78.1], ["M9", 186.76, 79.7], ["M9", 186.76, 81.3], ["M9", 186.76, 82.9],
  ["M9", 186.76, 84.5], ["M9", 186.76, 86.1], ["M9", 186.76, 87.7], ["M9", 186.76, 89.3], ["M9", 186.76, 90.9],
  ["M9", 192.16, 76.5], ["M9", 192.16, 78.1], ["M9", 192.16, 79.7], ["M9", 192.16, 81.3], ["M9", 192.16, 82.9],
  ["M9", 192.16, 84.5], ["M9", 192.16, 86.1], ["M9", 192.16, 87.7], ["M9", 192.16, 89.3], ["M9", 192.16, 90.9],
]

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
