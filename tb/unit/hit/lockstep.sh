#!/bin/sh
# Compare the region bank cycle by cycle with its version at commit BANK_REF, then once more with a planted fault
out=${BUILD:-build}/bank_lockstep
ref=${BANK_REF:?BANK_REF must name the commit of the reference bank}
seeds=${LOCKSTEP_SEEDS:-1 2 3 4}
mkdir -p "$out"

if ! git show "$ref:rtl/hit/hit_bank.sv" > "$out/hit_bank_ref.sv"; then
  echo "FAIL hit-lockstep: no bank at $ref"
  exit 1
fi
sed -i 's/^module hit_bank /module hit_bank_ref /' "$out/hit_bank_ref.sv"
if ! grep -q '^module hit_bank_ref ' "$out/hit_bank_ref.sv"; then
  echo "FAIL hit-lockstep: reference module not renamed"
  exit 1
fi

# the hold of a write on a read entry, dropped
sed "s/assign wr_hold = wr_valid /assign wr_hold = 1'b0 \&\& wr_valid /" rtl/hit/hit_bank.sv > "$out/hit_bank_mutant.sv"
if cmp -s rtl/hit/hit_bank.sv "$out/hit_bank_mutant.sv"; then
  echo "FAIL hit-lockstep: planted fault does not apply"
  exit 1
fi

common="rtl/pkg/trg_pkg.sv rtl/hit/hit_pkg.sv sim/cells/PDPW16KD.sv sim/cells/DP16KD.sv rtl/hit/hit_ebr512x36.sv rtl/hit/hit_ebr2048x36.sv $out/hit_bank_ref.sv"

build() {
  verilator --binary --timing --build-jobs 2 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ps/1ps --top-module tb_bank_lockstep -Mdir "$out/$1" -o sim \
    $common "$2" tb/unit/hit/tb_bank_lockstep.sv > "$out/$1.log" 2>&1 || {
    echo "FAIL hit-lockstep: build of $1 failed, see $out/$1.log"
    exit 1
  }
}

build normal rtl/hit/hit_bank.sv
build mutant "$out/hit_bank_mutant.sv"

status=0
for seed in $seeds; do
  "$out/normal/sim" +seed="$seed" > "$out/normal.$seed.log" 2>&1
  grep -E '^[0-9]+ cycles' "$out/normal.$seed.log"
  grep -q '^PASS tb_bank_lockstep' "$out/normal.$seed.log" || {
    grep -m 3 '^FAIL' "$out/normal.$seed.log" || echo "FAIL hit-lockstep: seed $seed gave no result"
    status=1
  }
done

first=$(echo $seeds | cut -d ' ' -f 1)
"$out/mutant/sim" +seed="$first" > "$out/mutant.log" 2>&1
if grep -q '^FAIL tb_bank_lockstep: [0-9]* cycles differ' "$out/mutant.log"; then
  echo "caught planted fault: $(grep -m 1 '^FAIL' "$out/mutant.log")"
else
  echo "FAIL hit-lockstep: planted fault not caught"
  status=1
fi
exit $status
