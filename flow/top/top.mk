TOP_BUILD := build/top
TOP_FLOW := flow/top
TOP_ENV := FLOW_SETUP=$(TOP_FLOW)/setup.tcl
TOP_RTL := $(shell echo 'source $(TOP_FLOW)/setup.tcl; puts [join [concat $$rtl_files $$synth_replacements]]' | tclsh)
TOP_SETUP := $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/func.sdc $(TOP_FLOW)/shift.sdc flow/lib/load.tcl $(KIT_MANIFEST)

# The top reads the slice's views once the slice flow has written them, and a stand-in until then.
TOP_SLICE_VIEWS := $(wildcard build/slice/views/sgw_slice.lef build/slice/views/sgw_slice_*.lib) \
	$(TOP_BUILD)/placeholder/sgw_slice.lef

.PHONY: synth-top floorplan-top place-top grt-top cts-top clean-top

synth-top: $(TOP_BUILD)/1_synth.v
floorplan-top: $(TOP_BUILD)/2_floorplan.odb $(TOP_BUILD)/bumps.txt
place-top: $(TOP_BUILD)/3_place.odb
grt-top: $(TOP_BUILD)/4_grt_trial.odb
cts-top: $(TOP_BUILD)/5_cts_trial.odb

# STAMPS
$(TOP_BUILD)/stamps/synth.md5: $(TOP_RTL) flow/lib/synth.tcl $(TOP_FLOW)/setup.tcl $(TOP_SLICE_VIEWS) $(KIT_MANIFEST) FORCE
	$(update_stamp)

$(TOP_BUILD)/stamps/floorplan.md5: $(TOP_BUILD)/1_synth.v flow/lib/floorplan.tcl flow/lib/pdn.tcl \
		$(TOP_FLOW)/floorplan.tcl $(TOP_SETUP) FORCE
	$(update_stamp)

$(TOP_BUILD)/stamps/bumps.md5: $(TOP_BUILD)/2_floorplan.odb $(TOP_FLOW)/bumps.tcl $(TOP_FLOW)/setup.tcl FORCE
	$(update_stamp)

$(TOP_BUILD)/stamps/place.md5: $(TOP_BUILD)/2_floorplan.odb flow/lib/place.tcl flow/lib/report.tcl $(TOP_SETUP) FORCE
	$(update_stamp)

$(TOP_BUILD)/stamps/grt.md5: $(TOP_BUILD)/3_place.odb $(TOP_FLOW)/route_trial.tcl $(TOP_SETUP) FORCE
	$(update_stamp)

$(TOP_BUILD)/stamps/cts.md5: $(TOP_BUILD)/3_place.odb $(TOP_FLOW)/clock.tcl $(TOP_SETUP) FORCE
	$(update_stamp)

# STAGES
$(TOP_BUILD)/placeholder/sgw_slice.lef: $(TOP_FLOW)/slice_placeholder.py
	python3 $< $(TOP_BUILD)/placeholder

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/stamps/synth.md5
	$(call run_stage,$(TOP_BUILD)/logs/1_synth.log,$(TOP_ENV) $(YOSYS) -c flow/lib/synth.tcl)

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/stamps/floorplan.md5
	$(call run_stage,$(TOP_BUILD)/logs/2_floorplan.log,$(TOP_ENV) $(OPENROAD) flow/lib/floorplan.tcl)

$(TOP_BUILD)/bumps.txt: $(TOP_BUILD)/stamps/bumps.md5
	$(call run_stage,$(TOP_BUILD)/logs/bumps.log,$(TOP_ENV) $(OPENROAD) $(TOP_FLOW)/bumps.tcl)

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/stamps/place.md5
	$(call run_stage,$(TOP_BUILD)/logs/3_place.log,$(TOP_ENV) $(OPENROAD) flow/lib/place.tcl)

# TRIALS
$(TOP_BUILD)/4_grt_trial.odb: $(TOP_BUILD)/stamps/grt.md5
	$(call run_stage,$(TOP_BUILD)/logs/4_grt_trial.log,$(TOP_ENV) $(OPENROAD) $(TOP_FLOW)/route_trial.tcl)

$(TOP_BUILD)/5_cts_trial.odb: $(TOP_BUILD)/stamps/cts.md5
	$(call run_stage,$(TOP_BUILD)/logs/5_cts_trial.log,$(TOP_ENV) $(OPENROAD) $(TOP_FLOW)/clock.tcl)

clean-top:
	rm -rf $(TOP_BUILD)
