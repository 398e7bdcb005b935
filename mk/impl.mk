# Hard-cell models, synthesis, packing, place and route

IMPL        := $(BUILD)/impl
CELLS_FILES := $(shell cat sim/cells/files.f)
LPF_FILES   := constraints/trg_top.lpf $(wildcard constraints/clocks.lpf)
NEXTPNR     := nextpnr-ecp5 --85k --package CABGA554 --speed 7
PNR_SEEDS   := 1 2 3 4

# yosys commands that keep the reset synchronizers and copies, and the
# register copies of reg_copy, apart, as syn/synth.tcl does, and the check
# that each one found before synthesis still has its flip-flops after it
KEEP_RESET_COPIES    := setattr -set keep 1 w:*.reset_stage %ci1 c:* %i
KEEP_REGISTER_COPIES := setattr -set keep 1 w:*.copy_stage %ci1 c:* %i
COPIES_KEPT = awk 'FNR == NR && /^ *wire / {bits += ($$2 == "width") ? $$3 : 1} FNR != NR {kept = $$1} \
  END {print "$(or $(2),reset synchronizer) flip-flops: " kept " of " bits " kept"; exit !(bits > 0 && kept == bits)}' $(1)

# Exploratory runs may set PNR_ALLOW_FAIL=1 to get the full timing report of a
# failing run. The release flow never does, and the summary records it.
PNR_ALLOW_FAIL ?= 0
PNR_FLAGS := --placer static $(if $(filter 1,$(PNR_ALLOW_FAIL)),--timing-allow-fail)

.PHONY: cells-test top-lint carry-ends-check synth pack pack-check-broken floorplan-check ff-repair-check pnr pnr-endpoints bitstream pnr-hold-check reset-keep-check sta-check tie-cells-check
CI_TARGETS   += cells-test top-lint carry-ends-check synth pack pack-check-broken floorplan-check ff-repair-check pnr-hold-check reset-keep-check sta-check tie-cells-check
FULL_TARGETS += pnr bitstream

# cell models
cells-test: $(CELLS_FILES) sim/cells/test/tb_cells.sv
	mkdir -p $(BUILD)/cells
	verilator --binary --timing -Wno-WIDTH --top-module tb_cells -f sim/cells/files.f \
	  sim/cells/test/tb_cells.sv -Mdir $(BUILD)/cells/vl -o tb > $(BUILD)/cells/verilator.log 2>&1
	$(BUILD)/cells/vl/tb | grep -q '^PASS tb_cells'
	$(BUILD)/cells/vl/tb +mutate | grep -q '^FAIL tb_cells'
	iverilog -g2012 -o $(BUILD)/cells/tb.vvp -c sim/cells/files.f sim/cells/test/tb_cells.sv
	vvp -n $(BUILD)/cells/tb.vvp | grep -q '^PASS tb_cells'
	vvp -n $(BUILD)/cells/tb.vvp +mutate | grep -q '^FAIL tb_cells'
	@echo "cells-test: both simulators pass, swapped bit order caught"

# top level lint, with the hard-cell models
top-lint:
	verilator --lint-only -Wall --timing --top-module trg_top rtl/top/lint.vlt \
	  -f sim/cells/files.f $(RTL_FILES)

# Each stage depends on a file holding a hash of its inputs' contents and its
# tool's version. The file is rewritten, at parse time, only when the hash
# changes, so stages rerun on content and never on dates.
SYNTH_INPUTS := Makefile mk/impl.mk $(RTL_LISTS) $(RTL_FILES) $(CELLS_FILES) syn/synth.tcl syn/carry_ends.py syn/tie_cells.py syn/cells_stub.py syn/unit_stat.py
PACK_INPUTS  := $(LPF_FILES) pnr/check_ports.py
PNR_INPUTS   := $(LPF_FILES) pnr/floorplan.py pnr/ff_repair.py pnr/summary.py pnr/draw_placement.py pnr/sta.py

update_hash = $(shell mkdir -p $(IMPL); { sha256sum $(2); $(3); } > $(1).new 2>&1; \
  if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi)

