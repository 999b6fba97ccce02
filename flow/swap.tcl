# ECO by threshold-voltage swaps on the routed block. A cell of another Vt
# flavour has the same footprint and pins in this library, so the wires stay
# as routed and the extracted parasitics remain valid.
source flow/config.tcl
read_db $build/route/$design.odb
read_corner_libraries {SS TT FF}
prepare_design
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
# One read for each corner. Read once for all three, the stage's own hold
# on run route-5's block was -4.0 ps where sign-off read -2.3 ps at FF.
foreach corner {SS TT FF} {
  read_spef -corner $corner $build/route/$design.spef
}

puts "swap: before"
report_worst_slack -max
report_worst_slack -min
report_tns
puts "swap: [sta::max_slew_violation_count] slew violations"

set db [ord::get_db]
proc twin {inst flavour} {
  global db
  set name [get_property $inst ref_name]
  if {![regsub {_ASAP7_75t_(R|L|SL)$} $name "_ASAP7_75t_$flavour" twin_name] || $twin_name eq $name} {
    return ""
  }
  if {[$db findMaster $twin_name] eq "NULL"} {
    return ""
  }
  return $twin_name
}

# instances driving the pins of a path, launch register included
proc path_insts {path} {
  set insts [dict create]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    # output ports have no instance
    set inst [get_cells -quiet -of_objects $pin]
    if {$inst eq ""} continue
    dict set insts [get_full_name $inst] $inst
  }
  return [dict values $insts]
}

proc swap {inst flavour} {
  set twin_name [twin $inst $flavour]
  if {$twin_name eq ""} {
    return 0
  }
  replace_cell $inst [lindex [get_lib_cells */$twin_name] 0]
  return 1
}

# Setup: every cell on a failing path goes to SLVT, worst paths first.
set setup_swaps 0
for {set round 0} {$round < 50 && [sta::worst_slack -max] < 0} {incr round} {
  set count 0
  set setup_insts [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    foreach inst [path_insts $path] {
      dict set setup_insts [get_full_name $inst] $inst
    }
  }
  foreach inst [dict values $setup_insts] {
    incr count [swap $inst SL]
  }
  incr setup_swaps $count
  puts "swap: setup round $round, $count cells to SLVT, worst [sta::worst_slack -max]"
  if {$count == 0} break
}

# Slew: the driver of each pin over its limit goes to SLVT.
report_check_types -max_slew -violators > $build/swap/slew.rpt
set file [open $build/swap/slew.rpt]
set slew_report [read $file]
close $file
set slew_swaps 0
foreach line [split $slew_report "\n"] {
  if {![string match "*VIOLATED*" $line]} continue
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} [lindex $line 0]]]
  if {$pin eq ""} {
    error "slew report line without a pin: $line"
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [get_cells -quiet -of_objects $driver]
    if {$inst ne ""} {
      incr slew_swaps [swap $inst SL]
    }
  }
}
puts "swap: $slew_swaps slew drivers to SLVT, [sta::max_slew_violation_count] slew violations left"

# Hold: cells on a failing path go to RVT, the slowest flavour. A swap that
# makes the worst setup slack worse, or negative, is undone.
set hold_swaps 0
for {set round 0} {$round < 10 && [sta::worst_slack -min] < 0} {incr round} {
  set count 0
  # Path objects go stale at the first timing update, so their cells are
  # collected before any swap.
  set hold_insts [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    foreach inst [path_insts $path] {
      dict set hold_insts [get_full_name $inst] $inst
    }
  }
  foreach inst [dict values $hold_insts] {
    set master [get_property $inst ref_name]
    set setup_before [expr {min([sta::worst_slack -max], 0.0)}]
    if {![swap $inst R]} continue
    if {[sta::worst_slack -max] < $setup_before} {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
    } else {
      incr count
    }
  }
  incr hold_swaps $count
  puts "swap: hold round $round, $count cells to RVT, worst [sta::worst_slack -min]"
  if {$count == 0} break
}

puts "swap: $setup_swaps setup, $slew_swaps slew and $hold_swaps hold swaps"
write_checkpoint swap
file copy -force $build/route/drc.rpt $build/swap/drc.rpt
file copy -force $build/route/$design.spef $build/swap/$design.spef

puts "swap: after"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
