# Sources of the 256-record derivative, tseq_top_q256
# Release 1.4's sources with late changes 1 to 3 applied as for late change 3's top, and then the
# derivative's own files from q256/, which replace the files of the same name. Make writes them as
# whole files into the derivative's source folder. The released levels' sources stay as they are.

Q256 := build/tseq_top_q256
Q256_SRC := $(Q256)/src
Q256_OWN := $(sort $(shell find q256 -type f -name '*.sv*' -o -type f -name '*.f'))
Q256_TOP_RTL := $(addprefix $(Q256_SRC)/,$(filter-out macros/fakeregfile_128x64.sv,$(TOP_RTL)) \
  rtl/top/tseq_bist_log.sv macros/fakeram7_128x64.sv)

.PHONY: q256-source
q256-source: $(Q256_SRC)/applied.txt

$(Q256)/src.stamp: $(ECO3_PATCHES) $(ECO1_SOURCES) $(Q256_OWN) FORCE
	$(call stamp)

# The register file's model stays out of the copy, since the derivative has no register file
$(Q256_SRC)/applied.txt: $(Q256)/src.stamp
	rm -rf $(Q256_SRC)
	mkdir -p $(Q256_SRC)
	cp -r rtl tb model macros $(Q256_SRC)/
	: > $@
	$(foreach patch,$(ECO3_PATCHES),patch -p1 --no-backup-if-mismatch -d $(Q256_SRC) < $(patch) >> $@ &&) true
	rm $(Q256_SRC)/macros/fakeregfile_128x64.sv
	cd q256 && cp --parents $(patsubst q256/%,%,$(Q256_OWN)) $(CURDIR)/$(Q256_SRC)/
	$(foreach file,$(Q256_OWN),echo "derivative's own file $(patsubst q256/%,%,$(file))" >> $@ &&) true
