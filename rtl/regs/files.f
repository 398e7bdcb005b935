rtl/regs/reg_pkg.sv
rtl/regs/reg_gray_sync.sv
rtl/regs/reg_ebr512x36.sv
rtl/regs/reg_counter_ram.sv
rtl/regs/reg_bridge.sv
rtl/regs/reg_bus.sv
rtl/regs/reg_handler.sv
rtl/regs/reg_stats.sv
rtl/regs/reg_master.sv
rtl/regs/reg_match_block.sv
rtl/regs/reg_out_block.sv
rtl/regs/reg_link_block.sv
rtl/regs/reg_trk_block.sv
rtl/regs/reg_aux_block.sv
