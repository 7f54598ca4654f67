# Hold buffers on the SRAM's inputs
# Hold on the SRAM's inputs is repaired against its typical-only view and on early wire
# estimates, and the routes then leave the read enable 30 ps more hold slack than the margin asks,
# in buffers that sit on the design's worst setup path. Where a pin's setup slack is short, its
# hold buffers are taken off one at a time while its hold slack at every corner stays at or above
# the floor. The buffer whose removal leaves less is put back in its place.
proc trim_hold_buffers {instance setup_below hold_floor} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set removed 0
  foreach pin [get_pins -of_objects [get_cells $instance] -filter "direction == input"] {
    set name [get_full_name $pin]
    while {[get_property [get_pins $name] slack_max] < $setup_below} {
      set net [get_nets -of_objects [get_pins $name]]
      set buffer [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
      set buffer_name [get_full_name $buffer]
      if {![string match hold* $buffer_name] ||
          [llength [get_pins -of_objects $net -filter "direction == input"]] != 1} {
        break
      }
      set master [get_property $buffer ref_name]
      set location [lmap value [[$block findInst $buffer_name] getLocation] {expr {double($value) / $micron}}]
      remove_buffers $buffer_name
      estimate_parasitics -global_routing
      set hold [get_property [get_pins $name] slack_min]
      if {$hold < $hold_floor} {
        insert_buffer -load_pins [get_pins $name] -buffer_cell $master -location $location -buffer_name hold_trim
        estimate_parasitics -global_routing
        puts [format "hold trim: %s kept before %s, which would have %.1f ps of hold slack" $buffer_name $name $hold]
        break
      }
      incr removed
      puts [format "hold trim: %s off %s, hold slack now %.1f ps" $buffer_name $name $hold]
    }
  }
  puts "hold trim: $removed buffers taken off the inputs of $instance"
}
