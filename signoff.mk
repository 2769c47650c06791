# SIGN-OFF
# Every step runs even when one before it failed, and the summary fails if
# any did. A level passes only with the verdict SIGNOFF PASS, not OPEN.
CHECKS ?= $(BUILD)/checks
SIGNOFF_OPTIONS ?=
# The project's own checks read the top from CHECK_TOP and the tile from
# CHECK_TILE.
CHECK_TOP ?= $(TOP)
CHECK_TILE ?= $(TILE)
OWN_CHECKS := flat-timing rf-report scan-sim reset-x-sim check-targets clock-slew clock-tree drc-spacing
ECO1_OWN_CHECKS := $(addprefix eco1-,$(filter-out rf-report,$(OWN_CHECKS)) pin-order)
ECO2_OWN_CHECKS := $(addprefix eco2-,$(OWN_CHECKS) pin-order spare-report)
ECO3_SHARED_CHECKS := $(addprefix eco3-,$(filter-out rf-report,$(OWN_CHECKS)) pin-order)
ECO3_OWN_CHECKS := $(ECO3_SHARED_CHECKS) eco3-spare-report eco3-mask-list
GRADE_SHARED_CHECKS := $(addprefix grade-,$(OWN_CHECKS) pin-order)
GRADE_OWN_CHECKS := $(GRADE_SHARED_CHECKS) grade-spares-tile grade-spares-top grade-dropin dropin-bad-input
LP_SHARED_CHECKS := $(addprefix lp-,$(OWN_CHECKS) pin-order)
LP_OWN_CHECKS := $(LP_SHARED_CHECKS) lp-spares-tile lp-spares-top lp-dropin lp-power-modes lp-gating-report \
                 lp-slvt-list recover-test lp-gating-proof lp-gating-mutants
SIGNOFF_STEPS ?= build-tile build-top build-eco1 build-eco2 build-eco3 build-grade build-lp \
                 signoff-tile signoff-top signoff-eco1 signoff-tile-eco2 signoff-eco2 signoff-eco3 \
                 signoff-tile-1200 signoff-top-1200 signoff-tile-1200lp signoff-top-1200lp \
                 $(OWN_CHECKS) $(ECO1_OWN_CHECKS) $(ECO2_OWN_CHECKS) $(ECO3_OWN_CHECKS) spare-reach \
                 $(GRADE_OWN_CHECKS) grade-path-classes grade-send-proof grade-send-mutants eco3-cancel-mutants \
                 $(LP_OWN_CHECKS) drc-spacing-bad-input bank-full bank-full-releases bank-full-mutant

.PHONY: signoff build-tile build-top build-eco1 build-eco2 build-eco3 build-grade \
        signoff-tile signoff-top signoff-eco1 signoff-tile-eco2 signoff-eco2 signoff-eco3 \
        signoff-tile-1200 signoff-top-1200 grade-dropin dropin-bad-input \
        build-lp signoff-tile-1200lp signoff-top-1200lp lp-spares-tile lp-spares-top lp-dropin $(LP_SHARED_CHECKS) \
        pin-order spare-report $(OWN_CHECKS) $(ECO1_OWN_CHECKS) $(ECO2_OWN_CHECKS) $(ECO3_OWN_CHECKS) \
        $(GRADE_SHARED_CHECKS) drc-spacing-bad-input
signoff:
	@mkdir -p $(CHECKS)
	@summary=""; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then verdict=PASS; \
	    else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    summary="$$summary$$(printf '%-18s %s' $$step $$verdict)\n"; \
	done; \
	printf "== summary\n%b" "$$summary"; \
	echo "signoff: $$(( $(words $(SIGNOFF_STEPS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

build-tile: tile-final tile-views
build-top: top-final top-views
build-eco1: eco1-src eco1-synth eco1-final eco1-views
build-eco2: eco2-tile eco2-top
build-eco3: eco3-src eco3-synth eco3
build-grade: grade-src grade-top grade-pictures
build-lp: lp-src lp-top lp-pictures

