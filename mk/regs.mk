# Register bus: lint of rtl/regs, and the unit testbench with its planted faults
.PHONY: regs-lint regs-unit
CI_TARGETS += regs-lint regs-unit

regs-lint:
	verilator --lint-only -Wall --timing --top-module trg_top rtl/regs/lint.vlt \
	  -f sim/cells/files.f $(RTL_FILES)

# The clean build and the build with planted faults run side by side, one
# core each. Each fault must fail its own section of the testbench.
regs-unit:
	mkdir -p $(BUILD)
	MUTATE=1 JOBS=1 BUILD=$(BUILD) sh tb/unit/regs/run.sh > $(BUILD)/unit_regs_faults.txt 2>&1 & fault=$$!; \
	JOBS=1 BUILD=$(BUILD) sh tb/unit/regs/run.sh; status=$$?; \
	if wait $$fault; then echo "FAIL regs-unit: planted faults not caught"; exit 1; fi; \
	grep -q "^FAIL sequence_rules" $(BUILD)/unit_regs_faults.txt || { cat $(BUILD)/unit_regs_faults.txt; exit 1; }; \
	grep -q "^FAIL reset_in_flight" $(BUILD)/unit_regs_faults.txt || { cat $(BUILD)/unit_regs_faults.txt; exit 1; }; \
	grep -q "^PASS status_in_reset" $(BUILD)/unit_regs_faults.txt || { cat $(BUILD)/unit_regs_faults.txt; exit 1; }; \
	grep -q "reg_stats record taken before its read was through" $(BUILD)/unit_regs_mutant/run.log || { echo "FAIL regs-unit: stale record not flagged"; exit 1; }; \
	for section in counters first_cycle_after_reset counter_stress counter_rounds statistics clock_stop; do \
	  grep -q "^FAIL $$section" $(BUILD)/unit_regs_faults.txt || { cat $(BUILD)/unit_regs_faults.txt; exit 1; }; \
	done; \
	exit $$status
	@echo "regs-unit: testbench passes, every planted fault caught"

# Outside CI. The eth side of the bus with its bridges at 167 MHz (eth 125 MHz;
# every bridge clock gets the same constraint), the match register block at
# 107 MHz (match 80 MHz) and a link register block at 160 MHz (link 120 MHz),
# each alone, one seed each side by side.
REGS_OOC  := $(BUILD)/regs_ooc
REGS_PNR  := timeout 900 nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static
REGS_BASE := $(REGS_OOC)/cells_stub.sv rtl/pkg/trg_pkg.sv rtl/common/cdc_sync.sv rtl/common/reset_sync.sv rtl/common/cdc_pulse.sv rtl/common/reg_copy.sv rtl/common/reg_port.sv \
             rtl/match/match_pkg.sv rtl/regs/reg_pkg.sv rtl/regs/reg_ebr512x36.sv rtl/regs/reg_counter_ram.sv

.PHONY: regs-ooc
FULL_TARGETS += regs-ooc

regs-ooc:
	mkdir -p $(REGS_OOC)
	$(PYTHON) syn/cells_stub.py sim/cells/files.f $(REGS_OOC)/cells_stub.sv
	yosys -q -l $(REGS_OOC)/master_yosys.log -p "read_slang $(REGS_BASE) rtl/regs/reg_bridge.sv rtl/regs/reg_bus.sv \
	  rtl/regs/reg_handler.sv rtl/regs/reg_stats.sv rtl/regs/reg_master.sv --top reg_master; \
	  synth_ecp5 -nowidelut -top reg_master -json $(REGS_OOC)/master.json; tee -o $(REGS_OOC)/master_stat.txt stat"
	yosys -q -l $(REGS_OOC)/match_yosys.log -p "read_slang $(REGS_BASE) rtl/regs/reg_match_block.sv --top reg_match_block; \
	  synth_ecp5 -nowidelut -top reg_match_block -json $(REGS_OOC)/match.json; tee -o $(REGS_OOC)/match_stat.txt stat"
	yosys -q -l $(REGS_OOC)/link_yosys.log -p "read_slang $(REGS_BASE) rtl/regs/reg_link_block.sv --top reg_link_block; \
	  synth_ecp5 -nowidelut -top reg_link_block -json $(REGS_OOC)/link.json; tee -o $(REGS_OOC)/link_stat.txt stat"
	$(REGS_PNR) --seed 1 --freq 167 --json $(REGS_OOC)/master.json -l $(REGS_OOC)/master_pnr.log > /dev/null 2>&1 & master=$$!; \
	$(REGS_PNR) --seed 1 --freq 107 --json $(REGS_OOC)/match.json -l $(REGS_OOC)/match_pnr.log > /dev/null 2>&1 & match=$$!; \
	status=0; wait $$master || status=1; wait $$match || status=1; \
	$(REGS_PNR) --seed 1 --freq 160 --json $(REGS_OOC)/link.json -l $(REGS_OOC)/link_pnr.log > /dev/null 2>&1 || status=1; \
	grep "Max frequency" $(REGS_OOC)/master_pnr.log $(REGS_OOC)/match_pnr.log $(REGS_OOC)/link_pnr.log | tail -n 13; \
	exit $$status