IMPL_GOALS := all ci full synth pack pack-check-broken floorplan-check pnr pnr-endpoints bitstream netlist-smoke cdc-check
ifneq ($(filter $(IMPL_GOALS),$(or $(MAKECMDGOALS),all)),)
$(call update_hash,$(IMPL)/synth.hash,$(SYNTH_INPUTS),yosys -V)
$(call update_hash,$(IMPL)/pack.hash,$(PACK_INPUTS),nextpnr-ecp5 --version)
$(call update_hash,$(IMPL)/pnr.hash,$(PNR_INPUTS),nextpnr-ecp5 --version; echo '$(PNR_FLAGS) $(PNR_SEEDS)')
endif

# synthesis
synth: $(IMPL)/trg_top.json

$(IMPL)/trg_top.json: $(IMPL)/synth.hash
	rm -rf $(IMPL)/synth && mkdir -p $(IMPL)/synth
	$(PYTHON) syn/cells_stub.py sim/cells/files.f $(IMPL)/synth/cells_stub.sv
	RTL_LISTS="$(RTL_LISTS)" CELL_STUBS=$(IMPL)/synth/cells_stub.sv SYNTH_OUT=$(IMPL)/synth \
	  /usr/bin/time -f '%e s, %M kB' -o $(IMPL)/synth/time.txt \
	  yosys -q -l $(IMPL)/synth/yosys.log -c syn/synth.tcl
	grep -E '^ +[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|PDPW16KD|MULT18X18D|ALU54B|TRELLIS_DPR16X4|CCU2C)$$' $(IMPL)/synth/stat.txt || true
	@echo "synth: $$(tail -n 1 $(IMPL)/synth/time.txt)"
	$(PYTHON) syn/unit_stat.py $(IMPL)/synth/trg_top.json | tee $(IMPL)/synth/units.txt
	$(call COPIES_KEPT,$(IMPL)/synth/reset_bits.txt $(IMPL)/synth/reset_kept.txt)
	$(call COPIES_KEPT,$(IMPL)/synth/copy_bits.txt $(IMPL)/synth/copy_kept.txt,register copy)
	mv $(IMPL)/synth/trg_top.json $@

# Carry-chain ends, on a set of adders and comparisons: the rebuilt chains
# with the yosys cell models must be proved equal to their source, the netlist
# for place and route must differ from them only at the chain ends and pack
# into fewer logic cells than the synthesis output. A chain head that makes
# the wrong carry must fail the proof, a cut carry output that is read must
# fail the comparison, and a netlist without port directions is refused.
CARRY_CHECK   := $(BUILD)/carry_check
YOSYS_MODELS   = $(shell yosys-config --datdir)/lattice
CARRY_COMB     = grep -o 'TRELLIS_COMB: *[0-9]*' $(CARRY_CHECK)/$(1).log | grep -o '[0-9]*$$'
CARRY_PROVE    = { yosys -q -p "read_json $(CARRY_CHECK)/$(1).json; rename ops ops_net; \
  write_verilog -noattr $(CARRY_CHECK)/$(1).v" && yosys -q -l $(CARRY_CHECK)/$(1)_proof.log -p "read_verilog \
  -D NO_INCLUDES -I $(YOSYS_MODELS) $(YOSYS_MODELS)/cells_sim_ecp5.v; read_verilog $(CARRY_CHECK)/$(1).v; \
  hierarchy -top ops_net; proc; flatten; design -stash gate; read_slang tests/cases/carry/ops.sv --top ops; \
  design -copy-from gate -as ops_net ops_net; miter -equiv -flatten -make_assert ops ops_net miter; \
  hierarchy -top miter; sat -verify -prove-asserts -set-def-inputs miter"; }

