# Synthesis of either level at the slow corner, set up by tools.mk

set platform $::env(PLATFORM_DIR)
set libs $platform/lib/NLDM
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Slow corner, one file a group and threshold
# LVT goes first, so that it sets the units and the flops. RVT is read only for the
# clock gate and the reset bypass gates that the wrappers instantiate.
foreach vt $::env(SYNTH_VT) {
  read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $libs/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $libs/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz

# Hardened blocks and macros last
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# Wires of the process
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
flow_source $platform/setRC.tcl

# Cells
# The weakest sizes stay out as in the platform, to keep pins routable. Scan flops come in by the
# swap after the floorplan, so DFFHQx4, which has no scan twin, and the falling-edge flops are
# barred. The flop with set and clear stays for the reset synchronizers alone.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL* *_ASAP7_75t_R}
unset_dont_use ICGx1_ASAP7_75t_R

# Registers pair by name with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set blackboxes $::env(SYNTH_BLACKBOX)
set options {}
foreach module $blackboxes {
  lappend options -blackbox $module
}
read_rtl -top $top {*}$options {*}$::env(SYNTH_RTL)

if {[llength $::env(SYNTH_KEEP)]} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP)
}

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the registers' mean clock arrival, as sign-off takes them, so the
# estimate puts no clock tree between the clock port and the registers
set_clock_latency 0 [all_clocks]

# A test's activity at the ports and a weight on power, where the level's rule gives them: gates
# and sizes are then chosen by what moves in that test
set power_options {}
if {[info exists ::env(SYNTH_ACTIVITY)] && $::env(SYNTH_ACTIVITY) ne ""} {
  read_activity -scope $::env(SYNTH_ACTIVITY_SCOPE) $::env(SYNTH_ACTIVITY)
  lappend power_options -power $::env(SYNTH_POWER)
}

synthesize -effort $::env(SYNTH_EFFORT) {*}$power_options -stages $out/stages

# Reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 4 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $::env(SYNTH_NETLIST)
