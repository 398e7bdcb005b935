`verilator_config
// shared package items that this area does not use
lint_off -rule UNUSEDPARAM -file "*trg_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*trg_pkg.sv"
// the dual-clock buffers reset asynchronously, our own logic synchronously
lint_off -rule SYNCASYNCNET -file "*evb_core.sv"
// the primitive log's release check reads its write reset copy
lint_off -rule SYNCASYNCNET -file "*reset_sync.sv" -match "*prim_log.write_reset.reset_stage*"
