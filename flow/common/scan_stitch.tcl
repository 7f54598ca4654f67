# Scan chains by location, after the first global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {!$chains || ![llength $flops]} {
  error "scan: [llength $flops] scan flops and $chains scan inputs"
}

# One horizontal band a chain, south first, each walked in columns north and south in turn
set flops [lsort -integer -index 2 $flops]
set per_chain [expr {int(ceil(double([llength $flops]) / $chains))}]
set column [expr {round($scan_column * $dbu)}]

for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set ordered {}
  foreach flop $band {
    set index [expr {[lindex $flop 1] / $column}]
    set y [lindex $flop 2]
    lappend ordered [list [lindex $flop 0] $index [expr {$index % 2 ? -$y : $y}]]
  }
  set ordered [lsort -integer -index 1 [lsort -integer -index 2 $ordered]]

  # Scan input port to the first flop
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }

  # Each flop's QN to the next scan input
  # SDFH has only QN, so the shifted data invert at every flop.
  foreach flop $ordered {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }

  # Last flop to the scan output
  set port [$block findBTerm "scan_out\[$chain\]"]
  $port disconnect
  $port connect $net
  puts "scan: chain $chain has [llength $ordered] flops"
}

# Buffers and tie cells that drove the scan outputs low, and now drive nothing
set swept 1
while {$swept} {
  set swept 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
      continue
    }
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    set swept 1
  }
}
