# Top-level testbench
.PHONY: tb tb-full tb-selftest tb-4state tb-cov
CI_TARGETS   += tb
FULL_TARGETS += tb-full tb-selftest tb-4state tb-cov

TB_CODEC := tb/top/tb_pkg.sv tb/top/tb_codec.sv

tb:
	BUILD=$(BUILD) $(PYTHON) scripts/run_tb.py

tb-full:
	BUILD=$(BUILD) $(PYTHON) scripts/run_tb.py --full

# the testbench's own coder and its drivers and checker against a stand-in
# board, in both simulators, with every planted fault caught
tb-selftest:
	mkdir -p $(BUILD)/tb/codec
	verilator --binary --timing -Wno-fatal -Wno-lint --top-module tb_codec -Mdir $(BUILD)/tb/codec/obj \
	  -o tb_codec $(TB_CODEC) > $(BUILD)/tb/codec/build.log 2>&1
	$(BUILD)/tb/codec/obj/tb_codec | grep '^PASS codec'
	$(BUILD)/tb/codec/obj/tb_codec +mutate | grep '^FAIL codec'
	iverilog -g2012 -s tb_codec -o $(BUILD)/tb/codec/tb_codec.vvp $(TB_CODEC)
	vvp -n $(BUILD)/tb/codec/tb_codec.vvp | grep '^PASS codec'
	vvp -n $(BUILD)/tb/codec/tb_codec.vvp +mutate | grep '^FAIL codec'
	BUILD=$(BUILD) $(PYTHON) scripts/run_tb.py --standin
	BUILD=$(BUILD) $(PYTHON) scripts/run_tb.py --standin --simulator icarus

# Four-state run of a case whose host reads a register once every domain has
# left reset, up to the reply: no unknown control output once frames flow.
# Icarus cannot parse the RTL's assignment patterns, so it runs the netlist
# that yosys elaborates, before any technology mapping. opt -fast cuts the
# Icarus compile from about ten minutes to under three.
# dffunmap turns every clock enable and synchronous reset back into a mux in
# front of the flip-flop. Written as "if (enable)", an unknown enable would
# keep the old value in Icarus and hide an unknown that the mux passes on.
TB_NET := $(BUILD)/tb/netlist

tb-4state:
	mkdir -p $(TB_NET)
	$(PYTHON) syn/cells_stub.py sim/cells/files.f $(TB_NET)/cells_stub.sv
	yosys -q -l $(TB_NET)/yosys.log -p "read_slang $(TB_NET)/cells_stub.sv \
	  $(foreach f,$(RTL_LISTS),-f $(f)) --top trg_top --unroll-limit=100000; \
	  hierarchy -check -top trg_top; proc; flatten; opt -fast; bwmuxmap; opt_clean; dffunmap; \
	  write_verilog -noattr $(TB_NET)/trg_top.v"
	BUILD=$(BUILD) $(PYTHON) scripts/run_tb.py --simulator icarus --netlist $(TB_NET)/trg_top.v --stop-after 345 \
	  --no-bitflip r_first_request

# The bar must fail on the smoke case alone before the whole case list is judged.
COVERAGE_BAR := 90.0

tb-cov:
	mkdir -p $(BUILD)/tb
	! BUILD=$(BUILD) $(PYTHON) scripts/run_tb.py --coverage --no-bitflip --min-coverage $(COVERAGE_BAR) smoke \
	  > $(BUILD)/tb/cov_reduced.out
	grep -q '^PASS smoke' $(BUILD)/tb/cov_reduced.out
	grep -q '^FAIL coverage .* below the bar of $(COVERAGE_BAR)%' $(BUILD)/tb/cov_reduced.out
	BUILD=$(BUILD) $(PYTHON) scripts/run_tb.py --coverage --no-bitflip --min-coverage $(COVERAGE_BAR)
