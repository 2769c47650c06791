# TOP
# The hardened tile enters by its abstract and timing views, the SRAMs by the
# kit's views, so the tile's RTL stays out of the top's synthesis.
include tools/varna_dwc.mk

TOP ?= $(BUILD)/varna_dwc
TOP_RTL ?= $(sort $(wildcard rtl/common/*.sv)) \
           $(sort $(wildcard rtl/top/*_pkg.sv)) \
           $(sort $(filter-out %_pkg.sv,$(wildcard rtl/top/*.sv)))
TOP_SDC := constraints/varna_dwc.func.sdc
# A speed grade's layout settings, read by the flow after its own
TOP_SETTINGS ?=
# Options of the abstract's pin step (--cover gives a compact abstract)
TOP_ABSTRACT_OPTIONS ?=
TOP_FLOW := flow/varna_dwc
TOP_PINS := doc/pin_order.csv
export TILE_VIEWS ?= $(TILE)/views
SRAM_LIBS := $(foreach sram,fakeregfile_128x64 fakeram_256x64 fakeram_256x128,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(sram).lib)
TOP_MACRO_LIBS = $(SRAM_LIBS) $(TILE_VIEWS)/dwc_tile_ss.lib
TOP_MACRO_LEFS = $(foreach sram,fakeregfile_128x64 fakeram_256x64 fakeram_256x128,$(FLOW_HOME)/platforms/asap7/lef/$(sram).lef) \
                 $(TILE_VIEWS)/dwc_tile.lef

$(TILE_VIEWS)/dwc_tile_ss.lib $(TILE_VIEWS)/dwc_tile_ff.lib: $(TILE_VIEWS)/dwc_tile.lef

.PHONY: top top-synth top-floorplan top-place top-cts top-route top-final top-signoff top-check clean-top
top: top-place top-check
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb
top-cts: $(TOP)/4_cts.odb
top-route: $(TOP)/6_final.odb
top-final: $(TOP)/6_final.gds runs/top.png runs/top_placed.png

# Every layout stage of the top reads these beside its own script.
TOP_FLOW_LIB = $(FLOW_LIB) $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/procs.tcl $(LAYOUT_HOOKS) $(TOP_SDC) $(TOP_SETTINGS)

$(TOP)/.stamp/synth: $(TOP_RTL) $(TOP_MACRO_LIBS) tools/synth.tcl tools/varna_dwc.mk $(TOP_SDC) FORCE
	$(call stamp,$(TOP_RTL))

$(TOP)/1_synth.v: $(TOP)/.stamp/synth
	@rm -rf $(TOP)/stages
	$(call timed,$(TOP)/logs/1_synth.log,$(call synthesize_top,$(TOP_RTL),$(TOP_MACRO_LIBS),$(TOP_SDC),$@,$(TOP)/stages,$(TOP)/reports,$(TOP)/logs/1_synth.log))

$(TOP)/.stamp/floorplan: $(TOP)/1_synth.v $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/macros.tcl \
                         $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/pdn.tcl $(TOP_FLOW_LIB) $(TOP_PINS) \
                         $(TILE_VIEWS)/dwc_tile.lef $(TILE_VIEWS)/dwc_tile_ss.lib FORCE
	$(call stamp)

$(TOP)/2_floorplan.odb: $(TOP)/.stamp/floorplan
	$(call timed,$(TOP)/logs/2_floorplan.log,FLOW_SETTINGS=$(TOP_SETTINGS) $(call layout,$(TOP_FLOW)/floorplan.tcl,$(TOP),$(TOP)/logs/2_floorplan.log))

$(TOP)/.stamp/place: $(TOP)/2_floorplan.odb $(TOP_FLOW)/place.tcl $(TOP_FLOW_LIB) FORCE
	$(call stamp)

$(TOP)/3_place.odb: $(TOP)/.stamp/place
	$(call timed,$(TOP)/logs/3_place.log,FLOW_SETTINGS=$(TOP_SETTINGS) $(call layout,$(TOP_FLOW)/place.tcl,$(TOP),$(TOP)/logs/3_place.log))

$(TOP)/3_place.def $(TOP)/3_place.v: $(TOP)/3_place.odb

# Clock trees and repair at both corners, which read the fast view of the
# tile too.
$(TOP)/.stamp/cts: $(TOP)/3_place.odb $(TOP_FLOW)/cts.tcl $(TOP_FLOW_LIB) $(TILE_VIEWS)/dwc_tile_ff.lib FORCE
	$(call stamp)

$(TOP)/4_cts.odb: $(TOP)/.stamp/cts
	$(call timed,$(TOP)/logs/4_cts.log,FLOW_SETTINGS=$(TOP_SETTINGS) $(call layout,$(TOP_FLOW)/cts.tcl,$(TOP),$(TOP)/logs/4_cts.log))

# Global and detailed routing, fill and the final database, DEF and netlist.
$(TOP)/.stamp/route: $(TOP)/4_cts.odb $(TOP_FLOW)/route.tcl $(TOP_FLOW_LIB) $(TILE_VIEWS)/dwc_tile_ff.lib FORCE
	$(call stamp)

$(TOP)/6_final.odb: $(TOP)/.stamp/route
	$(call timed,$(TOP)/logs/5_route.log,FLOW_SETTINGS=$(TOP_SETTINGS) $(call layout,$(TOP_FLOW)/route.tcl,$(TOP),$(TOP)/logs/5_route.log))

$(TOP)/6_final.def $(TOP)/6_final.v: $(TOP)/6_final.odb

# The GDS merges the routed DEF with the kit's cell layouts and the tile's
# own GDS. The SRAMs have no layout in the kit and stay empty cells.
$(TOP)/.stamp/gds: $(TOP)/6_final.def flow/lib/stream_gds.py $(TILE)/6_final.gds $(TOP_MACRO_LEFS) FORCE
	$(call stamp)

$(TOP)/6_final.gds: $(TOP)/.stamp/gds
	$(call timed,$(TOP)/logs/6_gds.log,$(call stream_gds,$(TOP)/6_final.def,$@,$(TOP_MACRO_LEFS),dwc_tile:$(TILE)/6_final.gds,$(TOP)/logs/6_gds.log))

# The routed top for the README and the placed top for the run records.
$(TOP)/.stamp/pictures: $(TOP)/3_place.def $(TOP)/6_final.def flow/lib/picture.py $(TOP_MACRO_LEFS) FORCE
	$(call stamp)

runs/top.png runs/top_placed.png &: $(TOP)/.stamp/pictures
	$(call timed,$(TOP)/logs/6_picture.log,$(call picture,$(TOP)/6_final.def,runs/top.png,800,$(TOP_MACRO_LEFS),M2 M3 M4 M5 M6 M7,$(TOP)/logs/6_picture.log))
	$(call timed,$(TOP)/logs/3_picture.log,$(call picture,$(TOP)/3_place.def,runs/top_placed.png,800,$(TOP_MACRO_LEFS),,$(TOP)/logs/3_picture.log))

.PHONY: pictures
pictures: runs/tile.png runs/top.png runs/top_placed.png

# Hand-off views of the routed top: the abstract and one timing model for
# each corner, each corner in a session of its own.
.PHONY: top-views
top-views: $(TOP)/views/varna_dwc.lef

$(TOP)/.stamp/views: $(TOP)/6_final.odb $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/views.tcl flow/lib/abstract_pins.py flow/lib/abstract_cover.py $(TOP_FLOW_LIB) $(TOP_SDC) FORCE
	$(call stamp,$(TOP_ABSTRACT_OPTIONS))

# $(call top_views,BUILD_DIR[,TILE_VIEWS]): the views of the routed top in
# that folder, with the tile's views from TILE_VIEWS unless given
define top_views
	@mkdir -p $(1)/views
	@sed '/set_driving_cell/d' $(TOP_SDC) > $(1)/views/varna_dwc.views.sdc
	$(call timed,$(1)/logs/7_views_ss.log,TILE_VIEWS=$(or $(2),$(TILE_VIEWS)) FLOW_SETTINGS=$(TOP_SETTINGS) $(call layout_corner,$(TOP_FLOW)/views.tcl,$(1),SS,$(1)/logs/7_views_ss.log))
	python3 flow/lib/abstract_pins.py $(1)/views/varna_dwc.lef --def $(1)/6_final.def $(TOP_ABSTRACT_OPTIONS) --out $(1)/views/varna_dwc.lef > $(1)/logs/7_abstract_pins.log
	$(call timed,$(1)/logs/7_views_tt.log,TILE_VIEWS=$(or $(2),$(TILE_VIEWS)) FLOW_SETTINGS=$(TOP_SETTINGS) $(call layout_corner,$(TOP_FLOW)/views.tcl,$(1),TT,$(1)/logs/7_views_tt.log))
	$(call timed,$(1)/logs/7_views_ff.log,TILE_VIEWS=$(or $(2),$(TILE_VIEWS)) FLOW_SETTINGS=$(TOP_SETTINGS) $(call layout_corner,$(TOP_FLOW)/views.tcl,$(1),FF,$(1)/logs/7_views_ff.log))
endef

$(TOP)/views/varna_dwc.lef: $(TOP)/.stamp/views
	$(call top_views,$(TOP))

# The whole sign-off of the routed top. It writes build/signoff/varna_dwc
# and needs the tile's own run beside it. SIGNOFF_JOBS bounds its cores.
SIGNOFF_JOBS ?= 8
top-signoff: $(TOP)/6_final.gds $(TOP)/1_synth.v
	@mkdir -p $(TOP)/logs
	signoff run -j $(SIGNOFF_JOBS) signoff/varna_dwc.toml > $(TOP)/logs/signoff.log 2>&1; status=$$?; tail -3 $(TOP)/logs/signoff.log; exit $$status

# The placed south-edge pins against the pin table, one for one.
# The synchronizers and the three asynchronously cleared port flops stay off
# the chains.
TOP_OFF_CHAIN := *_sync.* u_skid_ctrl.act_ready* u_skid_ctrl.wgt_ready* u_skid_ctrl.res_valid*
top-check: $(TOP)/3_place.def
	python3 scripts/check_pin_order.py $(TOP)/3_place.def
	python3 scripts/check_floorplan.py --def $(TOP)/3_place.def --settings $(TOP)/reports/3_place.settings \
	    --limits signoff/varna_dwc.limits.toml --design varna_dwc --macro-orient N,FN \
	    $(foreach lef,$(TILE_VIEWS)/dwc_tile.lef $(foreach sram,fakeregfile_128x64 fakeram_256x64 fakeram_256x128,$(FLOW_HOME)/platforms/asap7/lef/$(sram).lef),--lef $(lef)) \
	    $(foreach pattern,$(TOP_OFF_CHAIN),--off-chain '$(pattern)')

clean-top:
	rm -rf $(TOP)
