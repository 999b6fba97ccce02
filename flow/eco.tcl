# ECO on the routed block (ECO_MODE):
# - clock: port registers whose clock arrives over 30 ps after the
#   registers' mean get a buffer that drives their clock branch alone, on the
#   stage of their clock path with the longest wire;
# - repair: timing and electrical repair;
# - both (the default): the clock ECO, then the repair.
# An incremental route of the nets that changed follows, and the patched
# block is extracted. The router's incremental run passes over every worker
# in its first passes, like a full route (run route-9: 36 minutes for the
# first pass on eight threads, with four nets changed), so both edits share
# one route. The repair then times the clock ECO's new nets without wires,
# which puts the moved branches early by their new wire's delay: setup into
# them and hold from them are repaired against the earlier edge.
source flow/config.tcl
set from $::env(ECO_FROM)
set stage $::env(ECO_STAGE)
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "both"}]
if {$mode ni {clock repair both}} {
  error "ECO_MODE must be clock, repair or both, not $mode"
}
read_db $build/$from/$design.odb
# All three corners: the scan paths' hold checks at SS and TT are not
# covered by FF's, and sign-off times every corner on its own.
read_corner_libraries {SS TT FF}
prepare_design
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use
# The input block's extracted wires, read once for each corner, as in the
# swap stage: read once for all three, the swap stage read hold 1.7 ps worse
# than sign-off at FF on route-5's block. The extraction is not redone
# here, since extract_parasitics drops the router's patches from the wires
# of the session, and the incremental route then found them missing at
# every pin (run route-8's block: over a million violations at 30% of the
# first pass).
foreach corner {SS TT FF} {
  read_spef -corner $corner $build/$from/$design.spef
}
# The port budgets count from the registers' mean clock arrival, which the
# SDC takes when it is read: read again on the extracted wires. Read before
# them, the swap stage of run route-7 timed setup at +3.69 ps where sign-off
# read -9.43 ps (l2_rvalid to l2_rready); read after, -6.30 ps.
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

puts "eco: before, $mode mode"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Port registers and their clock offsets from the registers' mean arrival
# at each corner, which sign-off holds to 50 ps. The offsets grow at FF,
# where the wires weigh more (run route-8: 57.6 ps at SS, 64.7 at FF), so
# the clock ECO aims at port_aim (30 ps), as the swap stage does.
source flow/clock_branches.tcl
source flow/clock_slew.tcl
set register_pins [all_registers -edge_triggered -clock_pins]
set port_pins [port_register_clock_pins $register_pins]
set late_pins [late_port_registers $port_pins $port_aim eco]
# Clock pins over sign-off's clock slew limit (60 ps at TT) less 5 ps, read
# at the worst corner of the session (route-11's block: 83.3 ps at SS where
# sign-off read 77.8 ps at TT).
set eco_clock_slew_limit 55.0
set eco_clock_slew_buffer BUFx4f_ASAP7_75t_SL

# A block without violations passes through unchanged.
set file [open $build/$from/drc.rpt]
set route_violations [regexp -all {violation type} [read $file]]
close $file
puts "eco: $route_violations routing violations in $from"
set violations [expr {$route_violations > 0}]
if {$mode in {clock both} && [llength $late_pins] > 0} {
  set violations 1
}
set slow_clock_pins 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property $pin slew_max] > $eco_clock_slew_limit} {
    incr slow_clock_pins
  }
}
puts "eco: $slow_clock_pins register clock pins over $eco_clock_slew_limit ps"
if {$mode in {clock both} && $slow_clock_pins > 0} {
  set violations 1
}
if {$mode in {repair both} && ([sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0
    || [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0)} {
  set violations 1
}
if {!$violations} {
  puts "eco: no violation, the block passes through"
  write_checkpoint $stage
  file copy -force $build/$from/drc.rpt $build/$stage/drc.rpt
  file copy -force $build/$from/$design.spef $build/$stage/$design.spef
  exit
}

# Each signal net's pins and each instance's master and place, so that the
# nets that repair touches can be found afterwards.
set block [ord::get_db_block]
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

global_route -start_incremental
if {$mode in {clock both}} {
  # the walk and the buffers are those of the global-route stage
  # (flow/clock_branches.tcl)
  isolate_clock_branches $late_pins $eco_clock_wire_min $eco_clock_buffer eco
  buffer_slow_clock_pins $eco_clock_slew_limit $eco_clock_slew_buffer eco
  # A net whose sinks the edit moved keeps its extracted wire in the session,
  # which is no longer the wire it will have: in run route-10 the sinks left
  # on delaynet_94_clk arrived 54 ps earlier once it was rerouted (94.6 to
  # 40.4 ps of wire at SS), which the repair could not see, and the routed
  # ECO read hold -26.63 ps. Those nets take the session's estimate (the
  # platform's clock wire figures), and every other net its extracted wire.
  set edited {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] ne [net_pins $net]} {
      lappend edited $name
    }
  }
  if {[llength $edited]} {
    set file [open $build/$stage/edited_nets.txt w]
    puts $file [join $edited "\n"]
    close $file
    puts [exec python3 flow/spef_drop.py $build/$from/$design.spef $build/$stage/edited_nets.txt \
      $build/$stage/kept.spef]
    estimate_parasitics -placement
    foreach corner {SS TT FF} {
      read_spef -corner $corner $build/$stage/kept.spef
    }
    file delete $build/$stage/kept.spef
    puts "eco: [llength $edited] nets with moved sinks estimated: [join $edited {, }]"
  }
  # the port budgets from the moved mean
  read_sdc constraints/func.sdc
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  puts "eco: after the clock buffers, new nets without wires"
  report_worst_slack -max
  report_worst_slack -min
}
if {$mode in {repair both}} {
  # Repair: slew and capacitance first, then setup and hold at every corner,
  # without removing buffers or swapping pins, which would rewire nets in
  # place. New nets have no parasitics until they are routed, so the
  # margins here are small and stated in ps.
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -skip_pin_swap
  repair_timing -hold -hold_margin $eco_hold_margin -skip_buffer_removal -skip_pin_swap
}

