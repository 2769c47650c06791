# CONTINUOUS INTEGRATION
# The landing checks: the sign-off command's lock, design, bench and mutant
# checks of the top, its lock, design and bench checks of the release 1.1
# and 1.3 ECOs, of the 1.2 GHz grade and of release 2.1, the proofs of the
# queue clear, of the cancel's survivor, of the grade's queued send and of
# release 2.1's clock gates, the project's own model, unit and tile tests
# (the unit test of releases 1.3 and 2.1 also on their RTL before the clear
# mend, where it must fail), the output-bank freeze point of the top and of
# releases 1.3 and 2.1 (and on a mutant, where it must fail), the full-die
# spacing check on bad inputs and on the routed levels of every release,
# the tile's flow through placement with its equivalence and floorplan
# checks, and the early sign-off run of both levels. The ECOs' mutant runs
# and the cancel's mutants take a third of the time and run in make
# signoff, whose whole runs repeat them.
CI_OUT := $(BUILD)/ci
CI_STEPS := ci-bench ci-eco1-bench ci-eco1-queue-proof ci-eco3-bench ci-eco3-cancel-proof ci-grade-bench ci-grade-send-proof \
            ci-lp-bench ci-lp-gating-proof ci-model ci-unit ci-eco1-unit ci-eco3-unit ci-lp-unit ci-irq-clear-before \
            ci-bank-full ci-drc-spacing-bad-input ci-drc-spacing \
            ci-tile-test ci-tile-flow ci-tile-early ci-top-early

.PHONY: ci $(CI_STEPS)
ci:
	@mkdir -p $(CI_OUT)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	    echo "== $$step took $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-bench:
	signoff run signoff/varna_dwc.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/signoff_top

# The release 1.1 ECO's checks on the patched RTL and bench
ci-eco1-bench: $(ECO1_SRC)/.patched
	signoff run signoff/varna_dwc_eco1.toml --only lock,design,bench --out $(CI_OUT)/signoff_eco1

ci-eco1-queue-proof: eco1-queue-proof

# The release 1.3 ECO's checks on its patched RTL and bench
ci-eco3-bench: $(ECO3_SRC)/.patched
	signoff run signoff/varna_dwc_eco3.toml --only lock,design,bench --out $(CI_OUT)/signoff_eco3

ci-eco3-cancel-proof: eco3-cancel-proof

# The 1.2 GHz grade's checks on its patched RTL and the locked bench at 833 ps
ci-grade-bench: $(GRADE_SRC)/.patched
	signoff run signoff/varna_dwc_1200.toml --only lock,design,bench --out $(CI_OUT)/signoff_grade

ci-grade-send-proof: grade-send-proof

# Release 2.1's checks on its clock-gated RTL and the locked bench at 833 ps
ci-lp-bench: $(LP_SRC)/.patched
	signoff run signoff/varna_dwc_1200lp.toml --only lock,design,bench --out $(CI_OUT)/signoff_lp

# The proofs of the three queues and the register file with one variant each
# that must fail; make signoff runs the tile's and the PE's too, which take
# four minutes.
CI_GATING_PROOF_RUNS := design:rf:PASS design:res_slice:PASS design:collect:PASS design:wgt:PASS \
    rf_word_no_select:rf:FAIL collect_free_word:collect:FAIL
ci-lp-gating-proof:
	@$(MAKE) --no-print-directory lp-gating-proof GATING_PROOF_RUNS="$(CI_GATING_PROOF_RUNS)"

ci-model:
	python3 model/check_schedule.py

ci-unit:
	BUILD_DIR=$(CI_OUT)/unit tests/unit/run_apb_cdc.sh

ci-eco1-unit: $(ECO1_SRC)/.patched
	BUILD_DIR=$(abspath $(CI_OUT))/eco1_unit $(ECO1_SRC)/tests/unit/run_apb_cdc.sh

ci-eco3-unit: $(ECO3_SRC)/.patched
	BUILD_DIR=$(abspath $(CI_OUT))/eco3_unit $(ECO3_SRC)/tests/unit/run_apb_cdc.sh

# Release 2.1's unit test at 833 ps with the idle level connected
ci-lp-unit: $(LP_SRC)/.patched
	BUILD_DIR=$(abspath $(CI_OUT))/lp_unit $(LP_SRC)/tests/unit/run_apb_cdc.sh

# The clear after a clear fails on the RTL of releases 1.3 and 2.1 before the mend
ci-irq-clear-before: irq-clear-before

# The freeze point with every result word refused, and a mutant that misses it
ci-bank-full: bank-full bank-full-releases bank-full-mutant

ci-drc-spacing-bad-input: drc-spacing-bad-input

# Every release's levels laid out, then the full-die spacing check on each
CI_SPACING_CHECKS := drc-spacing eco1-drc-spacing eco2-drc-spacing eco3-drc-spacing grade-drc-spacing lp-drc-spacing
ci-drc-spacing: build-tile build-top build-eco1 build-eco2 build-eco3 build-grade build-lp
	@status=0; \
	for check in $(CI_SPACING_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

ci-tile-test:
	BUILD_DIR=$(CI_OUT)/tile_test tests/tile/run.sh

ci-tile-flow: tile-place tile-equivalence tile-check

ci-tile-early: $(TILE)/3_place.def
	signoff run signoff/dwc_tile.toml --early $(TILE)/3_place.def --out $(CI_OUT)/early_tile

ci-top-early: $(TOP)/1_synth.v
	signoff run signoff/varna_dwc.toml --early $(TOP)/1_synth.v --out $(CI_OUT)/early_top
