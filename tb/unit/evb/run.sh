#!/bin/sh
# Build the event builder testbench and run its tests one after another.
# PLANTED=1 builds it with the planted fault (records assembled 55 crossings
# early) and runs only the test that must catch it.
set -e
out=${BUILD:-build}/unit_evb
tests="normal overlap early wrap full toolong toolong_single badcheck burst burst_tight full_buffer reset"
defines="${DEFINES:-}"
if [ "${PLANTED:-0}" = 1 ]; then
  out=${out}_planted
  tests="early"
  defines="+define+EVB_PLANTED"
fi
mkdir -p "$out"
rm -f "$out"/*.log
verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style $defines \
  --top-module tb_evb -Mdir "$out/obj" -o sim \
  $(cat rtl/pkg/files.f rtl/common/files.f rtl/match/files.f rtl/evb/files.f) \
  rtl/top/top_xing.sv rtl/top/top_timing.sv sim/cells/DELAYF.sv sim/cells/IDDRX1F.sv sim/cells/LUT4.sv \
  tb/unit/evb/tb_evb_pkg.sv tb/unit/evb/tb_evb_bank.sv tb/unit/evb/tb_evb.sv \
  > "$out/build.txt" 2>&1 || { tail -30 "$out/build.txt"; exit 1; }

for name in $tests; do
  timeout 120 "$out/obj/sim" +test=$name > "$out/$name.log" 2>&1 || true
done

# one result line per test, every one a PASS
status=0
for name in $tests; do
  line=$(grep -E "^(PASS|FAIL) $name( |$)" "$out/$name.log" | tail -n 1)
  [ -n "$line" ] || line="FAIL $name no result line, see $out/$name.log"
  echo "$line"
  case "$line" in PASS*) ;; *) status=1 ;; esac
done
exit $status
