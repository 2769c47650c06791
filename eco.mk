# ECO 1: RELEASE 1.1 START QUEUE
# Release 1.0's RTL, bench and flow stay as they are. The patches in eco/ are
# applied to a copy of rtl/, tb/, tests/ and model/ under the ECO's build
# folder, the patched top is synthesized from that copy, and the ECO stage
# edits the routed release 1.0 top.
ECO1 ?= $(BUILD)/varna_dwc_eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := eco/start_queue_rtl.patch $(wildcard eco/start_queue_bench.patch)
ECO1_COPIED := $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/models/*.v tests/unit/* tests/tile/* model/*.py))
ECO1_RTL = $(addprefix $(ECO1_SRC)/,$(TOP_RTL))

.PHONY: eco1-src eco1-synth
eco1-src: $(ECO1_SRC)/.patched
eco1-synth: $(ECO1)/1_synth.v

$(ECO1)/.stamp/src: $(ECO1_COPIED) $(ECO1_PATCHES) FORCE
	$(call stamp,$(ECO1_COPIED) $(ECO1_PATCHES))

$(ECO1_SRC)/.patched: $(ECO1)/.stamp/src
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	@tar cf - $(ECO1_COPIED) | tar xf - -C $(ECO1_SRC)
	@for patch in $(ECO1_PATCHES); do \
	    patch -p1 --quiet --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	@touch $@

$(ECO1_RTL): $(ECO1_SRC)/.patched

$(ECO1)/.stamp/synth: $(ECO1_SRC)/.patched $(ECO1_RTL) $(TOP_MACRO_LIBS) tools/synth.tcl tools/varna_dwc.mk $(TOP_SDC) FORCE
	$(call stamp,$(TOP_RTL))

$(ECO1)/1_synth.v: $(ECO1)/.stamp/synth
	@rm -rf $(ECO1)/stages
	$(call timed,$(ECO1)/logs/1_synth.log,$(call synthesize_top,$(ECO1_RTL),$(TOP_MACRO_LIBS),$(TOP_SDC),$@,$(ECO1)/stages,$(ECO1)/reports,$(ECO1)/logs/1_synth.log))

# The gates of the ECO, synthesized on their own
ECO1_PATCH := eco/dwc_start_queue_patch.sv
ECO1_PATCH_SDC := eco/start_queue_patch.sdc

$(ECO1)/.stamp/patch: $(ECO1_PATCH) $(ECO1_PATCH_SDC) tools/synth.tcl FORCE
	$(call stamp)

$(ECO1)/patch/patch.v: $(ECO1)/.stamp/patch
	@rm -rf $(ECO1)/patch/stages
	$(call timed,$(ECO1)/patch/logs/synth.log,$(call synthesize,dwc_start_queue_patch,$(ECO1_PATCH),,$(ECO1_PATCH_SDC),$@,$(ECO1)/patch/stages,$(ECO1)/patch/reports,$(ECO1)/patch/logs/synth.log))

# The ECO stage on the routed release 1.0 top
.PHONY: eco1-route eco1-final eco1-views eco1-signoff
eco1-route: $(ECO1)/6_final.odb
eco1-final: $(ECO1)/6_final.gds runs/eco1.png
eco1-views: $(ECO1)/views/varna_dwc.lef

$(ECO1)/.stamp/eco: $(TOP)/6_final.odb $(ECO1)/patch/patch.v flow/varna_dwc/eco_start_queue.tcl $(TOP_FLOW_LIB) FORCE
	$(call stamp)

$(ECO1)/6_final.odb: $(ECO1)/.stamp/eco
	$(call timed,$(ECO1)/logs/6_eco.log,START_DB=$(TOP)/6_final.odb PATCH_NETLIST=$(ECO1)/patch/patch.v $(call layout,flow/varna_dwc/eco_start_queue.tcl,$(ECO1),$(ECO1)/logs/6_eco.log))

$(ECO1)/6_final.def $(ECO1)/6_final.v $(ECO1)/6_final.spef: $(ECO1)/6_final.odb

$(ECO1)/.stamp/gds: $(ECO1)/6_final.def flow/lib/stream_gds.py $(TILE)/6_final.gds $(TOP_MACRO_LEFS) FORCE
	$(call stamp)

$(ECO1)/6_final.gds: $(ECO1)/.stamp/gds
	$(call timed,$(ECO1)/logs/6_gds.log,$(call stream_gds,$(ECO1)/6_final.def,$@,$(TOP_MACRO_LEFS),dwc_tile:$(TILE)/6_final.gds,$(ECO1)/logs/6_gds.log))

# Hand-off views of the ECO top, each corner in a session of its own
$(ECO1)/.stamp/views: $(ECO1)/6_final.odb $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/views.tcl flow/lib/abstract_pins.py $(TOP_FLOW_LIB) $(TOP_SDC) FORCE
	$(call stamp)

$(ECO1)/views/varna_dwc.lef: $(ECO1)/.stamp/views
	$(call top_views,$(ECO1))

eco1-signoff: $(ECO1)/6_final.gds $(ECO1)/1_synth.v $(ECO1_SRC)/.patched
	@mkdir -p $(ECO1)/logs
	signoff run -j $(SIGNOFF_JOBS) signoff/varna_dwc_eco1.toml > $(ECO1)/logs/signoff.log 2>&1; status=$$?; tail -3 $(ECO1)/logs/signoff.log; exit $$status

# The ECO's cells, marked on the routed top around the APB block
ECO1_WINDOW := 0 88 24 114

$(ECO1)/.stamp/picture: $(ECO1)/6_final.def flow/lib/picture.py $(TOP_MACRO_LEFS) FORCE
	$(call stamp,$(ECO1_WINDOW))

runs/eco1.png: $(ECO1)/.stamp/picture
	$(call timed,$(ECO1)/logs/6_picture.log,$(call picture,$(ECO1)/6_final.def,$@,500,$(TOP_MACRO_LEFS),M2 M3 M4,$(ECO1)/logs/6_picture.log) -rd mark='^(eco1_|u_apb_regs\.start_queued_q)' -rd window="$(ECO1_WINDOW)")
