#!/bin/sh
# Build the register bus testbench and run it. MUTATE=1 builds copies of five
# design files with planted faults and runs the testbench without the tables;
# each fault must fail its own section:
#   sequence_rules           a request with the last executed number is executed again
#   reset_in_flight          the bridge passes its strobe to a slave in reset
#   clock_stop               the bridge waits for the ack of a domain whose clock stopped
#   counters                 the counter RAM's sum does not saturate
#   first_cycle_after_reset  a read returns a word the first round has not rewritten
#   counter_stress, counter_rounds  a link block's RAM holds 70 counters, too many for its prescalers
#   statistics               the record buffer's output register is loaded only at a pop, so it is stale
set -e
out=${BUILD:-build}/unit_regs
rtl="$(cat rtl/pkg/files.f rtl/common/files.f) rtl/hit/hit_pkg.sv rtl/hit/hit_ebr4096x4.sv rtl/hit/hit_cluster.sv
  sim/cells/DP16KD.sv sim/cells/PDPW16KD.sv rtl/match/match_pkg.sv
  rtl/match/match_table.sv rtl/match/match_radius.sv rtl/match/match_extrap.sv $(cat rtl/regs/files.f)"
jobs=${JOBS:-2}
args=""
if [ -n "${MUTATE:-}" ]; then
  out=${out}_mutant
  args=+quick
  mkdir -p "$out"
  sed "s/if (!have_last || is_next) begin/if (!have_last || is_next || is_same) begin/" \
    rtl/regs/reg_handler.sv > "$out/reg_handler.sv"
  sed "s/always_ff @(posedge dom_clk or posedge dom_rst_copy) begin/always_ff @(posedge dom_clk) begin/;
    s/if (!ack_seen || dom_in_reset) state <= IDLE;/if (!ack_seen) state <= IDLE;/" \
    rtl/regs/reg_bridge.sv > "$out/reg_bridge.sv"
  sed "s/sum\[16\] ? 16'hFFFF : sum\[15:0\]/sum[15:0]/; s/held_zero ? ZERO : 9'(held_index)/9'(held_index)/" \
    rtl/regs/reg_counter_ram.sv > "$out/reg_counter_ram.sv"
  sed "s/reg_counter_ram #(.COUNTERS(24))/reg_counter_ram #(.COUNTERS(70))/" \
    rtl/regs/reg_link_block.sv > "$out/reg_link_block.sv"
  sed "s/      .re    (1'b1),/      .re    (pop),/" \
    rtl/regs/reg_stats.sv > "$out/reg_stats.sv"
  for file in reg_handler reg_link_block reg_stats; do
    cmp -s rtl/regs/$file.sv "$out/$file.sv" && { echo "FAIL fault in $file not planted"; exit 1; }
  done
  for file in reg_bridge reg_counter_ram; do
    [ "$(diff rtl/regs/$file.sv "$out/$file.sv" | grep -c '^>')" = 2 ] \
      || { echo "FAIL faults in $file not planted"; exit 1; }
  done
  rtl=$(echo "$rtl" | sed "s#rtl/regs/reg_handler.sv#$out/reg_handler.sv#; s#rtl/regs/reg_bridge.sv#$out/reg_bridge.sv#;
    s#rtl/regs/reg_counter_ram.sv#$out/reg_counter_ram.sv#; s#rtl/regs/reg_link_block.sv#$out/reg_link_block.sv#;
    s#rtl/regs/reg_stats.sv#$out/reg_stats.sv#")
fi
mkdir -p "$out"
verilator --binary --timing -j $jobs --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_regs -Mdir "$out/obj" -o sim $rtl tb/unit/regs/tb_regs.sv > "$out/build.txt" 2>&1 \
  || { tail -30 "$out/build.txt"; exit 1; }
timeout 300 "$out/obj/sim" $args > "$out/run.log" 2>&1 || true
grep -E "^(PASS|FAIL) " "$out/run.log" || true
grep -q "^PASS tb_regs" "$out/run.log"
