# POWER BY MODE AND UNIT, CLOCK GATES
# gating-report-LEVEL reads the dump that power-modes-LEVEL leaves. Set
# POWER_RTL_LEVEL where a level's RTL and testbench lie in another folder
# than the paths of its design description.

POWER_OUT ?= $(BUILD)/power
POWER_TILE_LEVELS ?= dwc_tile_1200 dwc_tile_1200lp
POWER_TOP_LEVELS ?= varna_dwc_1200 varna_dwc_1200lp
POWER_SRAMS := fakeram_256x128 fakeram_256x64 fakeregfile_128x64
POWER_WORKLOAD := --plusarg +test=workload --plusarg +period_ns=0.833 --period-ns 0.833

# Defaults of each level, which a command line or the Makefile can override
POWER_BUILD_dwc_tile_1200 ?= $(BUILD)/dwc_tile_1200
POWER_BUILD_dwc_tile_1200lp ?= $(BUILD)/dwc_tile_1200lp
POWER_BUILD_varna_dwc_1200 ?= $(BUILD)/varna_dwc_1200
POWER_BUILD_varna_dwc_1200lp ?= $(BUILD)/varna_dwc_1200lp
POWER_DESIGN_dwc_tile_1200 ?= designs/dwc_tile_1200.json
POWER_DESIGN_dwc_tile_1200lp ?= designs/dwc_tile_1200lp.json
POWER_DESIGN_varna_dwc_1200 ?= grade/varna_dwc_1200.json
POWER_DESIGN_varna_dwc_1200lp ?= grade/varna_dwc_1200lp.json
POWER_TILE_varna_dwc_1200 ?= dwc_tile_1200
POWER_SDC_dwc_tile_1200lp ?= constraints/dwc_tile_1200.func.sdc
POWER_SDC_varna_dwc_1200lp ?= constraints/varna_dwc_1200.func.sdc
POWER_TILE_varna_dwc_1200lp ?= dwc_tile_1200lp

power_build = $(or $(POWER_BUILD_$(1)),$(BUILD)/$(1))
power_sdc = $(or $(POWER_SDC_$(1)),constraints/$(1).func.sdc)
power_models = $(foreach sram,$(POWER_SRAMS),--model $(or $(POWER_RTL_$(1)),.)/tb/models/$(sram).v)
power_rtl = $(if $(POWER_RTL_$(1)),--rtl $(POWER_RTL_$(1)))
power_is_top = $(filter $(1),$(POWER_TOP_LEVELS))
power_tile_build = $(call power_build,$(POWER_TILE_$(1)))

# Where the level sits under the bench, and the net that selects depthwise mode
power_scope = $(if $(call power_is_top,$(1)),--mode-net u_tile0/cfg_mode,--instance dut.u_tile0 --mode-net cfg_mode)
power_tile_inputs = $(if $(call power_is_top,$(1)),--tile-netlist $(call power_tile_build,$(1))/6_final.v)

.PHONY: power-modes-% gating-report-% power-bad-inputs

power-modes-%:
	python3 scripts/power_modes.py --level $* --design $(POWER_DESIGN_$*) \
	    --top $(if $(call power_is_top,$*),varna_dwc,dwc_tile) \
	    --netlist $(call power_build,$*)/6_final.v --spef $(call power_build,$*)/6_final.spef --sdc $(call power_sdc,$*) \
	    $(if $(call power_is_top,$*),--tile-spef $(call power_tile_build,$*)/6_final.spef) $(call power_tile_inputs,$*) \
	    $(call power_scope,$*) $(call power_rtl,$*) $(call power_models,$*) $(POWER_WORKLOAD) \
	    --simulate '$(call simulate_netlist,{files},{top},1,{log})' --out $(POWER_OUT)/$*

gating-report-%:
	python3 scripts/gating_report.py --level $* --top $(if $(call power_is_top,$*),varna_dwc,dwc_tile) \
	    --netlist $(call power_build,$*)/6_final.v $(call power_tile_inputs,$*) $(call power_scope,$*) \
	    --clock clk --clock pclk --period-ns 0.833 \
	    --dump $(POWER_OUT)/$*/activity.vcd --log $(POWER_OUT)/$*/sim.log --out $(POWER_OUT)/$*

# Bad copies of a tile run must each fail: a truncated or garbled dump, a
# moved or missing mode switch, a stopped clock, too many unannotated pins
# and a clock gate with an open output.
POWER_TEST_LEVEL ?= dwc_tile_1200
power-bad-inputs:
	python3 tests/power/run_bad_inputs.py $(POWER_OUT)/$(POWER_TEST_LEVEL) \
	    --netlist $(call power_build,$(POWER_TEST_LEVEL))/6_final.v \
	    --spef $(call power_build,$(POWER_TEST_LEVEL))/6_final.spef --sdc $(call power_sdc,$(POWER_TEST_LEVEL)) \
	    --design $(POWER_DESIGN_$(POWER_TEST_LEVEL)) --out $(POWER_OUT)/bad_inputs

# REPAIR BUFFERS BY CAUSE
# A level's repair buffers grouped by the unit or port whose net they repeat,
# with their power from the whole workload of power-modes-LEVEL. The report
# must fail on a table that is not one of instance power.
.PHONY: repair-causes-% repair-causes-bad-input
repair-causes-%:
	python3 scripts/repair_causes.py --netlist $(call power_build,$*)/6_final.v \
	    --power $(POWER_OUT)/$*/whole.instances.tsv --out $(POWER_OUT)/$*/repair_causes.tsv

repair-causes-bad-input:
	@mkdir -p $(POWER_OUT)/bad_inputs
	@printf 'cell\tpower\n' > $(POWER_OUT)/bad_inputs/not_power.tsv
	@if python3 scripts/repair_causes.py --netlist $(call power_build,varna_dwc_1200lp)/6_final.v \
	    --power $(POWER_OUT)/bad_inputs/not_power.tsv --out $(POWER_OUT)/bad_inputs/repair_causes.tsv; then \
	    echo "FAIL repair_causes passed on a table without power"; exit 1; \
	else echo "pass repair_causes fails on a table without power"; fi
