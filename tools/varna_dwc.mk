# Synthesis of the top. tools/synth.tcl reads only the cell libraries, so the
# Liberty views of the SRAMs and of the hardened tile are read ahead of it,
# which keeps both black boxes with their timing. One cell library comes
# first, since the first library read sets the units of time and load.
# $(call synthesize_top,SOURCES,MACRO_LIBS,SDC,NETLIST,STAGES,REPORTS,LOG)
synthesize_top = gatesyn -e \
    'read_liberty $(firstword $(call corner_libs,SS))' \
    $(foreach lib,$(2),'read_liberty $(lib)') \
    'set argv {top varna_dwc sources {$(1)} sdc $(3) netlist $(4) stages $(5) reports $(6) threads $(THREADS)}' \
    'source tools/synth.tcl' > $(7) 2>&1