# $(call signoff_level,NAME): the whole sign-off run of one level, whose own
# folder is build/signoff/NAME
define signoff_level
@mkdir -p $(CHECKS)
@signoff run signoff/$(1).toml $(SIGNOFF_OPTIONS) > $(CHECKS)/signoff_$(1).log 2>&1; \
verdict=$$(tail -1 $(CHECKS)/signoff_$(1).log); \
echo "$${verdict:-no verdict, see $(CHECKS)/signoff_$(1).log}"; \
case "$$verdict" in "SIGNOFF PASS"*) ;; *) exit 1 ;; esac
endef

signoff-tile:
	$(call signoff_level,dwc_tile)

signoff-top:
	$(call signoff_level,varna_dwc)

signoff-eco1:
	$(call signoff_level,varna_dwc_eco1)

signoff-tile-eco2:
	$(call signoff_level,dwc_tile_eco2)

signoff-eco2:
	$(call signoff_level,varna_dwc_eco2)

signoff-eco3:
	$(call signoff_level,varna_dwc_eco3)

signoff-tile-1200:
	$(call signoff_level,dwc_tile_1200)

signoff-top-1200:
	$(call signoff_level,varna_dwc_1200)

signoff-tile-1200lp:
	$(call signoff_level,dwc_tile_1200lp)

signoff-top-1200lp:
	$(call signoff_level,varna_dwc_1200lp)

# The project's own checks of the ECO top are the top's, run on the ECO's
# build folder and patched RTL. The register-file report is the tile's.
$(ECO1_OWN_CHECKS): eco1-%:
	@$(MAKE) --no-print-directory $* CHECK_TOP=$(ECO1) CHECKS=$(CHECKS)/eco1 DESIGN_JSON=eco/varna_dwc_eco1.json

# Release 1.2 runs them all on both of its levels, with the release 1.1 RTL.
$(ECO2_OWN_CHECKS): eco2-%:
	@$(MAKE) --no-print-directory $* CHECK_TOP=$(TOP_ECO2) CHECK_TILE=$(TILE_ECO2) CHECKS=$(CHECKS)/eco2 DESIGN_JSON=eco/varna_dwc_eco1.json

# Release 1.3 runs the top's on its top beside the release 1.2 tile, with
# its own RTL.
$(ECO3_SHARED_CHECKS): eco3-%:
	@$(MAKE) --no-print-directory $* CHECK_TOP=$(ECO3) CHECK_TILE=$(TILE_ECO2) CHECKS=$(CHECKS)/eco3 DESIGN_JSON=eco/varna_dwc_eco3.json

# The 1.2 GHz grade runs them all on both of its levels, with its own RTL
# and constraints.
$(GRADE_SHARED_CHECKS): grade-%:
	@$(MAKE) --no-print-directory $* CHECK_TOP=$(GRADE_TOP) CHECK_TILE=$(GRADE_TILE) CHECKS=$(CHECKS)/grade \
	    DESIGN_JSON=grade/varna_dwc_1200.json TOP_SDC=constraints/varna_dwc_1200.func.sdc \
	    TILE_SDC=constraints/dwc_tile_1200.func.sdc CHECK_GRADE=_1200

# Release 2.1 runs them all on both of its levels, with its own RTL and the
# grade's constraints.
$(LP_SHARED_CHECKS): lp-%:
	@$(MAKE) --no-print-directory $* CHECK_TOP=$(LP_TOP) CHECK_TILE=$(LP_TILE) CHECKS=$(CHECKS)/lp \
	    DESIGN_JSON=grade/varna_dwc_1200lp.json TOP_SDC=constraints/varna_dwc_1200.func.sdc \
	    TILE_SDC=constraints/dwc_tile_1200.func.sdc CHECK_GRADE=_1200

