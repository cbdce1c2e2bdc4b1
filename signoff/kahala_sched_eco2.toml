include = "signoff/kahala_sched_eco.toml"
name = "kahala_sched-eco2"

# moved flags
[vars]
variant = "eco2"

# the patch starts from the routed base and keeps its tree, pins and outline, and the places of every cell
# that it does not change
[frozen]
start = "build/kahala_sched/final/kahala_sched.def"
keep = ["clock_tree", "pins", "pin_order", "outline", "placement"]
except = ["spare_*", "u_regs.held_cost*", "u_sequencer.u_rebalancer.moved_flags_q*", "u_regs.u_core.moved_clear_q*", "clockgate$_611"]
reason = "a spare cell that the patch takes is rewired, sized or renamed to a new register, so it differs from the start under its spare name. The eight flags and the clear register are new sinks of existing leaves (the sequencer gate's and the request logic's), and held_cost leaves the launch's clock gate for the leaf above it, because it also loads the clear mask in a MOVED write's data phase; that gate (clockgate$_611) fed held_cost alone and stays in place with no load"

# the patch's own size, against the 1% of the base's logic, clock and repair instances that the statement of
# work allows (113,032 in the base)
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 1130
