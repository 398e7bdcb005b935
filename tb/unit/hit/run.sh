#!/bin/sh
# Build and run the hit path testbenches, then each once more on a planted fault that it must catch
out=${BUILD:-build}/unit_hit
mkdir -p "$out"

lane_rtl="rtl/pkg/trg_pkg.sv rtl/hit/hit_pkg.sv sim/cells/DP16KD.sv rtl/hit/hit_rom1024x18.sv rtl/hit/hit_lane_rx.sv tb/unit/hit/tb_dec8b10b.sv"
bank_rtl="rtl/pkg/trg_pkg.sv rtl/hit/hit_pkg.sv sim/cells/PDPW16KD.sv sim/cells/DP16KD.sv rtl/hit/hit_ebr512x36.sv rtl/hit/hit_ebr2048x36.sv rtl/hit/hit_bank.sv"
skid_rtl="rtl/hit/hit_skid.sv"
path_rtl="$(cat rtl/pkg/files.f rtl/common/files.f rtl/hit/files.f) sim/cells/PDPW16KD.sv sim/cells/DP16KD.sv"

# one planted fault per testbench, two for the path
mutant() {
  case $1 in
    tb_lane_rx) target=rtl/hit/hit_lane_rx.sv
                expr="s/16'h1021/16'h1031/" ;;
    tb_bank)    target=rtl/hit/hit_bank.sv
                expr="s/assign wr_hold = wr_valid /assign wr_hold = 1'b0 \&\& wr_valid /" ;;
    tb_path)    target=rtl/hit/hit_cluster.sv
                expr="s/if (hit_tot > seed_tot) begin/if (hit_tot >= seed_tot) begin/" ;;
    tb_skid)    target=rtl/hit/hit_skid.sv
                expr="s/spare_valid ? spare_data : in_data/in_data/" ;;
    tb_path_table)
                target=rtl/hit/hit_cluster.sv
                expr="s/offset_rdata <= table_delta + table_base;/offset_rdata <= table_delta;/" ;;
  esac
}

# A mode of mutant:<name> runs the testbench on the fault planted under that name.
run() {
  mode=$1
  tb=$2
  shift 2
  name=$tb
  case $mode in
    mutant:*) name=${mode#mutant:}; mode=mutant ;;
  esac
  dir="$out/$name.$mode"
  rm -rf "$dir"
  mkdir -p "$dir"
  files="$*"
  if [ "$mode" = mutant ]; then
    mutant "$name"
    sed "$expr" "$target" > "$dir/$(basename "$target")"
    if cmp -s "$target" "$dir/$(basename "$target")"; then
      echo "FAIL $name: planted fault does not apply to $target"
      return 1
    fi
    files=$(echo "$files" | sed "s#$target#$dir/$(basename "$target")#")
  fi
  if ! verilator --binary --timing --build-jobs 1 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style \
       --timescale 1ps/1ps --top-module "$tb" -Mdir "$dir/obj" -o sim \
       $files tb/unit/hit/tb_hit_pkg.sv "tb/unit/hit/$tb.sv" > "$dir/build.log" 2>&1; then
    echo "FAIL $tb: build failed, see $dir/build.log"
    return 1
  fi
  "$dir/obj/sim" > "$dir/run.log" 2>&1 || true
  if [ "$mode" = mutant ]; then
    if grep -q "^FAIL $tb" "$dir/run.log"; then
      echo "caught $name: $(grep -m1 '^FAIL' "$dir/run.log")"
    else
      echo "FAIL $name: planted fault not caught"
      return 1
    fi
  else
    grep -E "^(PASS|FAIL)" "$dir/run.log" || echo "FAIL $tb: no result"
    grep -q "^PASS $tb" "$dir/run.log"
  fi
}

# Nine builds on three cores: each long testbench and its mutants run apart.
(run normal tb_path $path_rtl; run mutant tb_bank $bank_rtl; run normal tb_skid $skid_rtl) > "$out/a.result" 2>&1 & a=$!
(run mutant tb_path $path_rtl; run mutant tb_lane_rx $lane_rtl; run mutant tb_skid $skid_rtl) > "$out/b.result" 2>&1 & b=$!
(run normal tb_lane_rx $lane_rtl; run normal tb_bank $bank_rtl; run mutant:tb_path_table tb_path $path_rtl) \
  > "$out/c.result" 2>&1 & c=$!
wait $a $b $c
cat "$out/c.result" "$out/a.result" "$out/b.result"
for tb in tb_lane_rx tb_bank tb_path tb_skid; do
  grep -q "^PASS $tb" "$out/$tb.normal/run.log" 2>/dev/null || { echo "FAIL hit-unit: $tb"; exit 1; }
done
for name in tb_lane_rx tb_bank tb_path tb_path_table tb_skid; do
  grep -q "^caught $name:" "$out/a.result" "$out/b.result" "$out/c.result" ||
    { echo "FAIL hit-unit: fault $name not caught"; exit 1; }
done