# Its spares are placed by the grade's plan, so the grade's spare checks run
# on its levels in a folder of their own.
lp-spares-tile lp-spares-top: lp-spares-%:
	@$(MAKE) --no-print-directory grade-spares-$* GRADE_TILE=$(LP_TILE) GRADE_TOP=$(LP_TOP) \
	    GRADE_TILE_SETTINGS=$(LP_TILE_SETTINGS) GRADE_TOP_SETTINGS=$(LP_TOP_SETTINGS) GRADE_SPARES=$(BUILD)/spares_1200lp \
	    GRADE_TILE_SPARE_REACH=$(GRADE_TILE_SPARE_REACH) GRADE_TOP_SPARE_REACH=$(GRADE_TOP_SPARE_REACH) \
	    GRADE_TILE_SPARE_SHARE=$(GRADE_TILE_SPARE_SHARE) GRADE_TOP_SPARE_SHARE=$(GRADE_TOP_SPARE_SHARE)

# Power of both levels by mode, unit and class at TT, and their clock gates
# with the enables' duty in each mode, read from the dumps that
# lp-power-modes leaves, which make signoff runs first. The bad inputs run
# on the tile's.
lp-power-modes:
	@$(MAKE) --no-print-directory power-modes-dwc_tile_1200lp
	@$(MAKE) --no-print-directory power-modes-varna_dwc_1200lp

lp-gating-report:
	@$(MAKE) --no-print-directory gating-report-dwc_tile_1200lp
	@$(MAKE) --no-print-directory gating-report-varna_dwc_1200lp
	@$(MAKE) --no-print-directory power-bad-inputs POWER_TEST_LEVEL=dwc_tile_1200lp

# DROP-IN
# The grade's top must take the release 1.3 top's place with the same macro,
# outline and pins, shape for shape. The comparison must also fail on bad
# copies of the release 1.3 abstract.
grade-dropin: $(ECO3)/views/varna_dwc.lef
	@mkdir -p $(CHECKS)/dropin
	@status=0; python3 scripts/check_dropin.py $(ECO3)/views/varna_dwc.lef $(GRADE_TOP)/views/varna_dwc.lef \
	    > $(CHECKS)/dropin/grade_dropin.txt || status=1; \
	tail -20 $(CHECKS)/dropin/grade_dropin.txt; exit $$status

lp-dropin: $(ECO3)/views/varna_dwc.lef
	@mkdir -p $(CHECKS)/dropin
	@status=0; python3 scripts/check_dropin.py $(ECO3)/views/varna_dwc.lef $(LP_TOP)/views/varna_dwc.lef \
	    > $(CHECKS)/dropin/lp_dropin.txt || status=1; \
	tail -20 $(CHECKS)/dropin/lp_dropin.txt; exit $$status

dropin-bad-input: $(ECO3)/views/varna_dwc.lef
	@mkdir -p $(CHECKS)/dropin
	@set -o pipefail; python3 tests/dropin/run_bad_input.py $(ECO3)/views/varna_dwc.lef $(CHECKS)/dropin/bad | tail -11

# FULL-DIE SPACING
# The routing layers' spacing rules on the whole die of both levels, flat
# across the hierarchy, since the drc check reads a large die in a drawn
# share of its windows.
drc-spacing:
	@mkdir -p $(CHECKS)
	@status=0; \
	for level in $(CHECK_TILE) $(CHECK_TOP); do \
	    python3 scripts/drc_spacing.py $$level/6_final.gds $(CHECKS)/drc_spacing_$$(basename $$level).txt || status=1; \
	done; \
	exit $$status

drc-spacing-bad-input:
	python3 tests/drc_spacing/run_bad_input.py $(BUILD)/drc_spacing_bad

# PIN ORDER
# The routed top's south-edge pins against the pin table.
pin-order:
	python3 scripts/check_pin_order.py $(CHECK_TOP)/6_final.def

