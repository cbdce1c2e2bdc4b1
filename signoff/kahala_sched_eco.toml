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
reason = "the fabric holds kind, address and settings stable from before it raises the request until it sees the acknowledge, except the first ECO's full-cost mark and the second ECO's MOVED clear mask, which change at the edge that raises the request; the core takes every held field only after the request has passed its two synchronizer stages, and the fabric-to-core paths are bounded to 800 ps"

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
names = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]",
    "rail_cpl_data[8]", "rail_cpl_data[9]", "rail_cpl_data[10]", "rail_cpl_data[11]", "rail_cpl_data[12]", "rail_cpl_data[13]", "rail_cpl_data[14]", "rail_cpl_data[15]", "rail_cpl_data[16]", "rail_cpl_data[17]", "rail_cpl_data[18]", "rail_cpl_data[19]", "rail_cpl_data[20]", "rail_cpl_data[21]", "rail_cpl_data[22]", "rail_cpl_data[23]",
    "rail_cpl_data[32]", "rail_cpl_data[33]", "rail_cpl_data[34]", "rail_cpl_data[35]", "rail_cpl_data[36]", "rail_cpl_data[37]", "rail_cpl_data[38]", "rail_cpl_data[39]", "rail_cpl_data[40]", "rail_cpl_data[41]", "rail_cpl_data[42]", "rail_cpl_data[43]", "rail_cpl_data[44]", "rail_cpl_data[45]", "rail_cpl_data[46]", "rail_cpl_data[47]",
    "rail_cpl_data[56]", "rail_cpl_data[57]", "rail_cpl_data[58]", "rail_cpl_data[59]", "rail_cpl_data[60]", "rail_cpl_data[61]", "rail_cpl_data[62]", "rail_cpl_data[63]", "rail_cpl_data[64]", "rail_cpl_data[65]", "rail_cpl_data[66]", "rail_cpl_data[67]", "rail_cpl_data[68]", "rail_cpl_data[69]", "rail_cpl_data[70]", "rail_cpl_data[71]",
    "rail_cpl_data[80]", "rail_cpl_data[81]", "rail_cpl_data[82]", "rail_cpl_data[83]", "rail_cpl_data[84]", "rail_cpl_data[85]", "rail_cpl_data[86]", "rail_cpl_data[87]", "rail_cpl_data[88]", "rail_cpl_data[89]", "rail_cpl_data[90]", "rail_cpl_data[91]", "rail_cpl_data[92]", "rail_cpl_data[93]", "rail_cpl_data[94]", "rail_cpl_data[95]",
    "rail_cpl_data[104]", "rail_cpl_data[105]", "rail_cpl_data[106]", "rail_cpl_data[107]", "rail_cpl_data[108]", "rail_cpl_data[109]", "rail_cpl_data[110]", "rail_cpl_data[111]", "rail_cpl_data[112]", "rail_cpl_data[113]", "rail_cpl_data[114]", "rail_cpl_data[115]", "rail_cpl_data[116]", "rail_cpl_data[117]", "rail_cpl_data[118]", "rail_cpl_data[119]",
    "rail_cpl_data[128]", "rail_cpl_data[129]", "rail_cpl_data[130]", "rail_cpl_data[131]", "rail_cpl_data[132]", "rail_cpl_data[133]", "rail_cpl_data[134]", "rail_cpl_data[135]", "rail_cpl_data[136]", "rail_cpl_data[137]", "rail_cpl_data[138]", "rail_cpl_data[139]", "rail_cpl_data[140]", "rail_cpl_data[141]", "rail_cpl_data[142]", "rail_cpl_data[143]",
    "rail_cpl_data[152]", "rail_cpl_data[153]", "rail_cpl_data[154]", "rail_cpl_data[155]", "rail_cpl_data[156]", "rail_cpl_data[157]", "rail_cpl_data[158]", "rail_cpl_data[159]", "rail_cpl_data[160]", "rail_cpl_data[161]", "rail_cpl_data[162]", "rail_cpl_data[163]", "rail_cpl_data[164]", "rail_cpl_data[165]", "rail_cpl_data[166]", "rail_cpl_data[167]",
    "rail_cpl_data[176]", "rail_cpl_data[177]", "rail_cpl_data[178]", "rail_cpl_data[179]", "rail_cpl_data[180]", "rail_cpl_data[181]", "rail_cpl_data[182]", "rail_cpl_data[183]", "rail_cpl_data[184]", "rail_cpl_data[185]", "rail_cpl_data[186]", "rail_cpl_data[187]", "rail_cpl_data[188]", "rail_cpl_data[189]", "rail_cpl_data[190]", "rail_cpl_data[191]"]
reason = "no register is wider than 16 bits, an AHB-Lite slave needs only htrans[1] to tell a transfer from idle, and completion bits 23 to 8 are reserved and ignored (Kahala-SCHED interface, Completion word)"
