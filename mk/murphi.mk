# Model checks of the readout protocol (rumur), outside CI
MURPHI_BUILD  := $(BUILD)/murphi
MURPHI_MODELS := readout_msgs ring_pipeline
RUMUR_FLAGS   := --deadlock-detection stuck --threads 2
MURPHI_LIMIT  := 300

FULL_TARGETS += model

# murphi-% and murphi-seeded-% stay off .PHONY, which would skip their pattern rules
.PHONY: model murphi-tools

model: $(MURPHI_MODELS:%=murphi-%) $(MURPHI_MODELS:%=murphi-seeded-%)

murphi-tools:
	@command -v rumur >/dev/null || { echo "model: rumur not found (apt-get install rumur)"; exit 1; }
	@command -v cc >/dev/null || { echo "model: no C compiler"; exit 1; }
	rumur --version
	mkdir -p $(MURPHI_BUILD)

# Every model must finish without error within the limit; an unreached cover
# property counts as an error
murphi-%: model/murphi/%.m murphi-tools
	rumur $(RUMUR_FLAGS) --output $(MURPHI_BUILD)/$*.c $<
	cc -O2 -mcx16 -o $(MURPHI_BUILD)/$* $(MURPHI_BUILD)/$*.c -lpthread
	timeout $(MURPHI_LIMIT) $(MURPHI_BUILD)/$* > $(MURPHI_BUILD)/$*.log 2>&1 \
	  || { grep -v "states explored in\|liveness constraints proved" $(MURPHI_BUILD)/$*.log | tail -40; \
	       echo "model: $* FAILED"; exit 1; }
	grep -q "No error found" $(MURPHI_BUILD)/$*.log
	@echo "model: $* passed, $$(grep 'rules fired in' $(MURPHI_BUILD)/$*.log | tr -s ' \t' ' ')"

# The seeded bug frees one unit more than the acknowledgement; it must be caught
murphi-seeded-%: model/murphi/%.m murphi-tools
	sed 's/ACK_EXTRA *: 0;/ACK_EXTRA : 1;/' $< > $(MURPHI_BUILD)/$*_seeded.m
	! cmp -s $< $(MURPHI_BUILD)/$*_seeded.m
	rumur $(RUMUR_FLAGS) --output $(MURPHI_BUILD)/$*_seeded.c $(MURPHI_BUILD)/$*_seeded.m
	cc -O2 -mcx16 -o $(MURPHI_BUILD)/$*_seeded $(MURPHI_BUILD)/$*_seeded.c -lpthread
	timeout $(MURPHI_LIMIT) $(MURPHI_BUILD)/$*_seeded > $(MURPHI_BUILD)/$*_seeded.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "error(s) found" $(MURPHI_BUILD)/$*_seeded.log; then \
	    echo "model: seeded bug in $* NOT caught (exit $$status)"; exit 1; fi
	@echo "model: seeded bug in $* caught: $$(grep -m1 -E 'failed|violated|Assertion' $(MURPHI_BUILD)/$*_seeded.log | tr -s ' \t' ' ')"
