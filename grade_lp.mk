# RELEASE 2.1: SOURCES
# The low-power build of the 1.2 GHz grade runs the grade's function. Its
# sources are the grade's, with the clock gates of grade/power_gating_rtl.patch
# on top, which the tile takes as well. The top is laid out on all layers
# from these sources before the clear mend (LP_BASE_TOP), and the mend is
# then made in the metal layers of that routed top (LP_TOP), against the
# synthesis of the mended sources, which carry the mend's unit test at
# 833 ps with the idle level connected.
LP_TOP ?= $(BUILD)/varna_dwc_1200lp
LP_BASE_TOP ?= $(BUILD)/varna_dwc_1200lp_base
LP_TILE ?= $(BUILD)/dwc_tile_1200lp
LP_SRC := $(LP_TOP)/src
LP_BASE_SRC := $(LP_BASE_TOP)/src
LP_BASE_PATCHES := $(GRADE_PATCHES) grade/power_gating_rtl.patch
LP_PATCHES := $(LP_BASE_PATCHES) grade/irq_clear_rtl.patch eco/irq_clear_unit.patch grade/irq_clear_unit.patch
LP_TOP_RTL = $(addprefix $(LP_SRC)/,$(TOP_RTL))
LP_BASE_TOP_RTL = $(addprefix $(LP_BASE_SRC)/,$(TOP_RTL))
LP_TILE_RTL = $(addprefix $(LP_SRC)/,$(TILE_RTL))

.PHONY: lp-src lp-base-src
lp-src: $(LP_SRC)/.patched
lp-base-src: $(LP_BASE_SRC)/.patched

# $(call lp_patched,FOLDER,PATCHES): FOLDER/src, the copied sources with PATCHES
define lp_patched
$(1)/.stamp/src: $$(ECO1_COPIED) $(2) FORCE
	$$(call stamp,$$(ECO1_COPIED) $(2))

$(1)/src/.patched: $(1)/.stamp/src
	@rm -rf $(1)/src
	@mkdir -p $(1)/src
	@tar cf - $$(ECO1_COPIED) | tar xf - -C $(1)/src
	@for patch in $(2); do \
	    patch -p1 --quiet --no-backup-if-mismatch -d $(1)/src < $$$$patch || exit 1; \
	done
	@touch $$@
endef
$(eval $(call lp_patched,$(LP_TOP),$(LP_PATCHES)))
$(eval $(call lp_patched,$(LP_BASE_TOP),$(LP_BASE_PATCHES)))

$(LP_TOP_RTL) $(LP_TILE_RTL): $(LP_SRC)/.patched
$(LP_BASE_TOP_RTL): $(LP_BASE_SRC)/.patched

# RELEASE 2.1: LAYOUT
# Each level is built by its own flow with the grade's constraints and a
# settings file of its own, which reads the grade's settings first.
LP_TILE_SETTINGS := flow/dwc_tile/grade_1200lp.tcl
LP_TOP_SETTINGS := flow/varna_dwc/grade_1200lp.tcl
# The top's abstract covers each layer with few shapes and windows at the
# pins. The tile's keeps its routing layers shape for shape and drops the
# implant layers: a top built over a covered tile had to take scan_in and
# res_ready round the tiles and missed setup by up to 36.6 ps (run lp-cover).
# Unlike the grade's, it leaves out the tile's own M4 in the pins' bands, as
# when this top was routed; the routed top keeps its spacing from that metal
# (drc-spacing), and taking it in would lay the top out anew.
LP_TILE_ABSTRACT := --edge-keepout 0.3 --routing-only
LP_TILE_MAKE = $(MAKE) --no-print-directory TILE=$(LP_TILE) TILE_RTL="$(LP_TILE_RTL)" \
    TILE_SDC=constraints/dwc_tile_1200.func.sdc TILE_SETTINGS=$(LP_TILE_SETTINGS) \
    TILE_ABSTRACT_OPTIONS="$(LP_TILE_ABSTRACT)"
LP_TOP_MAKE = $(MAKE) --no-print-directory TOP=$(LP_BASE_TOP) TOP_RTL="$(LP_BASE_TOP_RTL)" \
    TOP_SDC=constraints/varna_dwc_1200.func.sdc TOP_SETTINGS=$(LP_TOP_SETTINGS) TOP_ABSTRACT_OPTIONS=--cover \
    TILE=$(LP_TILE) TILE_RTL="$(LP_TILE_RTL)" TILE_SDC=constraints/dwc_tile_1200.func.sdc \
    TILE_SETTINGS=$(LP_TILE_SETTINGS) TILE_ABSTRACT_OPTIONS="$(LP_TILE_ABSTRACT)" TILE_VIEWS=$(LP_TILE)/views

.PHONY: lp-tile lp-tile-place lp-top lp-top-place
lp-tile: $(LP_SRC)/.patched
	+$(LP_TILE_MAKE) $(LP_TILE)/6_final.gds $(LP_TILE)/views/dwc_tile.lef

lp-tile-place: $(LP_SRC)/.patched
	+$(LP_TILE_MAKE) $(LP_TILE)/3_place.def

# The top before the clear mend, routed on all layers
.PHONY: lp-base-top
lp-base-top: lp-tile $(LP_BASE_SRC)/.patched
	+$(LP_TOP_MAKE) $(LP_BASE_TOP)/6_final.def

lp-top-place: lp-tile $(LP_BASE_SRC)/.patched
	+$(LP_TOP_MAKE) $(LP_BASE_TOP)/3_place.def

