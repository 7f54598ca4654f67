# Tools and their command lines. The Makefile and the flow's make files name only these variables.

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Pinned, so that runs repeat
THREADS := 6

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# Every stage's stamp holds these, so a new tool version redoes the stages
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>/dev/null; $(PNR) -version 2>/dev/null)

# Synthesis settings
SYNTH_VT := LVT
SYNTH_EFFORT := medium
# A test's activity at the ports, its scope and the weight on power; a level's rule may set them
SYNTH_ACTIVITY :=
SYNTH_ACTIVITY_SCOPE :=
SYNTH_POWER :=

# Synthesis of one level
# $(call synthesize,top,sources,sdc,netlist,report folder,macro libraries,black boxes,kept modules)
synthesize = mkdir -p $(5) && \
  SYNTH_TOP='$(1)' SYNTH_RTL='$(2)' SYNTH_SDC='$(3)' SYNTH_NETLIST='$(4)' SYNTH_OUT='$(5)' \
  SYNTH_MACRO_LIBS='$(6)' SYNTH_BLACKBOX='$(7)' SYNTH_KEEP='$(8)' \
  SYNTH_VT='$(SYNTH_VT)' SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_THREADS='$(THREADS)' \
  SYNTH_ACTIVITY='$(SYNTH_ACTIVITY)' SYNTH_ACTIVITY_SCOPE='$(SYNTH_ACTIVITY_SCOPE)' SYNTH_POWER='$(SYNTH_POWER)' \
  $(SYNTH) tools/synth.tcl > $(5)/synth.log 2>&1 || { tail -30 $(5)/synth.log; exit 1; }

# One layout stage, a script of OpenROAD commands
# $(call layout,script,log,environment)
layout = mkdir -p $(dir $(2)) && \
  $(3) PLACE_HOOK=tools/hooks/place_report.tcl CTS_HOOK=tools/hooks/cts_skew.tcl POWER_TEST_HOOK=tools/hooks/power_test.tcl \
  $(PNR) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# Simulation and equivalence, for the checks that the project runs itself
# $(call simulate,file list,top,seed,plusargs)
simulate = $(SIM) sim -f $(1) --top $(2) --timescale 1ns/1ps --seed $(3) $(4)
# $(call prove,job file)
prove = $(EQUIV) --config $(1)
