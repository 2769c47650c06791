# 1.2 GHZ GRADE: SPARE GROUPS
# The grade places its spare groups with the standard cells, so the place
# stage of each grade level also reads the group library. The reach and the
# share of each level are those of its grade settings.
GRADE_SPARE_LIB := flow/lib/spares/place_groups.tcl flow/lib/spares/spares.tcl flow/lib/spares/group.csv
$(GRADE_TILE)/.stamp/place: $(GRADE_SPARE_LIB)
$(GRADE_TOP)/.stamp/place: $(GRADE_SPARE_LIB)

GRADE_SPARES ?= $(BUILD)/spares_1200
grade_setting = $(shell awk '$$1 == "set" && $$2 == "$(2)" {print $$3}' $(1))
GRADE_TILE_SPARE_REACH = $(call grade_setting,$(GRADE_TILE_SETTINGS),spare_reach)
GRADE_TOP_SPARE_REACH = $(call grade_setting,$(GRADE_TOP_SETTINGS),spare_reach)
GRADE_TILE_SPARE_SHARE = $(call grade_setting,$(GRADE_TILE_SETTINGS),spare_share_pct)
GRADE_TOP_SPARE_SHARE = $(call grade_setting,$(GRADE_TOP_SETTINGS),spare_share_pct)
budget_of = $$(awk '$$1 == "percentile_10_ps" {print $$2}' $(1))

.PHONY: grade-spares-tile grade-spares-top grade-spare-budget-tile grade-spare-budget-top \
        grade-spare-report-tile grade-spare-report-top grade-spare-reach-tile grade-spare-reach-top
grade-spares-tile: grade-spare-budget-tile grade-spare-report-tile grade-spare-reach-tile
grade-spares-top: grade-spare-budget-top grade-spare-report-top grade-spare-reach-top

# BUDGET
# The 10th percentile of functional endpoint slack at SS, on the routed tile
# and on the top of GRADE_TOP_STAGE: 6_final with its extracted parasitics,
# or 4_cts with parasitics estimated from placement.
GRADE_TOP_STAGE ?= 6_final
GRADE_TOP_SPEF = $(if $(filter 6_final,$(GRADE_TOP_STAGE)),$(GRADE_TOP)/6_final.spef)

grade-spare-budget-tile: $(GRADE_SPARES)/dwc_tile/reports/spare_budget.txt
	@echo "dwc_tile $$(tr '\n' ' ' < $<)"

grade-spare-budget-top: $(GRADE_SPARES)/varna_dwc/reports/spare_budget.txt
	@echo "varna_dwc at $(GRADE_TOP_STAGE) $$(tr '\n' ' ' < $<)"

$(GRADE_SPARES)/dwc_tile/.stamp/budget: $(GRADE_TILE)/6_final.odb $(GRADE_TILE)/6_final.spef flow/dwc_tile/spare_budget.tcl \
                                        flow/lib/spares/grade_reach.tcl $(TILE_FLOW)/setup.tcl $(GRADE_TILE_SETTINGS) $(FLOW_LIB) FORCE
	$(call stamp)

$(GRADE_SPARES)/dwc_tile/reports/spare_budget.txt: $(GRADE_SPARES)/dwc_tile/.stamp/budget
	$(call timed,$(GRADE_SPARES)/dwc_tile/logs/spare_budget.log,START_DB=$(GRADE_TILE)/6_final.odb \
	    START_SPEF=$(GRADE_TILE)/6_final.spef FLOW_SETTINGS=$(GRADE_TILE_SETTINGS) \
	    $(call layout,flow/dwc_tile/spare_budget.tcl,$(GRADE_SPARES)/dwc_tile,$(GRADE_SPARES)/dwc_tile/logs/spare_budget.log))

$(GRADE_SPARES)/varna_dwc/.stamp/budget: $(GRADE_TOP)/$(GRADE_TOP_STAGE).odb $(GRADE_TOP_SPEF) $(GRADE_TILE)/views/dwc_tile.lef \
                                         flow/varna_dwc/spare_budget.tcl flow/lib/spares/grade_reach.tcl $(TOP_FLOW)/setup.tcl \
                                         $(TOP_FLOW)/procs.tcl $(GRADE_TOP_SETTINGS) $(FLOW_LIB) FORCE
	$(call stamp,$(GRADE_TOP_STAGE))

$(GRADE_SPARES)/varna_dwc/reports/spare_budget.txt: $(GRADE_SPARES)/varna_dwc/.stamp/budget
	$(call timed,$(GRADE_SPARES)/varna_dwc/logs/spare_budget.log,START_DB=$(GRADE_TOP)/$(GRADE_TOP_STAGE).odb \
	    START_SPEF=$(GRADE_TOP_SPEF) TILE_VIEWS=$(GRADE_TILE)/views FLOW_SETTINGS=$(GRADE_TOP_SETTINGS) \
	    $(call layout,flow/varna_dwc/spare_budget.tcl,$(GRADE_SPARES)/varna_dwc,$(GRADE_SPARES)/varna_dwc/logs/spare_budget.log))

