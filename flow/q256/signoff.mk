# Whole sign-off of the 256-record derivative, once the grade tile's whole run has passed

.PHONY: signoff-q256
$(Q256)/signoff.stamp: $(Q256)/synth.v $(Q256)/final.def $(Q256)/final.gds $(G125_TILE_VIEWS)/tseq_tile_TT.lib \
    $(Q256_CORNER_VIEWS) $(Q256_SDC) $(G125_TILE)/signoff.verdict $(Q256)/src.stamp $(SIGNOFF_SOURCES) FORCE
	$(call stamp,$(SIGNOFF_FLAGS))

$(Q256)/signoff.verdict: $(Q256)/signoff.stamp $(G125_TILE)/signoff.verdict
	$(call signoff_run,signoff/tseq_top_q256.toml,$(TOP_THREADS),$(Q256)/signoff)

signoff-q256: $(Q256)/signoff.verdict
