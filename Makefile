SHELL := /bin/bash

include tools/tools.mk

BUILD := build
BUILD_REAL = $(realpath $(BUILD))

.PHONY: all tile tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-views tile-signoff \
        tile-equivalence tile-check tile-early tile-depths clean-tile FORCE
all: tile

# CONTENT HASHES
# A stage runs again only when the content of one of its inputs, its settings
# or a tool version has changed. Each stage's stamp holds the hash of all of
# these and is rewritten only when the hash differs, so file dates alone never
# start a stage.
# $(call stamp,WORDS), in the recipe of a stamp whose prerequisites are the inputs
define stamp
@mkdir -p $(@D)
@{ echo '$(1) $(TOOL_VERSIONS)'; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call timed,LOG,COMMAND): runs the command, which writes the log, keeps
# its wall time beside the log, and shows the end of the log if it fails
define timed
@mkdir -p $(dir $(1))
@echo "$(basename $(notdir $(1)))"
@start=$$(date +%s); \
if $(2); then echo "$$(( $$(date +%s) - start )) s" > $(basename $(1)).time; \
else status=$$?; tail -40 $(1); exit $$status; fi
endef

# GDS AND PICTURES
# KLayout merges the kit's cell layouts into the routed DEF and draws the
# floorplan pictures.
# $(call stream_gds,DEF,GDS,MACRO_LEFS,BLOCKS,LOG), BLOCKS as CELL:GDS pairs
stream_gds = klayout -zz -r flow/lib/stream_gds.py -rd def_file=$(1) -rd gds_file=$(2) \
    -rd macro_lefs="$(3)" -rd block_gds="$(4)" > $(5) 2>&1
# $(call picture,DEF,PNG,WIDTH,MACRO_LEFS,WIRE_LAYERS,LOG), the width in pixels
picture = klayout -zz -r flow/lib/picture.py -rd def_file=$(1) -rd image_file=$(2) -rd image_width=$(3) \
    -rd macro_lefs="$(4)" -rd wires="$(5)" > $(6) 2>&1

