# RELEASE 1.3 CANCEL PROOF
# Each run compares the release 1.3 APB side with a variant of its APB block
# made by one patch, under one task of eco/cancel_proof/cancel_proof.sby, and
# must end with the verdict named here. A patch is taken from
# eco/cancel_proof/ if it is there and from eco/cancel_mutants/ otherwise. The
# runs that must fail show that the comparison can fail at all. TMPDIR is set
# to /tmp because ABC can hang under a long TMPDIR.
CANCEL_PROOF := $(ECO3)/cancel_proof
CANCEL_PROOF_FILES := eco/queue_proof/queue_scope.sv eco/cancel_proof/cancel_miter.sv eco/cancel_proof/cancel_proof.sby
CANCEL_PROOF_RTL = $(addprefix $(ECO3_SRC)/rtl/,common/dwc_sync2.sv common/dwc_reset_sync.sv \
    top/dwc_reset_ctrl.sv top/dwc_apb_regs.sv top/dwc_cdc.sv)
CANCEL_PROOF_RUNS := cancel_ignores_core_reset:window:PASS cancel_ignores_core_reset:no_fall_window:FAIL \
    cancel_ignores_core_reset:no_power_up_window:FAIL start_ignores_core_reset:window:FAIL \
    cancel_idle_accepted:window:FAIL
CANCEL_PROOF_PATCHES := eco/cancel_proof/start_ignores_core_reset.patch \
    eco/cancel_mutants/cancel_ignores_core_reset.patch eco/cancel_mutants/cancel_idle_accepted.patch

.PHONY: eco3-cancel-proof
eco3-cancel-proof: $(ECO3_SRC)/.patched $(CANCEL_PROOF_FILES) $(CANCEL_PROOF_PATCHES)
	@rm -rf $(CANCEL_PROOF)
	@failed=0; \
	for run in $(CANCEL_PROOF_RUNS); do \
	    variant=$${run%%:*}; \
	    expected=$${run##*:}; \
	    task=$${run#*:}; \
	    task=$${task%:*}; \
	    patch_file=eco/cancel_proof/$$variant.patch; \
	    [ -f $$patch_file ] || patch_file=eco/cancel_mutants/$$variant.patch; \
	    work=$(CANCEL_PROOF)/$$variant.$$task; \
	    mkdir -p $$work/variant/rtl/top; \
	    cp $(CANCEL_PROOF_RTL) $(CANCEL_PROOF_FILES) $$work/ || exit 1; \
	    cp $(ECO3_SRC)/rtl/top/dwc_apb_regs.sv $$work/variant/rtl/top/ || exit 1; \
	    patch -p1 --quiet --no-backup-if-mismatch -d $$work/variant < $$patch_file || exit 1; \
	    sed 's/^module dwc_apb_regs /module dwc_apb_regs_variant /' $$work/variant/rtl/top/dwc_apb_regs.sv > $$work/dwc_apb_regs_variant.sv; \
	    start=$$(date +%s); \
	    (cd $$work && TMPDIR=/tmp timeout 600 sby -f cancel_proof.sby $$task > sby.log 2>&1); \
	    verdict=$$(cut -d' ' -f1 $$work/cancel_proof_$$task/status 2>/dev/null); \
	    echo "$$variant, $$task: $${verdict:-NONE} in $$(( $$(date +%s) - start )) s, expected $$expected"; \
	    if [ "$$verdict" != "$$expected" ]; then tail -20 $$work/sby.log; failed=1; fi; \
	done; \
	exit $$failed
