# Scan flops in place of the plain flops, before the first placement

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: the design has no net scan_en"
}

# The masters differ in their pins, so each flop is rebuilt under its own name as the scan flop
# of the same size and threshold. Scan inputs stay open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set plain [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} [$plain getName] -> size vt]} {
    continue
  }
  set scan [$db findMaster SDFHx${size}_ASAP7_75t_$vt]

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $scan $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

# Flops with set and clear belong to the reset synchronizers, which stay out of the chains
set left [lsearch -all -inline -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF[HL]Q}]
if {[llength $left]} {
  error "scan: [llength $left] flops have no scan twin, such as [lindex $left 0]"
}
puts "scan: $swapped flops now scan flops"
