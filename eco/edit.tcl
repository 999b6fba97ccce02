# ECO edits on the swap stage's block: clock cells off long rail ends, and
# delay on port inputs into late-clocked registers
source flow/config.tcl
set from $::env(ECO_FROM)
set stage $::env(ECO_STAGE)
file mkdir $build/$stage
read_db $build/$from/$design.odb
read_corner_libraries {SS TT FF}
prepare_design
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
# one read of the extracted wires for each corner, then the SDC again, so
# that the port budgets count from the extracted clock mean (as in the swap
# stage)
foreach corner {SS TT FF} {
  read_spef -corner $corner $build/$from/$design.spef
}
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

puts "edit: before"
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# Each signal net's pins and each instance's master and place, so that the
# nets to route again can be found after the edits
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc inst_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  dict set pins_before [$net getName] [net_pins $net]
}
set state_before [dict create]
foreach inst [$block getInsts] {
  dict set state_before [$inst getName] [inst_state $inst]
}

# Rail drop
#
# The M1 and M2 rails reach the grid only through the M2-to-M5 via stacks
# under the M5 straps, every 10.8 um. In the channels between macro columns
# a row holds one such stack, so the cells at the far end of the channel are
# fed over up to 10 um of 18 nm rail. A clock cell switches every cycle and
# draws the most current. On route-14's block the BUFx16f at the west end of
# the plane banks' channel held the worst VSS drop, 3.05% (21.3 mV), of
# which 10.4 mV lay along its rail and 10.9 mV in the grid above the via
# stack. A clock cell may drop at most rail_drop_limit along its own rail,
# which keeps it under the 21 mV limit with that grid, and is moved beside
# the nearest via stack otherwise. At 5 mV a BUFx8 of the register tree
# moved too, and the 9 um of wire that it gained put the tag input's
# registers 15 ps later and broke their hold (run route-15).
set rail_drop_limit 0.009
set supply_volts 0.7

# rails and M2-to-M3 cuts of each supply, by rail centre
set rails [dict create]
set rail_cuts [dict create]
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[string match VIA23* [$via getName]]} {
          dict lappend rail_cuts "$supply $y" [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      } elseif {[[$box getTechLayer] getName] eq "M2" && [$box getDY] < 40} {
        dict lappend rails "$supply $y" [list [$box xMin] [$box xMax]]
        set rail_width [expr {double([$box getDY]) / $units}]
      }
    }
  }
}
foreach key [dict keys $rails] {
  set merged {}
  foreach piece [lsort -integer -index 0 [dict get $rails $key]] {
    if {[llength $merged] && [lindex $piece 0] <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], [lindex $piece 1])}]
    } else {
      lappend merged $piece
    }
  }
  dict set rails $key $merged
}

# Resistance of one um of rail, M1 and M2 side by side (the via1 arrays
# join them all along the row)
set rail_ohms_per_um [expr {1.0 / ($rail_width / [[$tech findLayer M1] getResistance] \
  + $rail_width / [[$tech findLayer M2] getResistance])}]
puts [format "edit: rail resistance %.1f ohm/um" $rail_ohms_per_um]

# Rail length (um) between a point and the grid: the distance to a lone
# via stack, or the two distances in parallel between two. Returns the
# length and the x of the nearest stack.
proc rail_length {key x} {
  global rails rail_cuts units
  if {![dict exists $rails $key]} {
    return {0 {}}
  }
  foreach piece [dict get $rails $key] {
    lassign $piece x0 x1
    if {$x < $x0 || $x > $x1} continue
    set left {}
    set right {}
    if {[dict exists $rail_cuts $key]} {
      foreach cut [dict get $rail_cuts $key] {
        if {$cut < $x0 || $cut > $x1} continue
        if {$cut <= $x} {
          if {$left eq "" || $cut > $left} { set left $cut }
        } elseif {$right eq "" || $cut < $right} {
          set right $cut
        }
      }
    }
    if {$left eq "" && $right eq ""} {
      error "rail $key from $x0 to $x1 reaches no via stack"
    }
    if {$left eq ""} {
      return [list [expr {double($right - $x) / $units}] $right]
    }
    if {$right eq ""} {
      return [list [expr {double($x - $left) / $units}] $left]
    }
    set to_left [expr {double($x - $left) / $units}]
    set to_right [expr {double($right - $x) / $units}]
    set nearest [expr {$to_left < $to_right ? $left : $right}]
    return [list [expr {$to_left * $to_right / ($to_left + $to_right)}] $nearest]
  }
  return {0 {}}
}

# Drop along the rails of a cell at its place: the worse of its two rails
# (each row boundary carries one supply), with the x of that rail's
# nearest via stack.
proc cell_rail_drop {inst current} {
  global rail_ohms_per_um
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set worst {0 {}}
  foreach y [list [$box yMin] [$box yMax]] {
    foreach supply {VDD VSS} {
      lassign [rail_length "$supply $y" $x] length nearest
      set drop [expr {$current * $rail_ohms_per_um * $length}]
      if {$drop > [lindex $worst 0]} {
        set worst [list $drop $nearest]
      }
    }
  }
  return $worst
}

