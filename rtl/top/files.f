rtl/top/trg_top.sv
