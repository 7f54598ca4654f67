# Power of final netlists at TT, from the activity that a bench run dumped

set platform $::env(PLATFORM_DIR)
set corner TT
set out $::env(POWER_OUT)

# Views
# The tile enters as its netlist, never as its abstract, so its LEF and Liberty stay unread.
source flow/common/read_views.tcl
# The record SRAM of the releases and the banks of the 256-record derivative
foreach sram {fakeregfile_128x64 fakeram7_128x64} {
  read_lef $platform/lef/$sram.lef
  read_liberty $platform/lib/NLDM/$sram.lib
}

foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(POWER_DESIGN)
foreach sdc $::env(POWER_SDC) {
  read_sdc $sdc
}

# Parasitics, "." for the linked design itself and an instance path for each tile copy
foreach {path spef} $::env(POWER_PARASITICS) {
  if {$path eq "."} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# Activity
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation > $out/annotation.txt
report_activity_annotation -report_unannotated > $out/unannotated.txt

report_power > $out/power.txt
report_power -format json -digits 6 > $out/power.json
