# Sources of release 2.1, the power-recovered derivative: tseq_tile_lp and tseq_top_lp
# Release 2.0's sources as make writes them for tseq_top_q256, and then release 2.1's own RTL
# files from lp/rtl/, which replace the files of the same name. Make writes them as whole files
# into the new top's source folder; release 2.0's folder stays as it is. Only RTL may stand under
# lp/: the bench, the models and the SRAM model are release 2.0's, and the rule fails if a file
# there would replace one of them.

LP_TILE := build/tseq_tile_lp
LP := build/tseq_top_lp
LP_SRC := $(LP)/src
LP_OWN := $(sort $(shell find lp -type f 2>/dev/null))
LP_TILE_RTL := $(addprefix $(LP_SRC)/,$(TILE_RTL))
LP_TOP_RTL := $(patsubst $(Q256_SRC)/%,$(LP_SRC)/%,$(Q256_TOP_RTL))

.PHONY: lp-source
lp-source: $(LP_SRC)/applied.txt

$(LP)/src.stamp: $(Q256)/src.stamp $(LP_OWN) FORCE
	$(call stamp)

$(LP_SRC)/applied.txt: $(LP)/src.stamp $(Q256_SRC)/applied.txt
	@for file in $(LP_OWN); do case $$file in lp/rtl/*.sv) ;; \
	  *) echo "FAIL: $$file is not RTL; release 2.1 keeps release 2.0's bench, models and SRAM model"; exit 1;; esac; done
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r $(Q256_SRC)/. $(LP_SRC)/
	$(if $(LP_OWN),cd lp && cp --parents $(patsubst lp/%,%,$(LP_OWN)) $(CURDIR)/$(LP_SRC)/)
	$(foreach file,$(LP_OWN),echo "release 2.1's own file $(patsubst lp/%,%,$(file))" >> $@ &&) true
	@diff -r $(Q256_SRC)/tb $(LP_SRC)/tb && diff -r $(Q256_SRC)/model $(LP_SRC)/model \
	  && diff -r $(Q256_SRC)/macros $(LP_SRC)/macros \
	  || { echo "FAIL: release 2.1's bench, models or SRAM model differ from release 2.0's"; exit 1; }
	@echo "bench: tb/, model/ and macros/ equal release 2.0's assembled files" >> $@
