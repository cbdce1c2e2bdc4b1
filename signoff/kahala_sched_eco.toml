include = "signoff/kahala_sched.limits.toml"
design = "build/$variant/design.json"
patience = 3

[files]
synth = "build/$variant/synth/kahala_sched.v"
def = "build/$variant/final/kahala_sched.def"
gds = "build/$variant/final/kahala_sched.gds"

[[mode]]
name = "func"
sdc = ["build/$variant/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/$variant/src/constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["build/$variant/src/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/$variant/src/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["build/$variant/src/macros/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and the RTL ties scan_out low"

# crossings
# resets reach only their own synchronizer in functional mode; scan mode bypasses it from the pin
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in its own domain by a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "in scan mode the reset synchronizers are bypassed and the reset pins are held inactive during shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req_q", "u_regs.u_core.ack", "u_regs.u_core.core_up"]
reason = "request, acknowledge and link state of the four-phase handshake between the fabric and core domains"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_*"]
reason = "the fabric holds kind, address and settings stable from before it raises the request until it sees the acknowledge; the core takes them on the synchronized request edge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.response_*"]
reason = "the core holds its response stable from before it raises the acknowledge until it sees the request fall; the fabric takes it on the synchronized acknowledge"

# power
# the workload's full-load window, and the grid fed at bump sites on the M9 straps:
# one strap in six of each net (43.2 um apart) at four rows 50 um apart
[power]
mode = "func"
from_ns = "full_start_ns"
to_ns = "full_end_ns"

[power.sources]
VDD = [
    ["M9", 334.80, 30.0], ["M9", 334.80, 80.0], ["M9", 334.80, 130.0], ["M9", 334.80, 180.0],
    ["M9", 291.60, 30.0], ["M9", 291.60, 80.0], ["M9", 291.60, 130.0], ["M9", 291.60, 180.0],
    ["M9", 248.40, 30.0], ["M9", 248.40, 80.0], ["M9", 248.40, 130.0], ["M9", 248.40, 180.0],
    ["M9", 205.20, 30.0], ["M9", 205.20, 80.0], ["M9", 205.20, 130.0], ["M9", 205.20, 180.0],
    ["M9", 162.00, 30.0], ["M9", 162.00, 80.0], ["M9", 162.00, 130.0], ["M9", 162.00, 180.0],
    ["M9", 118.80, 30.0], ["M9", 118.80, 80.0], ["M9", 118.80, 130.0], ["M9", 118.80, 180.0],
    ["M9", 75.60, 30.0], ["M9", 75.60, 80.0], ["M9", 75.60, 130.0], ["M9", 75.60, 180.0],
    ["M9", 32.40, 30.0], ["M9", 32.40, 80.0], ["M9", 32.40, 130.0], ["M9", 32.40, 180.0],
]
VSS = [
    ["M9", 310.20, 30.0], ["M9", 310.20, 80.0], ["M9", 310.20, 130.0], ["M9", 310.20, 180.0],
    ["M9", 267.00, 30.0], ["M9", 267.00, 80.0], ["M9", 267.00, 130.0], ["M9", 267.00, 180.0],
    ["M9", 223.80, 30.0], ["M9", 223.80, 80.0], ["M9", 223.80, 130.0], ["M9", 223.80, 180.0],
    ["M9", 180.60, 30.0], ["M9", 180.60, 80.0], ["M9", 180.60, 130.0], ["M9", 180.60, 180.0],
    ["M9", 137.40, 30.0], ["M9", 137.40, 80.0], ["M9", 137.40, 130.0], ["M9", 137.40, 180.0],
    ["M9", 94.20, 30.0], ["M9", 94.20, 80.0], ["M9", 94.20, 130.0], ["M9", 94.20, 180.0],
    ["M9", 51.00, 30.0], ["M9", 51.00, 80.0], ["M9", 51.00, 130.0], ["M9", 51.00, 180.0],
    ["M9", 7.80, 30.0], ["M9", 7.80, 80.0], ["M9", 7.80, 130.0], ["M9", 7.80, 180.0],
]

# structure
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]", "rail_cpl_data"]
reason = "no register is wider than 16 bits, an AHB-Lite slave needs only htrans[1] to tell a transfer from idle, and completion bits 23 to 8 are reserved and ignored (Kahala-SCHED interface, Completion word)"
