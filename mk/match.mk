# Matching path: lint, unit testbenches, out-of-context timing of the crossbar and one engine

MATCH_RTL   := $(shell cat rtl/pkg/files.f) rtl/common/reset_sync.sv rtl/common/reg_copy.sv $(shell cat rtl/match/files.f)
MATCH_FILES := $(MATCH_RTL) sim/cells/LUT4.sv
MATCH_TB    := tb/unit/match/match_store_pkg.sv tb/unit/match/match_ref_pkg.sv \
               tb/unit/match/match_bank_model.sv tb/unit/match/tb_match.sv
MATCH_CUT   := rtl/pkg/trg_pkg.sv rtl/match/match_pkg.sv tb/unit/match/tb_match_cut.sv
MATCH_UNIT  := $(BUILD)/match/unit
MATCH_OOC   := $(BUILD)/match/ooc
MATCH_VL    := verilator --binary --timing -Wno-fatal -Wno-WIDTH -j 2 --top-module tb_match
MATCH_PNR   := nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 107
MATCH_SEEDS := 1 2 3

.PHONY: match-lint match-unit match-unit-mutant match-ooc match-area
CI_TARGETS += match-lint match-unit

match-lint:
	verilator --lint-only -Wall --top-module match_core rtl/match/lint.vlt $(MATCH_FILES)

# Two builds: the specification's budget of 44 cycles (envelope, aborts, load)
# and a large budget under which no job may abort (arithmetic, order, crossbar, reset).
# The residual window is checked against the weighted cut on its own, and once
# more with every window one too wide, which must fail.
match-unit:
	mkdir -p $(MATCH_UNIT)
	verilator --binary -Wno-fatal -Wno-WIDTH --top-module tb_match_cut -Mdir $(MATCH_UNIT)/cut \
	  $(MATCH_CUT) > $(MATCH_UNIT)/cut_build.log 2>&1
	$(MATCH_VL) -GJOB_BUDGET=44 -Mdir $(MATCH_UNIT)/b44 $(MATCH_FILES) $(MATCH_TB) \
	  > $(MATCH_UNIT)/b44.log 2>&1 & pid=$$!; \
	$(MATCH_VL) -GJOB_BUDGET=120 -Mdir $(MATCH_UNIT)/b120 $(MATCH_FILES) $(MATCH_TB) \
	  > $(MATCH_UNIT)/b120.log 2>&1 || exit 1; \
	wait $$pid
	$(MATCH_UNIT)/cut/Vtb_match_cut > $(MATCH_UNIT)/cut.log 2>&1
	! $(MATCH_UNIT)/cut/Vtb_match_cut +radius_error=1 > $(MATCH_UNIT)/cut_wide.log 2>&1
	grep -q '^ERROR' $(MATCH_UNIT)/cut_wide.log
	grep -h -e '^cut:' $(MATCH_UNIT)/cut.log
	grep -q '^PASS' $(MATCH_UNIT)/cut.log
	$(MATCH_UNIT)/b120/Vtb_match +suite=func > $(MATCH_UNIT)/func.log 2>&1
	$(MATCH_UNIT)/b44/Vtb_match +suite=budget > $(MATCH_UNIT)/budget.log 2>&1
	grep -h -e '^func:' -e '^budget:' -e '^empty' -e '^beat envelope' -e '^heavy abort' -e '^random at rate' \
	  $(MATCH_UNIT)/func.log $(MATCH_UNIT)/budget.log
	grep -q '^PASS' $(MATCH_UNIT)/func.log
	grep -q '^PASS' $(MATCH_UNIT)/budget.log

