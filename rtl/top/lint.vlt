`verilator_config
// Each area lints its own files; this configuration covers rtl/top only.
lint_off -file "rtl/pkg/*"
lint_off -file "rtl/common/*"
lint_off -file "rtl/hit/*"
lint_off -file "rtl/match/*"
lint_off -file "rtl/out/*"
lint_off -file "rtl/eth/*"
lint_off -file "rtl/regs/*"
lint_off -file "rtl/evb/*"
lint_off -file "rtl/sram/*"

// Open outputs of hard cells (lock flags, delay limit flags) are not needed.
lint_off -rule PINCONNECTEMPTY -file "rtl/top/*"

// Status outputs without a register yet (the sram copy of the crossing, the
// old accept strobe, the track-link mask bit) and the PHY interrupt, which
// the board does not use.
lint_off -rule UNUSEDSIGNAL -file "rtl/top/trg_top.sv"
