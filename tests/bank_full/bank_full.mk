# OUTPUT-BANK FREEZE POINT
# With every result word refused, a pointwise layer must take exactly 681
# beats and then stop (128 ring entries, 33 wavefronts without a word and 520
# places in the banks and the collector queue). bank-full runs the test on
# the checkout's RTL, bank-full-releases on the RTL of releases 1.3 and 2.1,
# and bank-full-mutant on the RTL with the sequencer's warm-up count
# inverted, where it must fail on the freeze point.
BANK_FULL := $(BUILD)/bank_full

.PHONY: bank-full bank-full-releases bank-full-mutant
bank-full:
	BUILD_DIR=$(BANK_FULL)/checkout tests/bank_full/run.sh .

bank-full-releases: $(ECO3_SRC)/.patched $(LP_SRC)/.patched
	@status=0; \
	BUILD_DIR=$(BANK_FULL)/eco3 tests/bank_full/run.sh $(ECO3_SRC) || status=1; \
	PERIOD_NS=0.833 BUILD_DIR=$(BANK_FULL)/lp tests/bank_full/run.sh $(LP_SRC) || status=1; \
	exit $$status

bank-full-mutant:
	@rm -rf $(BANK_FULL)/mutant && mkdir -p $(BANK_FULL)/mutant/src
	@tar cf - rtl tb | tar xf - -C $(BANK_FULL)/mutant/src
	@patch -p1 --quiet --no-backup-if-mismatch -d $(BANK_FULL)/mutant/src < tests/bank_full/warm_mutant.patch
	@SEEDS=1 BUILD_DIR=$(BANK_FULL)/mutant/run tests/bank_full/run.sh $(BANK_FULL)/mutant/src \
	    > $(BANK_FULL)/mutant/run.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'the freeze point is 681' $(BANK_FULL)/mutant/run.log; then \
	    echo "bank-full-mutant: fails as it must: $$(grep -m1 '^seed 1' $(BANK_FULL)/mutant/run.log)"; \
	else \
	    echo "bank-full-mutant: the inverted warm-up count did not fail on the freeze point (exit $$status)"; \
	    tail -5 $(BANK_FULL)/mutant/run.log; exit 1; \
	fi
