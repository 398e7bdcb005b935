`verilator_config
// The shared package carries constants and functions of every unit, and the hit
// path uses few of them.
lint_off -rule UNUSEDPARAM -file "rtl/pkg/trg_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "rtl/pkg/trg_pkg.sv"

// The block RAM model has a timescale and the RTL has none.
lint_off -rule TIMESCALEMOD

// The decoder block is inlined into the receiver for lint, where local names of
// the model meet those of the receiver.
lint_off -rule VARHIDDEN -file "sim/cells/DP16KD.sv"

// The match reset feeds the synchronous reset of the banks and the
// asynchronous set of the lanes' reset copies.
lint_off -rule SYNCASYNCNET -file "rtl/hit/hit_path.sv"
