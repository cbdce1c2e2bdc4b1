include = "signoff/kahala_sched_eco.toml"
name = "kahala_sched-eco1"

# header credit
[vars]
variant = "eco1"

# the patch starts from the routed base and keeps its tree, pins and outline, and the places of every cell
# that it does not change
[frozen]
start = "build/kahala_sched/final/kahala_sched.def"
keep = ["clock_tree", "pins", "pin_order", "outline", "placement"]
except = ["spare_*", "u_regs.held_full*"]
reason = "a spare cell that the patch takes is rewired, and sized where repair makes it wider, so it differs from the start under its spare name. held_full is a new sink of the fabric leaf that feeds the launch gate of held_cost"

# the patch's own size, against the 1% of the base's logic, clock and repair instances that the statement of
# work allows (113,032 in the base)
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 1130
