# Planted faults: every active row of the table must be caught by its check
PLANT_JOBS    ?= 2
PLANT_TIMEOUT ?= 1800

CI_TARGETS += planted

.PHONY: planted planted-selftest

planted: planted-selftest
	$(PYTHON) scripts/plant_bugs.py run --build $(BUILD) --jobs $(PLANT_JOBS) --timeout $(PLANT_TIMEOUT)

# The operators are tested on sample lines, and the runner must report a caught
# fault, a missed one and one it cannot place
planted-selftest:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/planted/test_operators.py
	mkdir -p $(BUILD)/planted-selftest
	! $(PYTHON) scripts/plant_bugs.py run --table tests/cases/planted/selftest.tsv \
	  --build $(BUILD)/planted-selftest > $(BUILD)/planted-selftest/run.log 2>&1
	grep -q '^caught s1 by pins-regen at ' $(BUILD)/planted-selftest/run.log
	grep -q '^MISSED s2 by pins-regen: the check passed on the mutant' $(BUILD)/planted-selftest/run.log
	grep -q '^MISSED s3: cannot apply, original line not found' $(BUILD)/planted-selftest/run.log
	grep -qx '1 passed, 2 failed' $(BUILD)/planted-selftest/run.log
	@echo "planted-selftest: runner reports caught, missed and unplaced faults"
