# 1.2 GHZ GRADE: LAYOUT
# Each level of the grade is built by that level's own flow, with the
# grade's constraints and the settings file that the flow reads after its
# own, in a folder of its own.
GRADE_TILE ?= $(BUILD)/dwc_tile_1200
GRADE_TILE_SETTINGS := flow/dwc_tile/grade_1200.tcl
# The grade's tile keeps its M4 off the east and west edges but for the
# pins' tracks, and its abstract says so, so that the top's wires can land
# on the chain pins (grade settings, section Routing). The tile's own M4 in
# the pins' bands comes from its GDS, so that the top keeps the end-to-end
# spacing (M4.S.2) from the pads of the tile's vias there.
GRADE_TILE_ABSTRACT := --edge-keepout 0.3 --edge-metal $(GRADE_TILE)/6_final.gds
GRADE_TILE_MAKE = $(MAKE) --no-print-directory TILE=$(GRADE_TILE) TILE_SDC=constraints/dwc_tile_1200.func.sdc \
    TILE_SETTINGS=$(GRADE_TILE_SETTINGS) TILE_ABSTRACT_OPTIONS="$(GRADE_TILE_ABSTRACT)"

.PHONY: grade-tile grade-tile-place grade-tile-signoff
grade-tile:
	+$(GRADE_TILE_MAKE) $(GRADE_TILE)/6_final.gds $(GRADE_TILE)/views/dwc_tile.lef

grade-tile-place:
	+$(GRADE_TILE_MAKE) $(GRADE_TILE)/3_place.def

grade-tile-signoff: grade-tile
	@mkdir -p $(GRADE_TILE)/logs
	signoff run signoff/dwc_tile_1200.toml > $(GRADE_TILE)/logs/signoff.log 2>&1; status=$$?; tail -3 $(GRADE_TILE)/logs/signoff.log; exit $$status

GRADE_TOP ?= $(BUILD)/varna_dwc_1200
GRADE_SRC ?= $(GRADE_TOP)/src
GRADE_TOP_RTL ?= $(addprefix $(GRADE_SRC)/,$(TOP_RTL))
GRADE_TOP_SETTINGS := flow/varna_dwc/grade_1200.tcl
GRADE_TOP_MAKE = $(MAKE) --no-print-directory TOP=$(GRADE_TOP) TOP_RTL="$(GRADE_TOP_RTL)" \
    TOP_SDC=constraints/varna_dwc_1200.func.sdc TOP_SETTINGS=$(GRADE_TOP_SETTINGS) \
    TILE=$(GRADE_TILE) TILE_SDC=constraints/dwc_tile_1200.func.sdc TILE_SETTINGS=$(GRADE_TILE_SETTINGS) \
    TILE_ABSTRACT_OPTIONS="$(GRADE_TILE_ABSTRACT)" TILE_VIEWS=$(GRADE_TILE)/views

.PHONY: grade-top grade-top-place
grade-top: grade-tile
	+$(GRADE_TOP_MAKE) $(GRADE_TOP)/6_final.gds $(GRADE_TOP)/views/varna_dwc.lef

grade-top-place: grade-tile
	+$(GRADE_TOP_MAKE) $(GRADE_TOP)/3_place.def

# PICTURES
# Each routed level of the grade, with the spare groups and the cells that
# a reader looks for marked.
GRADE_TOP_LEFS = $(foreach sram,fakeregfile_128x64 fakeram_256x64 fakeram_256x128,$(FLOW_HOME)/platforms/asap7/lef/$(sram).lef) \
                 $(GRADE_TILE)/views/dwc_tile.lef
GRADE_TILE_MARKS := -rd groups="register file=3a78d8=^u_rf\.;spare cells=d01010=^spare_"
GRADE_TOP_MARKS := -rd groups="APB block=3a78d8=^u_apb_regs\.;spare cells=d01010=^spare_"

.PHONY: grade-pictures
grade-pictures: grade-top
	$(call timed,$(GRADE_TILE)/logs/6_picture.log,$(call picture,$(GRADE_TILE)/6_final.def,runs/tile_1200.png,800,,M2 M3 M4 M5 M6,$(GRADE_TILE)/logs/6_picture.log) \
	    $(GRADE_TILE_MARKS) -rd title="dwc_tile of the 1.2 GHz grade")
	$(call timed,$(GRADE_TOP)/logs/6_picture.log,$(call picture,$(GRADE_TOP)/6_final.def,runs/top_1200.png,1600,$(GRADE_TOP_LEFS),M2 M3 M4 M5 M6 M7,$(GRADE_TOP)/logs/6_picture.log) \
	    $(GRADE_TOP_MARKS) -rd title="varna_dwc of the 1.2 GHz grade (release 2.0)")

# WORST PATHS BY CLASS
# Each level of release 1.3 (the release 1.2 tile) and of the grade, timed at
# SS with the grade's constraints, for the grade's record.
GRADE_CLASS_RUNS := tile_before:dwc_tile:$(TILE_ECO2):: tile_after:dwc_tile:$(GRADE_TILE):: \
    top_before:varna_dwc:$(ECO3):$(TILE_ECO2) top_after:varna_dwc:$(GRADE_TOP):$(GRADE_TILE)

.PHONY: grade-path-classes
grade-path-classes:
	@mkdir -p $(CHECKS)/grade
	@status=0; \
	for run in $(GRADE_CLASS_RUNS); do \
	    IFS=: read name level build tile <<< "$$run"; \
	    out=$(CHECKS)/grade/path_classes_$$name.txt; \
	    CHECK_DESIGN=$$level CHECK_NETLIST=$$build/6_final.v CHECK_SPEF=$$build/6_final.spef \
	    CHECK_TILE_NETLIST=$$tile/6_final.v CHECK_TILE_SPEF=$$tile/6_final.spef \
	    CHECK_SDC=constraints/$${level}_1200.func.sdc \
	    sta -no_init -no_splash -exit scripts/path_classes.tcl > $$out.log 2>&1; \
	    grep '^class ' $$out.log > $$out; \
	    if grep -q '^FAIL\|^Error' $$out.log || [ $$(wc -l < $$out) -lt 6 ]; then echo "FAIL path classes $$name, see $$out.log"; status=1; fi; \
	    sed "s/^class /$$name /" $$out; \
	done; \
	exit $$status
