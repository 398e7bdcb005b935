# CDC primitives
.PHONY: common-unit
CI_TARGETS += common-unit

common-unit:
	BUILD=$(BUILD) sh tb/unit/common/run.sh
	! MUTATE=1 BUILD=$(BUILD) sh tb/unit/common/run.sh > /dev/null
	@echo "common-unit: broken gray code caught"
