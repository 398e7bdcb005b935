#!/bin/sh
# Build and run the SRAM controller testbench, then once per planted fault that it must catch
out=${BUILD:-build}/unit_sram
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.vvp
rtl="$(cat rtl/common/files.f rtl/sram/files.f) sim/cells/ODDRX1F.sv sim/cells/BB.sv sim/cells/PDPW16KD.sv"
tb="tb/unit/sram/sram_model.sv tb/unit/sram/tb_sram.sv"

run() {
  name=$1
  plusargs=$2
  shift 2
  if ! iverilog -g2012 -o "$out/$name.vvp" -s tb_sram "$@" $rtl $tb > "$out/$name.build.log" 2>&1; then
    echo "FAIL $name: build failed, see $out/$name.build.log"
    return 1
  fi
  timeout 300 vvp -n "$out/$name.vvp" $plusargs > "$out/$name.log" 2>&1
  grep -q -E "^(PASS|FAIL) tb_sram" "$out/$name.log" || echo "FAIL tb_sram: no result" >> "$out/$name.log"
}

# The design, and beside it each planted fault in its own build, which
# stops at its first failure.
run normal "" &
normal=$!
(run early_commit +first_fail -DSRAM_FAULT_EARLY_COMMIT; \
 run rewind_in_flight +first_fail -DSRAM_FAULT_REWIND_IN_FLIGHT; \
 run ack_after_high +first_fail -DSRAM_FAULT_ACK_AFTER_HIGH; \
 run short_visit +first_fail -DCOUNTER_BANK_FAULT_SHORT) &
faults=$!
wait $normal $faults

status=0
grep -E "^(efficiency|events|datagrams|commits|PASS|FAIL)" "$out/normal.log"
grep -q "^PASS tb_sram" "$out/normal.log" || status=1
# Icarus prints a failed design check and runs on, so its lines fail the test
if grep -q "^ERROR: " "$out/normal.log"; then
  echo "FAIL sram-unit: $(grep -c '^ERROR: ' "$out/normal.log") design checks fired, the first: $(grep -m1 '^ERROR: ' "$out/normal.log")"
  status=1
fi
for fault in early_commit rewind_in_flight ack_after_high short_visit; do
  if grep -v "no result" "$out/$fault.log" 2>/dev/null | grep -q "^FAIL"; then
    echo "caught $fault: $(grep -m1 '^FAIL' "$out/$fault.log")"
  else
    echo "FAIL sram-unit: planted fault $fault not caught"
    status=1
  fi
done
exit $status