# FLAT TIMING
# Both levels' netlists and parasitics in one timer session a corner, the
# two corners side by side.
flat-timing:
	@mkdir -p $(CHECKS)
	@pids=""; \
	for corner in SS FF; do \
	    CHECK_CORNER=$$corner CHECK_SDC=$(TOP_SDC) \
	    CHECK_TOP_NETLIST=$(CHECK_TOP)/6_final.v CHECK_TOP_SPEF=$(CHECK_TOP)/6_final.spef \
	    CHECK_TILE_NETLIST=$(CHECK_TILE)/6_final.v CHECK_TILE_SPEF=$(CHECK_TILE)/6_final.spef \
	    sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(CHECKS)/flat_timing_$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in SS FF; do \
	    log=$(CHECKS)/flat_timing_$$corner.log; \
	    grep -E '^(PASS|FAIL|clock|skew) ' $$log; \
	    grep -E "^flat_timing $$corner: " $$log || { echo "FAIL flat_timing $$corner: no summary, see $$log"; status=1; }; \
	done; \
	exit $$status

# REGISTER FILE
rf-report:
	python3 scripts/rf_report.py --netlist $(CHECK_TILE)/6_final.v --spef $(CHECK_TILE)/6_final.spef \
	    --def $(CHECK_TILE)/6_final.def --sdc $(TILE_SDC) --out $(CHECKS)/rf_report

# SCAN SHIFT
# Each chain of the routed tile, and each of the top with the tile's netlist
# inside it. Resets stay inactive and both clocks run at 10 ns.
SCAN_SRAMS := fakeregfile_128x64 fakeram_256x64 fakeram_256x128
scan-sim:
	@status=0; \
	python3 scripts/scan_sim.py --top dwc_tile --netlist $(CHECK_TILE)/6_final.v \
	    --clock clk --hold scan_en=1 --hold rst_n=1 \
	    --simulate '$(call simulate_netlist,{files},{top},1,{log})' --out $(CHECKS)/scan_tile || status=1; \
	python3 scripts/scan_sim.py --top varna_dwc --netlist $(CHECK_TOP)/6_final.v --netlist $(CHECK_TILE)/6_final.v \
	    $(foreach sram,$(SCAN_SRAMS),--model tb/models/$(sram).v --lef $(FLOW_HOME)/platforms/asap7/lef/$(sram).lef) \
	    --clock clk --clock pclk --hold scan_en=1 --hold rst_n=1 --hold presetn=1 \
	    --simulate '$(call simulate_netlist,{files},{top},1,{log})' --out $(CHECKS)/scan_top || status=1; \
	exit $$status

# RESET IN FOUR STATES
reset-x-sim:
	@SIMULATE='$(call simulate,{files},{top},1,{log})' scripts/reset_x_sim.sh $(CHECKS)/reset_x_sim

# TARGETS
check-targets:
	@status=0; \
	python3 scripts/check_targets.py --level dwc_tile --def $(CHECK_TILE)/6_final.def || status=1; \
	python3 scripts/check_targets.py --level varna_dwc --def $(CHECK_TOP)/6_final.def \
	    --lef $(CHECK_TILE)/views/dwc_tile.lef || status=1; \
	exit $$status

# CLOCK TREES
# Slew at every tree pin against the SDC's limit, and the trees' bounds.
clock-slew:
	python3 scripts/clock_slew.py \
	    --dwc-tile-netlist $(CHECK_TILE)/6_final.v --dwc-tile-spef $(CHECK_TILE)/6_final.spef \
	    --varna-dwc-netlist $(CHECK_TOP)/6_final.v --varna-dwc-spef $(CHECK_TOP)/6_final.spef \
	    $(if $(CHECK_GRADE),--grade $(CHECK_GRADE)) --out $(CHECKS)/clock_slew

clock-tree:
	python3 scripts/clock_tree.py \
	    --dwc-tile-netlist $(CHECK_TILE)/6_final.v --dwc-tile-spef $(CHECK_TILE)/6_final.spef --dwc-tile-sdc $(TILE_SDC) \
	    --varna-dwc-netlist $(CHECK_TOP)/6_final.v --varna-dwc-spef $(CHECK_TOP)/6_final.spef --varna-dwc-sdc $(TOP_SDC) \
	    --out $(CHECKS)/clock_tree

