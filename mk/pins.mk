# Frozen pinout: generation and checks
PINS_BUILD := $(BUILD)/pins

CI_TARGETS += pins-check

.PHONY: pinout pins-check pins-regen pins-broken pins-place

pinout:
	$(PYTHON) scripts/pinout.py

pins-check: pins-regen pins-broken pins-place
	$(PYTHON) scripts/check_pinout.py

# committed files must match the generator
pins-regen:
	mkdir -p $(PINS_BUILD)
	$(PYTHON) scripts/pinout.py --lpf $(PINS_BUILD)/trg_top.lpf --doc $(PINS_BUILD)/pinout.rst
	diff -u constraints/trg_top.lpf $(PINS_BUILD)/trg_top.lpf
	diff -u doc/pinout.rst $(PINS_BUILD)/pinout.rst

pins-broken:
	$(PYTHON) tests/pinout/run_broken.py --work $(PINS_BUILD)/broken

# Place a stub with the real port list on the committed LPF, so nextpnr's own
# checks (sites, bank voltages) see every pin
pins-place:
	mkdir -p $(PINS_BUILD)
	$(PYTHON) scripts/check_pinout.py --stub $(PINS_BUILD)/stub.sv
	yosys -q -l $(PINS_BUILD)/stub_yosys.log -p "read_slang $(PINS_BUILD)/stub.sv; synth_ecp5 -top trg_top -json $(PINS_BUILD)/stub.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static --json $(PINS_BUILD)/stub.json \
	  --lpf constraints/trg_top.lpf --textcfg $(PINS_BUILD)/stub.config -q -l $(PINS_BUILD)/stub_pnr.log
	ecppack $(PINS_BUILD)/stub.config $(PINS_BUILD)/stub.bit