# SPARE REPORT
# Each routed grade level against its plan, and the report on bad copies of
# it, on which it must fail. The tree gives leaves of their own to spare
# flops that stand away from every free-running register, which the report
# accepts here, and every spare must stay within 5 um of its group's centre.
GRADE_SPARE_CHECKS := --own-leaves --spread 5

grade-spare-report-tile:
	@mkdir -p $(GRADE_SPARES)
	@set -o pipefail; status=0; \
	python3 scripts/spare_report.py --def $(GRADE_TILE)/6_final.def --level dwc_tile $(GRADE_SPARE_CHECKS) \
	    --reach $(GRADE_TILE_SPARE_REACH) --clock clk --units $(GRADE_TILE)/reports/spare_groups.txt \
	    --synth $(GRADE_TILE)/1_synth.v --share $(GRADE_TILE_SPARE_SHARE) \
	    --out $(GRADE_SPARES)/spare_report_tile.txt | tail -7 || status=1; \
	python3 tests/spares/run_bad_inputs.py $(GRADE_TILE)/6_final.def --level dwc_tile --reach $(GRADE_TILE_SPARE_REACH) \
	    --clock clk $(GRADE_SPARE_CHECKS) --work $(GRADE_SPARES)/spare_bad_tile | tail -2 || status=1; \
	exit $$status

grade-spare-report-top:
	@mkdir -p $(GRADE_SPARES)
	@set -o pipefail; status=0; \
	python3 scripts/spare_report.py --def $(GRADE_TOP)/6_final.def --level varna_dwc --lef $(GRADE_TILE)/views/dwc_tile.lef \
	    $(GRADE_SPARE_CHECKS) --reach $(GRADE_TOP_SPARE_REACH) --clock clk --clock pclk \
	    --units $(GRADE_TOP)/reports/spare_groups.txt --synth $(GRADE_TOP)/1_synth.v --share $(GRADE_TOP_SPARE_SHARE) \
	    --out $(GRADE_SPARES)/spare_report_top.txt | tail -7 || status=1; \
	python3 tests/spares/run_bad_inputs.py $(GRADE_TOP)/6_final.def --level varna_dwc --lef $(GRADE_TILE)/views/dwc_tile.lef \
	    --reach $(GRADE_TOP_SPARE_REACH) --clock clk --clock pclk $(GRADE_SPARE_CHECKS) \
	    --work $(GRADE_SPARES)/spare_bad_top | tail -2 || status=1; \
	exit $$status

# REACH TRIALS
# The trials of spare_reach.mk on copies of the routed grade levels, fitted
# against the budget measured above. A trial takes a group of its own, so
# each level runs three rounds of trials from the same routed database. The
# distances run from a tenth to one and a half times the reach of the grade
# settings, which is also the model reach that the fit is compared with. The
# coverage files are those of the first round.
GRADE_REACH_ROUNDS := 0 1 2
GRADE_REACH_LIB := $(REACH_LIB) flow/lib/spares/grade_reach.tcl

grade-spare-reach-tile: $(GRADE_SPARES)/dwc_tile/spare_reach.txt
grade-spare-reach-top: $(GRADE_SPARES)/varna_dwc/spare_reach.txt

# $(call grade_trials,LEVEL,ROUND FOLDERS): the rounds' trials in one file
define grade_trials
	@head -1 $(firstword $(2))/reach_trials.csv > $@
	@for round in $(2); do tail -n +2 $$round/reach_trials.csv >> $@; done
	@cp $(addprefix $(firstword $(2))/,reach_cells.csv reach_groups.csv reach_spare_flops.csv) $(@D)/
endef

# The cost of a fix that release 1.3 measured (the Varna-DWC specification,
# section Measured reach): fixed ps and ps per um.
GRADE_TILE_SPARE_COST := 50.2 3.14
GRADE_TOP_SPARE_COST := 37.2 1.86
cost_reach = $$(awk -v fixed=$(word 1,$(2)) -v slope=$(word 2,$(2)) \
    '$$1 == "percentile_10_ps" {reach = ($$2 - fixed) / slope; printf "%.1f", (reach > 0 ? reach : 0)}' $(1))

