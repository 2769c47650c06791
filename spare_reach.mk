# SPARE REACH
# Spares put in series with register data pins on copies of the routed
# release 1.2 levels, routed and extracted, against the reach model (the
# Varna-DWC specification, section Spare cells). The budgets are the 10th
# percentiles of functional endpoint slack that set the model's reach.
REACH ?= $(BUILD)/spare_reach
REACH_TILE_DB ?= $(TILE_ECO2)/6_final.odb
REACH_TOP_DEF ?= $(TOP_ECO2)/6_final.def
REACH_TILE_VIEWS ?= $(TOP_ECO2_VIEWS)
REACH_LIB := flow/lib/spares/spares.tcl flow/lib/spares/reach_trial.tcl tools/hooks/eco.tcl
TILE_SPARE_BUDGET := 70.1
TOP_SPARE_BUDGET := 231.2

.PHONY: spare-reach
spare-reach: $(REACH)/dwc_tile/spare_reach.txt $(REACH)/varna_dwc/spare_reach.txt

# TILE
$(REACH)/dwc_tile/.stamp/trials: $(REACH_TILE_DB) flow/dwc_tile/spare_reach.tcl $(REACH_LIB) \
                                 $(TILE_FLOW)/setup.tcl $(FLOW_LIB) $(LAYOUT_HOOKS) $(TILE_SDC) FORCE
	$(call stamp,$(TILE_SPARE_REACH))

$(REACH)/dwc_tile/reach_trials.csv: $(REACH)/dwc_tile/.stamp/trials
	$(call timed,$(REACH)/dwc_tile/logs/reach_trials.log,START_DB=$(REACH_TILE_DB) SPARE_REACH=$(TILE_SPARE_REACH) THREADS=$(THREADS) \
	    $(call layout,flow/dwc_tile/spare_reach.tcl,$(REACH)/dwc_tile,$(REACH)/dwc_tile/logs/reach_trials.log))

$(REACH)/dwc_tile/spare_reach.txt: $(REACH)/dwc_tile/reach_trials.csv scripts/spare_reach.py
	@set -o pipefail; python3 scripts/spare_reach.py --level dwc_tile --trials $< --cells $(@D)/reach_cells.csv \
	    --groups $(@D)/reach_groups.csv --flops $(@D)/reach_spare_flops.csv \
	    --budget $(TILE_SPARE_BUDGET) --model-reach $(TILE_SPARE_REACH) --out $@ | tail -4

# TOP
$(REACH)/varna_dwc/.stamp/trials: $(REACH_TOP_DEF) $(REACH_TILE_VIEWS)/dwc_tile.lef flow/varna_dwc/spare_reach.tcl \
                                  $(REACH_LIB) $(TOP_FLOW_LIB) FORCE
	$(call stamp,$(TOP_SPARE_REACH))

$(REACH)/varna_dwc/reach_trials.csv: $(REACH)/varna_dwc/.stamp/trials
	$(call timed,$(REACH)/varna_dwc/logs/reach_trials.log,START_DEF=$(REACH_TOP_DEF) TILE_VIEWS=$(REACH_TILE_VIEWS) \
	    SPARE_REACH=$(TOP_SPARE_REACH) THREADS=$(THREADS) \
	    $(call layout,flow/varna_dwc/spare_reach.tcl,$(REACH)/varna_dwc,$(REACH)/varna_dwc/logs/reach_trials.log))

$(REACH)/varna_dwc/spare_reach.txt: $(REACH)/varna_dwc/reach_trials.csv scripts/spare_reach.py
	@set -o pipefail; python3 scripts/spare_reach.py --level varna_dwc --trials $< --cells $(@D)/reach_cells.csv \
	    --groups $(@D)/reach_groups.csv --flops $(@D)/reach_spare_flops.csv \
	    --budget $(TOP_SPARE_BUDGET) --model-reach $(TOP_SPARE_REACH) --out $@ | tail -4
