u_core_regs.count_low?16?*/D
u_core_regs.count_low?17?*/D
u_core_regs.count_low?31?*/D
u_core_regs.count_carry?1?*/D
u_apb.apb_rdata?12?*/D
u_apb.apb_rdata?3?$_*/D
