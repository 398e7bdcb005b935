rtl/common/cdc_sync.sv
rtl/common/reset_sync.sv
rtl/common/cdc_pulse.sv
rtl/common/async_fifo.sv
rtl/common/counter_bank.sv
rtl/common/reg_copy.sv
rtl/common/reg_port.sv
