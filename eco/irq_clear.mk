# THE CLEAR MEND: ITS UNIT TEST ON THE RTL BEFORE THE MEND
# The APB and crossing unit test of releases 1.3 and 2.1 writes a second
# clear two to twelve pclk cycles after a first clear that has reached the
# core. Run against each release's RTL without the mend (the clear_busy
# ports connected by DWC_CLEAR_BUSY_PORTS), it must fail, and fail in that
# case; run against the mended RTL it passes (ci-eco3-unit, ci-lp-unit).
IRQ_CLEAR_BEFORE := $(BUILD)/irq_clear_before
IRQ_CLEAR_BEFORE_ECO3 = $(ECO3_CANCEL_PATCHES) eco/irq_clear_unit.patch
IRQ_CLEAR_BEFORE_LP = $(GRADE_PATCHES) grade/power_gating_rtl.patch eco/irq_clear_unit.patch grade/irq_clear_unit.patch

.PHONY: irq-clear-before
irq-clear-before:
	@failed=0; \
	for release in eco3 lp; do \
	    work=$(abspath $(IRQ_CLEAR_BEFORE))/$$release; \
	    rm -rf $$work; mkdir -p $$work/src; \
	    tar cf - $(ECO1_COPIED) | tar xf - -C $$work/src || exit 1; \
	    if [ $$release = eco3 ]; then patches="$(IRQ_CLEAR_BEFORE_ECO3)"; else patches="$(IRQ_CLEAR_BEFORE_LP)"; fi; \
	    for patch in $$patches; do \
	        patch -p1 --quiet --no-backup-if-mismatch -d $$work/src < $$patch || exit 1; \
	    done; \
	    if grep -q 'clear_busy' $$work/src/rtl/top/dwc_apb_regs.sv; then :; \
	    else echo "irq-clear-before: $$release: the RTL has no clear_busy, so it is not the RTL before the mend"; exit 1; fi; \
	    UNIT_DEFINES=-DDWC_CLEAR_BUSY_PORTS SEEDS=1 BUILD_DIR=$$work/unit \
	        $$work/src/tests/unit/run_apb_cdc.sh > $$work/unit.log 2>&1; status=$$?; \
	    spacings=$$(sed -n 's/^FAIL at [0-9]* ps in clear \([0-9]*\) pclk cycles after a clear: .*done pending six clk cycles.*/\1/p' \
	        $$work/unit/seed_1.log 2>/dev/null | sort -n | paste -sd' '); \
	    if [ $$status -ne 0 ] && [ -n "$$spacings" ] && ! grep -q 'build failed\|lint failed' $$work/unit.log; then \
	        echo "irq-clear-before: $$release before the mend fails as it must: a second clear dropped at spacings $$spacings"; \
	    else \
	        echo "irq-clear-before: $$release before the mend did not fail in the clear after a clear (exit $$status)"; \
	        tail -5 $$work/unit.log; failed=1; \
	    fi; \
	done; \
	test $$failed -eq 0
