# Late port registers' clock branches, shared by the global-route stage and
# the ECO. Sourced after flow/config.tcl and the SDC, in a session whose
# clock is propagated and whose wires have parasitics.

# Each corner's register clock mean (s), from the procedures that the port
# budgets of the SDC use (::clock_arrival, sourced with it): a register's
# latency midway between its early and late arrival, macros left out.
proc clock_corner_means {} {
  lassign [::clock_arrival::measure clk] name pins means
  if {![dict size $means]} {
    error "clock_corner_means: clk has no propagated latency"
  }
  return $means
}

# a register clock pin's offset from each corner's mean (ps)
proc clock_corner_offsets {pin means} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set offsets {}
  dict for {corner time} [dict get $found clk] {
    dict set offsets $corner [expr {($time - [dict get $means $corner]) * 1e12}]
  }
  return $offsets
}

# the offset furthest from the mean over the corners, with its corner
proc clock_worst_offset {pin means} {
  set worst 0.0
  set worst_corner ""
  dict for {corner offset} [clock_corner_offsets $pin $means] {
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_corner $corner
    }
  }
  return [list $worst $worst_corner]
}

# Port registers later than aim (ps) after the mean at any corner; early
# ones are reported, since a buffer cannot move them.
proc late_port_registers {port_pins aim prefix} {
  set means [clock_corner_means]
  set late {}
  foreach pin $port_pins {
    lassign [clock_worst_offset $pin $means] offset corner
    if {$offset > $aim} {
      lappend late $pin
    } elseif {$offset < -$aim} {
      puts [format "%s: %s at %+.1f ps at %s, early, which a buffer does not move" $prefix \
        [get_full_name $pin] $offset $corner]
    }
  }
  puts [format "%s: %d port registers, register clock mean by corner %s ps, %d over %.0f ps late" \
    $prefix [llength $port_pins] \
    [join [lmap {corner time} $means {format "%s %.1f" $corner [expr {$time * 1e12}]}] ", "] \
    [llength $late] $aim]
  return $late
}

# Each late port register's clock path is walked from the register up to
# the root. On the stage whose wire delay (the sink pin's arrival less its
# driver's, at the latest corner) is longest, where the sink is a clock
# buffer or gate on a net with other sinks, a buffer beside the driver takes
# that sink, so that the branch no longer waits on the rest of the net's
# wire. On run route-8's block, the shader-read address registers' path lost
# 72 ps on one net of a delay buffer with four sinks spread over 130 um
# (slews of 220 to 240 ps at its sinks), and the reader's count registers
# 89 ps on a leaf net of eleven sinks. Sinks of one driver within 20 um of
# each other share a buffer. Returns the number of buffers placed; the new
# nets have no wires until the next route.
proc isolate_clock_branches {late_pins wire_min buffer_cell prefix} {
  set block [ord::get_db_block]
  set chosen [dict create]
  foreach pin $late_pins {
    set best_delay $wire_min
    set best ""
    set sink $pin
    while {1} {
      set net [get_nets -of_objects $sink]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {$driver eq ""} break
      set driver_cell [get_cells -of_objects $driver]
      set wire [expr {[get_property $sink arrival_max_rise] - [get_property $driver arrival_max_rise]}]
      set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
      if {$sink ne $pin && $fanout > 1 && $wire > $best_delay} {
        set best_delay $wire
        set best [list [get_full_name $driver] [get_full_name $sink]]
      }
      set input [expr {[string match ICG* [get_property $driver_cell ref_name]] ? "CLK" : "A"}]
      set sink [get_pins -quiet [get_full_name $driver_cell]/$input]
      if {$sink eq ""} break
    }
    if {$best eq ""} {
      puts [format "%s: %s: no stage with over %.0f ps of wire" $prefix [get_full_name $pin] $wire_min]
      continue
    }
    lassign $best driver_name sink_name
    if {![dict exists $chosen $driver_name] || $sink_name ni [dict get $chosen $driver_name]} {
      dict lappend chosen $driver_name $sink_name
      puts [format "%s: %s: %.1f ps of wire from %s to %s" $prefix [get_full_name $pin] $best_delay \
        $driver_name $sink_name]
    }
  }
  set count 0
  dict for {driver_name sink_names} $chosen {
    set driver_inst [$block findInst [get_full_name [get_cells -of_objects [get_pins $driver_name]]]]
    lassign [$driver_inst getLocation] driver_x driver_y
    # greedy groups of sinks within 20 um of the group's first sink
    set groups {}
    foreach sink_name $sink_names {
      set sink_inst [$block findInst [get_full_name [get_cells -of_objects [get_pins $sink_name]]]]
      lassign [$sink_inst getLocation] x y
      set placed 0
      for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [lindex $groups $i] gx gy names
        if {abs($x - $gx) + abs($y - $gy) <= 20 * [$block getDbUnitsPerMicron]} {
          lset groups $i [list $gx $gy [concat $names [list $sink_name]]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $x $y [list $sink_name]]
      }
    }
    set sinks [llength [get_pins -of_objects [get_nets -of_objects [get_pins $driver_name]] \
      -filter "direction == input"]]
    foreach group $groups {
      lassign $group gx gy names
      # a buffer that took every sink of the net would only add its delay
      if {[llength $names] >= $sinks} {
        puts "$prefix: $driver_name: the branches take all $sinks sinks of its net, no buffer"
        continue
      }
      # beside the driver, a fifth of the way towards the group
      set units [$block getDbUnitsPerMicron]
      set x [expr {double($driver_x + ($gx - $driver_x) / 5) / $units}]
      set y [expr {double($driver_y + ($gy - $driver_y) / 5) / $units}]
      # made in the database and legalised with the next detailed placement,
      # as the clock slew buffers are (flow/clock_slew.tcl)
      set new_inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] ${prefix}_clkbuf_$count]
      set new_net [odb::dbNet_create $block ${prefix}_clknet_$count]
      $new_net setSigType CLOCK
      [$new_inst findITerm A] connect [sta::sta_to_db_net [get_nets -of_objects [get_pins $driver_name]]]
      [$new_inst findITerm Y] connect $new_net
      foreach name $names {
        set sink [sta::sta_to_db_pin [get_pins $name]]
        $sink disconnect
        $sink connect $new_net
      }
      $new_inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
      $new_inst setPlacementStatus PLACED
      puts "$prefix: [$new_inst getName] ([[$new_inst getMaster] getName]) at $x $y drives [join $names {, }]"
      incr count
    }
  }
  puts "$prefix: $count clock buffers for [llength $late_pins] late port registers"
  return $count
}
