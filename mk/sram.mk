# SRAM controller: lint, unit testbench with planted faults, out-of-context timing

SRAM_FILES := $(shell cat rtl/common/files.f rtl/sram/files.f) sim/cells/ODDRX1F.sv sim/cells/BB.sv sim/cells/PDPW16KD.sv
SRAM_OOC   := $(BUILD)/sram_ooc
SRAM_PNR   := timeout 1200 nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static

.PHONY: sram-lint sram-unit sram-ooc
CI_TARGETS   += sram-lint sram-unit
FULL_TARGETS += sram-ooc

# Verilator, and read_slang, which also rejects a use before declaration.
sram-lint:
	verilator --lint-only -Wall --top-module sram_ctrl tb/unit/sram/lint.vlt $(SRAM_FILES)
	mkdir -p $(BUILD)/sram_lint
	$(PYTHON) syn/cells_stub.py sim/cells/files.f $(BUILD)/sram_lint/cells_stub.sv
	yosys -q -p "read_slang $(BUILD)/sram_lint/cells_stub.sv $(shell cat rtl/common/files.f rtl/sram/files.f) --top sram_ctrl"

sram-unit:
	BUILD=$(BUILD) sh tb/unit/sram/run.sh
	@echo "sram-unit: testbench passes, each planted fault caught"

# Outside CI. The sram side is timed at 160 MHz (120 MHz) and the eth side at
# 167 MHz (125 MHz), each against its own clock. Out of context the ports
# have no I/O cells, so the I/O register attributes, the clock output cell
# and the data pin buffers are dropped here and their registers stay in the
# fabric.
sram-ooc:
	mkdir -p $(SRAM_OOC)
	$(PYTHON) syn/cells_stub.py sim/cells/files.f $(SRAM_OOC)/cells_stub.sv
	yosys -q -l $(SRAM_OOC)/yosys.log -p "read_slang $(SRAM_OOC)/cells_stub.sv \
	  $(shell cat rtl/common/files.f rtl/sram/files.f) --top sram_ctrl; \
	  synth_ecp5 -nowidelut -top sram_ctrl; setattr -unset syn_useioff; delete t:ODDRX1F t:BB; \
	  write_json $(SRAM_OOC)/sram.json; tee -o $(SRAM_OOC)/stat.txt stat"
	$(SRAM_PNR) --seed 1 --json $(SRAM_OOC)/sram.json --pre-pack syn/sram_ooc_clocks.py \
	  -l $(SRAM_OOC)/pnr_1.log > /dev/null 2>&1 & one=$$!; \
	$(SRAM_PNR) --seed 2 --json $(SRAM_OOC)/sram.json --pre-pack syn/sram_ooc_clocks.py \
	  -l $(SRAM_OOC)/pnr_2.log > /dev/null 2>&1 & two=$$!; \
	status=0; wait $$one || status=1; wait $$two || status=1; \
	grep "Max frequency" $(SRAM_OOC)/pnr_1.log $(SRAM_OOC)/pnr_2.log; exit $$status
