BUILD ?= ../build/model
THREADS ?= 4
RUMUR ?= rumur
CC ?= cc
MODELS := messages pipeline

.PHONY: model test cases counterexample

model: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%.c: murphi/%.m
	@mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# A model passes only when the verifier exits 0 and says so, within five minutes.
$(BUILD)/%.log: $(BUILD)/%
	timeout 300 $< > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	grep -q "No error found" $@.tmp
	mv $@.tmp $@
	@grep -A3 "State Space Explored" $@

test:
	python3 test_model.py

cases:
	python3 gen_cases.py

# Rebuilds one model with one adopted rule switched off, for example
#   make counterexample MODEL=pipeline RULE=R_CREDITS
# and expects the verifier to find the error trace, which is kept in the log.
counterexample:
	@test -n "$(MODEL)" -a -n "$(RULE)" || { echo "set MODEL and RULE"; exit 1; }
	@mkdir -p $(BUILD)
	grep -q "^  $(RULE): true;" murphi/$(MODEL).m
	sed "s/^  $(RULE): true;/  $(RULE): false;/" murphi/$(MODEL).m > $(BUILD)/$(MODEL)_$(RULE).m
	$(RUMUR) --threads $(THREADS) --output $(BUILD)/$(MODEL)_$(RULE).c $(BUILD)/$(MODEL)_$(RULE).m
	$(CC) -O2 -mcx16 -o $(BUILD)/$(MODEL)_$(RULE) $(BUILD)/$(MODEL)_$(RULE).c -lpthread
	timeout 300 $(BUILD)/$(MODEL)_$(RULE) > $(BUILD)/$(MODEL)_$(RULE).log 2>&1; test $$? -eq 1
	@grep -E "Assertion failed|deadlock|error" $(BUILD)/$(MODEL)_$(RULE).log | head -3
	@echo "trace in $(BUILD)/$(MODEL)_$(RULE).log"