carry-ends-check:
	rm -rf $(CARRY_CHECK) && mkdir -p $(CARRY_CHECK)
	yosys -q -p "read_slang tests/cases/carry/ops.sv --top ops; synth_ecp5 -nowidelut -top ops -json $(CARRY_CHECK)/mapped.json"
	$(PYTHON) syn/carry_ends.py heads $(CARRY_CHECK)/mapped.json $(CARRY_CHECK)/heads.json
	$(call CARRY_PROVE,heads)
	$(PYTHON) syn/carry_ends.py cut $(CARRY_CHECK)/heads.json $(CARRY_CHECK)/pnr.json
	$(PYTHON) syn/carry_ends.py verify $(CARRY_CHECK)/heads.json $(CARRY_CHECK)/pnr.json
	for n in mapped pnr; do nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --pack-only \
	  --json $(CARRY_CHECK)/$$n.json -q -l $(CARRY_CHECK)/$$n.log || exit 1; done; \
	before=$$($(call CARRY_COMB,mapped)); after=$$($(call CARRY_COMB,pnr)); \
	echo "logic cells: $$before from synthesis, $$after for place and route"; test "$$after" -lt "$$before"
	sed '0,/"0000000000001000"/s//"0000000000000100"/' $(CARRY_CHECK)/heads.json > $(CARRY_CHECK)/bad_head.json
	! cmp -s $(CARRY_CHECK)/heads.json $(CARRY_CHECK)/bad_head.json
	! $(call CARRY_PROVE,bad_head)
	grep -q "proof did fail" $(CARRY_CHECK)/bad_head_proof.log
	$(PYTHON) tests/cases/carry/cut_read.py $(CARRY_CHECK)/pnr.json $(CARRY_CHECK)/bad_cut.json
	! $(PYTHON) syn/carry_ends.py verify $(CARRY_CHECK)/heads.json $(CARRY_CHECK)/bad_cut.json > $(CARRY_CHECK)/bad_cut.out
	grep -q "is cut but is read" $(CARRY_CHECK)/bad_cut.out
	sed 's/"port_directions"/"directions"/' $(CARRY_CHECK)/mapped.json > $(CARRY_CHECK)/undirected.json
	! $(PYTHON) syn/carry_ends.py cut $(CARRY_CHECK)/undirected.json $(CARRY_CHECK)/undirected_cut.json
	@echo "carry-ends-check: chain ends proved and cut, fewer logic cells; wrong head, read cut and bad netlist caught"

# Chain ends for nextpnr (syn/carry_ends.py): the rebuilt chains still
# simulate and go to the netlist runs, the cut netlist goes to place and
# route. The script is among the synthesis inputs, so a change to it redoes
# both.
$(IMPL)/trg_top_chains.json: $(IMPL)/trg_top.json
	$(PYTHON) syn/carry_ends.py heads $< $@.new | tee $(IMPL)/carry_ends.txt
	mv $@.new $@

$(IMPL)/trg_top_cut.json: $(IMPL)/trg_top_chains.json
	$(PYTHON) syn/carry_ends.py cut $< $@.new | tee -a $(IMPL)/carry_ends.txt
	mv $@.new $@

# Each flip-flop with a constant data input gets a constant LUT4 of its own
# (syn/tie_cells.py), because nextpnr drives all constants from one cell and
# its placer pulls those flip-flops towards it.
$(IMPL)/trg_top_pnr.json: $(IMPL)/trg_top_cut.json
	$(PYTHON) syn/tie_cells.py tie $< $@.new | tee $(IMPL)/tie_cells.txt
	$(PYTHON) syn/tie_cells.py verify $< $@.new
	mv $@.new $@

# The tie step on two flip-flops with constant inputs: the tied netlist
# passes its check and packs each flip-flop beside its own constant; a tie
# of the wrong value and a tie cell that also drives another input must fail.
TIE_CHECK := $(BUILD)/tie_check

