# RELEASE 1.3 CANCEL MUTANTS
# Each run applies one patch of eco/cancel_mutants/ to a copy of the release
# 1.3 sources and runs the bench on it through the sign-off command, with a
# copy of the design file that names the copy. The run named design has no
# patch. Every run must end with the verdict named here. The patch
# cancel_ignores_core_reset changes only the answer to a cancel whose access
# phase spans the fall of rst_n, which the interface leaves free, so the bench
# must pass on it. make eco3-cancel-proof proves that it differs nowhere else.
CANCEL_MUTANTS := $(ECO3)/cancel_mutants
CANCEL_MUTANT_RUNS := design:PASS cancel_idle_accepted:FAIL send_loses:FAIL \
    cancel_without_write_done:FAIL bit1_from_bit0:FAIL id_unchanged:FAIL \
    cancel_keeps_queue:FAIL cancel_any_start_write:FAIL cancel_on_status_busy:FAIL \
    status_queued_until_idle:FAIL cancel_ignores_core_reset:PASS
CANCEL_MUTANT_PATCHES := $(wildcard eco/cancel_mutants/*.patch)

.PHONY: eco3-cancel-mutants
eco3-cancel-mutants: $(ECO3_SRC)/.patched $(CANCEL_MUTANT_PATCHES)
	@rm -rf $(CANCEL_MUTANTS)
	@failed=0; \
	for run in $(CANCEL_MUTANT_RUNS); do \
	    variant=$${run%:*}; \
	    expected=$${run#*:}; \
	    work=$(CANCEL_MUTANTS)/$$variant; \
	    mkdir -p $$work; \
	    cp -r $(ECO3_SRC) $$work/src || exit 1; \
	    if [ $$variant != design ]; then \
	        patch -p1 --quiet --no-backup-if-mismatch -d $$work/src < eco/cancel_mutants/$$variant.patch || exit 1; \
	    fi; \
	    sed 's#build/varna_dwc_eco3/src/#'$$work'/src/#' eco/varna_dwc_eco3.json > $$work/design.json; \
	    printf 'include = ["signoff/varna_dwc.limits.toml", "signoff/varna_dwc.common.toml", "signoff/varna_dwc.timing.toml"]\ndesign = "%s"\n' $$work/design.json > $$work/bench.toml; \
	    start=$$(date +%s); \
	    signoff run -j $(SIGNOFF_JOBS) $$work/bench.toml --only bench --out $$work/signoff > $$work/signoff.log 2>&1; \
	    verdict=$$(sed -n 's/^\(PASS\|FAIL\)  *bench .*/\1/p' $$work/signoff.log); \
	    echo "$$variant: $${verdict:-NONE} in $$(( $$(date +%s) - start )) s, expected $$expected"; \
	    sed -n 's#^ *fail run/\(test=[a-z_]*\).*#    fails \1#p' $$work/signoff.log; \
	    if [ "$$verdict" != "$$expected" ]; then tail -20 $$work/signoff.log; failed=1; fi; \
	done; \
	exit $$failed
