# TOP
# The hardened tile enters by its abstract and timing views, the SRAMs by the
# kit's views, so the tile's RTL stays out of the top's synthesis.
include tools/varna_dwc.mk

TOP ?= $(BUILD)/varna_dwc
TOP_RTL ?= $(sort $(wildcard rtl/common/*.sv)) \
           $(sort $(wildcard rtl/top/*_pkg.sv)) \
           $(sort $(filter-out %_pkg.sv,$(wildcard rtl/top/*.sv)))
TOP_SDC := constraints/varna_dwc.func.sdc
TOP_FLOW := flow/varna_dwc
TOP_PINS := doc/pin_order.csv
export TILE_VIEWS ?= $(TILE)/views
SRAM_LIBS := $(foreach sram,fakeregfile_128x64 fakeram_256x64 fakeram_256x128,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(sram).lib)
TOP_MACRO_LIBS = $(SRAM_LIBS) $(TILE_VIEWS)/dwc_tile_ss.lib

$(TILE_VIEWS)/dwc_tile_ss.lib $(TILE_VIEWS)/dwc_tile_ff.lib: $(TILE_VIEWS)/dwc_tile.lef

.PHONY: top top-synth top-floorplan top-place top-check clean-top
top: top-place top-check
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb

$(TOP)/.stamp/synth: $(TOP_RTL) $(TOP_MACRO_LIBS) tools/synth.tcl tools/varna_dwc.mk $(TOP_SDC) FORCE
	$(call stamp,$(TOP_RTL))

$(TOP)/1_synth.v: $(TOP)/.stamp/synth
	@rm -rf $(TOP)/stages
	$(call timed,$(TOP)/logs/1_synth.log,$(call synthesize_top,$(TOP_RTL),$(TOP_MACRO_LIBS),$(TOP_SDC),$@,$(TOP)/stages,$(TOP)/reports,$(TOP)/logs/1_synth.log))

$(TOP)/.stamp/floorplan: $(TOP)/1_synth.v $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/macros.tcl \
                         $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/pdn.tcl $(FLOW_LIB) $(TOP_SDC) $(TOP_PINS) \
                         $(TILE_VIEWS)/dwc_tile.lef $(TILE_VIEWS)/dwc_tile_ss.lib FORCE
	$(call stamp)

$(TOP)/2_floorplan.odb: $(TOP)/.stamp/floorplan
	$(call timed,$(TOP)/logs/2_floorplan.log,$(call layout,$(TOP_FLOW)/floorplan.tcl,$(TOP),$(TOP)/logs/2_floorplan.log))

$(TOP)/.stamp/place: $(TOP)/2_floorplan.odb $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/place.tcl $(FLOW_LIB) $(TOP_SDC) FORCE
	$(call stamp)

$(TOP)/3_place.odb: $(TOP)/.stamp/place
	$(call timed,$(TOP)/logs/3_place.log,$(call layout,$(TOP_FLOW)/place.tcl,$(TOP),$(TOP)/logs/3_place.log))

$(TOP)/3_place.def $(TOP)/3_place.v: $(TOP)/3_place.odb

# The placed south-edge pins against the pin table, one for one.
top-check: $(TOP)/3_place.def
	python3 scripts/check_pin_order.py $(TOP)/3_place.def

clean-top:
	rm -rf $(TOP)