tie-cells-check: tests/cases/tie/tie_flops.sv syn/tie_cells.py tests/cases/tie/packed_ties.py
	rm -rf $(TIE_CHECK) && mkdir -p $(TIE_CHECK)
	yosys -q -p "read_verilog -sv $<; synth_ecp5 -nowidelut -top tie_flops -json $(TIE_CHECK)/source.json"
	$(PYTHON) syn/tie_cells.py tie $(TIE_CHECK)/source.json $(TIE_CHECK)/tied.json | grep -q ' 2 flip-flops'
	$(PYTHON) syn/tie_cells.py verify $(TIE_CHECK)/source.json $(TIE_CHECK)/tied.json
	$(NEXTPNR) --json $(TIE_CHECK)/tied.json --pack-only --write $(TIE_CHECK)/packed.json -q -l $(TIE_CHECK)/pack.log
	$(PYTHON) tests/cases/tie/packed_ties.py $(TIE_CHECK)/packed.json 2
	sed '0,/"1111111111111111"/s//"0000000000000000"/' $(TIE_CHECK)/tied.json > $(TIE_CHECK)/wrong.json
	! cmp -s $(TIE_CHECK)/tied.json $(TIE_CHECK)/wrong.json
	! $(PYTHON) syn/tie_cells.py verify $(TIE_CHECK)/source.json $(TIE_CHECK)/wrong.json > $(TIE_CHECK)/wrong.out
	grep -q 'is not tied to a constant 1 of its own' $(TIE_CHECK)/wrong.out
	$(PYTHON) tests/cases/tie/packed_ties.py --share $(TIE_CHECK)/tied.json $(TIE_CHECK)/shared.json
	! $(PYTHON) syn/tie_cells.py verify $(TIE_CHECK)/source.json $(TIE_CHECK)/shared.json > $(TIE_CHECK)/shared.out
	grep -q 'changed' $(TIE_CHECK)/shared.out
	@echo "tie-cells-check: constant flip-flop inputs tied locally and packed beside them; a wrong and a shared tie caught"

# packing, with every port checked for a site and an I/O type
pack: $(IMPL)/pack.done

$(IMPL)/pack.done: $(IMPL)/trg_top_pnr.json $(IMPL)/pack.hash
	$(PYTHON) pnr/check_ports.py $(IMPL)/trg_top_pnr.json trg_top $(LPF_FILES)
	$(NEXTPNR) $(foreach f,$(LPF_FILES),--lpf $(f)) --json $(IMPL)/trg_top_pnr.json --pack-only \
	  -q -l $(IMPL)/pack.log
	touch $@

# the port check must fail on a constraint file with one port's I/O type taken out
pack-check-broken: $(IMPL)/trg_top.json
	grep -v 'IOBUF PORT "out_data\[3\]"' constraints/trg_top.lpf > $(IMPL)/broken.lpf
	! $(PYTHON) pnr/check_ports.py $(IMPL)/trg_top.json trg_top $(IMPL)/broken.lpf > $(IMPL)/broken.out
	grep -q 'out_data\[3\] has no IO_TYPE' $(IMPL)/broken.out
	@echo "pack-check-broken: missing I/O type caught"

# The floorplan on the packed design, and on a copy that lost one of lane 3's
# block RAMs, which must fail
floorplan-check: $(IMPL)/trg_top_pnr.json
	$(NEXTPNR) $(foreach f,$(LPF_FILES),--lpf $(f)) --json $< --run pnr/floorplan_check.py \
	  -q -l $(IMPL)/floorplan.log > $(IMPL)/floorplan.out 2>&1
	grep -q 'floorplan: 144 hit lane block RAMs fixed' $(IMPL)/floorplan.out
	sed 's/"hits.g_lane\[3\].bank.reader_copy.ram": {/"spare_block": {/' $< > $(IMPL)/floorplan_bad.json
	! cmp -s $< $(IMPL)/floorplan_bad.json
	! $(NEXTPNR) $(foreach f,$(LPF_FILES),--lpf $(f)) --json $(IMPL)/floorplan_bad.json \
	  --run pnr/floorplan_check.py -q -l $(IMPL)/floorplan_bad.log > $(IMPL)/floorplan_bad.out 2>&1
	grep -q 'lane 3 back has 6 block RAMs' $(IMPL)/floorplan_bad.out
	@echo "floorplan-check: 144 lane block RAMs fixed, a missing one caught"

