# ECO edit: late change 2 made of spare cells on the base's routed top
# Every cell keeps its master and place. The stage cuts the ties of the spares that it takes,
# connects them, and takes the wire off each net whose pins change, so that the route stage
# routes those nets alone. The nets are listed in changed_nets.txt, the spares in spares_taken.txt.

source flow/top/settings.tcl
source flow/top/views.tcl
read_db $base/final.odb
set block [ord::get_db_block]

proc inst_named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "edit: [llength $found] cells match $pattern"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "edit: [$inst getName]/$pin is open"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "edit: net [$net getName] has no driver"
}

proc master_of {inst} {
  regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {} name
  return $name
}

proc family_of {inst} {
  regsub {x[0-9p]+$} [master_of $inst] {} family
  return $family
}

# The flop or port behind a net, through buffers
proc source_of {net} {
  set inst [driver $net]
  while {[regexp {^BUFx} [master_of $inst]]} {
    set inst [driver [pin_net $inst A]]
  }
  return $inst
}

proc expect {what condition} {
  if {![uplevel 1 [list expr $condition]]} {
    error "edit: the base is not as the change expects: $what"
  }
}

# Nets whose pins change, and the spares taken
set changed [dict create]
set taken {}
proc touch {net} {
  global changed
  dict set changed [$net getName] $net
}

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# The spare of a master nearest to a cell, its tie cut
proc take_spare {cluster master near {cut 1}} {
  global taken
  set block [ord::get_db_block]
  lassign [[$near getBBox] xMin] x
  set y [[$near getBBox] yMin]
  set best ""
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_${cluster}_\\d+\$" $name] || [master_of $inst] ne $master || $name in $taken} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "edit: no free $master in cluster $cluster"
  }
  lappend taken [$best getName]
  $best setDoNotTouch 0
  foreach iterm [expr {$cut ? [$best getITerms] : {}}] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_*_low_* [$net getName]]} {
      touch $net
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch 1
    }
  }
  return $best
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  touch $net
  return $net
}

set edit [expr {[info exists ::env(ECO_EDIT)] ? $::env(ECO_EDIT) : "change"}]

