rtl/pkg/trg_pkg.sv
