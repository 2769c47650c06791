# ECO 2: RELEASE 1.2 SPARE CELLS
# Spare groups are added to the routed release 1.0 tile and to the routed
# release 1.1 top, which takes the release 1.2 tile's views. Everything that
# builds releases 1.0 and 1.1 stays as it is.
TILE_ECO2 ?= $(BUILD)/dwc_tile_eco2
TOP_ECO2 ?= $(BUILD)/varna_dwc_eco2
SPARE_LIB := flow/lib/spares/spares.tcl flow/lib/spares/group.csv tools/hooks/eco.tcl

# The reach of a group and the share of spare cells (the Varna-DWC
# specification, section Spare cells)
TILE_SPARE_REACH := 14
TOP_SPARE_REACH := 65
SPARE_SHARE_PCT := 1.5

# TILE
.PHONY: eco2-tile eco2-tile-route eco2-tile-views eco2-tile-signoff
eco2-tile: $(TILE_ECO2)/6_final.gds $(TILE_ECO2)/views/dwc_tile.lef runs/tile_spares.png
eco2-tile-route: $(TILE_ECO2)/6_final.odb
eco2-tile-views: $(TILE_ECO2)/views/dwc_tile.lef

$(TILE_ECO2)/.stamp/eco: $(TILE)/6_final.odb $(TILE)/1_synth.v flow/dwc_tile/eco_spares.tcl $(SPARE_LIB) \
                         $(TILE_FLOW)/setup.tcl $(FLOW_LIB) $(LAYOUT_HOOKS) $(TILE_SDC) FORCE
	$(call stamp,$(TILE_SPARE_REACH) $(SPARE_SHARE_PCT))

$(TILE_ECO2)/6_final.odb: $(TILE_ECO2)/.stamp/eco
	$(call timed,$(TILE_ECO2)/logs/6_eco.log,START_DB=$(TILE)/6_final.odb SYNTH_NETLIST=$(TILE)/1_synth.v \
	    SPARE_REACH=$(TILE_SPARE_REACH) SPARE_SHARE_PCT=$(SPARE_SHARE_PCT) \
	    $(call layout,flow/dwc_tile/eco_spares.tcl,$(TILE_ECO2),$(TILE_ECO2)/logs/6_eco.log))

$(TILE_ECO2)/6_final.def $(TILE_ECO2)/6_final.v $(TILE_ECO2)/6_final.spef: $(TILE_ECO2)/6_final.odb

$(TILE_ECO2)/.stamp/gds: $(TILE_ECO2)/6_final.def flow/lib/stream_gds.py FORCE
	$(call stamp)

$(TILE_ECO2)/6_final.gds: $(TILE_ECO2)/.stamp/gds
	$(call timed,$(TILE_ECO2)/logs/6_gds.log,$(call stream_gds,$(TILE_ECO2)/6_final.def,$@,,,$(TILE_ECO2)/logs/6_gds.log))

$(TILE_ECO2)/.stamp/views: $(TILE_ECO2)/6_final.odb $(TILE_FLOW)/setup.tcl $(TILE_FLOW)/views.tcl flow/lib/abstract_pins.py $(FLOW_LIB) $(LAYOUT_HOOKS) $(TILE_SDC) FORCE
	$(call stamp)

$(TILE_ECO2)/views/dwc_tile.lef: $(TILE_ECO2)/.stamp/views
	$(call tile_views,$(TILE_ECO2))

$(TILE_ECO2)/views/dwc_tile_ss.lib $(TILE_ECO2)/views/dwc_tile_tt.lib $(TILE_ECO2)/views/dwc_tile_ff.lib: $(TILE_ECO2)/views/dwc_tile.lef

# The spare groups marked on the routed tile
$(TILE_ECO2)/.stamp/picture: $(TILE_ECO2)/6_final.def flow/lib/picture.py FORCE
	$(call stamp)

runs/tile_spares.png: $(TILE_ECO2)/.stamp/picture
	$(call timed,$(TILE_ECO2)/logs/6_picture.log,$(call picture,$(TILE_ECO2)/6_final.def,$@,300,,M2 M3,$(TILE_ECO2)/logs/6_picture.log) -rd mark='^spare_')

