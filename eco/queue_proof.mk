# START QUEUE PROOF
# Each run compares the patched APB side with a variant of its APB block made
# by one patch in eco/queue_proof/, and must end with the verdict named here.
# The runs that must fail show that the comparison can fail at all. TMPDIR is
# set to /tmp because ABC can hang under a long TMPDIR.
QUEUE_PROOF := $(ECO1)/queue_proof
QUEUE_PROOF_FILES := eco/queue_proof/queue_scope.sv eco/queue_proof/queue_miter.sv eco/queue_proof/queue_proof.sby
QUEUE_PROOF_RTL = $(addprefix $(ECO1_SRC)/rtl/,common/dwc_sync2.sv common/dwc_reset_sync.sv \
    top/dwc_reset_ctrl.sv top/dwc_apb_regs.sv top/dwc_cdc.sv)
QUEUE_PROOF_RUNS := clear_on_core_view:PASS clear_on_presetn:FAIL status_queued_zero:FAIL send_in_flight:FAIL
QUEUE_PROOF_PATCHES := $(foreach run,$(QUEUE_PROOF_RUNS),eco/queue_proof/$(firstword $(subst :, ,$(run))).patch)

.PHONY: eco1-queue-proof
eco1-queue-proof: $(ECO1_SRC)/.patched $(QUEUE_PROOF_FILES) $(QUEUE_PROOF_PATCHES)
	@rm -rf $(QUEUE_PROOF)
	@failed=0; \
	for run in $(QUEUE_PROOF_RUNS); do \
	    variant=$${run%:*}; \
	    expected=$${run#*:}; \
	    work=$(QUEUE_PROOF)/$$variant; \
	    mkdir -p $$work/variant/rtl/top; \
	    cp $(QUEUE_PROOF_RTL) $(QUEUE_PROOF_FILES) $$work/ || exit 1; \
	    cp $(ECO1_SRC)/rtl/top/dwc_apb_regs.sv $$work/variant/rtl/top/ || exit 1; \
	    patch -p1 --quiet --no-backup-if-mismatch -d $$work/variant < eco/queue_proof/$$variant.patch || exit 1; \
	    sed 's/^module dwc_apb_regs /module dwc_apb_regs_variant /' $$work/variant/rtl/top/dwc_apb_regs.sv > $$work/dwc_apb_regs_variant.sv; \
	    start=$$(date +%s); \
	    (cd $$work && TMPDIR=/tmp timeout 600 sby -f queue_proof.sby > sby.log 2>&1); \
	    verdict=$$(cut -d' ' -f1 $$work/queue_proof/status 2>/dev/null); \
	    echo "$$variant: $${verdict:-NONE} in $$(( $$(date +%s) - start )) s, expected $$expected"; \
	    if [ "$$verdict" != "$$expected" ]; then tail -20 $$work/sby.log; failed=1; fi; \
	done; \
	exit $$failed
