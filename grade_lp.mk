# RELEASE 2.1: SOURCES
# The low-power build of the 1.2 GHz grade runs the grade's function. Its
# sources are the grade's, with the clock gates of grade/power_gating_rtl.patch
# on top, which the tile takes as well.
LP_TOP ?= $(BUILD)/varna_dwc_1200lp
LP_TILE ?= $(BUILD)/dwc_tile_1200lp
LP_SRC := $(LP_TOP)/src
# The clear mend and its unit test (at 833 ps, with the idle level connected)
# follow the clock gates.
LP_PATCHES := $(GRADE_PATCHES) grade/power_gating_rtl.patch grade/irq_clear_rtl.patch eco/irq_clear_unit.patch \
              grade/irq_clear_unit.patch
LP_TOP_RTL = $(addprefix $(LP_SRC)/,$(TOP_RTL))
LP_TILE_RTL = $(addprefix $(LP_SRC)/,$(TILE_RTL))

.PHONY: lp-src
lp-src: $(LP_SRC)/.patched

$(LP_TOP)/.stamp/src: $(ECO1_COPIED) $(LP_PATCHES) FORCE
	$(call stamp,$(ECO1_COPIED) $(LP_PATCHES))

$(LP_SRC)/.patched: $(LP_TOP)/.stamp/src
	@rm -rf $(LP_SRC)
	@mkdir -p $(LP_SRC)
	@tar cf - $(ECO1_COPIED) | tar xf - -C $(LP_SRC)
	@for patch in $(LP_PATCHES); do \
	    patch -p1 --quiet --no-backup-if-mismatch -d $(LP_SRC) < $$patch || exit 1; \
	done
	@touch $@

$(LP_TOP_RTL) $(LP_TILE_RTL): $(LP_SRC)/.patched

# RELEASE 2.1: LAYOUT
# Each level is built by its own flow with the grade's constraints and a
# settings file of its own, which reads the grade's settings first.
LP_TILE_SETTINGS := flow/dwc_tile/grade_1200lp.tcl
LP_TOP_SETTINGS := flow/varna_dwc/grade_1200lp.tcl
# The top's abstract covers each layer with few shapes and windows at the
# pins. The tile's keeps its routing layers shape for shape and drops the
# implant layers: a top built over a covered tile had to take scan_in and
# res_ready round the tiles and missed setup by up to 36.6 ps (run lp-cover).
LP_TILE_ABSTRACT := $(GRADE_TILE_ABSTRACT) --routing-only
LP_TILE_MAKE = $(MAKE) --no-print-directory TILE=$(LP_TILE) TILE_RTL="$(LP_TILE_RTL)" \
    TILE_SDC=constraints/dwc_tile_1200.func.sdc TILE_SETTINGS=$(LP_TILE_SETTINGS) \
    TILE_ABSTRACT_OPTIONS="$(LP_TILE_ABSTRACT)"
LP_TOP_MAKE = $(MAKE) --no-print-directory TOP=$(LP_TOP) TOP_RTL="$(LP_TOP_RTL)" \
    TOP_SDC=constraints/varna_dwc_1200.func.sdc TOP_SETTINGS=$(LP_TOP_SETTINGS) TOP_ABSTRACT_OPTIONS=--cover \
    TILE=$(LP_TILE) TILE_RTL="$(LP_TILE_RTL)" TILE_SDC=constraints/dwc_tile_1200.func.sdc \
    TILE_SETTINGS=$(LP_TILE_SETTINGS) TILE_ABSTRACT_OPTIONS="$(LP_TILE_ABSTRACT)" TILE_VIEWS=$(LP_TILE)/views

.PHONY: lp-tile lp-tile-place lp-top lp-top-place
lp-tile: $(LP_SRC)/.patched
	+$(LP_TILE_MAKE) $(LP_TILE)/6_final.gds $(LP_TILE)/views/dwc_tile.lef

lp-tile-place: $(LP_SRC)/.patched
	+$(LP_TILE_MAKE) $(LP_TILE)/3_place.def

lp-top: lp-tile
	+$(LP_TOP_MAKE) $(LP_TOP)/6_final.gds $(LP_TOP)/views/varna_dwc.lef

lp-top-place: lp-tile
	+$(LP_TOP_MAKE) $(LP_TOP)/3_place.def

# PICTURES
# Each routed level of release 2.1, the tile with its gated groups marked.
LP_TOP_LEFS = $(foreach sram,fakeregfile_128x64 fakeram_256x64 fakeram_256x128,$(FLOW_HOME)/platforms/asap7/lef/$(sram).lef) \
              $(LP_TILE)/views/dwc_tile.lef
LP_TILE_MARKS := -rd groups="operands off the diagonal=e08020=^g_row.?\[([0-3]).?\]\.g_col.?\[(?!\1)[0-3].?\]\.u_pe\.(act_q|wact_q|product);register-file words=3a78d8=^u_rf\.entry_q;clock gates=10a010=u_cg_;spare cells=d01010=^spare_"
LP_TOP_MARKS := -rd groups="result slices=e08020=^g_lane.?\[[0-7].?\]\.u_skid\.u_res_slice\.;output collector=3a78d8=^u_out_collect\.;weight skid=8040c0=^u_skid_wgt\.;clock gates=10a010=u_cg_;spare cells=d01010=^spare_"

.PHONY: lp-pictures
lp-pictures: lp-top
	$(call timed,$(LP_TILE)/logs/6_picture.log,$(call picture,$(LP_TILE)/6_final.def,runs/tile_1200lp.png,800,,M2 M3 M4 M5 M6,$(LP_TILE)/logs/6_picture.log) \
	    $(LP_TILE_MARKS) -rd title="dwc_tile of release 2.1 with its clock-gated groups")
	$(call timed,$(LP_TOP)/logs/6_picture.log,$(call picture,$(LP_TOP)/6_final.def,runs/top_1200lp.png,1600,$(LP_TOP_LEFS),M2 M3 M4 M5 M6 M7,$(LP_TOP)/logs/6_picture.log) \
	    $(LP_TOP_MARKS) -rd title="varna_dwc of release 2.1")
