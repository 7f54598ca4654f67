# Power breakdown of a release's layouts, by kind and by unit, from the sign-off's power check and
# from the own power check
# make power-breakdown-2.0 breaks down release 2.0's routed tile and top (the grade's tile and the
# derivative), make power-breakdown-2.1 release 2.1's. The sign-off's power check runs alone on each
# level at full load, idle and two-tile, each into a folder of its own under build/breakdown, from
# configurations that scripts/breakdown_configs.py writes there: the level's own configuration
# with the power run set to that workload. The tile runs in the derivative's bench, the bench of
# release 2.1's tile; release 2.0's tile is also run in its own sign-off's bench (the grade's) at
# full load, which gave its released figure. The own check keeps each run's per-instance table.
# scripts/power_breakdown.py sums both by unit and writes the record.

BREAKDOWN := build/breakdown
BREAKDOWN_WORKLOADS := workload idle twotile
BREAKDOWN_THREADS := 3
# The sign-off's name of each workload: the full-load run by its name, the others as plusargs
breakdown_workload = $(if $(filter workload,$(1)),test=workload,+test=$(1))

# $(call breakdown_rules,release,tile config,top config,tile build,top build,tile replacements,top design checks)
define breakdown_rules
$(BREAKDOWN)/tile$(1)_%.toml: $(2) scripts/breakdown_configs.py FORCE
	python3 scripts/breakdown_configs.py --config $(2) --workload '$$(call breakdown_workload,$$*)' $(6) --out $$@

$(BREAKDOWN)/top$(1)_%.toml: $(3) scripts/breakdown_configs.py FORCE
	python3 scripts/breakdown_configs.py --config $(3) --workload '$$(call breakdown_workload,$$*)' \
	  --tile-report $(BREAKDOWN)/tile$(1)_workload/report.json --out $$@

# Each run's report is its target, redone when the content of its configuration or layout changes;
# a failed run leaves no report behind
$(BREAKDOWN)/tile$(1)_%.stamp: $(BREAKDOWN)/tile$(1)_%.toml $(4)/final.def $(4)/final.gds FORCE
	$$(call stamp)

$(BREAKDOWN)/tile$(1)_%/report.json: $(BREAKDOWN)/tile$(1)_%.stamp
	rm -rf $(BREAKDOWN)/tile$(1)_$$*
	signoff run $(BREAKDOWN)/tile$(1)_$$*.toml --only power -j $(BREAKDOWN_THREADS) --out $(BREAKDOWN)/tile$(1)_$$* \
	  > $(BREAKDOWN)/tile$(1)_$$*.log 2>&1 || { tail -5 $(BREAKDOWN)/tile$(1)_$$*.log; rm -f $$@; exit 1; }

$(BREAKDOWN)/top$(1)_%.stamp: $(BREAKDOWN)/top$(1)_%.toml $(5)/final.def $(5)/final.gds $(BREAKDOWN)/tile$(1)_workload.stamp FORCE
	$$(call stamp)

$(BREAKDOWN)/top$(1)_%/report.json: $(BREAKDOWN)/top$(1)_%.stamp
	rm -rf $(BREAKDOWN)/top$(1)_$$*
	signoff run $(BREAKDOWN)/top$(1)_$$*.toml --only power -j $(BREAKDOWN_THREADS) --out $(BREAKDOWN)/top$(1)_$$* \
	  > $(BREAKDOWN)/top$(1)_$$*.log 2>&1 || { tail -5 $(BREAKDOWN)/top$(1)_$$*.log; rm -f $$@; exit 1; }
endef

$(eval $(call breakdown_rules,20,signoff/tseq_tile_lp.toml,signoff/tseq_top_q256.toml,$(G125_TILE),$(Q256),\
  --replace build/tseq_tile_lp/=build/tseq_tile_g125/ --replace build/tseq_top_lp/=build/tseq_top_q256/))
$(eval $(call breakdown_rules,21,signoff/tseq_tile_lp.toml,signoff/tseq_top_lp.toml,$(LP_TILE),$(LP),))

# Release 2.0's tile in the grade's bench, as its own sign-off ran it
$(BREAKDOWN)/tile20g_workload.toml: signoff/tseq_tile_g125.toml scripts/breakdown_configs.py FORCE
	python3 scripts/breakdown_configs.py --config signoff/tseq_tile_g125.toml --workload test=workload --out $@

$(BREAKDOWN)/tile20g_workload.stamp: $(BREAKDOWN)/tile20g_workload.toml $(G125_TILE)/final.def $(G125_TILE)/final.gds \
    $(G125_SRC)/applied.txt FORCE
	$(call stamp)

$(BREAKDOWN)/tile20g_workload/report.json: $(BREAKDOWN)/tile20g_workload.stamp
	rm -rf $(BREAKDOWN)/tile20g_workload
	signoff run $(BREAKDOWN)/tile20g_workload.toml --only power -j $(BREAKDOWN_THREADS) --out $(BREAKDOWN)/tile20g_workload \
	  > $(BREAKDOWN)/tile20g_workload.log 2>&1 || { tail -5 $(BREAKDOWN)/tile20g_workload.log; rm -f $@; exit 1; }

# The own power check on a release's levels, with its own checks folder, keeping the per-instance
# tables
$(BREAKDOWN)/own%/power.json: FORCE
	$(MAKE) --no-print-directory check-power CHECKS=$(BREAKDOWN)/own$*_checks \
	  SHIPPED_TOP=$(if $(filter 20,$*),tseq_top_q256,tseq_top_lp) CHECK_POWER_FLAGS=--keep-instances
	mkdir -p $(@D)
	cmp -s $(BREAKDOWN)/own$*_checks/power_ratio/power.json $@ || cp $(BREAKDOWN)/own$*_checks/power_ratio/power.json $@

# The record
# $(call breakdown_record,release,tile build,top build,record)
BREAKDOWN_RUNS_20 := $(foreach level,tile20 top20,$(BREAKDOWN_WORKLOADS:%=$(BREAKDOWN)/$(level)_%/report.json)) \
  $(BREAKDOWN)/tile20g_workload/report.json $(BREAKDOWN)/own20/power.json
BREAKDOWN_RUNS_21 := $(foreach level,tile21 top21,$(BREAKDOWN_WORKLOADS:%=$(BREAKDOWN)/$(level)_%/report.json)) \
  $(BREAKDOWN)/own21/power.json

.PHONY: power-breakdown-2.0 power-breakdown-2.1
power-breakdown-2.0: $(BREAKDOWN_RUNS_20)
	python3 scripts/power_breakdown.py --release 2.0 --folder $(BREAKDOWN) --tile-def $(G125_TILE)/final.def \
	  --top-def $(Q256)/final.def --commit "$$(git rev-parse --short HEAD)" --whole 86.673 --whole-run "release 2.0's, runs/excerpts/tseq_top_q256_signoff_2.0.txt" \
	  --output runs/power_breakdown_2.0.rst

power-breakdown-2.1: $(BREAKDOWN_RUNS_21)
	python3 scripts/power_breakdown.py --release 2.1 --folder $(BREAKDOWN) --tile-def $(LP_TILE)/final.def \
	  --top-def $(LP)/final.def --output runs/power_breakdown_2.1.rst