# the copy count of the synthesis flow on four copies of one reset and of one
# register, and once more without the keep attributes, which must fail
reset-keep-check: rtl/common/reset_sync.sv rtl/common/reg_copy.sv tests/cases/reset_copies/four_copies.sv
	mkdir -p $(BUILD)/reset_keep
	for keep in 1 0; do \
	  yosys -q -p "read_slang $^ --top four_copies; hierarchy -top four_copies; opt_clean; \
	    tee -q -o $(BUILD)/reset_keep/bits$$keep.txt dump w:*.reset_stage; \
	    tee -q -o $(BUILD)/reset_keep/copy_bits$$keep.txt dump w:*.copy_stage; \
	    $$(test $$keep = 1 && echo '$(KEEP_RESET_COPIES); $(KEEP_REGISTER_COPIES);') synth_ecp5 -nowidelut -top four_copies; \
	    tee -q -o $(BUILD)/reset_keep/kept$$keep.txt select -count t:TRELLIS_FF a:src=*reset_sync.sv* %i; \
	    tee -q -o $(BUILD)/reset_keep/copy_kept$$keep.txt select -count t:TRELLIS_FF a:src=*reg_copy.sv* %i" || exit 1; \
	done
	$(call COPIES_KEPT,$(BUILD)/reset_keep/bits1.txt $(BUILD)/reset_keep/kept1.txt)
	$(call COPIES_KEPT,$(BUILD)/reset_keep/copy_bits1.txt $(BUILD)/reset_keep/copy_kept1.txt,register copy)
	! $(call COPIES_KEPT,$(BUILD)/reset_keep/bits0.txt $(BUILD)/reset_keep/kept0.txt)
	! $(call COPIES_KEPT,$(BUILD)/reset_keep/copy_bits0.txt $(BUILD)/reset_keep/copy_kept0.txt,register copy)
	@echo "reset-keep-check: four copies of a reset and of a register kept, merged copies caught"

# Flip-flop repair before routing (pnr/ff_repair.py), on the SRAM controller
# alone, placed and routed three times side by side: as in the full flow; with
# every flip-flop off its median moved (hundreds of moves, each of which must
# leave a valid slice); and with those moves made without nextpnr's slice
# test, which the script's own check must catch. The summary must fail a seed
# whose repair report lacks its closing line.
FF_REPAIR_CHECK := $(BUILD)/ff_repair_check

