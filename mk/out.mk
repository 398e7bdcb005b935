# Track receiver, slot table and output link
OUT_BUILD := $(BUILD)/out
OUT_RTL   := $(shell cat rtl/pkg/files.f rtl/common/files.f rtl/out/files.f)

CI_TARGETS   += out-lint out-unit write-hold-proof
FULL_TARGETS += out-ooc

.PHONY: out-lint out-unit out-ooc write-hold-proof

# The track write window's flag equals its count's zero test in every state,
# proved by induction; a copy whose flag drops a cycle early must fail.
WRITE_HOLD_PROOF = yosys -q -l $(OUT_BUILD)/write_hold_$(2).log -p "read_verilog -sv -formal $(1); \
  prep -top trk_write_hold; async2sync; sat -tempinduct -prove-asserts -verify -set-init-zero -seq 1 -maxsteps 40"

write-hold-proof: rtl/out/trk_write_hold.sv
	mkdir -p $(OUT_BUILD)
	$(call WRITE_HOLD_PROOF,rtl/out/trk_write_hold.sv,design)
	grep -q 'Induction step proven' $(OUT_BUILD)/write_hold_design.log
	sed "s/count\[3:1\] != 3'd0/count[3:2] != 2'd0/" rtl/out/trk_write_hold.sv > $(OUT_BUILD)/trk_write_hold_short.sv
	! cmp -s rtl/out/trk_write_hold.sv $(OUT_BUILD)/trk_write_hold_short.sv
	! $(call WRITE_HOLD_PROOF,$(OUT_BUILD)/trk_write_hold_short.sv,short) > /dev/null 2>&1
	grep -q 'model found for base case: FAIL' $(OUT_BUILD)/write_hold_short.log
	@echo "write-hold-proof: window flag equal to the count's zero test; a flag that drops early caught"

out-lint:
	verilator --lint-only -Wall --top-module out_path tb/unit/out/lint.vlt $(OUT_RTL)

# the tests, then a copy with the receive pipeline one cycle short and one
# whose deskew never learns the lane lags, each of which must fail
out-unit:
	BUILD=$(BUILD) sh tb/unit/out/run.sh
	! MUTATE=1 SWEEP_END=-1 BUILD=$(BUILD) sh tb/unit/out/run.sh > $(BUILD)/unit_out_mutant.txt
	grep -q "^FAIL phases" $(BUILD)/unit_out_mutant.txt
	! MUTATE=lag SWEEP_END=-1 ONLY="skew" BUILD=$(BUILD) sh tb/unit/out/run.sh > $(BUILD)/unit_out_mutant_lag.txt
	grep -q "^FAIL full_reset .*skew=45" $(BUILD)/unit_out_mutant_lag.txt
	grep -q "^FAIL skew_change" $(BUILD)/unit_out_mutant_lag.txt
	@echo "out-unit: short receive pipeline and unlearnt lane lags caught"

# Out-of-context place and route of out_path alone: track and out clocks at
# 160 MHz (120 MHz in the design), match clock at 107 MHz (80 MHz)
OUT_SEEDS ?= 1 2

out-ooc:
	mkdir -p $(OUT_BUILD)
	yosys -q -l $(OUT_BUILD)/ooc_yosys.log -p "read_slang $(OUT_RTL) --top out_path; $(KEEP_RESET_COPIES); synth_ecp5 -top out_path -json $(OUT_BUILD)/ooc.json"
	printf '%s\n' \
	  'create_clock -period 6.25 -name trk_clk [get_ports trk_clk]' \
	  'create_clock -period 6.25 -name out_clk [get_ports out_clk]' \
	  'create_clock -period 9.35 -name clk [get_ports clk]' > $(OUT_BUILD)/ooc.sdc
	for seed in $(OUT_SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static --out-of-context --seed $$seed \
	    --json $(OUT_BUILD)/ooc.json --sdc $(OUT_BUILD)/ooc.sdc --report $(OUT_BUILD)/ooc_$$seed.json \
	    -q -l $(OUT_BUILD)/ooc_$$seed.log > /dev/null 2>&1 & \
	done; wait
	$(PYTHON) tb/unit/out/ooc_check.py $(foreach s,$(OUT_SEEDS),$(OUT_BUILD)/ooc_$(s).json)
