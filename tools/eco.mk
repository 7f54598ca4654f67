# Synthesis of an ECO's patched top, with the operators built as an earlier run of the same script
# built them. The release's own run of this script writes that run's choices, and its netlist must
# equal the release's.
# $(call synthesize_eco,top,sources,sdc,netlist,report folder,macro libraries,black boxes,kept modules,earlier choices)
synthesize_eco = mkdir -p $(5) && \
  SYNTH_TOP='$(1)' SYNTH_RTL='$(2)' SYNTH_SDC='$(3)' SYNTH_NETLIST='$(4)' SYNTH_OUT='$(5)' \
  SYNTH_MACRO_LIBS='$(6)' SYNTH_BLACKBOX='$(7)' SYNTH_KEEP='$(8)' SYNTH_LIKE='$(9)' \
  SYNTH_VT='$(SYNTH_VT)' SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_THREADS='$(THREADS)' \
  $(SYNTH) tools/synth_eco.tcl > $(5)/synth.log 2>&1 || { tail -30 $(5)/synth.log; exit 1; }
