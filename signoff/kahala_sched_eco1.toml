include = "signoff/kahala_sched.limits.toml"
name = "kahala_sched-eco1"
design = "build/eco1/design.json"
patience = 3

[files]
synth = "build/eco1/synth/kahala_sched.v"
def = "build/eco1/final/kahala_sched.def"
gds = "build/eco1/final/kahala_sched.gds"

[[mode]]
name = "func"
sdc = ["build/eco1/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco1/src/constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco1/src/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco1/src/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["build/eco1/src/macros/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and the RTL ties scan_out low"

# the patch starts from the routed base and keeps its tree, pins and outline, and the places of every cell
# that it does not change
[frozen]
start = "build/kahala_sched/final/kahala_sched.def"
keep = ["clock_tree", "pins", "pin_order", "outline", "placement"]
except = ["spare_*"]
reason = "a spare cell that the patch takes is rewired, and sized or renamed where it serves a new register, so it differs from the start under its spare name"

# the patch's own size, against the 1% of the base's 113,614 logic, clock and repair instances that the statement
# of work allows
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 1136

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

# outline, fixed at RTL freeze: 343.44 by 214.65 um (Kahala-SCHED plan, Sizes)
[[goal]]
figure = "die_area_um2"
max = 73720
