# HAND-OFF
# The views that chip integration takes from the final stages of both
# levels, copied into one folder with a manifest of sizes and hashes. The
# router extracts one SPEF, which serves every corner, since the kit has one
# set of extraction rules.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_SDC = $(HANDOFF)/sdc
HANDOFF_MODES = func shift

# The current release, release 1.3: its top with the release 1.2 tile. Release
# 1.2 comes with HANDOFF_TOP=build/varna_dwc_eco2, release 1.1 with
# HANDOFF_TILE=build/dwc_tile HANDOFF_TOP=build/varna_dwc_eco1, and release
# 1.0 with HANDOFF_TILE=build/dwc_tile HANDOFF_TOP=build/varna_dwc.
HANDOFF_TILE ?= $(TILE_ECO2)
HANDOFF_TOP ?= $(ECO3)
HANDOFF_TILE_VIEWS = $(HANDOFF_TILE)/views
TOP_VIEWS ?= $(HANDOFF_TOP)/views
# The grade's constraint files end in HANDOFF_GRADE, and its clk period in ps
HANDOFF_GRADE ?=
HANDOFF_PERIOD ?= 941

HANDOFF_FILES = \
    --file dwc_tile gds - $(HANDOFF_TILE)/6_final.gds \
    --file dwc_tile lef - $(HANDOFF_TILE_VIEWS)/dwc_tile.lef \
    --file dwc_tile liberty corner=SS $(HANDOFF_TILE_VIEWS)/dwc_tile_ss.lib \
    --file dwc_tile liberty corner=TT $(HANDOFF_TILE_VIEWS)/dwc_tile_tt.lib \
    --file dwc_tile liberty corner=FF $(HANDOFF_TILE_VIEWS)/dwc_tile_ff.lib \
    --file dwc_tile netlist - $(HANDOFF_TILE)/6_final.v \
    --file dwc_tile spef corners=SS,TT,FF $(HANDOFF_TILE)/6_final.spef \
    --file dwc_tile sdc mode=func $(HANDOFF_SDC)/dwc_tile.func.sdc \
    --file dwc_tile sdc mode=shift $(HANDOFF_SDC)/dwc_tile.shift.sdc \
    --file varna_dwc gds - $(HANDOFF_TOP)/6_final.gds \
    --file varna_dwc lef - $(TOP_VIEWS)/varna_dwc.lef \
    --file varna_dwc liberty corner=SS $(TOP_VIEWS)/varna_dwc_ss.lib \
    --file varna_dwc liberty corner=TT $(TOP_VIEWS)/varna_dwc_tt.lib \
    --file varna_dwc liberty corner=FF $(TOP_VIEWS)/varna_dwc_ff.lib \
    --file varna_dwc netlist - $(HANDOFF_TOP)/6_final.v \
    --file varna_dwc spef corners=SS,TT,FF $(HANDOFF_TOP)/6_final.spef \
    --file varna_dwc sdc mode=func $(HANDOFF_SDC)/varna_dwc.func.sdc \
    --file varna_dwc sdc mode=shift $(HANDOFF_SDC)/varna_dwc.shift.sdc

HANDOFF_ORIGINS = $(foreach level,dwc_tile varna_dwc,$(foreach mode,$(HANDOFF_MODES),\
    --origin $(HANDOFF_SDC)/$(level).$(mode).sdc constraints/$(level)$(HANDOFF_GRADE).$(mode).sdc))

.PHONY: handoff handoff-sdc handoff-pack handoff-read
handoff: handoff-read

# STANDALONE CONSTRAINTS
# The constraints as signed off source the sign-off command's helpers, which
# place the port budgets at the built tree's mean arrival. Each mode's SDC
# is read into the routed layout of its level at SS and FF, with the tree
# built, and written back with every budget at its reference register. The
# timer then reads each written SDC without those helpers, and its worst
# setup and hold slack at each corner, for the whole level and at each port,
# must be those of the source to 0.1 ps. Both sessions read the kit's clock
# gates mended, see the script.
handoff-sdc: $(HANDOFF_TILE)/6_final.def $(HANDOFF_TILE)/6_final.v $(HANDOFF_TOP)/6_final.def $(HANDOFF_TOP)/6_final.v \
             $(HANDOFF_TILE_VIEWS)/dwc_tile_ss.lib $(HANDOFF_TILE_VIEWS)/dwc_tile_ff.lib
	@rm -f $(HANDOFF)/manifest.json
	@python3 scripts/handoff_sdc.py liberty --out $(HANDOFF_SDC)/liberty
	@status=0; \
	for level in dwc_tile varna_dwc; do \
	    case $$level in dwc_tile) build=$(HANDOFF_TILE) ;; varna_dwc) build=$(HANDOFF_TOP) ;; esac; \
	    for mode in $(HANDOFF_MODES); do \
	        options="--level $$level --mode $$mode --build $$build --original constraints/$${level}$(HANDOFF_GRADE).$$mode.sdc \
	            --liberty $(HANDOFF_SDC)/liberty --tile-views $(HANDOFF_TILE_VIEWS) --out $(HANDOFF_SDC)"; \
	        python3 scripts/handoff_sdc.py write $$options && \
	        python3 scripts/handoff_sdc.py compare $$options --written $(HANDOFF_SDC)/$$level.$$mode.sdc || status=1; \
	    done; \
	done; \
	exit $$status

handoff-pack: handoff-sdc $(HANDOFF_TILE)/6_final.gds $(HANDOFF_TILE_VIEWS)/dwc_tile.lef $(HANDOFF_TOP)/6_final.gds $(TOP_VIEWS)/varna_dwc.lef
	python3 scripts/handoff_manifest.py pack --out $(HANDOFF) $(HANDOFF_FILES) $(HANDOFF_ORIGINS)

# The integrator's read: both levels' abstracts and models at SS and FF in
# one timer session with the kit's libraries, and the top linked as a black
# box. Its verdict and the files that it read go into the manifest.
handoff-read: handoff-pack
	@mkdir -p $(HANDOFF)/read
	@HANDOFF_DIR=$(HANDOFF) HANDOFF_PERIOD=$(HANDOFF_PERIOD) openroad -no_init -no_splash -threads 2 -exit scripts/handoff_read.tcl \
	    > $(HANDOFF)/read/handoff_read.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|figure|outline|handoff_read)' $(HANDOFF)/read/handoff_read.log; \
	python3 scripts/handoff_manifest.py read --out $(HANDOFF) --log $(HANDOFF)/read/handoff_read.log --status $$status

# The 1.2 GHz grade: both of its levels, in a folder of their own.
.PHONY: grade-handoff
grade-handoff: grade-top
	@$(MAKE) --no-print-directory handoff HANDOFF=$(BUILD)/handoff_1200 HANDOFF_TILE=$(GRADE_TILE) HANDOFF_TOP=$(GRADE_TOP) \
	    HANDOFF_GRADE=_1200 HANDOFF_PERIOD=833

# Release 2.1: both of its levels, in a folder of their own.
.PHONY: lp-handoff
lp-handoff: lp-top
	@$(MAKE) --no-print-directory handoff HANDOFF=$(BUILD)/handoff_1200lp HANDOFF_TILE=$(LP_TILE) HANDOFF_TOP=$(LP_TOP) \
	    HANDOFF_GRADE=_1200 HANDOFF_PERIOD=833
