# MARKHOR-HPE: modes, ports, memories, scan, crossings and power, kept apart from the locked limits

[[mode]]
name = "func"
sdc = ["constraints/markhor_hpe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/markhor_hpe_shift.sdc"]

# clk_core still clocks the dividers during shift
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 1.06666
uncertainty_ns = [0.008, 0.032]

# the scan ports in functional mode, where they carry no data
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# every port during shift, against clk_scan
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drivers and loads of the neighbours
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.0

# The kit's models of these memories are wrong or missing, so our own stand in.
# Their Liberty views are the kit's without the placeholder energies
# (scripts/macro_power_libs.py, run by make), so that [power] counts each
# memory at the specification's budget alone.
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]
lib = { slow = "$work/lib/fakeram_256x128.lib", typical = "$work/lib/fakeram_256x128.lib", fast = "$work/lib/fakeram_256x128.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]
lib = { slow = "$work/lib/fakeram_256x64.lib", typical = "$work/lib/fakeram_256x64.lib", fast = "$work/lib/fakeram_256x64.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]
lib = { slow = "$work/lib/fakeregfile_128x64.lib", typical = "$work/lib/fakeregfile_128x64.lib", fast = "$work/lib/fakeregfile_128x64.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added to the placed database, and the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from one clock tree to the next"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.core_req", "u_register_port.core_ack", "u_register_port.core_busy", "u_recirc_merge.cal_link_up"]
reason = "request, acknowledge, busy and initialisation levels of the clk_reg handshake, each through a sync_cell"

# The core half takes reg_write, reg_addr and reg_wdata straight from the ports,
# which the SDC bounds by set_max_delay and which therefore count as
# asynchronous, so no listed synchroniser is seen to qualify them.
[[crossing]]
scheme = "other"
from = ["reg_write", "reg_addr", "reg_wdata"]
to = ["u_register_port.request_write", "u_register_port.request_addr", "u_register_port.request_data"]
reason = "held by the manager from reg_req until reg_ack, and captured through a clock gate enabled by the request out of u_req_sync"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.core_rdata", "u_register_port.core_error"]
to = ["u_register_port.reg_rdata", "u_register_port.reg_error"]
reason = "held by the core half until the request drops, and taken on the synchronized acknowledge"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_reg_n"]
modes = ["func"]
reason = "raw resets, each into its own reset_sync"

# The cause field of an input descriptor is ignored, as the specification says.
[[allow]]
what = "unread_input"
names = ["cal_rx_desc[67]", "cal_rx_desc[68]", "ig_desc[67]", "ig_desc[68]", "ig_desc[195]", "ig_desc[196]"]
reason = "cause bits 68:67 of each input descriptor are ignored on input"

# The Liberty energies of the memories are placeholders, so each memory is
# counted at the specification's full-rate budget instead (an estimate).
[power]
workload = "test=workload"
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_128x64 = 2.0
# The top feeds the block on its M9 strap pins. Three points on each strap,
# about 50 um apart, stand for the top's connections to it.
sources.VDD = [
  ["M9", 182.36, 26.8],
  ["M9", 182.36, 76.1],
  ["M9", 182.36, 125.5],
  ["M9", 160.76, 26.8],
  ["M9", 160.76, 76.1],
  ["M9", 160.76, 125.5],
  ["M9", 139.16, 26.8],
  ["M9", 139.16, 76.1],
  ["M9", 139.16, 125.5],
  ["M9", 117.56, 26.8],
  ["M9", 117.56, 76.1],
  ["M9", 117.56, 125.5],
  ["M9", 95.96, 26.8],
  ["M9", 95.96, 76.1],
  ["M9", 95.96, 125.5],
  ["M9", 74.36, 26.8],
  ["M9", 74.36, 76.1],
  ["M9", 74.36, 125.5],
  ["M9", 52.76, 26.8],
  ["M9", 52.76, 76.1],
  ["M9", 52.76, 125.5],
  ["M9", 31.16, 52.7],
  ["M9", 31.16, 91.6],
  ["M9", 31.16, 130.6],
  ["M9", 9.56, 52.7],
  ["M9", 9.56, 91.6],
  ["M9", 9.56, 130.6],
]
sources.VSS = [
  ["M9", 180.36, 26.8],
  ["M9", 180.36, 76.1],
  ["M9", 180.36, 125.5],
  ["M9", 158.76, 26.8],
  ["M9", 158.76, 76.1],
  ["M9", 158.76, 125.5],
  ["M9", 137.16, 26.8],
  ["M9", 137.16, 76.1],
  ["M9", 137.16, 125.5],
  ["M9", 115.56, 26.8],
  ["M9", 115.56, 76.1],
  ["M9", 115.56, 125.5],
  ["M9", 93.96, 26.8],
  ["M9", 93.96, 76.1],
  ["M9", 93.96, 125.5],
  ["M9", 72.36, 26.8],
  ["M9", 72.36, 76.1],
  ["M9", 72.36, 125.5],
  ["M9", 50.76, 26.8],
  ["M9", 50.76, 76.1],
  ["M9", 50.76, 125.5],
  ["M9", 29.16, 52.7],
  ["M9", 29.16, 91.6],
  ["M9", 29.16, 130.6],
  ["M9", 7.56, 52.7],
  ["M9", 7.56, 91.6],
  ["M9", 7.56, 130.6],
]
