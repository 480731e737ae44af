RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
BUILD ?= $(abspath $(CURDIR)/../../build/model)

RUMUR_FLAGS = --threads $(THREADS) --colour off
CFLAGS = -O2 -mcx16

# CHECKED CONFIGURATIONS
# Each model is checked as written. table_pipeline is also checked with displaced bank
# reads, and with one idle cycle inside the read-modify-write and no hold of
# same-bucket lookups.
CHECKS = face_exchange table_pipeline table_pipeline_stall table_pipeline_gap

# EXPECTED FAILURES
# Each of these turns off one rule of the design and must reproduce the
# counterexample that README.rst lists for it.
FAILURES = face_exchange_target_slot table_pipeline_target_slot table_pipeline_early_busy

.PHONY: model clean $(CHECKS) $(FAILURES)
.SECONDARY:

model: $(CHECKS) $(FAILURES)

$(BUILD):
	mkdir -p $@

# MODEL SOURCES
$(BUILD)/face_exchange.m: face_exchange.m | $(BUILD)
	cp $< $@

$(BUILD)/table_pipeline.m: table_pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/table_pipeline_stall.m: table_pipeline.m | $(BUILD)
	sed 's/^  BANK_STALLS: false;/  BANK_STALLS: true;/' $< > $@
	grep -q 'BANK_STALLS: true' $@

$(BUILD)/table_pipeline_gap.m: table_pipeline.m | $(BUILD)
	sed -e 's/^  RMW_GAP: 0;/  RMW_GAP: 1;/' \
	    -e 's/^  HOLD_SAME_BUCKET: true;/  HOLD_SAME_BUCKET: false;/' $< > $@
	grep -q '^  RMW_GAP: 1;' $@

$(BUILD)/face_exchange_target_slot.m: face_exchange.m | $(BUILD)
	sed 's/^  REQUESTER_HOLDS_SLOT: true;/  REQUESTER_HOLDS_SLOT: false;/' $< > $@
	grep -q 'REQUESTER_HOLDS_SLOT: false' $@

$(BUILD)/table_pipeline_target_slot.m: table_pipeline.m | $(BUILD)
	sed 's/^  REQUESTER_HOLDS_SLOT: true;/  REQUESTER_HOLDS_SLOT: false;/' $< > $@
	grep -q 'REQUESTER_HOLDS_SLOT: false' $@

$(BUILD)/table_pipeline_early_busy.m: table_pipeline.m | $(BUILD)
	sed 's/^  BUSY_SAMPLED_AFTER_UNMAP: true;/  BUSY_SAMPLED_AFTER_UNMAP: false;/' $< > $@
	grep -q 'BUSY_SAMPLED_AFTER_UNMAP: false' $@

# VERIFIERS
# The message model has no clock, so a state with no enabled rule is a deadlock. The
# pipeline model always has its clock edge enabled and is held to its liveness properties.
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection $(if $(filter face_exchange%,$*),stuck,off) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# RUNS
$(CHECKS): %: $(BUILD)/%.verifier
	@echo "checking $@"
	@$< > $(BUILD)/$@.log 2>&1 || { grep -v ' thread ' $(BUILD)/$@.log | tail -40; exit 1; }
	@grep -q 'No error found' $(BUILD)/$@.log
	@grep -E 'states, .* rules fired' $(BUILD)/$@.log

face_exchange_target_slot table_pipeline_target_slot table_pipeline_early_busy: %: $(BUILD)/%.verifier
	@echo "checking that $@ fails"
	@if $< > $(BUILD)/$@.log 2>&1; then echo "$@ passed but must fail"; exit 1; fi
	@grep -q 'slot written while a read of it is in flight' $(BUILD)/$@.log
	@grep -E 'Assertion failed' $(BUILD)/$@.log

clean:
	rm -f $(BUILD)/*.m $(BUILD)/*.c $(BUILD)/*.verifier $(BUILD)/*.log
