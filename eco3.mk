# ECO 3: RELEASE 1.3 CANCEL OF A QUEUED START
# A metal-only change of the routed release 1.2 top with its spares. The
# release 1.1 patches and the cancel's patches are applied to a copy of the
# sources, the patched top is synthesized for the equivalence check, and the
# ECO stage rewires spare cells of the release 1.2 top. The tile stays the
# release 1.2 tile.
ECO3 ?= $(BUILD)/varna_dwc_eco3
ECO3_SRC := $(ECO3)/src
# The cancel's patches make release 1.3 as the 1.2 GHz grade of release 2.0
# takes it; the clear mend and its unit test follow in release 1.3 alone.
ECO3_CANCEL_PATCHES := $(ECO1_PATCHES) eco/cancel_rtl.patch $(wildcard eco/cancel_bench.patch)
ECO3_PATCHES := $(ECO3_CANCEL_PATCHES) eco/irq_clear_rtl.patch eco/irq_clear_unit.patch
ECO3_RTL = $(addprefix $(ECO3_SRC)/,$(TOP_RTL))

.PHONY: eco3-src eco3-synth
eco3-src: $(ECO3_SRC)/.patched
eco3-synth: $(ECO3)/1_synth.v

$(ECO3)/.stamp/src: $(ECO1_COPIED) $(ECO3_PATCHES) FORCE
	$(call stamp,$(ECO1_COPIED) $(ECO3_PATCHES))

$(ECO3_SRC)/.patched: $(ECO3)/.stamp/src
	@rm -rf $(ECO3_SRC)
	@mkdir -p $(ECO3_SRC)
	@tar cf - $(ECO1_COPIED) | tar xf - -C $(ECO3_SRC)
	@for patch in $(ECO3_PATCHES); do \
	    patch -p1 --quiet --no-backup-if-mismatch -d $(ECO3_SRC) < $$patch || exit 1; \
	done
	@touch $@

$(ECO3_RTL): $(ECO3_SRC)/.patched

$(ECO3)/.stamp/synth: $(ECO3_SRC)/.patched $(ECO3_RTL) $(TOP_MACRO_LIBS) tools/synth.tcl tools/varna_dwc.mk $(TOP_SDC) FORCE
	$(call stamp,$(TOP_RTL))

$(ECO3)/1_synth.v: $(ECO3)/.stamp/synth
	@rm -rf $(ECO3)/stages
	$(call timed,$(ECO3)/logs/1_synth.log,$(call synthesize_top,$(ECO3_RTL),$(TOP_MACRO_LIBS),$(TOP_SDC),$@,$(ECO3)/stages,$(ECO3)/reports,$(ECO3)/logs/1_synth.log))

# THE ECO STAGE
# The routed release 1.2 top is read from its DEF under the release 1.2
# tile's views, as its own stage read release 1.1's.
ECO3_SPARES := eco/cancel_spares.csv

.PHONY: eco3 eco3-route eco3-views eco3-signoff
eco3: $(ECO3)/6_final.gds $(ECO3)/reports/eco_timing_shift.txt $(ECO3)/views/varna_dwc.lef runs/eco3.png
eco3-route: $(ECO3)/6_final.odb
eco3-views: $(ECO3)/views/varna_dwc.lef

$(ECO3)/.stamp/eco: $(TOP_ECO2)/6_final.def $(TOP_ECO2_VIEWS)/dwc_tile.lef flow/varna_dwc/eco_cancel.tcl flow/varna_dwc/eco_lib.tcl $(ECO3_SPARES) \
                    $(SPARE_LIB) $(TOP_FLOW_LIB) constraints/varna_dwc.shift.sdc FORCE
	$(call stamp)

$(ECO3)/6_final.odb: $(ECO3)/.stamp/eco
	$(call timed,$(ECO3)/logs/6_eco.log,START_DEF=$(TOP_ECO2)/6_final.def TILE_VIEWS=$(TOP_ECO2_VIEWS) ECO_SPARES=$(ECO3_SPARES) \
	    $(call layout,flow/varna_dwc/eco_cancel.tcl,$(ECO3),$(ECO3)/logs/6_eco.log))

$(ECO3)/6_final.def $(ECO3)/6_final.v $(ECO3)/6_final.spef: $(ECO3)/6_final.odb

