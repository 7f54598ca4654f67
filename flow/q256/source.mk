# Sources of the 256-record derivative, tseq_top_q256
# Release 1.4's sources with late changes 1 to 3 applied as for late change 3's top, and then the
# derivative's own files from q256/, which replace the files of the same name. Make writes them as
# whole files into the derivative's source folder. The released levels' sources stay as they are.

Q256 := build/tseq_top_q256
Q256_SRC := $(Q256)/src
# Sources that the derivative's bench checks run on: release 2.1's when it is the shipped top, else
# release 2.0's
DERIVATIVE_SRC := $(if $(filter tseq_top_lp,$(SHIPPED_TOP)),build/tseq_top_lp/src,$(Q256_SRC))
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

# The derivative's queue and banks against a 256-deep copy of release 1.4's queue, compared in every
# cycle of random traffic in the simulator, with the banks' use checked in every cycle. It must
# pass on the derivative, and fail on a copy of the queue with the read ahead removed, on one
# whose read ahead keeps the skipped record's address, which reads the bank being written, and on
# one with room for three records in place of four.
Q256_COMPARE := build/q256_compare
Q256_COMPARE_CYCLES := 400000
q256_compare_files = $(DERIVATIVE_SRC)/rtl/common/tseq_pkg.sv $(Q256_COMPARE)/tseq_reference_record.sv $(1) \
  $(DERIVATIVE_SRC)/rtl/top/tseq_record_ram.sv $(DERIVATIVE_SRC)/macros/fakeram7_128x64.sv $(DERIVATIVE_SRC)/tb/tseq_queue_compare_tb.sv
q256_compare = $(call simulate,$(Q256_COMPARE)/$(1).f,tseq_queue_compare_tb,1,+cycles=$(Q256_COMPARE_CYCLES)) \
  > $(Q256_COMPARE)/$(1).log 2>&1

.PHONY: q256-queue-compare
q256-queue-compare: $(DERIVATIVE_SRC)/applied.txt $(ECO3_SRC)/applied.txt tests/cases/tseq_record_slip.sv
	@mkdir -p $(Q256_COMPARE)
	sed 's/^module tseq_record$$/module tseq_reference_record/' $(ECO3_SRC)/rtl/top/tseq_record.sv \
	  > $(Q256_COMPARE)/tseq_reference_record.sv
	sed 's/^\(  assign ram_read_address = \)meet ? .*$$/\1read_pointer[QUEUE_ADDR_BITS-1:0];/' \
	  $(DERIVATIVE_SRC)/rtl/top/tseq_record.sv > $(Q256_COMPARE)/same_bank_record.sv
	sed 's/^\(  localparam int HELD = \)4;$$/\13;/' $(DERIVATIVE_SRC)/rtl/top/tseq_record.sv > $(Q256_COMPARE)/three_record.sv
	@for copy in same_bank three; do \
	  test "$$(diff $(DERIVATIVE_SRC)/rtl/top/tseq_record.sv $(Q256_COMPARE)/$${copy}_record.sv | grep -c '^>')" = 1 \
	    || { echo "FAIL: the $$copy copy of the queue does not differ in exactly one line"; exit 1; }; \
	done
	@printf '%s\n' $(call q256_compare_files,$(DERIVATIVE_SRC)/rtl/top/tseq_record.sv) > $(Q256_COMPARE)/derivative.f
	@printf '%s\n' $(call q256_compare_files,tests/cases/tseq_record_slip.sv) > $(Q256_COMPARE)/slip.f
	@printf '%s\n' $(call q256_compare_files,$(Q256_COMPARE)/same_bank_record.sv) > $(Q256_COMPARE)/same_bank.f
	@printf '%s\n' $(call q256_compare_files,$(Q256_COMPARE)/three_record.sv) > $(Q256_COMPARE)/three.f
	$(call q256_compare,derivative) || true
	-$(call q256_compare,slip)
	-$(call q256_compare,same_bank)
	-$(call q256_compare,three)
	@grep "queue compare:" $(Q256_COMPARE)/derivative.log || { tail -5 $(Q256_COMPARE)/derivative.log; exit 1; }
	@test "$$(tail -1 $(Q256_COMPARE)/derivative.log)" = "BENCH PASS" || { echo "FAIL: the derivative's queue differs"; exit 1; }
	@grep -q "^MISMATCH" $(Q256_COMPARE)/slip.log || { echo "FAIL: the queue without its read ahead was not seen to differ"; exit 1; }
	@grep -q "^BANK FAULT" $(Q256_COMPARE)/same_bank.log || { echo "FAIL: a read of the bank being written was not seen"; exit 1; }
	@grep -q "^MISMATCH" $(Q256_COMPARE)/three.log || { echo "FAIL: the queue with room for three was not seen to differ"; exit 1; }
	@echo "PASS: the derivative's queue matches release 1.4's in every cycle with the banks used apart"
	@echo "  without its read ahead it differs: $$(grep -m1 '^MISMATCH' $(Q256_COMPARE)/slip.log)"
	@echo "  with the skipped record's address kept: $$(grep -m1 '^BANK FAULT' $(Q256_COMPARE)/same_bank.log)"
	@echo "  with room for three records: $$(grep -m1 '^MISMATCH' $(Q256_COMPARE)/three.log)"