# RELEASE 2.1: THE CLEAR MEND IN METAL
# The mended sources are synthesized for the equivalence check as the top's
# flow does, the stage moves one pin of the routed top before the mend, and
# the top then takes its GDS and views. The spare groups' plan is the
# placement's, which the stage keeps.
LP_SDC := constraints/varna_dwc_1200.func.sdc
LP_TOP_MACRO_LIBS = $(SRAM_LIBS) $(LP_TILE)/views/dwc_tile_ss.lib
LP_TOP_LEFS = $(foreach sram,fakeregfile_128x64 fakeram_256x64 fakeram_256x128,$(FLOW_HOME)/platforms/asap7/lef/$(sram).lef) \
              $(LP_TILE)/views/dwc_tile.lef

lp-top: lp-base-top $(LP_TOP)/1_synth.v $(LP_TOP)/6_final.gds $(LP_TOP)/views/varna_dwc.lef

$(LP_TOP)/.stamp/synth: $(LP_SRC)/.patched $(LP_TOP_RTL) $(LP_TOP_MACRO_LIBS) tools/synth.tcl tools/varna_dwc.mk $(LP_SDC) FORCE
	$(call stamp,$(TOP_RTL))

$(LP_TOP)/1_synth.v: $(LP_TOP)/.stamp/synth
	@rm -rf $(LP_TOP)/stages
	$(call timed,$(LP_TOP)/logs/1_synth.log,$(call synthesize_top,$(LP_TOP_RTL),$(LP_TOP_MACRO_LIBS),$(LP_SDC),$@,$(LP_TOP)/stages,$(LP_TOP)/reports,$(LP_TOP)/logs/1_synth.log))

$(LP_TOP)/.stamp/eco: $(LP_BASE_TOP)/6_final.def $(LP_TILE)/views/dwc_tile.lef flow/varna_dwc/eco_clear_lp.tcl \
                      flow/varna_dwc/eco_lib.tcl $(SPARE_LIB) $(TOP_FLOW_LIB) $(TOP_FLOW)/setup.tcl $(LP_TOP_SETTINGS) $(LP_SDC) FORCE
	$(call stamp)

$(LP_TOP)/6_final.odb: $(LP_TOP)/.stamp/eco
	@mkdir -p $(LP_TOP)/reports
	@cp $(LP_BASE_TOP)/reports/spare_groups.txt $(LP_TOP)/reports/spare_groups.txt
	$(call timed,$(LP_TOP)/logs/6_eco.log,START_DEF=$(LP_BASE_TOP)/6_final.def TILE_VIEWS=$(LP_TILE)/views \
	    FLOW_SETTINGS=$(LP_TOP_SETTINGS) $(call layout,flow/varna_dwc/eco_clear_lp.tcl,$(LP_TOP),$(LP_TOP)/logs/6_eco.log))

$(LP_TOP)/6_final.def $(LP_TOP)/6_final.v $(LP_TOP)/6_final.spef: $(LP_TOP)/6_final.odb

$(LP_TOP)/.stamp/gds: $(LP_TOP)/6_final.def flow/lib/stream_gds.py $(LP_TILE)/6_final.gds $(LP_TOP_LEFS) FORCE
	$(call stamp)

$(LP_TOP)/6_final.gds: $(LP_TOP)/.stamp/gds
	$(call timed,$(LP_TOP)/logs/6_gds.log,$(call stream_gds,$(LP_TOP)/6_final.def,$@,$(LP_TOP_LEFS),dwc_tile:$(LP_TILE)/6_final.gds,$(LP_TOP)/logs/6_gds.log))

$(LP_TOP)/.stamp/views: $(LP_TOP)/6_final.odb $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/views.tcl flow/lib/abstract_pins.py flow/lib/abstract_cover.py \
                        $(TOP_FLOW_LIB) $(LP_SDC) $(LP_TOP_SETTINGS) $(LP_TILE)/views/dwc_tile.lef FORCE
	$(call stamp)

$(LP_TOP)/views/varna_dwc.lef: $(LP_TOP)/.stamp/views
	+$(LP_TOP_MAKE) lp-top-views

# The views' macro reads the top's SDC, settings and abstract options, which
# the flow's variables give.
.PHONY: lp-top-views
lp-top-views:
	$(call top_views,$(LP_TOP),$(LP_TILE)/views)

# PICTURES
# Each routed level of release 2.1, the tile with its gated groups marked.
LP_TILE_MARKS := -rd groups="operands off the diagonal=e08020=^g_row.?\[([0-3]).?\]\.g_col.?\[(?!\1)[0-3].?\]\.u_pe\.(act_q|wact_q|product);register-file words=3a78d8=^u_rf\.entry_q;clock gates=10a010=u_cg_;spare cells=d01010=^spare_"
LP_TOP_MARKS := -rd groups="result slices=e08020=^g_lane.?\[[0-7].?\]\.u_skid\.u_res_slice\.;output collector=3a78d8=^u_out_collect\.;weight skid=8040c0=^u_skid_wgt\.;clock gates=10a010=u_cg_;spare cells=d01010=^spare_"

.PHONY: lp-pictures
lp-pictures: lp-top
	$(call timed,$(LP_TILE)/logs/6_picture.log,$(call picture,$(LP_TILE)/6_final.def,runs/tile_1200lp.png,800,,M2 M3 M4 M5 M6,$(LP_TILE)/logs/6_picture.log) \
	    $(LP_TILE_MARKS) -rd title="dwc_tile of release 2.1 with its clock-gated groups")
	$(call timed,$(LP_TOP)/logs/6_picture.log,$(call picture,$(LP_TOP)/6_final.def,runs/top_1200lp.png,1600,$(LP_TOP_LEFS),M2 M3 M4 M5 M6 M7,$(LP_TOP)/logs/6_picture.log) \
	    $(LP_TOP_MARKS) -rd title="varna_dwc of release 2.1")
