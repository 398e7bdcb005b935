# Top level: directed tests of clocks, resets, the timing block and the out phase
.PHONY: top-unit
CI_TARGETS += top-unit

# The four tests, and beside them a copy of the out reset sequencer that
# releases the out domain without its phase check, which out_phase_retry
# must catch.
top-unit:
	mkdir -p $(BUILD)
	MUTATE=phase BUILD=$(BUILD) sh tb/unit/top/run.sh > $(BUILD)/unit_top_phase.txt 2>&1 & fault=$$!; \
	BUILD=$(BUILD) sh tb/unit/top/run.sh; status=$$?; \
	if wait $$fault; then echo "FAIL top-unit: phase check removed, not caught"; exit 1; fi; \
	grep -q "^FAIL out_phase_retry" $(BUILD)/unit_top_phase.txt || { cat $(BUILD)/unit_top_phase.txt; exit 1; }; \
	exit $$status
	@echo "top-unit: four tests pass, out release without phase check caught"
