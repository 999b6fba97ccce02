# Register clock pins over the clock slew limit, for the global-route stage
# and the ECO. Sourced after flow/config.tcl and the SDC, in a session whose
# wires have parasitics.

# Register clock pins whose edge is slower than limit (ps, the worst corner
# of the session) get a buffer beside them, fed from their leaf net, so that
# the long wire ends at the buffer's input and the register sees the
# buffer's edge. On route-11's routed block, a leaf buffer split at the tree
# stage drove two registers 74 um apart from their middle, and sign-off read
# 77.8 ps at TT (83.3 ps at SS) at u_tag_walker.entry_quads[107]'s clock pin,
# against 60 ps. The buffer is made and connected in the database and
# legalised with the next detailed placement: insert_buffer's own
# legalisation stopped the global-route stage with a floating-point
# exception (signal 8 in dpl::Opendp::pointOffMacro) on its first buffer.
# Returns the number of buffers placed.
proc buffer_slow_clock_pins {limit buffer_cell prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= $limit} continue
    set clock_pin [sta::sta_to_db_pin $pin]
    set inst [$clock_pin getInst]
    if {[[$inst getMaster] isBlock]} continue
    set leaf [$clock_pin getNet]
    set buffer [odb::dbInst_create $block $master ${prefix}_clkslew_$count]
    set net [odb::dbNet_create $block ${prefix}_clkslewnet_$count]
    $net setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $net
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm Y] connect $net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "%s: %s at %.1f ps gets %s" $prefix [get_full_name $pin] $slew [$buffer getName]]
    incr count
  }
  puts "$prefix: $count clock pins over $limit ps buffered"
  return $count
}
