# Kintail-TSEQ build. The tools' command lines are in tools/tools.mk.

include tools/tools.mk

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all ci signoff FORCE
FORCE:

# Stamps
# A stage's stamp is a hash of its inputs' content, its settings and the tool versions. It is
# rewritten only when that hash changes, so a stage is redone when an input's content changes,
# never for a date alone.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(TOOL_VERSIONS) $(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Tile
TILE := build/tseq_tile
TILE_RTL := rtl/common/tseq_pkg.sv $(sort $(filter-out rtl/common/tseq_pkg.sv,$(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/tile/*.sv))
TILE_SDC := $(sort $(wildcard constraints/tseq_tile_*.sdc))
TILE_FLOW := flow/tile/settings.tcl $(sort $(wildcard flow/common/*.tcl))
TILE_CORNERS := SS TT FF

.PHONY: synth-tile floorplan-tile place-tile cts-tile route-tile gds-tile picture-tile abstract-tile \
  early-tile signoff-tile clean-tile

synth-tile: $(TILE)/synth.v
floorplan-tile: $(TILE)/floorplan.def
place-tile: $(TILE)/place.def
cts-tile: $(TILE)/cts.odb
route-tile: $(TILE)/final.def
gds-tile: $(TILE)/final.gds
picture-tile: $(TILE)/tseq_tile.png
abstract-tile: $(TILE)/abstract/tseq_tile.lef $(TILE_CORNERS:%=$(TILE)/abstract/tseq_tile_%.lib)

$(TILE)/synth.stamp: $(TILE_RTL) constraints/tseq_tile_func.sdc constraints/tseq_tile_ports.sdc \
    tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(SYNTH_VT) $(SYNTH_EFFORT))

$(TILE)/synth.v: $(TILE)/synth.stamp
	$(call synthesize,tseq_tile,$(TILE_RTL),constraints/tseq_tile_func.sdc,$@,$(TILE)/synth,,,)

$(TILE)/floorplan.stamp: $(TILE)/synth.v flow/tile/floorplan.tcl $(TILE_FLOW) $(TILE_SDC) tools/tools.mk FORCE
	$(call stamp)

$(TILE)/floorplan.odb $(TILE)/floorplan.def &: $(TILE)/floorplan.stamp
	$(call layout,flow/tile/floorplan.tcl,$(TILE)/floorplan.log)

$(TILE)/place.stamp: $(TILE)/floorplan.odb flow/tile/place.tcl $(TILE_FLOW) $(TILE_SDC) \
    tools/hooks/place_report.tcl tools/tools.mk FORCE
	$(call stamp)

$(TILE)/place.odb $(TILE)/place.def &: $(TILE)/place.stamp
	$(call layout,flow/tile/place.tcl,$(TILE)/place.log)

# Clock tree and its repair
$(TILE)/cts.stamp: $(TILE)/place.odb flow/tile/cts.tcl $(TILE_FLOW) $(TILE_SDC) \
    tools/hooks/cts_skew.tcl tools/tools.mk FORCE
	$(call stamp)

$(TILE)/cts.odb: $(TILE)/cts.stamp
	$(call layout,flow/tile/cts.tcl,$(TILE)/cts.log)

# Global route and its repair, then the detailed route
$(TILE)/grt.stamp: $(TILE)/cts.odb flow/tile/global_route.tcl $(TILE_FLOW) $(TILE_SDC) tools/tools.mk FORCE
	$(call stamp)

$(TILE)/grt.odb: $(TILE)/grt.stamp
	$(call layout,flow/tile/global_route.tcl,$(TILE)/grt.log)

$(TILE)/route.stamp: $(TILE)/grt.odb flow/tile/detail_route.tcl $(TILE_FLOW) $(TILE_SDC) tools/tools.mk FORCE
	$(call stamp)

$(TILE)/route.odb: $(TILE)/route.stamp
	$(call layout,flow/tile/detail_route.tcl,$(TILE)/route.log)

# Fill, checks and the final database
$(TILE)/final.stamp: $(TILE)/route.odb flow/tile/final.tcl $(TILE_FLOW) $(TILE_SDC) tools/tools.mk FORCE
	$(call stamp)

$(TILE)/final.odb $(TILE)/final.def &: $(TILE)/final.stamp
	$(call layout,flow/tile/final.tcl,$(TILE)/final.log)

# GDS, the kit's cell layouts merged into the routed DEF
PYTHON_EXE ?= python3
KIT_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# $(call stream_tile,gds,log)
stream_tile = $(PYTHON_EXE) flow/common/stream_gds.py --def $(TILE)/final.def --top tseq_tile \
  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(KIT_LEF) --gds $(KIT_GDS) --out $(1) > $(2) 2>&1 \
  || { tail -20 $(2); exit 1; }

$(TILE)/final.gds: $(TILE)/final.def flow/common/stream_gds.py
	$(call stream_tile,$@,$(TILE)/gds.log)

$(TILE)/tseq_tile.png: $(TILE)/final.def flow/tile/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/tile/picture.tcl > $(TILE)/picture.log 2>&1 \
	  || { tail -20 $(TILE)/picture.log; exit 1; }

# Abstract from the routed tile
$(TILE)/abstract.stamp: $(TILE)/final.odb flow/tile/abstract.tcl $(TILE_FLOW) $(TILE_SDC) tools/tools.mk FORCE
	$(call stamp)

# One session a corner, the slow one writing the LEF too
$(TILE)/abstract/tseq_tile.lef $(TILE)/abstract/tseq_tile_SS.lib &: $(TILE)/abstract.stamp
	$(call layout,flow/tile/abstract.tcl,$(TILE)/abstract_SS.log,FLOW_CORNER=SS)

$(TILE)/abstract/tseq_tile_%.lib: $(TILE)/abstract.stamp
	$(call layout,flow/tile/abstract.tcl,$(TILE)/abstract_$*.log,FLOW_CORNER=$*)

early-tile: $(TILE)/place.def
	signoff run signoff/tseq_tile.toml -j $(THREADS) --out $(TILE)/signoff_early --early $(TILE)/place.def

# Whole sign-off of the routed tile
# The report is a file target, so that the top's run waits for it and never reads a stale one. Its
# stamp covers the layout, the RTL, the bench and the configuration; RELEASE=1 adds the release bars.
SIGNOFF_FLAGS := $(if $(filter 1,$(RELEASE)),--release)
SIGNOFF_SOURCES := $(sort $(wildcard signoff/*.toml signoff/pending signoff/*.csv rtl/*/*.sv macros/*.sv model/*.sv \
  tb/* constraints/*.sdc) design.json designs/tseq_tile.json doc/spec.rst runs/signoff.csv)

$(TILE)/signoff.stamp: $(TILE)/synth.v $(TILE)/final.def $(TILE)/final.gds $(SIGNOFF_SOURCES) FORCE
	$(call stamp,$(SIGNOFF_FLAGS))

# $(call signoff_run,configuration,threads,folder): the run's output goes to folder.log. Only a run
# that passes writes folder.verdict, with its verdict line and its report's digest, so that a failed
# report stays readable and a new report redoes what depends on it.
signoff_run = rm -f $(3).verdict; \
  { signoff run $(1) -j $(2) $(SIGNOFF_FLAGS) --out $(3); echo $$? > $(3).status; } 2>&1 | tee $(3).log; \
  test "$$(cat $(3).status)" = 0 && { tail -1 $(3).log; sha256sum $(3)/report.json; } > $(3).verdict

$(TILE)/signoff.verdict: $(TILE)/signoff.stamp
	$(call signoff_run,signoff/tseq_tile.toml,$(THREADS),$(TILE)/signoff)

signoff-tile: $(TILE)/signoff.verdict

clean-tile:
	rm -rf $(TILE)

# Top
-include flow/top/top.mk

# Checks on every landing; the top's make file adds its own to CI_TARGETS
CI_TARGETS += ci-tile
.PHONY: ci-tile
ci-tile: route-tile abstract-tile
	signoff run signoff/tseq_tile.toml -j $(THREADS) --out $(TILE)/signoff_bench --only lock,design,bench,mutants,coverage
	signoff run signoff/tseq_tile.toml -j $(THREADS) --out $(TILE)/signoff_early --early $(TILE)/place.def

all: abstract-tile gds-tile
ci: $(CI_TARGETS)

# Project checks
# What sign-off does not measure: scan shift, a four-state start, equivalence of the last netlists,
# the slack gate, the SLVT share, the summed IR drop, the power ratios and flat timing. Each writes
# one verdict line to build/checks/NAME/verdict.txt. Their command lines are in tools/checks.mk.
include tools/checks.mk

CHECKS := build/checks
CHECK_VIEWS := $(CHECKS)/views
SRAM_MODEL := macros/fakeregfile_128x64.sv
comma := ,

.PHONY: checks ci-checks check-faults check-scan-tile check-scan-top check-reset-rtl check-reset-netlist \
  check-equivalence-tile check-equivalence-top check-slack-gate check-slvt check-ir-sum check-power \
  check-flat-top check-gds-repro check-power-glitch

CI_CHECKS := check-scan-tile check-reset-rtl check-equivalence-tile check-equivalence-top check-slack-gate \
  check-slvt check-gds-repro
ALL_CHECKS := $(CI_CHECKS) check-scan-top check-reset-netlist check-ir-sum check-power check-flat-top

CI_VERDICTS := scan_shift_tseq_tile reset_x_rtl equivalence_tseq_tile equivalence_tseq_top slack_gate slvt_share \
  gds_repro
ALL_VERDICTS := $(CI_VERDICTS) scan_shift_tseq_top reset_x_netlist ir_sum power_ratio flat_timing_tseq_top

# Every check runs even when an earlier one fails, and the verdicts close the output. A check that
# stopped before its verdict leaves the old one out.
# $(call run_checks,targets,verdict names)
run_checks = status=0; rm -f $(patsubst %,$(CHECKS)/%/verdict.txt,$(2)); \
  $(MAKE) --no-print-directory -k $(1) || status=1; \
  echo "Verdicts:"; for name in $(2); do cat $(CHECKS)/$$name/verdict.txt 2>/dev/null || echo "FAIL $$name: no verdict"; done; \
  exit $$status

checks:
	@$(call run_checks,$(ALL_CHECKS),$(ALL_VERDICTS))

ci-checks:
	@$(call run_checks,$(CI_CHECKS),$(CI_VERDICTS))

ci: ci-checks

# Views of each level from its last database: the routed one once it exists
last_database = $(firstword $(wildcard $(1)/final.odb $(1)/route.odb $(1)/grt.odb $(1)/cts.odb $(1)/place.odb))

$(CHECK_VIEWS)/%/netlist.v: FORCE
	@db=$(call last_database,build/$*); \
	test -n "$$db" || { echo "views of $*: build/$* holds no database"; exit 1; }; \
	if [ ! -f $@ ] || [ $$db -nt $@ ] || [ scripts/export_views.tcl -nt $@ ] || \
	    [ "$$(cat $(@D)/source.txt 2>/dev/null)" != "$$db" ]; then \
	  routed=0; case $$db in */final.odb) routed=1;; esac; \
	  $(call export_views,$$db,$(@D),$$routed); \
	fi

TILE_NETLIST := $(CHECK_VIEWS)/tseq_tile/netlist.v
TOP_NETLIST := $(CHECK_VIEWS)/tseq_top/netlist.v

# Scan shift through every chain, chain lengths from the netlist and the flow's stitch log
check-scan-tile: $(TILE_NETLIST)
	python3 scripts/scan_shift.py --level tseq_tile --netlist $(TILE_NETLIST) --stitch-log $(TILE)/place.log \
	  --simulate '$(CHECK_SHIFT_SIM)'

check-scan-top: $(TILE_NETLIST) $(TOP_NETLIST)
	python3 scripts/scan_shift.py --level tseq_top --netlist $(TOP_NETLIST) --stitch-log $(TOP)/place.log \
	  --tile-netlist $(TILE_NETLIST) --tile-stitch-log $(TILE)/place.log --models $(SRAM_MODEL) \
	  --simulate '$(CHECK_SHIFT_SIM)'

# Four-state start of the top: RTL, and the last netlists
check-reset-rtl:
	python3 scripts/reset_x.py --models $(SRAM_MODEL) --simulate '$(CHECK_RESET_SIM)'

check-reset-netlist: $(TILE_NETLIST) $(TOP_NETLIST)
	python3 scripts/reset_x.py --netlist $(TOP_NETLIST) --tile-netlist $(TILE_NETLIST) --models $(SRAM_MODEL) \
	  --simulate '$(CHECK_RESET_SIM)'

# Equivalence of each level's last netlist with its RTL
check-equivalence-tile: $(TILE_NETLIST)
	python3 scripts/equivalence.py --level tseq_tile --netlist $(TILE_NETLIST) --design designs/tseq_tile.json \
	  --hints $(TILE)/synth/stages --reference '$(CHECK_EQUIV_REFERENCE_tseq_tile)' \
	  --job $(CHECK_EQUIV_JOB_tseq_tile) --prove '$(CHECK_EQUIV_PROVE)' --threads $(CHECK_THREADS)

check-equivalence-top: $(TOP_NETLIST)
	python3 scripts/equivalence.py --level tseq_top --netlist $(TOP_NETLIST) --design design.json \
	  --models $(SRAM_MODEL) --hints $(TOP)/synth/stages --reference '$(CHECK_EQUIV_REFERENCE_tseq_top)' \
	  --job $(CHECK_EQUIV_JOB_tseq_top) --prove '$(CHECK_EQUIV_PROVE)' --threads $(CHECK_THREADS)

# Slack, unrouted nets and router violations of each level's last stage, unless signoff/pending lists them
check-slack-gate:
	python3 scripts/slack_gate.py --level tseq_tile=$(TILE) --level tseq_top=$(TOP)

check-slvt: $(TILE_NETLIST) $(TOP_NETLIST)
	python3 scripts/slvt_share.py --tile $(TILE_NETLIST) --top $(TOP_NETLIST)

# Drops of both levels from their sign-off reports, each of the layout built now
check-ir-sum:
	python3 scripts/ir_sum.py --tile $(TILE)/signoff/report.json --tile-layout $(TILE)/final.def \
	  --top $(TOP)/signoff/report.json --top-layout $(TOP)/final.def

# Power ratios from the bench's runs on the final netlists
check-power: $(TILE_NETLIST) $(TOP_NETLIST)
	python3 scripts/power_ratio.py --views $(CHECK_VIEWS) --models $(SRAM_MODEL) --simulate '$(CHECK_BENCH_SIM)' \
	  --timer '$(CHECK_POWER)'

# Flat timing of the top with every tile copy, each mode at SS and FF
check-flat-top: $(TILE_NETLIST) $(TOP_NETLIST)
	python3 scripts/flat_timing.py --level tseq_top --views $(CHECK_VIEWS) --timer '$(CHECK_TIMER)'

# Power with the final layouts' delays at TT, against the same runs without delays. It takes about
# half an hour on three threads, so it stands outside make checks.
check-power-glitch: $(TILE_NETLIST) $(TOP_NETLIST)
	python3 scripts/power_glitch.py --views $(CHECK_VIEWS) --models $(SRAM_MODEL) --sdf-session '$(CHECK_TIMER)' \
	  --simulate '$(CHECK_SDF_SIM)' --simulate-zero '$(CHECK_SDF_ZERO_SIM)' --coverage '$(CHECK_SDF_COVERAGE)' \
	  --timer '$(CHECK_POWER)'

# Each level's GDS streamed a second time from the same routed DEF, against the one built
GDS_AGAIN := $(CHECKS)/gds_repro

check-gds-repro: $(TILE)/final.gds $(TOP)/final.gds
	@mkdir -p $(GDS_AGAIN)
	$(call stream_tile,$(GDS_AGAIN)/tseq_tile.gds,$(GDS_AGAIN)/tseq_tile.log)
	$(call stream_top,$(GDS_AGAIN)/tseq_top.gds,$(GDS_AGAIN)/tseq_tile.gds,$(GDS_AGAIN)/tseq_top.log)
	python3 scripts/gds_repro.py --pair tseq_tile=$(TILE)/final.gds,$(GDS_AGAIN)/tseq_tile.gds \
	  --pair tseq_top=$(TOP)/final.gds,$(GDS_AGAIN)/tseq_top.gds

# Each check on its bad input from tests/cases, which must fail with the expected reason
# $(call expect_failure,name,expected text,command)
expect_failure = { if $(3) > $(CHECKS)/$(1).out 2>&1; then echo "not seen to fail: $(1)"; exit 1; fi; \
  grep -q -- '$(2)' $(CHECKS)/$(1)/verdict.txt || { echo "failed otherwise: $$(cat $(CHECKS)/$(1)/verdict.txt)"; exit 1; }; \
  echo "seen to fail: $$(cat $(CHECKS)/$(1)/verdict.txt)"; }

check-faults: $(TILE_NETLIST) $(TOP_NETLIST)
	@mkdir -p $(CHECKS)
	@$(call expect_failure,scan_shift_fault,chain 0,python3 scripts/scan_shift.py --name scan_shift_fault \
	  --level tseq_tile --netlist $(TILE_NETLIST) --stitch-log $(TILE)/place.log --simulate '$(CHECK_SHIFT_SIM)' \
	  --fault tests/cases/scan_shift_enable_low.txt)
	@$(call expect_failure,reset_x_fault,xtr_trig_pos xxxxx,python3 scripts/reset_x.py --name reset_x_fault \
	  --models $(SRAM_MODEL) --simulate '$(CHECK_RESET_SIM)' --fault tests/cases/reset_x_lost_reset.txt)
	@$(call expect_failure,equivalence_fault,exit 1$(comma) not proved,python3 scripts/equivalence.py \
	  --name equivalence_fault --level tseq_tile --netlist $(TILE_NETLIST) --design designs/tseq_tile.json \
	  --hints $(TILE)/synth/stages --reference '$(CHECK_EQUIV_REFERENCE_tseq_tile)' \
	  --job $(CHECK_EQUIV_JOB_tseq_tile) --prove '$(CHECK_EQUIV_PROVE)' --threads $(CHECK_THREADS) \
	  --fault tests/cases/equivalence_inverted_map.txt)
	@$(call expect_failure,slack_gate_fault,unrouted,python3 scripts/slack_gate.py --name slack_gate_fault \
	  --level tseq_tile=tests/cases/slack_gate_faulty)
	@$(call expect_failure,slack_gate_garbled,can be read,python3 scripts/slack_gate.py --name slack_gate_garbled \
	  --level tseq_tile=tests/cases/slack_gate_garbled)
	@$(call expect_failure,slvt_share_fault,tseq_tile 60.0%,python3 scripts/slvt_share.py --name slvt_share_fault \
	  --tile tests/cases/slvt_share_over.v --top $(TOP_NETLIST))
	@$(call expect_failure,ir_sum_fault,over on VDD,python3 scripts/ir_sum.py --name ir_sum_fault \
	  --tile tests/cases/ir_sum_tile.json --top tests/cases/ir_sum_top.json)
	@$(call expect_failure,flat_timing_fault,func SS setup -,python3 scripts/flat_timing.py --name flat_timing_fault \
	  --level tseq_tile --views $(CHECK_VIEWS) --timer '$(CHECK_TIMER)' --sdc func=tests/cases/flat_timing_fast_clock.sdc)
	@if python3 scripts/worst_paths.py --build build --output $(CHECKS)/worst_paths_fault.rst \
	    --report tseq_top/func/SS/setup=tests/cases/worst_paths_truncated.rpt > $(CHECKS)/worst_paths_fault.out 2>&1; \
	  then echo "not seen to fail: worst_paths"; exit 1; fi; \
	  grep -q "ends before" $(CHECKS)/worst_paths_fault.out || { echo "failed otherwise: worst_paths"; exit 1; }; \
	  echo "seen to fail: $$(tail -1 $(CHECKS)/worst_paths_fault.out)"
	@$(call expect_failure,power_glitch_fault,not every delay was taken,python3 scripts/power_glitch.py \
	  --name power_glitch_fault --flat-names --views $(CHECK_VIEWS) --models $(SRAM_MODEL) \
	  --sdf-session '$(CHECK_TIMER)' --simulate '$(CHECK_SDF_SIM)' --simulate-zero '$(CHECK_SDF_ZERO_SIM)' \
	  --coverage '$(CHECK_SDF_COVERAGE)' --timer '$(CHECK_POWER)')
	@$(call expect_failure,gds_repro_fault,differs for tseq_tile,python3 scripts/gds_repro.py --name gds_repro_fault \
	  --pair tseq_tile=$(TILE)/final.gds$(comma)$(TOP)/final.gds)
	@$(call expect_failure,power_ratio_fault,idle 100.0% over,python3 scripts/power_ratio.py --name power_ratio_fault \
	  --views $(CHECK_VIEWS) --models $(SRAM_MODEL) --simulate '$(CHECK_BENCH_SIM)' --timer '$(CHECK_POWER)' \
	  --run idle=+test=workload)

# Testbench
# Every run of the bench in the simulator, with one seed; the sign-off command runs them too.
# Chained parts run in one simulation, as in the sign-off, whose bench has twelve runs at most.
# timestamp_wrap deposits a count inside the design, which the sign-off's bench may not, and runs
# here alone.
BENCH_RUNS := workload idle twotile ahb stream bist+bist_fail core_reset bus_reset rearm valid+saturation \
  quiescent tables timestamp_wrap
BENCH_SEED ?= 1

.PHONY: bench
bench:
	@mkdir -p build/bench_runs; status=0; \
	for run in $(BENCH_RUNS); do \
	  $(call simulate,tb/tseq_tb.f,tseq_tb,$(BENCH_SEED),+test=$$run) > build/bench_runs/$$run.log 2>&1; \
	  verdict=$$(tail -1 build/bench_runs/$$run.log); echo "$$run: $$verdict"; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# Hand-off views
# GDS, LEF, Liberty, netlists, parasitics and constraints of both levels, with the IR maps of the
# last whole sign-off and the power figures of the three workloads, under build/handoff. Each
# corner's timing view of the top is written in a session of its own.
HANDOFF := build/handoff

.PHONY: handoff
handoff: gds-tile abstract-tile gds-top $(TILE_NETLIST) $(TOP_NETLIST) check-power
	$(call layout,flow/handoff/top_lef.tcl,$(HANDOFF)/top_lef.log,TILE_VIEWS=$(TILE_VIEWS))
	$(foreach corner,SS TT FF,$(call layout,flow/handoff/top_liberty.tcl,$(HANDOFF)/top_lib_$(corner).log,TILE_VIEWS=$(TILE_VIEWS) FLOW_CORNER=$(corner)) &&) true
	@set -e; for level in tseq_tile tseq_top; do \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp build/$$level/final.gds $(HANDOFF)/$$level/$$level.gds; \
	  cp $(CHECK_VIEWS)/$$level/netlist.v $(HANDOFF)/$$level/$$level.v; \
	  cp $(CHECK_VIEWS)/$$level/parasitics.spef $(HANDOFF)/$$level/$$level.spef; \
	  cp constraints/$${level}_*.sdc $(HANDOFF)/$$level/; \
	  for sdc in build/$$level/signoff/timing/*/*/effective.sdc; do \
	    mode_corner=$${sdc#build/$$level/signoff/timing/}; mkdir -p $(HANDOFF)/$$level/effective; \
	    cp $$sdc $(HANDOFF)/$$level/effective/$$(dirname $$mode_corner | tr / _).sdc; \
	  done; \
	  for net in VDD VSS; do \
	    test -f build/$$level/signoff/ir/$$net.voltage.csv || \
	      { echo "handoff: no IR map of $$level, run make signoff first"; exit 1; }; \
	    cp build/$$level/signoff/ir/$$net.voltage.csv $(HANDOFF)/$$level/$$level.ir_$$net.csv; \
	  done; \
	done
	cp $(TILE_VIEWS)/tseq_tile.lef $(TILE_VIEWS)/tseq_tile_*.lib $(HANDOFF)/tseq_tile/
	cp constraints/handoff/*.sdc $(HANDOFF)/tseq_top/
	$(call ir_pictures,$(HANDOFF)/tseq_tile/tseq_tile.ir.png,$(HANDOFF)/tseq_top/tseq_top.ir.png)
	cp $(CHECKS)/power_ratio/power.txt $(CHECKS)/power_ratio/power.json $(HANDOFF)/
	python3 scripts/power_table.py --power $(CHECKS)/power_ratio/power.json --run '$(RUN_NAME)' -o $(HANDOFF)/power.rst
	@echo "hand-off views in $(HANDOFF)"

# Drop maps of the last whole sign-off of each level, and the power table, for runs/
# $(call ir_pictures,tile png,top png)
RUN_NAME ?= last whole sign-off
ir_pictures = python3 scripts/ir_map.py --level tseq_tile --ir $(TILE)/signoff/ir --layout $(TILE)/final.def \
  --run '$(RUN_NAME)' -o $(1) && \
  python3 scripts/ir_map.py --level tseq_top --ir $(TOP)/signoff/ir --layout $(TOP)/final.def \
  --sources signoff/tseq_top.layout.toml --run '$(RUN_NAME)' -o $(2)

.PHONY: run-pictures worst-paths
run-pictures:
	$(call ir_pictures,runs/ir_tseq_tile.png,runs/ir_tseq_top.png)
	python3 scripts/power_table.py --power $(CHECKS)/power_ratio/power.json --run '$(RUN_NAME)' -o runs/power.rst

# Worst path of each level, mode and corner from the last whole sign-off's own reports
worst-paths:
	python3 scripts/worst_paths.py --build build --output runs/worst_paths.rst

# Sign-off of the whole design
# Both levels from their sources to GDS, the whole sign-off of the tile and then the top, the
# project's own checks and the hand-off, each step run even when an earlier one fails. The record
# closes the output and build/signoff_record.txt. RELEASE=1 runs both sign-offs with the release bars.
.PHONY: signoff
signoff:
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	python3 scripts/signoff_record.py --start $$start --status $$status \
	  --command "make $(filter -j%,$(MAKEFLAGS)) signoff$(if $(RELEASE), RELEASE=$(RELEASE))" \
	  --threads "tile $(THREADS), top $(TOP_THREADS), own checks $(CHECK_THREADS)" \
	  --level tseq_tile=$(TILE)/signoff.log --level tseq_top=$(TOP)/signoff.log \
	  --verdicts $(CHECKS) $(ALL_VERDICTS:%=--check %) \
	  --gds $(HANDOFF)/tseq_tile/tseq_tile.gds --gds $(HANDOFF)/tseq_top/tseq_top.gds \
	  > build/signoff_record.txt; status=$$?; cat build/signoff_record.txt; exit $$status
