/ \\u_regs\.u_core\.core_up\$_DFF_P_ /,/;/s/\.SI([^)]*)/.SI(1'b0)/