# TILE
TILE ?= $(BUILD)/dwc_tile
RF_DEPTH ?= 24
TILE_RTL ?= $(sort $(wildcard rtl/tile/*_pkg.sv)) \
            $(sort $(filter-out %_pkg.sv,$(wildcard rtl/tile/*.sv))) \
            rtl/common/dwc_clock_gate.sv
TILE_SDC := constraints/dwc_tile.func.sdc
# A speed grade's layout settings, read by the flow after its own
TILE_SETTINGS ?=
TILE_ABSTRACT_OPTIONS ?=
TILE_FLOW := flow/dwc_tile
FLOW_LIB := $(wildcard flow/lib/*.tcl)

tile: tile-final tile-views
tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-place: $(TILE)/3_place.odb
tile-cts: $(TILE)/4_cts.odb
tile-route: $(TILE)/6_final.odb
tile-final: $(TILE)/6_final.gds runs/tile.png
tile-views: $(TILE)/views/dwc_tile.lef

$(TILE)/.stamp/synth: $(TILE_RTL) tools/synth.tcl $(TILE_SDC) FORCE
	$(call stamp,RF_DEPTH=$(RF_DEPTH) $(TILE_RTL))

$(TILE)/1_synth.v: $(TILE)/.stamp/synth
	@rm -rf $(TILE)/stages
	$(call timed,$(TILE)/logs/1_synth.log,$(call synthesize,dwc_tile,$(TILE_RTL),RF_DEPTH=$(RF_DEPTH),$(TILE_SDC),$@,$(TILE)/stages,$(TILE)/reports,$(TILE)/logs/1_synth.log))

$(TILE)/.stamp/floorplan: $(TILE)/1_synth.v $(TILE_FLOW)/setup.tcl $(TILE_FLOW)/floorplan.tcl $(TILE_FLOW)/pdn.tcl $(FLOW_LIB) $(LAYOUT_HOOKS) $(TILE_SDC) $(TILE_SETTINGS) FORCE
	$(call stamp)

$(TILE)/2_floorplan.odb: $(TILE)/.stamp/floorplan
	$(call timed,$(TILE)/logs/2_floorplan.log,FLOW_SETTINGS=$(TILE_SETTINGS) $(call layout,$(TILE_FLOW)/floorplan.tcl,$(TILE),$(TILE)/logs/2_floorplan.log))

$(TILE)/.stamp/place: $(TILE)/2_floorplan.odb $(TILE_FLOW)/setup.tcl $(TILE_FLOW)/place.tcl $(FLOW_LIB) $(LAYOUT_HOOKS) $(TILE_SDC) $(TILE_SETTINGS) FORCE
	$(call stamp)

$(TILE)/3_place.odb: $(TILE)/.stamp/place
	$(call timed,$(TILE)/logs/3_place.log,FLOW_SETTINGS=$(TILE_SETTINGS) $(call layout,$(TILE_FLOW)/place.tcl,$(TILE),$(TILE)/logs/3_place.log))

$(TILE)/3_place.def $(TILE)/3_place.v: $(TILE)/3_place.odb

$(TILE)/.stamp/cts: $(TILE)/3_place.odb $(TILE_FLOW)/setup.tcl $(TILE_FLOW)/cts.tcl $(FLOW_LIB) $(LAYOUT_HOOKS) $(TILE_SDC) $(TILE_SETTINGS) FORCE
	$(call stamp)

$(TILE)/4_cts.odb: $(TILE)/.stamp/cts
	$(call timed,$(TILE)/logs/4_cts.log,FLOW_SETTINGS=$(TILE_SETTINGS) $(call layout,$(TILE_FLOW)/cts.tcl,$(TILE),$(TILE)/logs/4_cts.log))

# Global and detailed routing, fill and the final database, DEF and netlist.
$(TILE)/.stamp/route: $(TILE)/4_cts.odb $(TILE_FLOW)/setup.tcl $(TILE_FLOW)/route.tcl $(FLOW_LIB) $(LAYOUT_HOOKS) $(TILE_SDC) $(TILE_SETTINGS) FORCE
	$(call stamp)

$(TILE)/6_final.odb: $(TILE)/.stamp/route
	$(call timed,$(TILE)/logs/5_route.log,FLOW_SETTINGS=$(TILE_SETTINGS) $(call layout,$(TILE_FLOW)/route.tcl,$(TILE),$(TILE)/logs/5_route.log))

$(TILE)/6_final.def $(TILE)/6_final.v: $(TILE)/6_final.odb

# The GDS merges the routed DEF with the kit's cell layouts.
$(TILE)/.stamp/gds: $(TILE)/6_final.def flow/lib/stream_gds.py FORCE
	$(call stamp)

$(TILE)/6_final.gds: $(TILE)/.stamp/gds
	$(call timed,$(TILE)/logs/6_gds.log,$(call stream_gds,$(TILE)/6_final.def,$@,,,$(TILE)/logs/6_gds.log))

# The routed tile for the run records.
$(TILE)/.stamp/picture: $(TILE)/6_final.def flow/lib/picture.py FORCE
	$(call stamp)

runs/tile.png: $(TILE)/.stamp/picture
	$(call timed,$(TILE)/logs/6_picture.log,$(call picture,$(TILE)/6_final.def,$@,300,,M2 M3 M4 M5 M6,$(TILE)/logs/6_picture.log))

# Views for the top: the abstract and one timing model for each corner, each
# corner in a session of its own.
$(TILE)/.stamp/views: $(TILE)/6_final.odb $(TILE_FLOW)/setup.tcl $(TILE_FLOW)/views.tcl flow/lib/abstract_pins.py flow/lib/abstract_cover.py $(FLOW_LIB) $(LAYOUT_HOOKS) $(TILE_SDC) $(TILE_SETTINGS) \
    $(filter %.gds,$(TILE_ABSTRACT_OPTIONS)) FORCE
	$(call stamp,$(TILE_ABSTRACT_OPTIONS))

# $(call tile_views,BUILD_DIR): the views of the routed tile in that folder
define tile_views
	@mkdir -p $(1)/views
	@sed '/set_driving_cell/d' $(TILE_SDC) > $(1)/views/dwc_tile.views.sdc
	$(call timed,$(1)/logs/7_views_ss.log,FLOW_SETTINGS=$(TILE_SETTINGS) $(call layout_corner,$(TILE_FLOW)/views.tcl,$(1),SS,$(1)/logs/7_views_ss.log))
	python3 flow/lib/abstract_pins.py $(1)/views/dwc_tile.lef --def $(1)/6_final.def $(TILE_ABSTRACT_OPTIONS) --out $(1)/views/dwc_tile.lef > $(1)/logs/7_abstract_pins.log
	$(call timed,$(1)/logs/7_views_tt.log,FLOW_SETTINGS=$(TILE_SETTINGS) $(call layout_corner,$(TILE_FLOW)/views.tcl,$(1),TT,$(1)/logs/7_views_tt.log))
	$(call timed,$(1)/logs/7_views_ff.log,FLOW_SETTINGS=$(TILE_SETTINGS) $(call layout_corner,$(TILE_FLOW)/views.tcl,$(1),FF,$(1)/logs/7_views_ff.log))
endef

$(TILE)/views/dwc_tile.lef: $(TILE)/.stamp/views
	$(call tile_views,$(TILE))

$(TILE)/views/dwc_tile_ss.lib $(TILE)/views/dwc_tile_tt.lib $(TILE)/views/dwc_tile_ff.lib: $(TILE)/views/dwc_tile.lef

# The whole sign-off of the routed tile. It writes build/signoff/dwc_tile.
tile-signoff: $(TILE)/6_final.gds $(TILE)/1_synth.v
	@mkdir -p $(TILE)/logs
	signoff run signoff/dwc_tile.toml > $(TILE)/logs/signoff.log 2>&1; status=$$?; tail -3 $(TILE)/logs/signoff.log; exit $$status

# The last netlist of the flow against the RTL, in functional mode.
tile-equivalence: $(TILE)/3_place.v
	@mkdir -p $(TILE)/logs
	@echo equivalence
	@$(call equivalence_inputs,$(BUILD_REAL)/$(notdir $(TILE))/equivalence,dwc_tile,$(abspath $(TILE_RTL)),RF_DEPTH=$(RF_DEPTH),$(TILE)/3_place.v,$(TILE)/stages,scan_out,scan_en=0,$(TILE)/logs/equivalence.log)
	@($(call equivalence,$(BUILD_REAL)/$(notdir $(TILE))/equivalence,$(abspath $(TILE)/logs/equivalence.log))) || { tail -20 $(TILE)/logs/equivalence.log; exit 1; }
	@tail -1 $(TILE)/logs/equivalence.log

tile-check: $(TILE)/3_place.def
	python3 scripts/check_floorplan.py --def $(TILE)/3_place.def --settings $(TILE)/reports/3_place.settings \
	    --limits signoff/dwc_tile.limits.toml

# Constraints and taps of the placed tile, by the sign-off command.
tile-early: $(TILE)/3_place.def
	signoff run signoff/dwc_tile.toml --early $(TILE)/3_place.def

# Cell counts over the accepted register-file depths.
TILE_DEPTHS := 12 16 20 24
tile-depths: $(foreach depth,$(TILE_DEPTHS),$(TILE)/depth/$(depth)/reports/synth_counts.txt)
	@for depth in $(TILE_DEPTHS); do \
	    echo "RF_DEPTH $$depth: $$(tr '\n' ' ' < $(TILE)/depth/$$depth/reports/synth_counts.txt)"; \
	done | tee $(TILE)/depth/counts.txt

.PRECIOUS: $(TILE)/depth/%/.stamp
$(TILE)/depth/%/.stamp: $(TILE_RTL) tools/synth.tcl $(TILE_SDC) FORCE
	$(call stamp,RF_DEPTH=$* $(TILE_RTL))

$(TILE)/depth/%/reports/synth_counts.txt: $(TILE)/depth/%/.stamp
	@rm -rf $(TILE)/depth/$*/stages
	$(call timed,$(TILE)/depth/$*/logs/synth.log,$(call synthesize,dwc_tile,$(TILE_RTL),RF_DEPTH=$*,$(TILE_SDC),$(TILE)/depth/$*/1_synth.v,$(TILE)/depth/$*/stages,$(TILE)/depth/$*/reports,$(TILE)/depth/$*/logs/synth.log))

clean-tile:
	rm -rf $(TILE)

-include flow/varna_dwc/varna_dwc.mk
include eco.mk
include eco/queue_proof.mk
include eco2.mk
include eco3.mk
include eco/cancel_mutants.mk
include eco/cancel_proof.mk
include eco/irq_clear.mk

include grade.mk
include grade_flow.mk
include grade_lp.mk
include power.mk
include recover.mk
include gating.mk

include spare_reach.mk
include grade_spares.mk
include tests/bank_full/bank_full.mk
-include ci.mk
include signoff.mk
include handoff.mk
