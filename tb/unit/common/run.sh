#!/bin/sh
# Build and run the CDC primitive testbench; MUTATE=1 runs it on a broken FIFO
set -e
out=${BUILD:-build}/unit_common
mkdir -p "$out"
src=rtl/common/async_fifo.sv
if [ "${MUTATE:-0}" = 1 ]; then
  sed 's/return b ^ (b >> 1);/return b;/' rtl/common/async_fifo.sv > "$out/async_fifo_mutant.sv"
  src="$out/async_fifo_mutant.sv"
fi
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_async_fifo \
  -Mdir "$out/obj" -o sim rtl/common/cdc_sync.sv rtl/common/reset_sync.sv rtl/common/cdc_pulse.sv \
  "$src" tb/unit/common/tb_async_fifo.sv > "$out/build.log" 2>&1
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_cdc_pulse \
  -Mdir "$out/obj_pulse" -o sim rtl/common/cdc_sync.sv rtl/common/cdc_pulse.sv \
  tb/unit/common/tb_cdc_pulse.sv > "$out/build_pulse.log" 2>&1
"$out/obj/sim" | tee "$out/run.log" | grep -E "^(PASS|FAIL)"
"$out/obj_pulse/sim" | tee -a "$out/run.log" | grep -E "^(PASS|FAIL)"
! grep -q "^FAIL" "$out/run.log"
[ "$(grep -c "^PASS" "$out/run.log")" = 2 ]
