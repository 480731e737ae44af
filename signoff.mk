# SIGN-OFF
# make signoff rebuilds both levels to GDS, runs the sign-off command on the slice and then the top, and
# runs the project's own checks. It takes hours and runs outside CI. Every step runs even when an earlier
# one fails, and the target fails at the end if any did.
SIGNOFF_CORES := 8

.PHONY: signoff signoff-slice signoff-top scan-slice scan-top xcheck

signoff:
	@failed=""; \
	for step in signoff-slice signoff-top scan-slice scan-top xcheck own-checks; do \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

signoff-slice: $(SLICE_BUILD)/final.gds $(SLICE_BUILD)/views/sgw_slice.lef
	signoff run signoff/sgw_slice.toml -j $(SIGNOFF_CORES) --out build/signoff/full_slice

signoff-top: $(TOP_BUILD)/final.gds
	signoff run signoff/sgw_top.toml -j $(SIGNOFF_CORES) --out build/signoff/full_top

scan-slice: $(SLICE_BUILD)/final.odb
	bash tests/scan/run.sh slice $(SLICE_BUILD)/final.v

scan-top: $(TOP_BUILD)/final.odb $(SLICE_BUILD)/final.odb
	bash tests/scan/run.sh top $(TOP_BUILD)/final.v $(SLICE_BUILD)/final.v

xcheck:
	bash tests/xcheck/run.sh
