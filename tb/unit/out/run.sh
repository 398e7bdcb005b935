#!/bin/sh
# Build the out_path testbench and run its tests; MUTATE=1 builds a copy with
# the receive pipeline one cycle short, MUTATE=lag one whose deskew never
# learns the lane lags, and the tests must catch both
set -e
out=${BUILD:-build}/unit_out
[ "${MUTATE:-0}" != 0 ] && out=${out}_mutant_${MUTATE}
mkdir -p "$out"
src=rtl/out/out_path.sv
assemble=rtl/out/trk_assemble.sv
if [ "${MUTATE:-0}" = 1 ]; then
  sed 's/localparam int TRK_PIPE   = 6;/localparam int TRK_PIPE   = 5;/' $src > "$out/out_path_mutant.sv"
  cmp -s $src "$out/out_path_mutant.sv" && { echo "FAIL mutation not applied"; exit 1; }
  src="$out/out_path_mutant.sv"
fi
if [ "${MUTATE:-0}" = lag ]; then
  sed 's/lag\[l\] <= learn_arrival\[l\] - learn_arrival\[0\];/lag[l] <= 8'"'"'d0;/' $assemble > "$out/trk_assemble_mutant.sv"
  cmp -s $assemble "$out/trk_assemble_mutant.sv" && { echo "FAIL mutation not applied"; exit 1; }
  assemble="$out/trk_assemble_mutant.sv"
fi
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_out_path \
  -Mdir "$out/obj" -o sim $(cat rtl/pkg/files.f rtl/common/files.f) \
  rtl/out/trk_lane.sv "$assemble" rtl/out/trk_write_hold.sv rtl/out/out_slots.sv "$src" \
  sim/cells/IDDRX2F.sv sim/cells/ODDRX2F.sv sim/cells/CLKDIVF.sv \
  tb/unit/out/tb_out_path.sv > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
# named tests, then the phase sweep: slot ends every 1000 ps across a crossing
# for each of the four positions of the last bit in the IDDRX2F word
list="$out/tests.list"
grep -v '^#' tb/unit/out/tests.txt | grep -e "${ONLY:-.}" > "$list"
for phase in $(seq 0 1000 ${SWEEP_END:-24000}); do
  for clock in "+odd=0 +divider=0" "+odd=1 +divider=0" "+odd=0 +divider=1" "+odd=1 +divider=1"; do
    echo "phases +phase=$phase $clock +tracks=6" >> "$list"
  done
done
status=0
runs=0
while read -r name args; do
  case "$name" in ''|'#'*) continue ;; esac
  log="$out/$name.$(echo $args | tr ' +=' '_..').log"
  "$out/obj/sim" +test="$name" $args > "$log" 2>&1 || true
  runs=$((runs + 1))
  if grep -q "^PASS" "$log"; then
    [ -n "${VERBOSE:-}" ] && echo "PASS $name $args"
  else
    echo "FAIL $name $args"; grep -E "ERROR|FAIL|%Error" "$log" | head -3
    status=1
  fi
done < "$list"
[ $status = 0 ] && echo "PASS out-unit: $runs runs" || echo "FAIL out-unit"
exit $status
