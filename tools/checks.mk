# Command lines of the project's own checks. The scripts in scripts/ fill the {fields} and judge
# by the exit status and by the lines that their own harnesses and Tcl print.

CHECK_THREADS := 3

# Views of a level: logic netlist, and parasitics once routed
# $(call export_views,database,out folder,routed 0 or 1)
export_views = mkdir -p $(2) && VIEWS_DB=$(1) VIEWS_OUT=$(2) VIEWS_ROUTED=$(3) \
  $(PNR) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/export_views.tcl > $(2)/export.log 2>&1 \
  || { tail -20 $(2)/export.log; exit 1; }

# Simulation in four states without cell delays, from unknown register values
CHECK_SHIFT_SIM := $(SIM) sim -nospecify --timescale 1ns/1ps -D {define} -f {files} --top {top} --seed 1 {plusargs}
CHECK_RESET_SIM := $(SIM) sim -nospecify --timescale 1ns/1ps -f {files} --top {top} --seed 1
CHECK_BENCH_SIM := $(SIM) sim -nospecify --timescale 1ns/1ps -f {files} --top {top} --seed 1 {plusargs}

# Equivalence: the reference is the RTL as word-level cells, with the scan outputs taken off
CHECK_EQUIV_REFERENCE_tseq_tile := $(SYNTH) ref --top tseq_tile --lib {sequential_lib} --lib {gate_lib} --remove-port scan_out \
  --findings {findings} -o {reference} {sources}
# The record SRAM's macro is the shipped top's, so this one is expanded where it is used
CHECK_EQUIV_REFERENCE_tseq_top = $(SYNTH) ref --top tseq_top --lib {sequential_lib} --lib {gate_lib} --blackbox tseq_tile \
  --blackbox $(SHIPPED_SRAM) --remove-port scan_out --findings {findings} -o {reference} {sources}
CHECK_EQUIV_JOB_tseq_tile := tools/equivalence_tseq_tile.yaml
CHECK_EQUIV_JOB_tseq_top := tools/equivalence_tseq_top.yaml
CHECK_EQUIV_PROVE := $(EQUIV) --config {job}

# Timing and power sessions, on OpenROAD's commands
CHECK_TIMER := $(PNR) -no_init -no_splash -threads $(CHECK_THREADS) -exit {script}
# Power runs three at a time, one thread each, since reading the activity takes one
CHECK_POWER := $(PNR) -no_init -no_splash -threads 1 -exit {script}

# Bench simulation with the layouts' delays at TT, and the same run without delays for comparison
# The kit's cell models set a 10 ps precision, which would round most cell and wire delays, so
# every module runs at 1 ps in both.
CHECK_SDF_SIM := $(SIM) sim --timescale-override 1ns/1ps -f {files} --top {top} --seed 1 --threads 1 \
  -sdf typ:{scope}={delays} -sdf_port_wires -tchk_report {violations} {plusargs}
CHECK_SDF_ZERO_SIM := $(SIM) sim -nospecify --timescale-override 1ns/1ps -f {files} --top {top} --seed 1 \
  --threads 1 {plusargs}
# Cells and wires that took their delays, and the timing-check violations, from a simulator log
CHECK_SDF_COVERAGE := sed -n \
  -e "s/^\[sdf\] .*: cells \([0-9]*\)\/\([0-9]*\) matched.*INTERCONNECT\/PORT \([0-9]*\) (\([0-9]*\) applied.*/SDF_CELLS \1 \2\nSDF_WIRES \4 \3/p" \
  -e "s/^\[tchk\] .*: \([0-9]*\) violation(s) on \([0-9]*\) instance(s).*/SDF_CHECKS \1 \2/p" {output}
