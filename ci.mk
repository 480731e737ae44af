# CI
# The checks that run on every landing. The function checks and the slice's placement run side by side
# under make -j.
SIGNOFF_CI_CORES := 4

.PHONY: ci test model signoff-function-slice signoff-function-top early-slice early-top

ci: test signoff-function-top signoff-function-slice early-slice early-top

test:
	python3 -m pytest -q tests/model
	bash tests/face_latency/run.sh
	bash tests/xcheck/run.sh

model:
	$(MAKE) -C model/murphi model

signoff-function-top:
	signoff run signoff/sgw_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CI_CORES) --out build/signoff/ci_top

signoff-function-slice: signoff-function-top
	signoff run signoff/sgw_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CI_CORES) --out build/signoff/ci_slice

early-slice: check-slice
	signoff run signoff/sgw_slice.toml --early $(SLICE_BUILD)/3_place.odb --out build/signoff/early_slice

early-top: $(TOP_BUILD)/1_synth.v
	signoff run signoff/sgw_top.toml --early $(TOP_BUILD)/1_synth.v --out build/signoff/early_top
