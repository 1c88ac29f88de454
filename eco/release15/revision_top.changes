# revision 0x04 of release 1.5: bits 0 and 1 to their tie-low, bit 2 to its tie-high
disconnect u_regs.u_core.g_rev[0].u_bit.u_hi H
connect u_regs.u_core.g_rev[0].u_bit.u_lo L u_regs.u_core.revision[0]
disconnect u_regs.u_core.g_rev[1].u_bit.u_hi H
connect u_regs.u_core.g_rev[1].u_bit.u_lo L u_regs.u_core.revision[1]
disconnect u_regs.u_core.g_rev[2].u_bit.u_lo L
connect u_regs.u_core.g_rev[2].u_bit.u_hi H u_regs.u_core.revision[2]
