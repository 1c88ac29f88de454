# revision 0x03 of release 1.4: bit 0 back to its tie-high, bit 1 stays on its tie-high
disconnect u_regs.u_core.g_rev[0].u_bit.u_lo L
connect u_regs.u_core.g_rev[0].u_bit.u_hi H u_regs.u_core.revision[0]