eco2-tile-signoff: $(TILE_ECO2)/6_final.gds
	@mkdir -p $(TILE_ECO2)/logs
	signoff run signoff/dwc_tile_eco2.toml > $(TILE_ECO2)/logs/signoff.log 2>&1; status=$$?; tail -3 $(TILE_ECO2)/logs/signoff.log; exit $$status

# TOP
# Every step of the release 1.2 top reads the release 1.2 tile's views.
TOP_ECO2_VIEWS := $(TILE_ECO2)/views
TOP_ECO2_LEFS := $(filter-out $(TILE_VIEWS)/dwc_tile.lef,$(TOP_MACRO_LEFS)) $(TOP_ECO2_VIEWS)/dwc_tile.lef

.PHONY: eco2-top eco2-top-route eco2-top-views eco2-top-signoff
eco2-top: $(TOP_ECO2)/6_final.gds $(TOP_ECO2)/views/varna_dwc.lef runs/top_spares.png
eco2-top-route: $(TOP_ECO2)/6_final.odb
eco2-top-views: $(TOP_ECO2)/views/varna_dwc.lef

$(TOP_ECO2)/.stamp/eco: $(ECO1)/6_final.def $(ECO1)/1_synth.v $(TOP_ECO2_VIEWS)/dwc_tile.lef flow/varna_dwc/eco_spares.tcl $(SPARE_LIB) $(TOP_FLOW_LIB) FORCE
	$(call stamp,$(TOP_SPARE_REACH) $(SPARE_SHARE_PCT))

$(TOP_ECO2)/6_final.odb: $(TOP_ECO2)/.stamp/eco
	$(call timed,$(TOP_ECO2)/logs/6_eco.log,START_DEF=$(ECO1)/6_final.def SYNTH_NETLIST=$(ECO1)/1_synth.v TILE_VIEWS=$(TOP_ECO2_VIEWS) \
	    SPARE_REACH=$(TOP_SPARE_REACH) SPARE_SHARE_PCT=$(SPARE_SHARE_PCT) \
	    $(call layout,flow/varna_dwc/eco_spares.tcl,$(TOP_ECO2),$(TOP_ECO2)/logs/6_eco.log))

$(TOP_ECO2)/6_final.def $(TOP_ECO2)/6_final.v $(TOP_ECO2)/6_final.spef: $(TOP_ECO2)/6_final.odb

$(TOP_ECO2)/.stamp/gds: $(TOP_ECO2)/6_final.def flow/lib/stream_gds.py $(TILE_ECO2)/6_final.gds $(TOP_ECO2_LEFS) FORCE
	$(call stamp)

$(TOP_ECO2)/6_final.gds: $(TOP_ECO2)/.stamp/gds
	$(call timed,$(TOP_ECO2)/logs/6_gds.log,$(call stream_gds,$(TOP_ECO2)/6_final.def,$@,$(TOP_ECO2_LEFS),dwc_tile:$(TILE_ECO2)/6_final.gds,$(TOP_ECO2)/logs/6_gds.log))

$(TOP_ECO2)/.stamp/views: $(TOP_ECO2)/6_final.odb $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/views.tcl flow/lib/abstract_pins.py $(TOP_FLOW_LIB) $(TOP_SDC) $(TOP_ECO2_VIEWS)/dwc_tile.lef FORCE
	$(call stamp)

$(TOP_ECO2)/views/varna_dwc.lef: $(TOP_ECO2)/.stamp/views
	$(call top_views,$(TOP_ECO2),$(TOP_ECO2_VIEWS))

$(TOP_ECO2)/.stamp/picture: $(TOP_ECO2)/6_final.def flow/lib/picture.py $(TOP_ECO2_LEFS) FORCE
	$(call stamp)

runs/top_spares.png: $(TOP_ECO2)/.stamp/picture
	$(call timed,$(TOP_ECO2)/logs/6_picture.log,$(call picture,$(TOP_ECO2)/6_final.def,$@,800,$(TOP_ECO2_LEFS),M2 M3,$(TOP_ECO2)/logs/6_picture.log) -rd mark='^spare_')

eco2-top-signoff: $(TOP_ECO2)/6_final.gds
	@mkdir -p $(TOP_ECO2)/logs
	signoff run -j $(SIGNOFF_JOBS) signoff/varna_dwc_eco2.toml > $(TOP_ECO2)/logs/signoff.log 2>&1; status=$$?; tail -3 $(TOP_ECO2)/logs/signoff.log; exit $$status