# Both modes at SS and FF, one mode a session
$(ECO3)/reports/eco_timing_shift.txt: $(ECO3)/6_final.odb flow/varna_dwc/eco_timing.tcl $(SPARE_LIB) $(TOP_SDC) constraints/varna_dwc.shift.sdc
	$(call timed,$(ECO3)/logs/6_timing_func.log,TIMING_MODE=func TILE_VIEWS=$(TOP_ECO2_VIEWS) $(call layout,flow/varna_dwc/eco_timing.tcl,$(ECO3),$(ECO3)/logs/6_timing_func.log))
	$(call timed,$(ECO3)/logs/6_timing_shift.log,TIMING_MODE=shift TILE_VIEWS=$(TOP_ECO2_VIEWS) $(call layout,flow/varna_dwc/eco_timing.tcl,$(ECO3),$(ECO3)/logs/6_timing_shift.log))

$(ECO3)/.stamp/gds: $(ECO3)/6_final.def flow/lib/stream_gds.py $(TILE_ECO2)/6_final.gds $(TOP_ECO2_LEFS) FORCE
	$(call stamp)

$(ECO3)/6_final.gds: $(ECO3)/.stamp/gds
	$(call timed,$(ECO3)/logs/6_gds.log,$(call stream_gds,$(ECO3)/6_final.def,$@,$(TOP_ECO2_LEFS),dwc_tile:$(TILE_ECO2)/6_final.gds,$(ECO3)/logs/6_gds.log))

$(ECO3)/.stamp/views: $(ECO3)/6_final.odb $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/views.tcl flow/lib/abstract_pins.py $(TOP_FLOW_LIB) $(TOP_SDC) $(TOP_ECO2_VIEWS)/dwc_tile.lef FORCE
	$(call stamp)

$(ECO3)/views/varna_dwc.lef: $(ECO3)/.stamp/views
	$(call top_views,$(ECO3),$(TOP_ECO2_VIEWS))

# PICTURES
# The whole top and a window on the APB block, both with the change's spares
# and the nets that it routed. The stage names those nets only in its log,
# so the rule reads them from there, and the spares from its report.
ECO3_WINDOW := 0 84 15 124
ECO3_NETS = $$(sed -n 's/^ECO: [0-9]* nets routed, [0-9]* of them anew: //p' $(ECO3)/logs/6_eco.log)
ECO3_USED = $$(tail -n +2 $(ECO3)/reports/spares_used.csv | cut -d, -f2 | paste -sd'|')
ECO3_MARKS = -rd groups="APB block=3a78d8=^u_apb_regs\.;spare cells=f0a040=^spare_;used spares=d01010=^($(ECO3_USED))$$" \
    -rd nets="$(ECO3_NETS)" -rd nets_label="touched nets" \
    -rd note="nets from logs/6_eco.log, spares from reports/spares_used.csv"

$(ECO3)/.stamp/picture: $(ECO3)/6_final.def flow/lib/picture.py $(TOP_ECO2_LEFS) FORCE
	$(call stamp,$(ECO3_WINDOW))

runs/eco3.png runs/eco3_zoom.png &: $(ECO3)/.stamp/picture
	$(call timed,$(ECO3)/logs/6_picture.log,$(call picture,$(ECO3)/6_final.def,runs/eco3.png,1600,$(TOP_ECO2_LEFS),M2 M3 M4,$(ECO3)/logs/6_picture.log) \
	    $(ECO3_MARKS) -rd net_pixels=3 -rd title="varna_dwc release 1.3: cancel of a queued start" -rd frames="eco3_zoom.png=$(ECO3_WINDOW)")
	$(call timed,$(ECO3)/logs/6_picture_zoom.log,$(call picture,$(ECO3)/6_final.def,runs/eco3_zoom.png,640,$(TOP_ECO2_LEFS),M2 M3 M4,$(ECO3)/logs/6_picture_zoom.log) \
	    $(ECO3_MARKS) -rd title="varna_dwc release 1.3: APB block" -rd window="$(ECO3_WINDOW)")

eco3-signoff: $(ECO3)/6_final.gds $(ECO3)/1_synth.v $(ECO3_SRC)/.patched
	@mkdir -p $(ECO3)/logs
	signoff run -j $(SIGNOFF_JOBS) signoff/varna_dwc_eco3.toml > $(ECO3)/logs/signoff.log 2>&1; status=$$?; tail -3 $(ECO3)/logs/signoff.log; exit $$status
