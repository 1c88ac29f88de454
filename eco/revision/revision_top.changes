# revision 0x02 of release 1.3: bit 0 from its tie-low, bit 1 from its tie-high
disconnect u_regs.u_core.g_rev[0].u_bit.u_hi H
connect u_regs.u_core.g_rev[0].u_bit.u_lo L u_regs.u_core.revision[0]
disconnect u_regs.u_core.g_rev[1].u_bit.u_lo L
connect u_regs.u_core.g_rev[1].u_bit.u_hi H u_regs.u_core.revision[1]