# SPARE CELLS
# The spare groups of each release 1.2 level against the plan, and the same
# report on bad copies of each level, on which it must fail.
spare-report:
	@mkdir -p $(CHECKS)
	@set -o pipefail; status=0; \
	python3 scripts/spare_report.py --def $(CHECK_TILE)/6_final.def --level dwc_tile \
	    --reach $(TILE_SPARE_REACH) --clock clk --units $(CHECK_TILE)/reports/spare_groups.txt \
	    --synth $(TILE)/1_synth.v --share $(SPARE_SHARE_PCT) --out $(CHECKS)/spare_report_tile.txt | tail -6 || status=1; \
	python3 scripts/spare_report.py --def $(CHECK_TOP)/6_final.def --level varna_dwc --lef $(CHECK_TILE)/views/dwc_tile.lef \
	    --reach $(TOP_SPARE_REACH) --clock clk --clock pclk --units $(CHECK_TOP)/reports/spare_groups.txt \
	    --synth $(ECO1)/1_synth.v --share $(SPARE_SHARE_PCT) --out $(CHECKS)/spare_report_top.txt | tail -6 || status=1; \
	python3 tests/spares/run_bad_inputs.py $(CHECK_TILE)/6_final.def --level dwc_tile --reach $(TILE_SPARE_REACH) \
	    --clock clk --work $(CHECKS)/spare_bad_tile | tail -2 || status=1; \
	python3 tests/spares/run_bad_inputs.py $(CHECK_TOP)/6_final.def --level varna_dwc --lef $(CHECK_TILE)/views/dwc_tile.lef \
	    --reach $(TOP_SPARE_REACH) --clock clk --clock pclk --work $(CHECKS)/spare_bad_top | tail -2 || status=1; \
	exit $$status

# The release 1.3 top against the change's list of spares, and the same
# report on bad copies of the top and of the change's files.
eco3-spare-report:
	@mkdir -p $(CHECKS)/eco3
	@set -o pipefail; status=0; \
	python3 scripts/spare_report.py --def $(ECO3)/6_final.def --level varna_dwc --lef $(TOP_ECO2_VIEWS)/dwc_tile.lef \
	    --reach $(TOP_SPARE_REACH) --clock clk --clock pclk --units $(TOP_ECO2)/reports/spare_groups.txt \
	    --change $(ECO3_SPARES) --used $(ECO3)/reports/spares_used.csv --taps $(ECO3)/logs/6_eco.log \
	    --out $(CHECKS)/eco3/spare_report_top.txt | tail -3 || status=1; \
	python3 tests/spares/run_change_inputs.py $(ECO3)/6_final.def --level varna_dwc --lef $(TOP_ECO2_VIEWS)/dwc_tile.lef \
	    --reach $(TOP_SPARE_REACH) --clock clk --clock pclk --change $(ECO3_SPARES) \
	    --used $(ECO3)/reports/spares_used.csv --taps $(ECO3)/logs/6_eco.log \
	    --work $(CHECKS)/eco3/spare_change | tail -2 || status=1; \
	exit $$status

# MASK LIST
# The release 1.2 and 1.3 tops compared layer by layer, and the same script
# on bad copies of the release 1.2 top. The stream-out numbers the DEF
# reader's placement blockage and region layers itself, so those numbers are
# named here.
MASK_ANNOTATIONS := 31/0:PLACEMENT_BLK 31/0:REGIONS 32/0:REGIONS

eco3-mask-list: $(ECO3)/6_final.gds
	@mkdir -p $(CHECKS)/eco3
	@status=0; \
	klayout -zz -r scripts/mask_list.py -rd old=$(TOP_ECO2)/6_final.gds -rd new=$(ECO3)/6_final.gds \
	    -rd report=$(CHECKS)/eco3/mask_list.txt -rd threads=4 -rd annotations="$(MASK_ANNOTATIONS)" \
	    > $(CHECKS)/eco3/mask_list.log 2>&1 || status=1; \
	tail -12 $(CHECKS)/eco3/mask_list.txt; \
	python3 tests/masks/run_bad_input.py $(TOP_ECO2)/6_final.gds $(CHECKS)/eco3/mask_bad \
	    --annotations "$(MASK_ANNOTATIONS)" | tail -8 || status=1; \
	exit $$status
