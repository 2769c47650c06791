# Command lines of synthesis (gatesyn), layout (laypnr), simulation (poppy)
# and equivalence (eqcheck). Nothing outside this folder names them.

THREADS ?= 8

TOOL_VERSIONS := $(shell gatesyn --version 2>/dev/null | head -1) \
                 $(shell laypnr --version 2>/dev/null | head -1) \
                 $(shell poppy --version 2>/dev/null | head -1) \
                 $(shell eqcheck --version 2>/dev/null | head -1)

# Liberty files of one corner, RVT first: $(call corner_libs,SS)
corner_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
    $(firstword $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*))))

# SYNTHESIS
# $(call synthesize,TOP,SOURCES,PARAMETERS,SDC,NETLIST,STAGES,REPORTS,LOG)
synthesize = gatesyn tools/synth.tcl top $(1) sources "$(2)" params "$(3)" sdc $(4) \
    netlist $(5) stages $(6) reports $(7) threads $(THREADS) > $(8) 2>&1

# LAYOUT
# Settings of the layout tool's own, which the layout scripts source.
LAYOUT_HOOKS := tools/hooks/layout.tcl

# $(call layout,SCRIPT,BUILD_DIR,LOG), with FLOW_CORNER set for views
layout = BUILD_DIR=$(2) laypnr -exit $(1) > $(3) 2>&1
layout_corner = FLOW_CORNER=$(3) BUILD_DIR=$(2) laypnr -exit $(1) > $(4) 2>&1

# SIMULATION
# $(call simulate,FILE_LIST,TOP,SEED,LOG)
simulate = poppy sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1

# A gate-level netlist with the cell models' specify blocks left out, so
# that every cell has zero delay: $(call simulate_netlist,FILE_LIST,TOP,SEED,LOG)
simulate_netlist = poppy sim -nospecify -f $(1) --top $(2) --seed $(3) > $(4) 2>&1

# EQUIVALENCE
# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real folder with every input copied one folder below.
# The scan outputs leave both designs, and HELD (port=value pairs) holds
# inputs such as scan_en. Only exit 0 passes.
# $(call equivalence_inputs,FOLDER,TOP,SOURCES,PARAMETERS,NETLIST,STAGES,REMOVED_PORTS,HELD,LOG)
equivalence_inputs = rm -rf $(1) && mkdir -p $(1)/in/lib && \
    for lib in $(call corner_libs,SS); do \
        case $$lib in *.gz) zcat $$lib > $(1)/in/lib/$$(basename $$lib .gz) ;; *) cp $$lib $(1)/in/lib/ ;; esac; \
    done && \
    gatesyn ref --top $(2) $(foreach p,$(4),-G $(p)) $$(for lib in $(1)/in/lib/*.lib; do echo --lib $$lib; done) \
        $(foreach p,$(7),--remove-port $(p)) -o $(1)/in/ref.v --findings $(1)/in/ref.found $(3) > $(9) 2>&1 && \
    python3 tools/hooks/remove_ports.py $(5) $(1)/in/net.v --top $(2) $(foreach p,$(7),--port $(p)) && \
    cp -r $(6) $(1)/in/stages && \
    python3 tools/hooks/eqcheck_job.py $(1)/in --top $(2) --held "$(8)" --threads $(THREADS) --output $(1)/job.yaml

# $(call equivalence,FOLDER,LOG)
equivalence = cd $(1) && eqcheck --config job.yaml >> $(2) 2>&1
