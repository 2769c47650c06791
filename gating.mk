# RELEASE 2.1: GATING PROOF
# Each run compares one gated module of release 2.1, or a variant made by one
# patch of grade/gating_mutants/, with the grade's module under one task of
# grade/gating_proof/gating_proof.sby, and must end with the verdict named
# here. The grade's copy is renamed with the suffix _grade, so that both
# copies can be read together. The tile task compares the control of both
# tiles and states the enable of every operand and register-file gate, and
# the tasks pe and rf compare the gated data path under those enables. A gate
# that stays open changes no transfer at the ports, so only the enable
# assertions catch it. TMPDIR is set to /tmp because ABC can hang under a
# long TMPDIR.
GATING_PROOF := $(LP_TOP)/gating_proof
GATING_PROOF_FILES := $(addprefix grade/gating_proof/,dwc_clock_gate.sv clock_toggle.v clock_toggle_stub.sv \
    tile_gating_check.sv pe_gating_check.sv rf_gating_check.sv res_slice_gating_check.sv collect_gating_check.sv wgt_gating_check.sv gating_proof.sby)
GATING_RTL := rtl/tile/dwc_pe.sv rtl/tile/dwc_psum_rf.sv rtl/tile/dwc_tile_ctrl.sv rtl/tile/dwc_tile.sv \
    rtl/top/dwc_skid_res_slice.sv rtl/top/dwc_out_collect.sv rtl/top/dwc_skid_wgt.sv
GATING_RENAME := 's/\b(dwc_tile|dwc_tile_ctrl|dwc_pe|dwc_psum_rf|dwc_skid_res_slice|dwc_out_collect|dwc_skid_wgt)\b/\1_grade/g'
GATING_PROOF_RUNS := design:tile:PASS design:pe:PASS design:rf:PASS design:res_slice:PASS \
    design:collect:PASS design:wgt:PASS \
    operand_stays_on:tile:FAIL operand_tap_zero_never_set:tile:FAIL operand_ignores_product_zero:tile:FAIL \
    operand_stuck_off:tile:FAIL product_zero_without_mode:tile:FAIL product_zero_inverted:tile:FAIL \
    pe_psum_on_operand_clock:pe:FAIL \
    rf_word_no_select:tile:FAIL rf_word_no_select:rf:FAIL rf_word_no_clear:tile:FAIL rf_word_no_clear:rf:FAIL \
    rf_word_between_advances:tile:FAIL rf_word_between_advances:rf:FAIL \
    res_slice_any_word:res_slice:FAIL res_slice_without_push:res_slice:FAIL res_slice_free_word:res_slice:FAIL \
    collect_any_word:collect:FAIL collect_always_on:collect:FAIL collect_without_push:collect:FAIL \
    collect_free_word:collect:FAIL \
    wgt_any_word:wgt:FAIL wgt_next_word:wgt:FAIL wgt_without_push:wgt:FAIL wgt_free_word:wgt:FAIL