if {$edit eq "trial"} {
  # Trial connection
  # One spare inverter of the cross-trigger cluster takes the output of a spare buffer, whose
  # input stays tied, in place of its own tie. Two nets change, and the function stays as it is.
  set anchor [inst_named {u_resolve.xtr_trig$*}]
  set buffer [take_spare xtr BUFx2 $anchor 0]
  set inverter [take_spare xtr INVx2 $anchor]
  reconnect $inverter A [new_net eco2_trial]
  [$buffer findITerm Y] connect [$block findNet eco2_trial]
} else {
  # Signals of the base
  # The cross-trigger register's data is NOR(the buffered inverted record hit, the core reset),
  # which is record_hit AND NOT reset, and also selects the position registers' load.
  set trigger [inst_named {u_resolve.xtr_trig$*}]
  set trigger_low [pin_net $trigger QN]
  set trigger_hit [pin_net $trigger D]
  set trigger_data [driver $trigger_hit]
  expect "xtr_trig's data from a NOR2" {[family_of $trigger_data] eq "NOR2"}
  set reset_pin ""
  foreach pin {A B} {
    set from [source_of [pin_net $trigger_data $pin]]
    if {![string match {u_resolve.record_hit$*} [string map {\\ {}} [$from getName]]]} {
      set reset_pin $pin
    }
  }
  expect "record_hit behind one input of xtr_trig's NOR2" {$reset_pin ne ""}
  set core_reset [pin_net $trigger_data $reset_pin]

  # The arm request, inverted: the OR of the inverted ENABLE and arm registers
  set enable [inst_named {u_regs.enable$*}]
  set arm_port [inst_named {u_resolve.arm_port$*}]
  set arm_low ""
  set wanted [lsort [list [$enable getName] [$arm_port getName]]]
  foreach gate [$block getInsts] {
    if {[family_of $gate] ne "OR2"} {
      continue
    }
    set sources [lsort [lmap pin {A B} {[source_of [pin_net $gate $pin]] getName}]]
    if {$sources eq $wanted} {
      set arm_low [pin_net $gate Y]
    }
  }
  expect "an OR2 of the inverted ENABLE and arm registers" {$arm_low ne ""}
  set arm_request ""
  foreach iterm [$arm_low getITerms] {
    set gate [$iterm getInst]
    if {[$iterm isInputSignal] && [family_of $gate] eq "INV"} {
      set arm_request [pin_net $gate Y]
    }
  }
  expect "an inverter of the inverted arm request" {$arm_request ne ""}

  # ENABLE's next state: AO32(select, not in reset, data bit 0; held value, not select)
  set enable_next [source_of [pin_net $enable D]]
  expect "ENABLE's data from an AO32" {[family_of $enable_next] eq "AO32"}
  set write_select [pin_net $enable_next A1]
  set out_of_reset [pin_net $enable_next A2]
  set keep_select [pin_net $enable_next B2]
  set select_gate [source_of $write_select]
  expect "ENABLE's write select from an AO21" {[family_of $select_gate] eq "AO21"}
  set ctrl_address [pin_net $select_gate A1]

  # Bit 1 of the write data, positive
  set data_flop [inst_named {u_ahb.request_data\[1\]$*}]
  set data_bit ""
  foreach iterm [[pin_net $data_flop QN] getITerms] {
    set gate [$iterm getInst]
    if {$gate ne $data_flop && [family_of $gate] eq "INV"} {
      set data_bit [pin_net $gate Y]
    }
  }

  # Read value of bit 1 into the response register: an inverter of the read multiplexer's last
  # gate, on A1 of the register's AO32
  set response [inst_named {u_regs.response_data\[1\]$*}]
  set response_next [source_of [pin_net $response D]]
  expect "response bit 1 from an AO32" {[family_of $response_next] eq "AO32"}
  expect "the read value on A1, the load select on A2 and A3" \
    {[[pin_net $response_next A2] getName] eq [[pin_net $response_next A3] getName]}
  set read_invert [driver [pin_net $response_next A1]]
  expect "the read value from an inverter" {[family_of $read_invert] eq "INV"}
  set read_low [pin_net $read_invert A]

  # TRIG_HOLD, at the register file
  set hold [take_spare regs SDFHx1 $enable]
  set hold_low [pin_net $hold QN]
  touch $hold_low
  set hold_invert [take_spare regs INVx2 $enable]
  reconnect $hold_invert A $hold_low
  set hold_at_regs [new_net eco2_trig_hold]
  reconnect $hold_invert Y $hold_at_regs
  if {$data_bit eq ""} {
    set data_invert [take_spare regs INVx2 $enable]
    reconnect $data_invert A [pin_net $data_flop QN]
    set data_bit [new_net eco2_request_data_1]
    reconnect $data_invert Y $data_bit
  }
  set hold_next [take_spare regs AO32x1 $enable]
  foreach pin {A1 A2 A3 B1 B2} net [list $write_select $out_of_reset $data_bit $hold_at_regs $keep_select] {
    reconnect $hold_next $pin $net
  }
  reconnect $hold_next Y [new_net eco2_trig_hold_next]
  reconnect $hold D [$block findNet eco2_trig_hold_next]

  # Read-back into CTRL bit 1
  # The register loads the read value at the start of an access and a record word later on. The
  # read value becomes NAND(multiplexer output inverted, NAND(CTRL address AND TRIG_HOLD, start)),
  # in place of the inverter, which keeps the crossing's path from the request address as long as
  # it was and leaves the record load as it is. The inverter is left without a load.
  set load_select [source_of [pin_net $response_next A2]]
  expect "the response's load select from an OR2 of the record load and the start" {[family_of $load_select] eq "OR2"}
  set start ""
  foreach pin {A B} {
    set gate [driver [pin_net $load_select $pin]]
    if {[family_of $gate] eq "INV" && [family_of [driver [pin_net $gate A]]] eq "OR4"} {
      set start [pin_net $load_select $pin]
    }
  }
  expect "the start of an access, NOT OR4(state, not idle seen, not request)" {$start ne ""}
  set address_hold [take_spare regs AND2x2 $response]
  foreach pin {A B} net [list $ctrl_address $hold_at_regs] {
    reconnect $address_hold $pin $net
  }
  set address_hold_net [new_net eco2_ctrl_hold]
  reconnect $address_hold Y $address_hold_net
  set read_hold [take_spare regs NAND2x1 $response]
  foreach pin {A B} net [list $address_hold_net $start] {
    reconnect $read_hold $pin $net
  }
  set read_hold_low [new_net eco2_ctrl_read_low]
  reconnect $read_hold Y $read_hold_low
  set read_back [take_spare regs NAND2x1 $response]
  foreach pin {A B} net [list $read_low $read_hold_low] {
    reconnect $read_back $pin $net
  }
  set read_value [new_net eco2_read_value_1]
  reconnect $read_back Y $read_value
  reconnect $response_next A1 $read_value

  # TRIG_HOLD toward the cross-trigger registers
  # The register file and the north margin are some 220 um apart, more than a small cell drives
  # within the slew limit, so the bit is repeated by a buffer of the east composer's cluster,
  # about half way.
  set hold_repeat [take_spare compose_east BUFx2 $trigger]
  reconnect $hold_repeat A $hold_at_regs
  set hold_north [new_net eco2_trig_hold_north]
  reconnect $hold_repeat Y $hold_north

  set hold_invert_north [take_spare xtr INVx2 $trigger]
  reconnect $hold_invert_north A $hold_north
  set hold_low_north [new_net eco2_trig_hold_north_low]
  reconnect $hold_invert_north Y $hold_low_north

  # The arm request is repeated by a buffer of the resolve cluster beside its inverter, so that
  # the wire to the north margin loads none of its paths in the spine
  set arm_repeat [take_spare resolve BUFx2 [driver $arm_request]]
  reconnect $arm_repeat A $arm_request
  set arm_north [new_net eco2_arm_request_north]
  reconnect $arm_repeat Y $arm_north

  # xtr_trig's data, R = record_hit AND NOT reset as before:
  # TRIG_HOLD ? arm_request AND (R OR (xtr_trig AND NOT reset)) : R
  set trigger_kept [take_spare xtr NOR2x1 $trigger]
  foreach pin {A B} net [list $trigger_low $core_reset] {
    reconnect $trigger_kept $pin $net
  }
  set kept [new_net eco2_trig_kept]
  reconnect $trigger_kept Y $kept
  set hit_or_kept [take_spare xtr OR2x2 $trigger]
  foreach pin {A B} net [list $trigger_hit $kept] {
    reconnect $hit_or_kept $pin $net
  }
  set held [new_net eco2_trig_held]
  reconnect $hit_or_kept Y $held
  set trigger_next [take_spare xtr AO32x1 $trigger]
  foreach pin {A1 A2 A3 B1 B2} net [list $hold_north $arm_north $held $hold_low_north $trigger_hit] {
    reconnect $trigger_next $pin $net
  }
  set next [new_net eco2_trig_next]
  reconnect $trigger_next Y $next
  reconnect $trigger D $next
}

# Wires off the changed nets
foreach name [lsort [dict keys $changed]] {
  set net [dict get $changed $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
file mkdir $build
set stream [open $build/changed_nets.txt w]
puts $stream [join [lsort [dict keys $changed]] \n]
close $stream
set stream [open $build/spares_taken.txt w]
foreach name $taken {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts $stream [format "%s %s %.3f %.3f" $name [[$inst getMaster] getName] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
close $stream
puts "edit: [llength $taken] spares taken, [dict size $changed] nets changed"

write_db $build/edit.odb
write_def $build/edit.def
