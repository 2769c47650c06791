# 1.2 GHZ GRADE: LAYOUT
# Each level of the grade is built by that level's own flow, with the
# grade's constraints and the settings file that the flow reads after its
# own, in a folder of its own.
GRADE_TILE ?= $(BUILD)/dwc_tile_1200
GRADE_TILE_SETTINGS := flow/dwc_tile/grade_1200.tcl
# The grade's tile keeps its M4 off the east and west edges but for the
# pins' tracks, and its abstract says so, so that the top's wires can land
# on the chain pins (grade settings, section Routing).
GRADE_TILE_ABSTRACT := --edge-keepout 0.3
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
