# 1.2 GHZ GRADE: SOURCES
# The grade runs the release 1.3 function on new masks. Its sources are
# release 1.3's, copied and patched as for ECO 3, with the grade's own patch
# on top, which sends a queued start on a synchronized idle level of the core
# instead of the status copy.
GRADE_TOP ?= $(BUILD)/varna_dwc_1200
GRADE_SRC := $(GRADE_TOP)/src
GRADE_PATCHES := $(ECO3_CANCEL_PATCHES) grade/queue_send_rtl.patch
GRADE_RTL = $(addprefix $(GRADE_SRC)/,$(TOP_RTL))

.PHONY: grade-src
grade-src: $(GRADE_SRC)/.patched

$(GRADE_TOP)/.stamp/src: $(ECO1_COPIED) $(GRADE_PATCHES) FORCE
	$(call stamp,$(ECO1_COPIED) $(GRADE_PATCHES))

$(GRADE_SRC)/.patched: $(GRADE_TOP)/.stamp/src
	@rm -rf $(GRADE_SRC)
	@mkdir -p $(GRADE_SRC)
	@tar cf - $(ECO1_COPIED) | tar xf - -C $(GRADE_SRC)
	@for patch in $(GRADE_PATCHES); do \
	    patch -p1 --quiet --no-backup-if-mismatch -d $(GRADE_SRC) < $$patch || exit 1; \
	done
	@touch $@

$(GRADE_RTL): $(GRADE_SRC)/.patched

# QUEUED SEND PROOF
# Each run proves the queued send of the grade's APB block and crossing, or
# of a variant made by one patch of grade/queue_send_mutants/, and must end
# with the verdict named here. The task reach shows that a queued send after
# a layer can happen under the proof's assumptions, and the task ratio holds
# every pclk period to at least three clk edges, so that a variant failing
# there does not rest on pclk outrunning clk. The task late lets the four
# synchronizers into clk pass a change up to two edges late, which the
# crossings' bound of one clk period allows. TMPDIR is set to /tmp because
# ABC can hang under a long TMPDIR.
GRADE_SEND_PROOF := $(GRADE_TOP)/send_proof
GRADE_SEND_PROOF_FILES := $(addprefix grade/send_proof/,dwc_sync2.sv dwc_reset_sync.sv reset_length.v \
    reset_length_stub.sv clock_ratio.v clock_ratio_stub.sv send_check.sv send_proof.sby)
GRADE_SEND_PROOF_RTL = $(addprefix $(GRADE_SRC)/rtl/top/,dwc_reset_ctrl.sv dwc_apb_regs.sv dwc_cdc.sv)
GRADE_SEND_PROOF_RUNS := design:reach:PASS design:prove:PASS design:late:PASS \
    send_on_start_busy:prove:FAIL send_without_ack:prove:FAIL level_without_start:prove:FAIL \
    busy_level:prove:FAIL cancel_on_engine_busy:prove:FAIL \
    send_on_start_busy:ratio:FAIL send_without_ack:ratio:FAIL level_without_start:ratio:FAIL \
    busy_level:ratio:FAIL
GRADE_SEND_PROOF_PATCHES := $(addprefix grade/queue_send_mutants/,$(addsuffix .patch, \
    send_on_start_busy send_without_ack level_without_start busy_level cancel_on_engine_busy))