ff-repair-check: pnr/ff_repair.py pnr/summary.py
	rm -rf $(FF_REPAIR_CHECK) && mkdir -p $(FF_REPAIR_CHECK)
	$(PYTHON) syn/cells_stub.py sim/cells/files.f $(FF_REPAIR_CHECK)/cells_stub.sv
	yosys -q -l $(FF_REPAIR_CHECK)/yosys.log -p "read_slang $(FF_REPAIR_CHECK)/cells_stub.sv \
	  $(shell cat rtl/common/files.f rtl/sram/files.f) --top sram_ctrl; \
	  synth_ecp5 -nowidelut -top sram_ctrl; setattr -unset syn_useioff; delete t:ODDRX1F t:BB; \
	  write_json $(FF_REPAIR_CHECK)/sram.json"
	for run in flow:8:none every:0:none fault:0:no-slice-test; do \
	  name=$${run%%:*}; rest=$${run#*:}; dir=$(FF_REPAIR_CHECK)/$$name; mkdir -p $$dir; \
	  ( FF_REPAIR_LIMIT=$${rest%%:*} FF_REPAIR_FAULT=$${rest#*:} FF_REPAIR_REPORT=$$dir/ff_repair.txt \
	    timeout 900 $(NEXTPNR) --out-of-context --placer static --seed 2 --timing-allow-fail \
	    --json $(FF_REPAIR_CHECK)/sram.json --pre-pack syn/sram_ooc_clocks.py --pre-route pnr/ff_repair.py \
	    --report $$dir/report.json -q -l $$dir/nextpnr.log > $$dir/out.txt 2>&1; echo $$? > $$dir/status ) & \
	done; wait
	test "$$(cat $(FF_REPAIR_CHECK)/flow/status)" = 0
	grep -q '^ff_repair: [0-9]* moves in all' $(FF_REPAIR_CHECK)/flow/ff_repair.txt
	test "$$(cat $(FF_REPAIR_CHECK)/every/status)" = 0
	test "$$(sed -n 's/^ff_repair: \([0-9]*\) moves in all.*/\1/p' $(FF_REPAIR_CHECK)/every/ff_repair.txt)" -ge 100
	test "$$(cat $(FF_REPAIR_CHECK)/fault/status)" != 0
	grep -q 'cells left wrong, first .* in an invalid slice' $(FF_REPAIR_CHECK)/fault/out.txt
	! grep -q 'moves in all' $(FF_REPAIR_CHECK)/fault/ff_repair.txt
	$(PYTHON) pnr/summary.py --need-repair --out $(FF_REPAIR_CHECK)/flow.md $(FF_REPAIR_CHECK)/flow \
	  > $(FF_REPAIR_CHECK)/flow.out || true
	! grep -q 'flip-flop repair' $(FF_REPAIR_CHECK)/flow.out
	! $(PYTHON) pnr/summary.py --need-repair --out $(FF_REPAIR_CHECK)/fault.md $(FF_REPAIR_CHECK)/fault \
	  > $(FF_REPAIR_CHECK)/fault.out
	grep -q 'flip-flop repair report has no closing line' $(FF_REPAIR_CHECK)/fault.out
	@echo "ff-repair-check: $$(sed -n 's/^ff_repair: \([0-9]*\) moves.*/\1/p' $(FF_REPAIR_CHECK)/flow/ff_repair.txt) and $$(sed -n 's/^ff_repair: \([0-9]*\) moves.*/\1/p' $(FF_REPAIR_CHECK)/every/ff_repair.txt) moves left valid slices; moves without the slice test and a missing report line caught"

# place and route, four seeds side by side, the committed seed first
pnr: $(IMPL)/pnr_summary.md pnr-endpoints

$(IMPL)/seeds.done: $(IMPL)/trg_top_pnr.json $(IMPL)/pnr.hash
	rm -f $@ $(IMPL)/pnr_summary.md
	$(foreach s,$(PNR_SEEDS),rm -rf $(IMPL)/seed$(s) && mkdir -p $(IMPL)/seed$(s);)
	$(foreach s,$(PNR_SEEDS),( FF_REPAIR_REPORT=$(IMPL)/seed$(s)/ff_repair.txt /usr/bin/time -f '%e s, %M kB' -o $(IMPL)/seed$(s)/time.txt \
	  $(NEXTPNR) $(PNR_FLAGS) --seed $(s) $(foreach f,$(LPF_FILES),--lpf $(f)) --pre-place pnr/floorplan.py \
	  --pre-route pnr/ff_repair.py \
	  --json $(IMPL)/trg_top_pnr.json --write $(IMPL)/seed$(s)/routed.json \
	  --textcfg $(IMPL)/seed$(s)/trg_top.config --report $(IMPL)/seed$(s)/report.json \
	  --sdf $(IMPL)/seed$(s)/routed.sdf --placed-svg $(IMPL)/seed$(s)/placed.svg -q -l $(IMPL)/seed$(s)/nextpnr.log; \
	  echo $$? > $(IMPL)/seed$(s)/status; \
	  $(PYTHON) pnr/draw_placement.py $(IMPL)/seed$(s)/routed.json $(IMPL)/seed$(s)/placement.png; \
	  $(PYTHON) pnr/sta.py $(IMPL)/seed$(s)/routed.json $(IMPL)/seed$(s)/routed.sdf $(IMPL)/seed$(s)/report.json \
	    --out $(IMPL)/seed$(s)/endpoints.md --crossings-out $(IMPL)/seed$(s)/crossings.json \
	    > $(IMPL)/seed$(s)/endpoints.out 2>&1; \
	  echo $$? > $(IMPL)/seed$(s)/endpoints_status ) &) wait
	touch $@

# Every failing endpoint of each seed, from its SDF (pnr/sta.py). A seed whose
# analysis did not run, or disagrees with nextpnr, fails here.
pnr-endpoints: $(IMPL)/seeds.done
	$(foreach s,$(PNR_SEEDS),echo "seed $(s)"; cat $(IMPL)/seed$(s)/endpoints.out; \
	  test "$$(cat $(IMPL)/seed$(s)/endpoints_status)" = 0 || exit 1;)

# The endpoint analysis on a small routed design must agree with nextpnr's
# worst paths, and must fail on the same SDF with slower wires, on an SDF with
# a line it cannot read and on a missing SDF.
STA_CHECK := $(BUILD)/sta_check

sta-check: tests/cases/sta/sta_chain.sv tests/cases/sta/slow_wires.py pnr/sta.py
	rm -rf $(STA_CHECK) && mkdir -p $(STA_CHECK)
	yosys -q -p "read_verilog -sv tests/cases/sta/sta_chain.sv; synth_ecp5 -nowidelut -top sta_chain \
	  -json $(STA_CHECK)/chain.json"
	printf 'create_clock -period 4 -name clk [get_ports clk]\ncreate_clock -period 5 -name clk2 [get_ports clk2]\n' \
	  > $(STA_CHECK)/chain.sdc
	$(NEXTPNR) --placer static --seed 1 --timing-allow-fail --json $(STA_CHECK)/chain.json --sdc $(STA_CHECK)/chain.sdc \
	  --write $(STA_CHECK)/routed.json --sdf $(STA_CHECK)/routed.sdf --report $(STA_CHECK)/report.json \
	  -q -l $(STA_CHECK)/nextpnr.log
	$(PYTHON) pnr/sta.py $(STA_CHECK)/routed.json $(STA_CHECK)/routed.sdf $(STA_CHECK)/report.json \
	  --out $(STA_CHECK)/sta.md > $(STA_CHECK)/sta.out
	grep -Eq '^\| \$$glbnet\$$clk\$$TRELLIS_IO_IN \| 4.000 \| -[0-9.]+ \|.*\| [1-9][0-9]* \|' $(STA_CHECK)/sta.out
	$(PYTHON) tests/cases/sta/slow_wires.py $(STA_CHECK)/routed.sdf $(STA_CHECK)/slow.sdf
	! $(PYTHON) pnr/sta.py $(STA_CHECK)/routed.json $(STA_CHECK)/slow.sdf $(STA_CHECK)/report.json \
	  --out $(STA_CHECK)/slow.md > $(STA_CHECK)/slow.out
	grep -q 'disagrees with nextpnr' $(STA_CHECK)/slow.out
	sed '0,/(INTERCONNECT/s//(INTERCONECT/' $(STA_CHECK)/routed.sdf > $(STA_CHECK)/garbled.sdf
	! $(PYTHON) pnr/sta.py $(STA_CHECK)/routed.json $(STA_CHECK)/garbled.sdf $(STA_CHECK)/report.json \
	  --out $(STA_CHECK)/garbled.md > $(STA_CHECK)/garbled.out 2>&1
	grep -q 'unparsed line' $(STA_CHECK)/garbled.out
	! $(PYTHON) pnr/sta.py $(STA_CHECK)/routed.json $(STA_CHECK)/missing.sdf $(STA_CHECK)/report.json \
	  --out $(STA_CHECK)/missing.md > $(STA_CHECK)/missing.out 2>&1
	@echo "sta-check: endpoint analysis agrees with nextpnr; slower wires, a garbled line and a missing SDF caught"

# The summary judges the seeds by the release rule and is kept only when
# the rule is met; otherwise it is left as pnr_summary.md.failed.
$(IMPL)/pnr_summary.md: $(IMPL)/seeds.done
	$(PYTHON) pnr/summary.py --need-repair --allow-fail $(PNR_ALLOW_FAIL) --out $@.new $(foreach s,$(PNR_SEEDS),$(IMPL)/seed$(s)) \
	  && mv $@.new $@ || { mv $@.new $@.failed; exit 1; }

# bitstream from the committed (first) seed
bitstream: $(IMPL)/trg_top.bit

$(IMPL)/trg_top.bit: $(IMPL)/seeds.done
	test "$$(cat $(IMPL)/seed$(firstword $(PNR_SEEDS))/status)" = 0
	ecppack --compress $(IMPL)/seed$(firstword $(PNR_SEEDS))/trg_top.config $@

# Hold result of the summary, on one register pair (tests/cases/hold): both
# clocks from the pin must pass; the launch clock through logic, which nextpnr
# flags, must fail on its hold count; the capture clock through logic, which
# nextpnr misses, must fail as untrusted; a log cut after routing and a
# missing log must fail as unknown. The flagged pairs are routed with
# --timing-allow-fail and judged as if they were not, so that only the hold
# result can fail them.
HOLD_CHECK := $(BUILD)/hold_check
HOLD_ROW    = grep -q '^| seed1 | 0 | ? | $(1) | not met |' $(HOLD_CHECK)/$(2).out

pnr-hold-check: tests/cases/hold/hold_pair.sv pnr/summary.py
	rm -rf $(HOLD_CHECK) && mkdir -p $(HOLD_CHECK)
	for mode in 0 1 2; do \
	  yosys -q -l $(HOLD_CHECK)/mode$$mode.yosys.log -p "read_verilog -sv tests/cases/hold/hold_pair.sv; \
	    hierarchy -top hold_pair -chparam MODE $$mode; synth_ecp5 -nowidelut -top hold_pair \
	    -json $(HOLD_CHECK)/mode$$mode.json" || exit 1; \
	done
	for run in 0:1 0:2 1:1 2:1; do \
	  mode=$${run%:*}; seed=$${run#*:}; dir=$(HOLD_CHECK)/mode$$mode/seed$$seed; mkdir -p $$dir; \
	  ( $(NEXTPNR) --placer static --seed $$seed --freq 100 $$(test $$mode = 0 || echo --timing-allow-fail) \
	    --json $(HOLD_CHECK)/mode$$mode.json --report $$dir/report.json -q -l $$dir/nextpnr.log; \
	    echo $$? > $$dir/status ) & \
	done; wait
	mkdir -p $(HOLD_CHECK)/cut/seed1 $(HOLD_CHECK)/missing/seed1
	cp $(HOLD_CHECK)/mode0/seed1/status $(HOLD_CHECK)/mode0/seed1/report.json $(HOLD_CHECK)/cut/seed1/
	sed '/Routing complete/q' $(HOLD_CHECK)/mode0/seed1/nextpnr.log > $(HOLD_CHECK)/cut/seed1/nextpnr.log
	cp $(HOLD_CHECK)/mode0/seed1/status $(HOLD_CHECK)/mode0/seed1/report.json $(HOLD_CHECK)/missing/seed1/
	$(PYTHON) pnr/summary.py --out $(HOLD_CHECK)/clean.md $(HOLD_CHECK)/mode0/seed1 $(HOLD_CHECK)/mode0/seed2 \
	  > $(HOLD_CHECK)/clean.out
	grep -q '^| seed1 | 0 | ? | 0 | met |' $(HOLD_CHECK)/clean.out
	for case in mode2 mode1 cut missing; do \
	  ! $(PYTHON) pnr/summary.py --out $(HOLD_CHECK)/$$case.md $(HOLD_CHECK)/$$case/seed1 $(HOLD_CHECK)/mode0/seed2 \
	    > $(HOLD_CHECK)/$$case.out || exit 1; \
	done
	$(call HOLD_ROW,1,mode2)
	grep -q 'Hold/min time violation for path' $(HOLD_CHECK)/mode2.out
	$(call HOLD_ROW,unknown,mode1)
	grep -q 'clk-to-clk' $(HOLD_CHECK)/mode1.out
	$(call HOLD_ROW,unknown,cut)
	grep -q 'no timing report after routing' $(HOLD_CHECK)/cut.out
	$(call HOLD_ROW,unknown,missing)
	grep -q 'log not readable' $(HOLD_CHECK)/missing.out
	@echo "pnr-hold-check: clean pair passes; flagged, untrusted, cut and missing logs fail"
