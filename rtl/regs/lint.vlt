`verilator_config
// Each area lints its own files; this configuration covers rtl/regs only.
lint_off -file "rtl/pkg/*"
lint_off -file "rtl/common/*"
lint_off -file "rtl/hit/*"
lint_off -file "rtl/match/*"
lint_off -file "rtl/out/*"
lint_off -file "rtl/evb/*"
lint_off -file "rtl/sram/*"
lint_off -file "rtl/eth/*"
lint_off -file "rtl/top/*"
lint_off -file "sim/cells/*"

// Settings carry their configuration value as an initial value and no reset.
lint_off -rule PROCASSINIT -file "rtl/regs/*"

// Registers narrower than the bus take only their own bits of a write.
lint_off -rule UNUSEDSIGNAL -file "rtl/regs/*" -match "*reg_wdata*"

// The eth domain is local and has no bridge, so its lines of the domain
// vectors are left open.
lint_off -rule UNUSEDSIGNAL -file "rtl/regs/reg_bus.sv" -match "*dom_*"

// A domain reset is synchronous in its domain and asserts the bridge's
// synchronizer in the eth domain asynchronously.
lint_off -rule SYNCASYNCNET -file "rtl/regs/reg_bridge.sv"

// The counter RAM uses 22 of the block RAM's 36 data bits.
lint_off -rule UNUSEDSIGNAL -file "rtl/regs/reg_counter_ram.sv" -match "*word*"
