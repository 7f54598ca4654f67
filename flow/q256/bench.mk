# Testbench of the 256-record derivative, tseq_top_q256

Q256_DESIGN := designs/tseq_top_q256.json
Q256_PERIOD_NS = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
  $(Q256_DESIGN))
Q256_BENCH_RUNS = $(shell python3 -c 'import json, sys; print(" ".join(arg.removeprefix("+test=") for arg in \
  json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(Q256_DESIGN)) timestamp_wrap

# Every run of the derivative's design file in the simulator, with one seed. timestamp_wrap
# deposits a count inside the design, as for the shipped top, and runs here alone.
.PHONY: bench-q256
bench-q256: $(DERIVATIVE_SRC)/applied.txt
	@mkdir -p build/bench_runs_q256; status=0; \
	for run in $(Q256_BENCH_RUNS); do \
	  (cd $(DERIVATIVE_SRC) && $(call simulate,tb/tseq_tb.f,tseq_tb,$(BENCH_SEED),+test=$$run +period_ns=$(Q256_PERIOD_NS))) \
	    > build/bench_runs_q256/$$run.log 2>&1; \
	  verdict=$$(tail -1 build/bench_runs_q256/$$run.log); echo "$$run: $$verdict"; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# The backlog part on a copy of the derivative's sources whose queue has no read ahead (a read
# that meets the write waits a cycle). It must fail there, with rec_valid low against the
# stream rule while the backlog waits.
Q256_SLIP := build/q256_readahead_fault
.PHONY: bench-readahead-fault
bench-readahead-fault: $(DERIVATIVE_SRC)/applied.txt tests/cases/tseq_record_slip.sv
	rm -rf $(Q256_SLIP)
	cp -r $(DERIVATIVE_SRC) $(Q256_SLIP)
	cp tests/cases/tseq_record_slip.sv $(Q256_SLIP)/rtl/top/tseq_record.sv
	-(cd $(Q256_SLIP) && $(call simulate,tb/tseq_tb.f,tseq_tb,1,+test=backlog_alternate +period_ns=$(Q256_PERIOD_NS))) \
	  > $(Q256_SLIP).log 2>&1
	@grep "MISMATCH" $(Q256_SLIP).log | head -4
	@if [ "$$(tail -1 $(Q256_SLIP).log)" = "BENCH PASS" ]; then echo "FAIL: backlog_alternate passed without the read ahead"; exit 1; fi
	@grep -q "rec_valid 0, the stream rule gives 1" $(Q256_SLIP).log \
	  || { echo "FAIL: backlog_alternate failed without the read ahead otherwise"; exit 1; }
	@echo "PASS: backlog_alternate fails without the read ahead, with $$(grep -c MISMATCH $(Q256_SLIP).log) mismatches and rec_valid low in the backlog"

# Seed sweep, outside CI: every run of the derivative's design file on 32 seeds in the simulator,
# four at a time, with the minimum of each run's own counts over the seeds
Q256_SEED_COMMAND = $(call simulate,tb/tseq_tb.f,tseq_tb,{seed},+test={run} +seed={seed} +period_ns=$(Q256_PERIOD_NS))
.PHONY: bench-seeds-q256
bench-seeds-q256: $(DERIVATIVE_SRC)/applied.txt
	@mkdir -p build/bench_seeds_q256
	python3 scripts/bench_seeds.py --command '$(Q256_SEED_COMMAND)' --directory $(DERIVATIVE_SRC) --jobs 4 \
	  --label "tseq_top_q256's bench, the runs of $(Q256_DESIGN), in the simulator" \
	  --logs build/bench_seeds_q256/failed --raw build/bench_seeds_q256/counts.txt \
	  --record build/bench_seeds_q256/record.txt $(filter-out timestamp_wrap,$(Q256_BENCH_RUNS))

# Model self-test of the derivative's model: the full queue at 256, the stream rule and the BIST
# log over both banks, and a copy with one wrong expected value, which must fail at that line
.PHONY: model-selftest-q256
model-selftest-q256: $(DERIVATIVE_SRC)/applied.txt
	@mkdir -p build/selftest; status=0; \
	$(call selftest_case,$(DERIVATIVE_SRC),model_q256,) \
	$(call selftest_case,$(DERIVATIVE_SRC),model_q256_wrong,line 184: ) \
	exit $$status

# Probe of the surviving mutants of the derivative's sign-off draw, on that run's mutated netlist:
# every run of the design file with no mutant, with each survivor, and with mutant 2, which the
# bench catches. A survivor passes the probe when its output hash matches the unmutated run's in
# every run while the net that it changes hashes differently in some run. Mutant 2 must differ
# at the ports, or the probe itself fails.
Q256_MUTANTS := $(Q256)/signoff_bench/mutants
Q256_PROBE := build/q256_mutant_probe
Q256_PROBE_RTL = $(addprefix $(Q256_SRC)/,$(filter-out rtl/top/tseq_top.sv rtl/common/tseq_pkg.sv,$(filter rtl/%,\
  $(shell cat $(Q256_SRC)/tb/tseq_tb.f))))

# Mutant, net that it changes (transfer, enable, gate or reset; none for the caught one)
Q256_PROBE_MUTANTS := 21:gate 92:enable 94:transfer 13:reset 2:none

.PHONY: probe-mutants-q256
probe-mutants-q256: $(Q256_SRC)/applied.txt tests/cases/tseq_mutant_probe_q256.sv
	@test -f $(Q256_MUTANTS)/mutated.v || { echo "FAIL: no mutated netlist; run the derivative's sign-off bench first"; exit 1; }
	@rm -rf $(Q256_PROBE); mkdir -p $(Q256_PROBE)
	@netlist=$(Q256_MUTANTS)/mutated.v; \
	select=$$(grep -A1 'signoff_select signoff_select' $$netlist | sed -n 's/.*\.on(\([^)]*\)).*/\1/p'); \
	changed() { grep -E "assign [^ ]+ = .*$$select\[$$1\];" $$netlist | sed -E 's/^ *assign ([^ ]+) = .*/\1/'; }; \
	user() { grep -E "assign [^ ]+ = .*[^A-Za-z0-9_]$$1[^A-Za-z0-9_]" $$netlist | grep -v "assign $$1 " | head -1 | \
	  sed -E 's/^ *assign ([^ ]+) = .*/\1/'; }; \
	clock=$$(changed 21); gate_line=$$(grep -n "\.CLK($$clock)" $$netlist | head -1 | cut -d: -f1); \
	gate=$$(sed -n "$$gate_line,$$((gate_line + 3))p" $$netlist | sed -n 's/.*\.GCLK(\([^)]*\)).*/\1/p'); \
	enable=$$(user $$(changed 92)); transfer=$$(user $$(changed 94)); reset=$$(changed 13); \
	[ -n "$$select" ] && [ -n "$$gate" ] && [ -n "$$enable" ] && [ -n "$$transfer" ] && [ -n "$$reset" ] \
	  || { echo "FAIL: the survivors' nets are not found in $$netlist"; exit 1; }; \
	printf '`define PROBE_GATE %s\n`define PROBE_ENABLE %s\n`define PROBE_TRANSFER %s\n`define PROBE_RESET %s\n' \
	  $$gate $$enable $$transfer $$reset \
	  > $(Q256_PROBE)/probe_nets.svh; cat $(Q256_PROBE)/probe_nets.svh
	@printf '%s\n' +define+FUNCTIONAL +define+UNIT_DELAY= +incdir+$(Q256_SRC)/tb +incdir+$(Q256_PROBE) \
	  $(Q256_SRC)/rtl/common/tseq_pkg.sv \
	  $(Q256_MUTANTS)/nets.v $(Q256_SRC)/model/tseq_model_pkg.sv $(Q256_MUTANTS)/bench0/models.sv $(Q256_PROBE_RTL) \
	  $(Q256_MUTANTS)/rtl22.sv $(Q256_MUTANTS)/mutated.v $(Q256_SRC)/tb/tseq_tb.sv tests/cases/tseq_mutant_probe_q256.sv \
	  > $(Q256_PROBE)/files.f
	@for run in $(filter-out timestamp_wrap,$(Q256_BENCH_RUNS)); do \
	  for mutant in none $(foreach entry,$(Q256_PROBE_MUTANTS),$(firstword $(subst :, ,$(entry)))); do \
	    select=$$([ $$mutant = none ] || echo +signoff_mutant=$$mutant); \
	    $(call simulate,$(Q256_PROBE)/files.f,tseq_mutant_probe,1,+test=$$run +period_ns=$(Q256_PERIOD_NS) $$select) \
	      > $(Q256_PROBE)/$$run.$$mutant.log 2>&1; \
	    verdict=$$(grep -q '^BENCH PASS' $(Q256_PROBE)/$$run.$$mutant.log && echo pass || echo fail); \
	    echo "$$run $$mutant $$verdict $$(grep '^PROBE' $(Q256_PROBE)/$$run.$$mutant.log || echo PROBE missing)"; \
	  done; \
	done > $(Q256_PROBE)/hashes.txt
	@awk -v nets="$(Q256_PROBE_MUTANTS)" ' \
	  BEGIN { split(nets, entries, " "); for (i in entries) { split(entries[i], pair, ":"); net[pair[1]] = pair[2] } \
	          field["transfer"] = 8; field["enable"] = 10; field["gate"] = 12; field["reset"] = 14; status = 0 } \
	  $$4 != "PROBE" || $$5 != "outputs" { print "FAIL: unread probe line: " $$0; status = 1; next } \
	  $$2 == "none" { if ($$3 != "pass") { print "FAIL: " $$1 " fails with no mutant"; status = 1 } \
	                  out[$$1] = $$6; for (n in field) base[$$1, n] = $$(field[n]); next } \
	  { runs[$$2]++; if ($$6 != out[$$1] || $$3 != "pass") seen[$$2]++; \
	    if (net[$$2] != "none" && $$(field[net[$$2]]) != base[$$1, net[$$2]]) acts[$$2]++ } \
	  END { for (m in net) { \
	          if (runs[m] == 0) { print "FAIL: mutant " m " not run"; status = 1; continue } \
	          if (net[m] == "none") { \
	            if (seen[m] > 0) print "PASS: mutant " m " (caught) differs at the ports in " seen[m] " of " runs[m] " runs"; \
	            else { print "FAIL: mutant " m " is caught by the bench but the probe saw no difference"; status = 1 } \
	          } else if (seen[m] > 0) { print "FAIL: survivor " m " differs at the ports in " seen[m] " runs"; status = 1 } \
	          else if (acts[m] == 0) { print "FAIL: survivor " m " never changed its net (" net[m] ")"; status = 1 } \
	          else print "PASS: survivor " m ": outputs as unmutated in " runs[m] " runs, its " net[m] " net changed in " acts[m] } \
	        exit status }' $(Q256_PROBE)/hashes.txt