# Clock cells: the drivers of clock nets. Their current is the typical
# corner's power (sign-off's power corner) at the clock's activity, which
# OpenSTA gives every clock net.
set typical [sta::find_scene TT]
set clock_cells {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend clock_cells $inst
      break
    }
  }
}
set moved {}
set currents [dict create]
foreach inst $clock_cells {
  set power [lindex [sta::instance_power [get_cells [$inst getName]] $typical] 3]
  set current [expr {$power / $supply_volts}]
  dict set currents [$inst getName] $current
  lassign [cell_rail_drop $inst $current] drop nearest
  if {$drop <= $rail_drop_limit} continue
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set x [expr {$nearest - $width / 2}]
  puts [format "edit: %s (%s, %.1f uA) drops %.2f mV along its rail at %.3f %.3f; moved to the via stack at x %.3f" \
    [$inst getName] [[$inst getMaster] getName] [expr {$current * 1e6}] [expr {$drop * 1e3}] \
    [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] [expr {double($nearest) / $units}]]
  $inst setLocation $x [$box yMin]
  lappend moved $inst
}
puts "edit: [llength $clock_cells] clock cells, [llength $moved] moved"

# Port hold
#
# Hold from an input port is timed against the capture register's own clock
# arrival, while the input delay counts from the registers' mean. Registers
# clocked late, such as the parameter cache reader's R buffer behind the
# moved gate copy (26.9 ps after the mean at FF on route-14's block), need
# more delay than their input buffer and hold buffer give, and a Vt swap
# cannot add it. Each port path under port_hold_margin (ps) at any corner
# gets an RVT BUFx2 at its register pin, which adds about 12 ps at FF. The
# margin covers the 0.8 ps by which this session reads such paths better
# than sign-off (-2.21 against -2.99 ps at FF on route-14's block), the
# 0.7 ps by which flat timing read them worse, and the new wires.
set port_hold_margin 4.0
set hold_cell BUFx2_ASAP7_75t_R
set hold_master [[ord::get_db] findMaster $hold_cell]
set hold_pins [dict create]
foreach path [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $port_hold_margin -unique_paths_to_endpoint] {
  set end [get_property $path endpoint]
  dict set hold_pins [get_full_name $end] [list $end [get_full_name [get_property $path startpoint]] \
    [get_property $path slack]]
}
set count 0
dict for {pin_name entry} $hold_pins {
  lassign $entry pin start slack
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $hold_master eco_hold_$count]
  set buffer_net [odb::dbNet_create $block eco_hold_net_$count]
  $iterm disconnect
  $iterm connect $buffer_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  set box [[$iterm getInst] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts [format "edit: eco_hold_%d on %s from %s (%.2f ps)" $count $pin_name $start $slack]
  incr count
}
puts "edit: $count hold buffers"

# Only the new and moved cells move in legalisation: the rest are locked
# around it and placed again afterwards.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $state_before $name] || [lsearch -exact $moved $inst] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# each moved cell's drop at its new place
foreach inst $moved {
  lassign [cell_rail_drop $inst [dict get $currents [$inst getName]]] drop
  set box [$inst getBBox]
  puts [format "edit: %s now at %.3f %.3f, %.2f mV along its rail" [$inst getName] \
    [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] [expr {$drop * 1e3}]]
  if {$drop > $rail_drop_limit} {
    error "[$inst getName] found no place within [expr {$rail_drop_limit * 1e3}] mV of the grid"
  }
}

# Nets to route again: those whose pins changed or whose cells moved
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $state_before $name] && [dict get $state_before $name] eq [inst_state $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
# new and moved cells, whose neighbours' wires the route may take up
set file [open $build/$stage/eco_cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $state_before $name] || [lsearch -exact $moved $inst] >= 0} {
    puts $file $name
  }
}
close $file
set file [open $build/$stage/touched_nets.txt w]
puts $file [join [lsort [dict keys $touched]] "\n"]
close $file

# Timing before routing: the touched nets take the placement estimate, the
# rest their extracted wires (the new nets have none to drop).
set file [open $build/$stage/rewired_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  if {[dict exists $pins_before $name]} {
    puts $file $name
  }
}
close $file
puts [exec python3 flow/spef_drop.py $build/$from/$design.spef $build/$stage/rewired_nets.txt \
  $build/$stage/kept.spef]
estimate_parasitics -placement
foreach corner {SS TT FF} {
  read_spef -corner $corner $build/$stage/kept.spef
}
file delete $build/$stage/kept.spef
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
puts "edit: after, touched nets on the placement estimate"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -from [all_inputs] -format end -group_path_count 5

# The touched nets lose their wires. The database and its DEF go to the
# ECO's route.
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "edit: [dict size $touched] nets to route"
write_db $build/$stage/$design.odb
write_def $build/$stage/$design.def
