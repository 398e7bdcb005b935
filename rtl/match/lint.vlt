`verilator_config
// shared package constants and functions used by other areas
lint_off -rule UNUSEDPARAM -file "*trg_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*trg_pkg.sv"
