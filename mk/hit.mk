# Hit path: lint, unit testbenches, out-of-context timing of one bank and one lane receiver

HIT_FILES := $(shell cat rtl/pkg/files.f rtl/common/files.f rtl/hit/files.f)
HIT_OOC   := $(BUILD)/hit_ooc
# The static placer loops on the bank with some seeds (its block RAM overlap
# stays at 25 %), so the seeds are fixed and each run is bounded.
HIT_PNR   := timeout 900 nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static

.PHONY: hit-lint hit-unit hit-ooc hit-lockstep streak-proof
CI_TARGETS += hit-lint hit-unit streak-proof

hit-lint:
	verilator --lint-only -Wall --top-module hit_path tb/unit/hit/lint.vlt $(HIT_FILES) sim/cells/PDPW16KD.sv \
	  sim/cells/DP16KD.sv

hit-unit:
	BUILD=$(BUILD) sh tb/unit/hit/run.sh
	@echo "hit-unit: four testbenches pass, all five planted faults caught"

# Outside CI. The bank against its version at BANK_REF, port by port and
# cycle by cycle, for changes that must keep its behaviour exactly.
BANK_REF ?= 104e432

hit-lockstep:
	BUILD=$(BUILD) BANK_REF=$(BANK_REF) sh tb/unit/hit/lockstep.sh
	@echo "hit-lockstep: the bank matches $(BANK_REF) on every seed, the planted fault caught"

# Outside CI. Each block is timed alone against a third more than its clock:
# the bank at 107 MHz (match 80 MHz), the receiver at 160 MHz (link 120 MHz).
hit-ooc:
	mkdir -p $(HIT_OOC)
	$(PYTHON) syn/cells_stub.py sim/cells/files.f $(HIT_OOC)/cells_stub.sv
	yosys -q -l $(HIT_OOC)/bank_yosys.log -p "read_slang $(HIT_OOC)/cells_stub.sv rtl/pkg/trg_pkg.sv \
	  rtl/hit/hit_pkg.sv rtl/hit/hit_ebr512x36.sv rtl/hit/hit_ebr2048x36.sv rtl/hit/hit_bank.sv --top hit_bank; \
	  synth_ecp5 -nowidelut -top hit_bank -json $(HIT_OOC)/bank.json; tee -o $(HIT_OOC)/bank_stat.txt stat"
	yosys -q -l $(HIT_OOC)/lane_yosys.log -p "read_slang $(HIT_OOC)/cells_stub.sv rtl/pkg/trg_pkg.sv rtl/hit/hit_pkg.sv \
	  rtl/hit/hit_rom1024x18.sv rtl/hit/hit_lane_rx.sv --top hit_lane_rx; \
	  synth_ecp5 -nowidelut -top hit_lane_rx -json $(HIT_OOC)/lane.json; tee -o $(HIT_OOC)/lane_stat.txt stat"
	$(HIT_PNR) --seed 3 --freq 107 --json $(HIT_OOC)/bank.json -l $(HIT_OOC)/bank_pnr.log > /dev/null 2>&1 & bank=$$!; \
	$(HIT_PNR) --seed 1 --freq 160 --json $(HIT_OOC)/lane.json -l $(HIT_OOC)/lane_pnr.log > /dev/null 2>&1 & lane=$$!; \
	status=0; wait $$bank || status=1; wait $$lane || status=1; \
	grep "Max frequency" $(HIT_OOC)/bank_pnr.log $(HIT_OOC)/lane_pnr.log | tail -n 2; exit $$status

# The receiver's streaks as saturating counters against shift registers of
# ones, for the three sizes it uses, proved by induction to agree in every
# state; a counter that stops one short must fail.
STREAK_PROOF = yosys -q -l $(BUILD)/streak/n$(1)_m$(2).log -p "read_verilog -sv -formal tests/cases/streak/streak_pair.sv; \
  chparam -set N $(1) -set MUTATE $(2) streak_pair; prep -top streak_pair; async2sync; \
  sat -tempinduct -prove-asserts -verify -set-init-zero -seq 1 -maxsteps 40"

streak-proof: tests/cases/streak/streak_pair.sv
	rm -rf $(BUILD)/streak && mkdir -p $(BUILD)/streak
	$(foreach n,3 15 16,$(call STREAK_PROOF,$(n),0) && grep -q 'Induction step proven' $(BUILD)/streak/n$(n)_m0.log &&) true
	$(foreach n,3 15 16,! $(call STREAK_PROOF,$(n),1) > /dev/null 2>&1 &&) true
	@echo "streak-proof: counters equal to shift registers of ones for 3, 15 and 16; a short counter caught"