.PHONY: grade-send-proof
grade-send-proof: $(GRADE_SRC)/.patched $(GRADE_SEND_PROOF_FILES) $(GRADE_SEND_PROOF_PATCHES)
	@rm -rf $(GRADE_SEND_PROOF)
	@failed=0; \
	for run in $(GRADE_SEND_PROOF_RUNS); do \
	    variant=$${run%%:*}; \
	    task=$$(echo $$run | cut -d: -f2); \
	    expected=$${run##*:}; \
	    work=$(GRADE_SEND_PROOF)/$$variant.$$task; \
	    mkdir -p $$work/src/rtl/top; \
	    cp $(GRADE_SEND_PROOF_RTL) $$work/src/rtl/top/ || exit 1; \
	    cp $(GRADE_SEND_PROOF_FILES) $$work/ || exit 1; \
	    if [ $$variant != design ]; then \
	        patch -p1 --quiet --no-backup-if-mismatch -d $$work/src < grade/queue_send_mutants/$$variant.patch || exit 1; \
	    fi; \
	    if [ $$task = late ]; then \
	        sed -i 's/dwc_sync2 u_\(start\|clear\|status_req\|irq_enable\)_sync (/dwc_sync2 #(.LATE(2)) u_\1_sync (/' \
	            $$work/src/rtl/top/dwc_cdc.sv; \
	        test $$(grep -c 'LATE(2)' $$work/src/rtl/top/dwc_cdc.sv) -eq 4 || exit 1; \
	    fi; \
	    start=$$(date +%s); \
	    (cd $$work && TMPDIR=/tmp timeout 600 sby -f send_proof.sby $$task > sby.log 2>&1); \
	    verdict=$$(cut -d' ' -f1 $$work/send_proof_$$task/status 2>/dev/null); \
	    echo "$$variant $$task: $${verdict:-NONE} in $$(( $$(date +%s) - start )) s, expected $$expected"; \
	    if [ "$$verdict" != "$$expected" ]; then tail -20 $$work/sby.log; failed=1; fi; \
	done; \
	exit $$failed

# QUEUED SEND MUTANTS
# Each run applies one patch of grade/queue_send_mutants/ to a copy of the
# grade's sources and runs the bench on it at the grade's clock through the
# sign-off command, with a copy of the design file that names the copy. The
# run named design has no patch. Every run must end with the verdict named
# here. The patch level_without_start errs only when the snapshot that
# acknowledges a start is taken at the edge after the core took it, a pclk
# edge follows within that clk cycle, and the idle synchronizer passes the
# level's fall one edge late. The bench meets no such case and passes on the
# patch, and the queued send proof fails on it.
GRADE_SEND_MUTANTS := $(GRADE_TOP)/send_mutants
GRADE_SEND_MUTANT_RUNS := design:PASS send_on_start_busy:FAIL send_without_ack:FAIL \
    level_without_start:PASS level_without_busy:FAIL busy_level:FAIL send_on_status_copy:FAIL \
    cancel_on_engine_busy:FAIL cancel_on_ack_only:FAIL
GRADE_SEND_MUTANT_PATCHES := $(wildcard grade/queue_send_mutants/*.patch)

.PHONY: grade-send-mutants
grade-send-mutants: $(GRADE_SRC)/.patched $(GRADE_SEND_MUTANT_PATCHES)
	@rm -rf $(GRADE_SEND_MUTANTS)
	@failed=0; \
	for run in $(GRADE_SEND_MUTANT_RUNS); do \
	    variant=$${run%:*}; \
	    expected=$${run#*:}; \
	    work=$(GRADE_SEND_MUTANTS)/$$variant; \
	    mkdir -p $$work; \
	    cp -r $(GRADE_SRC) $$work/src || exit 1; \
	    if [ $$variant != design ]; then \
	        patch -p1 --quiet --no-backup-if-mismatch -d $$work/src < grade/queue_send_mutants/$$variant.patch || exit 1; \
	    fi; \
	    sed 's#build/varna_dwc_1200/src/#'$$work'/src/#' grade/varna_dwc_1200.json > $$work/design.json; \
	    printf 'include = ["signoff/varna_dwc_1200.limits.toml", "signoff/varna_dwc.common.toml"]\ndesign = "%s"\n' $$work/design.json > $$work/bench.toml; \
	    start=$$(date +%s); \
	    signoff run -j $(SIGNOFF_JOBS) $$work/bench.toml --only bench --out $$work/signoff > $$work/signoff.log 2>&1; \
	    verdict=$$(sed -n 's/^\(PASS\|FAIL\)  *bench .*/\1/p' $$work/signoff.log); \
	    echo "$$variant: $${verdict:-NONE} in $$(( $$(date +%s) - start )) s, expected $$expected"; \
	    sed -n 's#^ *fail run/\(test=[a-z_]*\).*#    fails \1#p' $$work/signoff.log; \
	    if [ "$$verdict" != "$$expected" ]; then tail -20 $$work/signoff.log; failed=1; fi; \
	done; \
	exit $$failed