GATING_PATCHES := $(wildcard grade/gating_mutants/*.patch)

.PHONY: lp-gating-proof
lp-gating-proof: $(LP_SRC)/.patched $(GRADE_SRC)/.patched $(GATING_PROOF_FILES) $(GATING_PATCHES)
	@rm -rf $(GATING_PROOF)
	@failed=0; \
	for run in $(GATING_PROOF_RUNS); do \
	    variant=$${run%%:*}; \
	    task=$$(echo $$run | cut -d: -f2); \
	    expected=$${run##*:}; \
	    work=$(GATING_PROOF)/$$variant.$$task; \
	    for file in $(GATING_RTL); do \
	        mkdir -p $$work/src/$$(dirname $$file) && cp $(LP_SRC)/$$file $$work/src/$$file || exit 1; \
	    done; \
	    if [ $$variant != design ]; then \
	        patch -p1 --quiet --no-backup-if-mismatch -d $$work/src < grade/gating_mutants/$$variant.patch || exit 1; \
	    fi; \
	    for file in $(GATING_RTL); do \
	        name=$$(basename $$file .sv); \
	        cp $$work/src/$$file $$work/ || exit 1; \
	        sed -E $(GATING_RENAME) $(GRADE_SRC)/$$file > $$work/$${name}_grade.sv || exit 1; \
	    done; \
	    cp $(GATING_PROOF_FILES) $$work/ || exit 1; \
	    start=$$(date +%s); \
	    (cd $$work && TMPDIR=/tmp timeout 600 sby -f gating_proof.sby $$task > sby.log 2>&1); \
	    verdict=$$(cut -d' ' -f1 $$work/gating_proof_$$task/status 2>/dev/null); \
	    echo "$$variant $$task: $${verdict:-NONE} in $$(( $$(date +%s) - start )) s, expected $$expected"; \
	    sed -n 's/.*Assert failed in [a-z_]*: \(.*\)/    fails \1/p' $$work/sby.log | sed 's/\[[0-9]*\]//g' | sort -u; \
	    if [ "$$verdict" != "$$expected" ]; then tail -20 $$work/sby.log; failed=1; fi; \
	done; \
	exit $$failed

# RELEASE 2.1: GATING MUTANTS ON THE BENCH
# Each run applies one patch of grade/gating_mutants/ to a copy of the
# sources of release 2.1 and runs the bench on it at the grade's clock
# through the sign-off command, with a copy of the design file that names
# the copy. The run named design has no patch. Every run must end with the
# verdict named here. The bench passes on a gate that stays open, or opens
# only on free words of a queue, and the gating proof fails on each of these
# variants. A queue word gated by the write pointer alone takes the head of a
# full queue, so the bench catches the variants named without_push.
GATING_MUTANTS := $(LP_TOP)/gating_mutants
GATING_MUTANT_RUNS := design:PASS operand_stays_on:PASS operand_tap_zero_never_set:PASS \
    operand_ignores_product_zero:FAIL operand_stuck_off:FAIL pe_psum_on_operand_clock:FAIL \
    rf_word_no_select:FAIL rf_word_no_clear:FAIL \
    rf_word_between_advances:FAIL res_slice_any_word:FAIL res_slice_without_push:FAIL res_slice_free_word:PASS \
    collect_any_word:FAIL collect_always_on:FAIL collect_without_push:FAIL collect_free_word:PASS \
    wgt_any_word:FAIL wgt_next_word:FAIL wgt_without_push:FAIL wgt_free_word:PASS

.PHONY: lp-gating-mutants
lp-gating-mutants: $(LP_SRC)/.patched $(GATING_PATCHES)
	@rm -rf $(GATING_MUTANTS)
	@failed=0; \
	for run in $(GATING_MUTANT_RUNS); do \
	    variant=$${run%:*}; \
	    expected=$${run#*:}; \
	    work=$(GATING_MUTANTS)/$$variant; \
	    mkdir -p $$work; \
	    cp -r $(LP_SRC) $$work/src || exit 1; \
	    if [ $$variant != design ]; then \
	        patch -p1 --quiet --no-backup-if-mismatch -d $$work/src < grade/gating_mutants/$$variant.patch || exit 1; \
	    fi; \
	    sed 's#build/varna_dwc_1200lp/src/#'$$work'/src/#' grade/varna_dwc_1200lp.json > $$work/design.json; \
	    printf 'include = ["signoff/varna_dwc_1200lp.limits.toml", "signoff/varna_dwc.common.toml"]\ndesign = "%s"\n' $$work/design.json > $$work/bench.toml; \
	    start=$$(date +%s); \
	    signoff run -j $(SIGNOFF_JOBS) $$work/bench.toml --only bench --out $$work/signoff > $$work/signoff.log 2>&1; \
	    verdict=$$(sed -n 's/^\(PASS\|FAIL\)  *bench .*/\1/p' $$work/signoff.log); \
	    echo "$$variant: $${verdict:-NONE} in $$(( $$(date +%s) - start )) s, expected $$expected"; \
	    sed -n 's#^ *fail run/\(test=[a-z_]*\).*#    fails \1#p' $$work/signoff.log; \
	    if [ "$$verdict" != "$$expected" ]; then tail -20 $$work/signoff.log; failed=1; fi; \
	done; \
	exit $$failed
