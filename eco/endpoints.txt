u_sequencer.check_negative*/D
u_apb.apb_rdata?8?*/D
u_apb.apb_rdata?9?*/D
u_apb.apb_rdata?10?*/D
u_apb.apb_rdata?11?*/D
u_apb.config_hold*/D
u_apb.control_reserve*/D
u_apb.wdata_reserve_q*/D
u_core_regs.check_reserve*/D
u_core_regs.pending_value*/D
u_sequencer.ctx_reserve*/D
u_list_1.u_macro/A_MEN
