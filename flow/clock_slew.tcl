# Register clock pins over the clock slew limit, for the ECO. Sourced after
# flow/config.tcl and the SDC, in a session with the routed block's wires.

# Register clock pins whose edge is slower than limit (ps, the worst corner
# of the session) get a buffer beside them, fed from their leaf net, so that
# the long wire ends at the buffer's input and the register sees the
# buffer's edge. On route-11's routed block, a leaf buffer split at the tree
# stage drove two registers 74 um apart from their middle, and sign-off read
# 77.8 ps at TT (83.3 ps at SS) at u_tag_walker.entry_quads[107]'s clock pin,
# against 60 ps. Returns the number of buffers placed.
proc buffer_slow_clock_pins {limit buffer_cell prefix} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= $limit} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    set name ${prefix}_clkslew_$count
    insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name $name -net_name ${prefix}_clkslewnet_$count
    set new_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    $new_net setSigType CLOCK
    puts [format "%s: %s at %.1f ps gets %s" $prefix [get_full_name $pin] $slew \
      [[[$new_net getFirstOutput] getInst] getName]]
    incr count
  }
  puts "$prefix: $count clock pins over $limit ps buffered"
  return $count
}
