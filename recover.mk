# RELEASE 2.1: SLVT CELLS LEFT
# Lists every SLVT cell of a routed level that would still meet setup at SS
# and hold at FF, in both modes, at LVT, with the reason that it stays.
# $(call slvt_list,LEVEL,BUILD_DIR,SETTINGS,TABLE,LOG)
slvt_list = SLVT_LEVEL=$(1) SLVT_TABLE=$(4) FLOW_SETTINGS=$(3) $(call layout,scripts/slvt_list.tcl,$(2),$(5))

.PHONY: lp-slvt-list lp-slvt-list-top recover-test
lp-slvt-list:
	$(call timed,$(LP_TILE)/logs/slvt_list.log,$(call slvt_list,dwc_tile,$(LP_TILE),$(LP_TILE_SETTINGS),$(LP_TILE)/reports/slvt_list.tsv,$(LP_TILE)/logs/slvt_list.log))
	@tail -1 $(LP_TILE)/logs/slvt_list.log

lp-slvt-list-top:
	$(call timed,$(LP_TOP)/logs/slvt_list.log,TILE_VIEWS=$(LP_TILE)/views $(call slvt_list,varna_dwc,$(LP_TOP),$(LP_TOP_SETTINGS),$(LP_TOP)/reports/slvt_list.tsv,$(LP_TOP)/logs/slvt_list.log))
	@tail -1 $(LP_TOP)/logs/slvt_list.log

# The list must fail on a level without parasitics and on a cut SPEF file,
# and write no table.
RECOVER_TEST ?= $(BUILD)/recover_test
RECOVER_TEST_CASES := no_spef cut_spef

recover-test:
	@tests/recover/make_bad_inputs.sh $(RECOVER_TEST) $(GRADE_TILE)
	@status=0; \
	for case in $(RECOVER_TEST_CASES); do \
	    folder=$(RECOVER_TEST)/$$case; \
	    if $(call slvt_list,dwc_tile,$$folder,$(GRADE_TILE_SETTINGS),$$folder/slvt_list.tsv,$$folder/slvt_list.log); then \
	        echo "FAIL slvt list passed on $$case"; status=1; \
	    elif [ -f $$folder/slvt_list.tsv ]; then \
	        echo "FAIL slvt list wrote a table on $$case"; status=1; \
	    else \
	        echo "pass slvt list fails on $$case: $$(grep -m1 'FAIL\|Error' $$folder/slvt_list.log)"; \
	    fi; \
	done; \
	exit $$status