# $(call grade_fit,LEVEL,REACH,COST): the fit of a level's trials against the
# reach of the grade settings, and the coverage at the reach that the release
# 1.3 cost gives at the grade's budget (spare_cover.txt)
define grade_fit
	@set -o pipefail; python3 scripts/spare_reach.py --level $(1) --trials $< --cells $(@D)/reach_cells.csv \
	    --groups $(@D)/reach_groups.csv --flops $(@D)/reach_spare_flops.csv \
	    --budget $(call budget_of,$(@D)/reports/spare_budget.txt) --model-reach $(2) --out $@ | tail -4
	@set -o pipefail; python3 scripts/spare_reach.py --level $(1) --trials $< --cells $(@D)/reach_cells.csv \
	    --groups $(@D)/reach_groups.csv --flops $(@D)/reach_spare_flops.csv \
	    --budget $(call budget_of,$(@D)/reports/spare_budget.txt) \
	    --model-reach $(call cost_reach,$(@D)/reports/spare_budget.txt,$(3)) --out $(@D)/spare_cover.txt | tail -3 | head -2
endef

$(GRADE_SPARES)/dwc_tile/.stamp/trials: $(GRADE_TILE)/6_final.odb flow/dwc_tile/grade_spare_reach.tcl $(GRADE_REACH_LIB) \
                                        $(TILE_FLOW)/setup.tcl $(GRADE_TILE_SETTINGS) $(FLOW_LIB) $(LAYOUT_HOOKS) FORCE
	$(call stamp,$(GRADE_TILE_SPARE_REACH) $(GRADE_REACH_ROUNDS))

$(GRADE_SPARES)/dwc_tile/round%/reach_trials.csv: $(GRADE_SPARES)/dwc_tile/.stamp/trials
	$(call timed,$(@D)/logs/reach_trials.log,START_DB=$(GRADE_TILE)/6_final.odb SPARE_REACH=$(GRADE_TILE_SPARE_REACH) \
	    REACH_ROUND=$* REACH_ROUNDS=$(words $(GRADE_REACH_ROUNDS)) THREADS=$(THREADS) FLOW_SETTINGS=$(GRADE_TILE_SETTINGS) \
	    $(call layout,flow/dwc_tile/grade_spare_reach.tcl,$(@D),$(@D)/logs/reach_trials.log))

$(GRADE_SPARES)/dwc_tile/reach_trials.csv: $(foreach round,$(GRADE_REACH_ROUNDS),$(GRADE_SPARES)/dwc_tile/round$(round)/reach_trials.csv)
	$(call grade_trials,dwc_tile,$(^D))

$(GRADE_SPARES)/dwc_tile/spare_reach.txt: $(GRADE_SPARES)/dwc_tile/reach_trials.csv \
                                          $(GRADE_SPARES)/dwc_tile/reports/spare_budget.txt scripts/spare_reach.py
	$(call grade_fit,dwc_tile,$(GRADE_TILE_SPARE_REACH),$(GRADE_TILE_SPARE_COST))

$(GRADE_SPARES)/varna_dwc/.stamp/trials: $(GRADE_TOP)/6_final.def $(GRADE_TILE)/views/dwc_tile.lef \
                                         flow/varna_dwc/grade_spare_reach.tcl $(GRADE_REACH_LIB) $(TOP_FLOW)/setup.tcl \
                                         $(TOP_FLOW)/procs.tcl $(GRADE_TOP_SETTINGS) $(FLOW_LIB) $(LAYOUT_HOOKS) FORCE
	$(call stamp,$(GRADE_TOP_SPARE_REACH) $(GRADE_REACH_ROUNDS))

$(GRADE_SPARES)/varna_dwc/round%/reach_trials.csv: $(GRADE_SPARES)/varna_dwc/.stamp/trials
	$(call timed,$(@D)/logs/reach_trials.log,START_DEF=$(GRADE_TOP)/6_final.def TILE_VIEWS=$(GRADE_TILE)/views \
	    SPARE_REACH=$(GRADE_TOP_SPARE_REACH) REACH_ROUND=$* REACH_ROUNDS=$(words $(GRADE_REACH_ROUNDS)) \
	    THREADS=$(THREADS) FLOW_SETTINGS=$(GRADE_TOP_SETTINGS) \
	    $(call layout,flow/varna_dwc/grade_spare_reach.tcl,$(@D),$(@D)/logs/reach_trials.log))

$(GRADE_SPARES)/varna_dwc/reach_trials.csv: $(foreach round,$(GRADE_REACH_ROUNDS),$(GRADE_SPARES)/varna_dwc/round$(round)/reach_trials.csv)
	$(call grade_trials,varna_dwc,$(^D))

$(GRADE_SPARES)/varna_dwc/spare_reach.txt: $(GRADE_SPARES)/varna_dwc/reach_trials.csv \
                                           $(GRADE_SPARES)/varna_dwc/reports/spare_budget.txt scripts/spare_reach.py
	$(call grade_fit,varna_dwc,$(GRADE_TOP_SPARE_REACH),$(GRADE_TOP_SPARE_COST))
