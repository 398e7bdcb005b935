# Event builder: lint, unit testbench with its planted fault, out-of-context timing
EVB_FILES := $(shell cat rtl/pkg/files.f rtl/common/files.f rtl/evb/files.f)
EVB_OOC   := $(BUILD)/evb_ooc
EVB_SEEDS ?= 1 2

.PHONY: evb-lint evb-unit evb-ooc arrival-wait-proof
CI_TARGETS   += evb-lint evb-unit arrival-wait-proof
FULL_TARGETS += evb-ooc

evb-lint:
	verilator --lint-only -Wall --top-module evb_core rtl/evb/lint.vlt $(EVB_FILES)

# The tests, and beside them a build that assembles records 55 crossings
# early, which the early-accept test must catch.
evb-unit:
	mkdir -p $(BUILD)
	PLANTED=1 BUILD=$(BUILD) sh tb/unit/evb/run.sh > $(BUILD)/unit_evb_planted.txt 2>&1 & fault=$$!; \
	BUILD=$(BUILD) sh tb/unit/evb/run.sh; status=$$?; \
	if wait $$fault; then echo "FAIL evb-unit: early assembly not caught"; exit 1; fi; \
	grep -q "^FAIL early" $(BUILD)/unit_evb_planted.txt || { cat $(BUILD)/unit_evb_planted.txt; exit 1; }; \
	exit $$status
	@echo "evb-unit: tests pass, early assembly caught"

# Outside CI: evb_core alone, match clock at 107 MHz (80 MHz), out and sram
# clocks at 160 MHz (120 MHz)
evb-ooc:
	mkdir -p $(EVB_OOC)
	yosys -q -l $(EVB_OOC)/yosys.log -p "read_slang $(EVB_FILES) --top evb_core; \
	  synth_ecp5 -nowidelut -top evb_core -json $(EVB_OOC)/evb.json; tee -o $(EVB_OOC)/stat.txt stat"
	printf '%s\n' \
	  'create_clock -period 9.35 -name clk [get_ports clk]' \
	  'create_clock -period 6.25 -name out_clk [get_ports out_clk]' \
	  'create_clock -period 6.25 -name sram_clk [get_ports sram_clk]' > $(EVB_OOC)/evb.sdc
	for seed in $(EVB_SEEDS); do \
	  timeout 1800 nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static --out-of-context \
	    --seed $$seed --json $(EVB_OOC)/evb.json --sdc $(EVB_OOC)/evb.sdc \
	    --report $(EVB_OOC)/report_$$seed.json -q -l $(EVB_OOC)/pnr_$$seed.log > /dev/null 2>&1 & \
	done; wait
	$(PYTHON) tb/unit/evb/ooc_check.py $(foreach s,$(EVB_SEEDS),$(EVB_OOC)/report_$(s).json)

# The queue's arrival wait (one adder after the crossing count) equals the
# wait of the arrival's ages for every count, window end and limit, proved
# with sat on the queue's own functions; the form without the wrap
# correction must fail.
QUEUE_WAIT = $(BUILD)/queue_wait
QUEUE_WAIT_PROOF = yosys -q -l $(QUEUE_WAIT)/$(1).log -p "read_slang $(QUEUE_WAIT)/$(1).sv --top queue_wait_check; \
  prep -top queue_wait_check; async2sync; sat -prove-asserts -verify"

arrival-wait-proof: rtl/evb/evb_queue.sv tests/cases/queue_wait/wrapper.py
	rm -rf $(QUEUE_WAIT) && mkdir -p $(QUEUE_WAIT)
	$(PYTHON) tests/cases/queue_wait/wrapper.py rtl/evb/evb_queue.sv $(QUEUE_WAIT)/design.sv
	$(PYTHON) tests/cases/queue_wait/wrapper.py rtl/evb/evb_queue.sv $(QUEUE_WAIT)/no_wrap.sv --drop-wrap
	$(call QUEUE_WAIT_PROOF,design)
	grep -q 'no model found: SUCCESS' $(QUEUE_WAIT)/design.log
	! $(call QUEUE_WAIT_PROOF,no_wrap) > /dev/null 2>&1
	grep -q 'model found: FAIL' $(QUEUE_WAIT)/no_wrap.log
	@echo "arrival-wait-proof: arrival wait equal to the wait of the ages for every input; the form without the wrap correction caught"
