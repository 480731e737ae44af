SHELL := /bin/bash
.DEFAULT_GOAL := ci-flow

YOSYS := yosys
OPENROAD := openroad -no_init -threads 4 -exit
ROUTE_THREADS := 7
OPENROAD_PYTHON := openroad -python -no_init -exit

KIT_BUILD := build/kit
KIT_MANIFEST := $(KIT_BUILD)/manifest.txt

# A stamp holds the MD5 sums of a stage's inputs and is rewritten only when they change. A stage then runs
# again when the content of an input changes, and not for a file's date alone, so a build folder that
# comes back from an earlier session is judged by what it holds.
define update_stamp
@mkdir -p $(@D)
@md5sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs a tool with its log, reports the run time, and shows the log's end on a failure.
define run_stage
@mkdir -p $(dir $(1))
@start=$$(date +%s); \
	if $(2) > $(1) 2>&1; then \
		echo "$(notdir $(basename $(1))): $$(( $$(date +%s) - start )) s"; \
	else \
		tail -40 $(1); echo "$(notdir $(basename $(1))) failed, see $(1)"; exit 1; \
	fi
endef

.PHONY: kit ci ci-flow clean FORCE

kit: $(KIT_MANIFEST)

# KIT
$(KIT_BUILD)/stamps/kit.md5: flow/lib/kit_longlife.tcl FORCE
	$(update_stamp)

$(KIT_MANIFEST): $(KIT_BUILD)/stamps/kit.md5
	$(call run_stage,$(KIT_BUILD)/logs/kit.log,tclsh flow/lib/kit_longlife.tcl $(KIT_BUILD))

include flow/slice/slice.mk
-include flow/top/top.mk
include views.mk
include ci.mk
include signoff.mk
-include checks.mk

# CI
ci: ci-flow

ci-flow: check-slice

clean:
	rm -rf $(KIT_BUILD) $(SLICE_BUILD) $(TOP_BUILD)
