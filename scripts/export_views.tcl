# Logic netlist of a level's last database, and its parasitics once it is routed

set platform $::env(PLATFORM_DIR)
set out $::env(VIEWS_OUT)

read_db $::env(VIEWS_DB)

# A net may keep a port's name after the port has moved to another net, as the scan stitch leaves
# them. The netlist would rename it and the parasitics would not, so it gets a name of its own here.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    $net rename "inner_[regsub -all {[][]} [$net getName] _]"
  }
}

# Cells of kept modules carry the hierarchy divider in their flat names, which a simulator's dump
# then splits apart, so that no activity reaches them. A dot stands in its place here.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first / $name] >= 0} {
    set new [string map {/ .} $name]
    if {[$block findInst $new] ne "NULL"} {
      error "views: $name and $new would share a name"
    }
    $inst rename $new
  }
}

# Fill, decap and taps carry no logic
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/netlist.v

# Parasitics as the flow's final stage extracts them
file delete $out/parasitics.spef
if {$::env(VIEWS_ROUTED)} {
  source $platform/setRC.tcl
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/parasitics.spef
}

set source [open $out/source.txt w]
puts $source $::env(VIEWS_DB)
close $source
