# OWN CHECKS
OWN_BUILD := build/own_checks
OWN_TOP := sgw_top
OWN_ODB_PYTHON := openroad -python -no_init -exit

OWN_SLICE_DB := build/slice/final.odb
OWN_TOP_DB := build/top/final.odb
OWN_SLICE_NETLIST := build/slice/final.v
OWN_TOP_NETLIST := build/top/final.v
OWN_SLICE_SPEF := build/slice/final.spef
OWN_TOP_SPEF := build/top/final.spef
OWN_KIT := build/kit
OWN_SDC := func=flow/top/func.sdc shift=flow/top/shift.sdc
OWN_CORNERS := slow typical fast
OWN_SLICE_INSTANCES := u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7
OWN_SLICE_REPORT := build/signoff/full_slice/report.json
OWN_TOP_REPORT := build/signoff/full_top/report.json

.PHONY: own-checks

# Every check runs even when an earlier one has failed. The summary then fails the target if any did.
own-checks:
	@mkdir -p $(OWN_BUILD)
	@rm -f $(OWN_BUILD)/*.rows $(OWN_BUILD)/summary.txt
	@results=""; \
	echo "== flat_timing"; \
	python3 scripts/checks/flat_timing.py --top $(OWN_TOP) --top-netlist $(OWN_TOP_NETLIST) \
		--block-netlist $(OWN_SLICE_NETLIST) --top-spef $(OWN_TOP_SPEF) --block-spef $(OWN_SLICE_SPEF) \
		--instances $(OWN_SLICE_INSTANCES) --sdc $(OWN_SDC) --corners $(OWN_CORNERS) --kit $(OWN_KIT) \
		--out $(OWN_BUILD); \
	results="$$results flat_timing=$$?"; \
	echo "== clock_insertion"; \
	python3 scripts/checks/clock_insertion.py --figures $(OWN_BUILD)/flat_func_slow.txt \
		--domain clk=595 clk_ctl=714 --skew 100 --out $(OWN_BUILD); \
	results="$$results clock_insertion=$$?"; \
	echo "== transitions"; \
	python3 scripts/checks/transitions.py --folder $(OWN_BUILD) --corners $(OWN_CORNERS) --data 150 --clock 80 \
		--out $(OWN_BUILD); \
	results="$$results transitions=$$?"; \
	echo "== clock_layers_slice"; \
	$(OWN_ODB_PYTHON) scripts/checks/clock_layers.py $(OWN_SLICE_DB) --level slice --layers M5 M6 \
		--out $(OWN_BUILD); \
	results="$$results clock_layers_slice=$$?"; \
	echo "== clock_layers_top"; \
	$(OWN_ODB_PYTHON) scripts/checks/clock_layers.py $(OWN_TOP_DB) --level top --layers M6 M7 \
		--block-masters sgw_slice --out $(OWN_BUILD); \
	results="$$results clock_layers_top=$$?"; \
	echo "== slvt_share"; \
	$(OWN_ODB_PYTHON) scripts/checks/slvt_share.py --top $(OWN_TOP_DB) --block $(OWN_SLICE_DB) --copies 8 \
		--max-share 25 --out $(OWN_BUILD); \
	results="$$results slvt_share=$$?"; \
	echo "== floorplan_figures"; \
	$(OWN_ODB_PYTHON) scripts/checks/floorplan_figures.py --block $(OWN_SLICE_DB) --top $(OWN_TOP_DB) \
		--copies 8 --utilization-target 53 --max-utilization 53.5 --max-channel 12 --out $(OWN_BUILD); \
	results="$$results floorplan_figures=$$?"; \
	echo "== ir_drop"; \
	python3 scripts/checks/ir_drop.py --reports slice=$(OWN_SLICE_REPORT) top=$(OWN_TOP_REPORT) \
		--rails VDD VSS --max-drop 2.0 --out $(OWN_BUILD); \
	results="$$results ir_drop=$$?"; \
	python3 scripts/checks/summary.py $(OWN_BUILD) $$results
