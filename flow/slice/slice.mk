SLICE_BUILD := build/slice
SLICE_FLOW := flow/slice
SLICE_ENV := FLOW_SETUP=$(SLICE_FLOW)/setup.tcl
SLICE_RTL := $(shell echo 'source $(SLICE_FLOW)/setup.tcl; puts [join [concat $$rtl_files $$synth_replacements]]' | tclsh)
SLICE_SETUP := $(SLICE_FLOW)/setup.tcl $(SLICE_FLOW)/func.sdc $(SLICE_FLOW)/shift.sdc flow/lib/load.tcl $(KIT_MANIFEST)

.PHONY: synth-slice floorplan-slice place-slice cts-slice views-slice check-slice clean-slice

synth-slice: $(SLICE_BUILD)/1_synth.v
floorplan-slice: $(SLICE_BUILD)/2_floorplan.odb
place-slice: $(SLICE_BUILD)/3_place.odb
cts-slice: $(SLICE_BUILD)/4_cts.odb
views-slice: $(SLICE_BUILD)/views/sgw_slice.lef

# STAMPS
$(SLICE_BUILD)/stamps/synth.md5: $(SLICE_RTL) flow/lib/synth.tcl $(SLICE_FLOW)/setup.tcl $(KIT_MANIFEST) FORCE
	$(update_stamp)

$(SLICE_BUILD)/stamps/floorplan.md5: $(SLICE_BUILD)/1_synth.v flow/lib/floorplan.tcl flow/lib/pdn.tcl \
		$(SLICE_FLOW)/floorplan.tcl $(SLICE_SETUP) FORCE
	$(update_stamp)

$(SLICE_BUILD)/stamps/place.md5: $(SLICE_BUILD)/2_floorplan.odb flow/lib/place.tcl flow/lib/report.tcl $(SLICE_SETUP) FORCE
	$(update_stamp)

$(SLICE_BUILD)/stamps/cts.md5: $(SLICE_BUILD)/3_place.odb flow/lib/cts.tcl flow/lib/report.tcl $(SLICE_FLOW)/clock.tcl \
		$(SLICE_SETUP) FORCE
	$(update_stamp)

$(SLICE_BUILD)/stamps/views.md5: $(SLICE_BUILD)/4_cts.odb flow/lib/views.tcl $(SLICE_SETUP) FORCE
	$(update_stamp)

# STAGES
$(SLICE_BUILD)/1_synth.v: $(SLICE_BUILD)/stamps/synth.md5
	$(call run_stage,$(SLICE_BUILD)/logs/1_synth.log,$(SLICE_ENV) $(YOSYS) -c flow/lib/synth.tcl)

$(SLICE_BUILD)/2_floorplan.odb: $(SLICE_BUILD)/stamps/floorplan.md5
	$(call run_stage,$(SLICE_BUILD)/logs/2_floorplan.log,$(SLICE_ENV) $(OPENROAD) flow/lib/floorplan.tcl)

$(SLICE_BUILD)/3_place.odb: $(SLICE_BUILD)/stamps/place.md5
	$(call run_stage,$(SLICE_BUILD)/logs/3_place.log,$(SLICE_ENV) $(OPENROAD) flow/lib/place.tcl)

$(SLICE_BUILD)/4_cts.odb: $(SLICE_BUILD)/stamps/cts.md5
	$(call run_stage,$(SLICE_BUILD)/logs/4_cts.log,$(SLICE_ENV) $(OPENROAD) flow/lib/cts.tcl)

# The views are written in one session per corner, slow first, and the abstract with the slow view.
$(SLICE_BUILD)/views/sgw_slice.lef: $(SLICE_BUILD)/stamps/views.md5
	$(call run_stage,$(SLICE_BUILD)/logs/5_views_slow.log,$(SLICE_ENV) FLOW_CORNER=slow FLOW_VIEW_SOURCE=4_cts.odb \
		$(OPENROAD) flow/lib/views.tcl)
	$(call run_stage,$(SLICE_BUILD)/logs/5_views_fast.log,$(SLICE_ENV) FLOW_CORNER=fast FLOW_VIEW_SOURCE=4_cts.odb \
		$(OPENROAD) flow/lib/views.tcl)

# CHECKS
check-slice: $(SLICE_BUILD)/3_place.odb
	$(call run_stage,$(SLICE_BUILD)/logs/check_func.log,$(SLICE_ENV) FLOW_MODE=func FLOW_CHECK_INPUT=3_place.odb \
		$(OPENROAD) flow/lib/check.tcl)
	$(call run_stage,$(SLICE_BUILD)/logs/check_shift.log,$(SLICE_ENV) FLOW_MODE=shift FLOW_CHECK_INPUT=3_place.odb \
		$(OPENROAD) flow/lib/check.tcl)
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(SLICE_BUILD)/3_place.odb $(SLICE_FLOW)/setup.tcl

clean-slice:
	rm -rf $(SLICE_BUILD)
