# HAND-OFF
# The views that chip integration takes from the final stages of both
# levels, copied into one folder with a manifest of sizes and hashes. The
# router extracts one SPEF, which serves every corner, since the kit has one
# set of extraction rules.
HANDOFF ?= $(BUILD)/handoff
TOP_VIEWS ?= $(TOP)/views

HANDOFF_FILES = \
    --file dwc_tile gds - $(TILE)/6_final.gds \
    --file dwc_tile lef - $(TILE_VIEWS)/dwc_tile.lef \
    --file dwc_tile liberty corner=SS $(TILE_VIEWS)/dwc_tile_ss.lib \
    --file dwc_tile liberty corner=TT $(TILE_VIEWS)/dwc_tile_tt.lib \
    --file dwc_tile liberty corner=FF $(TILE_VIEWS)/dwc_tile_ff.lib \
    --file dwc_tile netlist - $(TILE)/6_final.v \
    --file dwc_tile spef corners=SS,TT,FF $(TILE)/6_final.spef \
    --file dwc_tile sdc mode=func constraints/dwc_tile.func.sdc \
    --file dwc_tile sdc mode=shift constraints/dwc_tile.shift.sdc \
    --file varna_dwc gds - $(TOP)/6_final.gds \
    --file varna_dwc lef - $(TOP_VIEWS)/varna_dwc.lef \
    --file varna_dwc liberty corner=SS $(TOP_VIEWS)/varna_dwc_ss.lib \
    --file varna_dwc liberty corner=TT $(TOP_VIEWS)/varna_dwc_tt.lib \
    --file varna_dwc liberty corner=FF $(TOP_VIEWS)/varna_dwc_ff.lib \
    --file varna_dwc netlist - $(TOP)/6_final.v \
    --file varna_dwc spef corners=SS,TT,FF $(TOP)/6_final.spef \
    --file varna_dwc sdc mode=func constraints/varna_dwc.func.sdc \
    --file varna_dwc sdc mode=shift constraints/varna_dwc.shift.sdc

.PHONY: handoff handoff-pack handoff-read
handoff: handoff-read

handoff-pack: $(TILE)/6_final.gds $(TILE_VIEWS)/dwc_tile.lef $(TOP)/6_final.gds $(TOP_VIEWS)/varna_dwc.lef
	python3 scripts/handoff_manifest.py pack --out $(HANDOFF) $(HANDOFF_FILES)

# The integrator's read: both levels' abstracts and models at SS and FF in
# one timer session with the kit's libraries, and the top linked as a black
# box. Its verdict and the files that it read go into the manifest.
handoff-read: handoff-pack
	@mkdir -p $(HANDOFF)/read
	@HANDOFF_DIR=$(HANDOFF) openroad -no_init -no_splash -threads 2 -exit scripts/handoff_read.tcl \
	    > $(HANDOFF)/read/handoff_read.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|figure|outline|handoff_read)' $(HANDOFF)/read/handoff_read.log; \
	python3 scripts/handoff_manifest.py read --out $(HANDOFF) --log $(HANDOFF)/read/handoff_read.log --status $$status