# Outside CI. The comparator tree is turned round (a later hypothesis wins a
# tie) in a copy of the engine; the hand-computed tie case must fail. A copy
# of the crossbar that lets builder beats leave the bank slice while the
# builder is not ready must fail the builder case.
match-unit-mutant:
	mkdir -p $(MATCH_UNIT)/mutant
	sed 's/return high.votes > low.votes ? high : low;/return high.votes >= low.votes ? high : low;/' \
	  rtl/match/match_engine.sv > $(MATCH_UNIT)/mutant/match_engine.sv
	! cmp -s rtl/match/match_engine.sv $(MATCH_UNIT)/mutant/match_engine.sv
	$(MATCH_VL) -GJOB_BUDGET=120 -Mdir $(MATCH_UNIT)/mutant/vl \
	  $(subst rtl/match/match_engine.sv,$(MATCH_UNIT)/mutant/match_engine.sv,$(MATCH_FILES)) $(MATCH_TB) \
	  > $(MATCH_UNIT)/mutant/build.log 2>&1
	! $(MATCH_UNIT)/mutant/vl/Vtb_match +suite=func > $(MATCH_UNIT)/mutant/func.log 2>&1
	grep -q '^ERROR' $(MATCH_UNIT)/mutant/func.log
	@echo "match-unit-mutant: reversed tie rule caught"
	sed 's/assign near_ready\[b\]    = !tag.builder || bld_ret_ready\[b\];/assign near_ready[b] = 1'"'"'b1;/' \
	  rtl/match/match_xbar.sv > $(MATCH_UNIT)/mutant/match_xbar.sv
	! cmp -s rtl/match/match_xbar.sv $(MATCH_UNIT)/mutant/match_xbar.sv
	$(MATCH_VL) -GJOB_BUDGET=120 -Mdir $(MATCH_UNIT)/mutant/xbar \
	  $(subst rtl/match/match_xbar.sv,$(MATCH_UNIT)/mutant/match_xbar.sv,$(MATCH_FILES)) $(MATCH_TB) \
	  > $(MATCH_UNIT)/mutant/xbar_build.log 2>&1
	! $(MATCH_UNIT)/mutant/xbar/Vtb_match +suite=func > $(MATCH_UNIT)/mutant/xbar_func.log 2>&1
	grep -q '^ERROR.*builder' $(MATCH_UNIT)/mutant/xbar_func.log
	@echo "match-unit-mutant: builder beats lost at a low ready caught"

# Outside CI. Each block alone at a third above the match clock, seeds side by side.
match-ooc:
	mkdir -p $(MATCH_OOC)
	$(PYTHON) syn/cells_stub.py sim/cells/files.f $(MATCH_OOC)/cells_stub.sv
	yosys -q -l $(MATCH_OOC)/xbar_yosys.log -p "read_slang $(MATCH_OOC)/cells_stub.sv $(MATCH_RTL) --top match_xbar; \
	  $(KEEP_RESET_COPIES); $(KEEP_REGISTER_COPIES); synth_ecp5 -nowidelut -top match_xbar -json $(MATCH_OOC)/xbar.json; tee -o $(MATCH_OOC)/xbar_stat.txt stat"
	yosys -q -l $(MATCH_OOC)/engine_yosys.log -p "read_slang $(MATCH_RTL) --top match_engine; \
	  synth_ecp5 -nowidelut -top match_engine -json $(MATCH_OOC)/engine.json; tee -o $(MATCH_OOC)/engine_stat.txt stat"
	for block in xbar engine; do \
	  for seed in $(MATCH_SEEDS); do \
	    $(MATCH_PNR) --seed $$seed --json $(MATCH_OOC)/$$block.json \
	      -l $(MATCH_OOC)/$${block}_seed$$seed.log > /dev/null 2>&1 & \
	  done; \
	  wait; \
	done
	for block in xbar engine; do \
	  met=0; \
	  for seed in $(MATCH_SEEDS); do \
	    grep 'Max frequency for clock' $(MATCH_OOC)/$${block}_seed$$seed.log | tail -1; \
	    grep 'Max frequency for clock' $(MATCH_OOC)/$${block}_seed$$seed.log | tail -1 | grep -q PASS && met=$$((met + 1)); \
	  done; \
	  echo "$$block: $$met of $(words $(MATCH_SEEDS)) seeds meet 107 MHz"; \
	  test $$met -gt 0 || exit 1; \
	done

# Outside CI. Cell count of the whole matching path with its default settings.
match-area:
	mkdir -p $(MATCH_OOC)
	$(PYTHON) syn/cells_stub.py sim/cells/files.f $(MATCH_OOC)/cells_stub.sv
	yosys -q -l $(MATCH_OOC)/core_yosys.log -p "read_slang $(MATCH_OOC)/cells_stub.sv $(MATCH_RTL) --top match_core; \
	  $(KEEP_RESET_COPIES); $(KEEP_REGISTER_COPIES); synth_ecp5 -nowidelut -top match_core; tee -q -o $(MATCH_OOC)/core_stat.txt stat"
	grep -E '^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|MULT18X18D)$$' $(MATCH_OOC)/core_stat.txt
	awk '$$2 == "LUT4" {l = $$1} $$2 == "CCU2C" {c = $$1} END {if (!l || !c) exit 1; \
	  print "match_core: " l + 2 * c " logic cells (LUT4 plus two per CCU2C)"}' $(MATCH_OOC)/core_stat.txt
