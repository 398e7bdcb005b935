# Release checks: the smoke case on the synthesized netlist, clock crossings in the routed delays
.PHONY: netlist-smoke netlist-planted cdc-check
FULL_TARGETS += netlist-smoke netlist-planted cdc-check

RELEASE := $(BUILD)/release

# The netlist is the synthesis JSON with the yosys ECP5 models of its logic
# cells, read where they lie, inlined by yosys before it is written out as
# Verilog, because Verilator compiles 70,000 cell instances kept as modules
# far too slowly. Every logic cell must be inlined. What is left are the hard
# cells: the I/O and clock cells from sim/cells as in the RTL runs, and
# DP16KD and MULT18X18D from sim/cells/inferred.f, because the yosys DP16KD
# is a blackbox and there is no MULT18X18D model.
YOSYS_LATTICE = $(shell yosys-config --datdir)/lattice
NET_CELLS     = $(shell cat sim/cells/inferred.f)
NET_DIR      := $(RELEASE)/netlist
NET_LOGIC    := t:LUT4 t:TRELLIS_FF t:CCU2C t:TRELLIS_DPR16X4 t:PFUMX t:L6MUX21 t:\$$paramod*

netlist_verilog = yosys -q -l $(2).log -p "read_json $(1); delete =A:blackbox; \
  read_verilog -DNO_INCLUDES $(YOSYS_LATTICE)/common_sim.vh $(YOSYS_LATTICE)/ccu2c_sim.vh; \
  hierarchy -top trg_top; proc; flatten -wb; select -assert-none $(NET_LOGIC); opt_clean -purge; \
  write_verilog -noattr $(2)"
netlist_run = BUILD=$(1) /usr/bin/time -f '%e s, %M kB' -o $(1)/time.txt \
  $(PYTHON) scripts/run_tb.py --netlist $(2) $(foreach f,$(NET_CELLS),--cells $(f)) --timeout 3600 $(3) smoke

netlist-smoke: $(IMPL)/trg_top_chains.json
	mkdir -p $(NET_DIR)
	verilator --binary --timing -Wno-fatal -Wno-WIDTH --top-module tb_inferred sim/cells/DP16KD.sv -f sim/cells/inferred.f \
	  sim/cells/test/tb_inferred.sv -Mdir $(RELEASE)/cells -o tb > $(RELEASE)/cells.log 2>&1
	$(RELEASE)/cells/tb | grep -q '^PASS tb_inferred'
	$(RELEASE)/cells/tb +mutate | grep -q '^FAIL tb_inferred'
	$(call netlist_verilog,$<,$(NET_DIR)/trg_top.v)
	$(call netlist_run,$(NET_DIR),$(NET_DIR)/trg_top.v) | tee $(NET_DIR)/result.txt
	grep -q '^PASS smoke ' $(NET_DIR)/result.txt
	grep -q '^PASS smoke_bitflip failed as it must' $(NET_DIR)/result.txt
	@echo "netlist-smoke: smoke passes on the netlist, $$(tail -n 1 $(NET_DIR)/time.txt); flipped bit caught"

# One LUT of the output frames' CRC inverted in the netlist must fail the smoke case.
PLANT_DIR := $(RELEASE)/planted

netlist-planted: $(IMPL)/trg_top_chains.json
	mkdir -p $(PLANT_DIR)
	$(PYTHON) scripts/plant_netlist.py $< trg_top output_path.slots.crc $(PLANT_DIR)/trg_top.json
	$(call netlist_verilog,$(PLANT_DIR)/trg_top.json,$(PLANT_DIR)/trg_top.v)
	! $(call netlist_run,$(PLANT_DIR),$(PLANT_DIR)/trg_top.v,--no-bitflip) > $(PLANT_DIR)/result.txt
	grep -q '^FAIL smoke ' $(PLANT_DIR)/result.txt
	! grep -q 'timed out' $(PLANT_DIR)/result.txt
	@echo "netlist-planted: inverted CRC LUT caught: $$(grep '^FAIL smoke ' $(PLANT_DIR)/result.txt | cut -c1-120)"

# The bad inputs come first, because the routed run itself may fail.
CDC_CHECK   := $(PYTHON) pnr/cdc_check.py --spec doc/specification.rst
CDC_REPORTS  = $(foreach s,$(PNR_SEEDS),$(IMPL)/seed$(s)/report.json)
CDC_LISTS    = $(foreach s,$(PNR_SEEDS),--endpoints $(IMPL)/seed$(s)/crossings.json)
CDC_LIST_1   = --endpoints $(IMPL)/seed$(firstword $(PNR_SEEDS))/crossings.json

cdc-check: $(IMPL)/seeds.done
	mkdir -p $(RELEASE)
	! $(CDC_CHECK) --tighten 0.1 $(firstword $(CDC_REPORTS)) > $(RELEASE)/cdc_tight.out
	grep -q 'exceeds the bound 0.1 ns' $(RELEASE)/cdc_tight.out
	! $(CDC_CHECK) --tighten 0.1 $(firstword $(CDC_REPORTS)) $(CDC_LIST_1) > $(RELEASE)/cdc_tight_lists.out
	grep -q 'exceeds the bound 0.1 ns' $(RELEASE)/cdc_tight_lists.out
	echo '{"paths": []}' > $(RELEASE)/cdc_no_endpoints.json
	! $(CDC_CHECK) $(firstword $(CDC_REPORTS)) --endpoints $(RELEASE)/cdc_no_endpoints.json > $(RELEASE)/cdc_no_endpoints.out
	grep -q 'no endpoints section' $(RELEASE)/cdc_no_endpoints.out
	! $(CDC_CHECK) tests/cases/cdc/unlisted.json > $(RELEASE)/cdc_unlisted.out
	grep -q 'spare.seen_TRELLIS_FF_Q.M (1.66 ns) belongs to no listed crossing' $(RELEASE)/cdc_unlisted.out
	! $(CDC_CHECK) tests/cases/cdc/strobe_late.json > $(RELEASE)/cdc_strobe_late.out
	grep -q '3.90 ns exceeds the bound 3.67 ns .* (crossing strobe)' $(RELEASE)/cdc_strobe_late.out
	echo '{"fmax": {}, "utilization": {}}' > $(RELEASE)/cdc_no_paths.json
	! $(CDC_CHECK) $(RELEASE)/cdc_no_paths.json > $(RELEASE)/cdc_no_paths.out
	grep -q 'no critical_paths section' $(RELEASE)/cdc_no_paths.out
	sed 's/hold at the shared edge, 12.5 ns setup/hold at the shared edge, 12 ns setup/' \
	  doc/specification.rst > $(RELEASE)/cdc_spec.rst
	! $(PYTHON) pnr/cdc_check.py --spec $(RELEASE)/cdc_spec.rst $(firstword $(CDC_REPORTS)) > $(RELEASE)/cdc_spec.out
	grep -q 'specification row [0-9]* .*12 ns setup.* differs' $(RELEASE)/cdc_spec.out
	$(CDC_CHECK) --out $(IMPL)/cdc_check.md $(CDC_REPORTS) $(CDC_LISTS)
	@echo "cdc-check: every endpoint between clocks within its crossing's bound; tight bound, unlisted crossing, late crossing strobe, missing sections and table change caught"