# Only new and resized cells move in legalisation: the rest are locked
# around it and placed again afterwards.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $state_before $name] || [lindex [dict get $state_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $changed] new or resized cells"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires go from every net whose pins changed or whose cells moved.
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
# The nets in the detailed router's last violations are routed again too.
set file [open $build/$from/drc.rpt]
foreach {- name} [regexp -all -inline {net:(\S+)} [read $file]] {
  if {[$block findNet $name] eq "NULL"} {
    error "net $name of the route's violation report is not in the design"
  }
  dict set touched $name 1
}
close $file
# Pins that an earlier try of this stage's router found without an access
# point (DRT-1231): their nets' wires go too, should the access check below
# miss one. The Makefile collects them from the failed try's log and runs
# the stage again.
set access_file $build/$stage/access_pins.txt
if {[file exists $access_file]} {
  set file [open $access_file]
  foreach pin_name [split [string trim [read $file]] "\n"] {
    if {$pin_name eq ""} continue
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "pin $pin_name of $access_file is not in the design"
    }
    dict set touched [[$iterm getNet] getName] 1
    puts "eco: net [[$iterm getNet] getName] of $pin_name rerouted for pin access"
  }
  close $file
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $touched] nets touched, $destroyed wires removed"
global_route -end_incremental
check_placement

# With nothing changed, the routed block passes through as it is.
if {[llength $changed] == 0 && [dict size $touched] == 0} {
  puts "eco: nothing to repair"
  file copy -force $build/$from/drc.rpt $build/$stage/drc.rpt
} else {
  # Kept wires that end on a pin out of reach of the pin's access points, as
  # the detailed route stored them, go too. In runs route-9 to route-11 the
  # ECO's route stopped with DRT-1231 in its third pass on four such pins of
  # untouched nets (flow/access_check.tcl). The check runs before the router's
  # pin access: run after a pin_access of this session, it read no miss at
  # u_anchor.u_v_channel.e1_offset[10]/SI, whose wire ends on a gcell line
  # 15 nm from its access points, and route-12's ECO stopped there.
  source flow/access_check.tcl
  set access_nets [wire_access_nets]
  set access_destroyed 0
  foreach name $access_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr access_destroyed
    }
  }
  puts "eco: $access_destroyed more wires removed for pin access"

  detailed_route -output_drc $build/$stage/drc.rpt -drc_report_iter_step 10 -verbose 1
}
check_antennas
write_checkpoint $stage

# timing on the extracted wires of the patched block
set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage/$design.spef
foreach corner {SS TT FF} {
  read_spef -corner $corner $build/$stage/$design.spef
}
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
puts "eco: after repair"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
set means [clock_corner_means]
foreach pin $late_pins {
  puts [format "eco: %s now %s ps from the mean" [get_full_name $pin] \
    [join [lmap {corner offset} [clock_corner_offsets $pin $means] {format "%s %+.1f" $corner $offset}] ", "]]
}
set worst 0.0
foreach pin $port_pins {
  set worst [expr {max($worst, abs([lindex [clock_worst_offset $pin $means] 0]))}]
}
puts [format "eco: port registers within %.1f ps of the mean at every corner" $worst]
