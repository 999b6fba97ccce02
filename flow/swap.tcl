# ECO by threshold-voltage swaps on the routed block. A cell of another Vt
# flavour has the same footprint and pins in this library, so the wires stay
# as routed and the extracted parasitics remain valid.
# The stage works on the detailed route's block, or with SWAP_FROM and
# SWAP_STAGE set, on another routed stage's block (the ECO's, as trim).
source flow/config.tcl
set from [expr {[info exists ::env(SWAP_FROM)] ? $::env(SWAP_FROM) : "route"}]
set stage [expr {[info exists ::env(SWAP_STAGE)] ? $::env(SWAP_STAGE) : "swap"}]
read_db $build/$from/$design.odb
read_corner_libraries {SS TT FF}
prepare_design
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
# One read for each corner. Read once for all three, the stage's own hold
# on run route-5's block was -4.0 ps where sign-off read -2.3 ps at FF.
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

# Setup: every cell on a path with less than 3 ps of slack goes to SLVT,
# worst paths first. Later swaps keep that floor. On route-5's block, a clock
# swap that took setup from +0.52 ps towards zero in this stage's timing
# left -0.31 ps at sign-off, on a clock gate's enable from sh_ready.
set setup_floor 3.0
set setup_swaps 0
for {set round 0} {$round < 50 && [sta::worst_slack -max] < $setup_floor} {incr round} {
  set count 0
  set setup_insts [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $setup_floor] {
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
report_check_types -max_slew -violators > $build/$stage/slew.rpt
set file [open $build/$stage/slew.rpt]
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

# Clock arrival of the port registers. Sign-off holds every register on a
# port path to 50 ps of the registers' mean arrival, and the routed clock
# wires put a few beyond it (run route-5: 4 of 696, up to 64.2 ps at SS).
# Buffers on such a register's clock path go to SLVT if it is late, or to
# RVT if it is early, from the leaf up, until it lies within port_aim (30 ps,
# flow/config.tcl) at every corner. A register's swaps are undone where they
# worsen the worst setup or hold slack.
# On route-8's block, the shader-read address registers had the six lowest
# levels of their clock path in SLVT and stood 57 ps late; their path from
# the root has eleven levels, the reader's count registers' twelve (four of
# them delay buffers).
set port_clock_levels 12
proc clock_path_insts {pin} {
  set insts {}
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} break
    set inst [get_cells -of_objects $driver]
    lappend insts $inst
    set input [expr {[string match ICG* [get_property $inst ref_name]] ? "CLK" : "A"}]
    set pin [get_pins -quiet [get_full_name $inst]/$input]
    if {$pin eq ""} break
  }
  return $insts
}

# Swaps on one register's clock path, from the leaf up, one cell at a time:
# a swap that worsens the worst setup slack (below the floor) or the worst
# hold slack (below zero) is undone, and the next level is tried. Returns the
# swaps kept, or minus those undone when none was kept.
# A cell once undone is not tried again for the next register, which
# shares its path (the shader-read address registers: 42 on one branch).
set clock_undone_cells [dict create]
proc clock_swaps {pin flavour levels done} {
  set kept 0
  set undone 0
  foreach inst [lrange [clock_path_insts $pin] 0 [expr {$levels - 1}]] {
    if {[eval $done]} break
    if {[dict exists $::clock_undone_cells "[get_full_name $inst] $flavour"]} continue
    set setup_before [expr {min([sta::worst_slack -max], $::setup_floor)}]
    set hold_before [expr {min([sta::worst_slack -min], 0.0)}]
    set master [get_property $inst ref_name]
    if {![swap $inst $flavour]} continue
    if {[sta::worst_slack -max] < $setup_before || [sta::worst_slack -min] < $hold_before} {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
      dict set ::clock_undone_cells "[get_full_name $inst] $flavour" 1
      incr undone
    } else {
      incr kept
    }
  }
  return [expr {$kept > 0 ? $kept : -$undone}]
}

set register_pins [all_registers -edge_triggered -clock_pins]
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# port registers, scan enable aside
set port_cells [dict create]
set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs -no_clocks] {get_full_name $port}] scan_en]
foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only -flat] {
  # ports are among them
  if {[catch {get_cells -quiet -of_objects $pin} cell]} continue
  if {$cell ne ""} {
    dict set port_cells [get_full_name $cell] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  # ports are among them
  if {[catch {get_cells -quiet -of_objects $pin} cell]} continue
  if {$cell ne ""} {
    dict set port_cells [get_full_name $cell] 1
  }
}
set port_pins {}
foreach pin $register_pins {
  if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
    lappend port_pins $pin
  }
}
set mean [mean_arrival $register_pins]
puts [format "swap: %d port registers, register clock mean %.1f ps" [llength $port_pins] $mean]

# Sign-off holds the port registers to the mean at every corner, each timed
# in a session of its own, and takes a register's latency midway between its
# early and late arrival. The offsets grow at FF, where wires weigh more
# (route-9: port registers met at SS, 55.9 ps at TT and 64.5 ps at FF, read
# by sign-off), so the port aim below is held at each corner. The latencies
# come from the procedures that the constraints' port budgets use
# (::clock_arrival, sourced with the SDC), which read every corner of the
# session; the means are taken once, before the swaps.
lassign [::clock_arrival::measure clk] measured_clock corner_pins corner_means
proc corner_offsets {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set offsets {}
  dict for {corner time} [dict get $found clk] {
    dict set offsets $corner [expr {($time - [dict get $::corner_means $corner]) * 1e12}]
  }
  return $offsets
}
# the offset furthest from the mean over the corners, with its corner
proc worst_offset {pin} {
  set worst 0.0
  set worst_corner ""
  dict for {corner offset} [corner_offsets $pin] {
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_corner $corner
    }
  }
  return [list $worst $worst_corner]
}
puts [format "swap: register clock mean by corner %s ps" \
  [join [lmap {corner time} $corner_means {format "%s %.1f" $corner [expr {$time * 1e12}]}] ", "]]

# Setup misses left once the data paths are SLVT: the capturing register's
# clock leaf goes to RVT, which moves its edge later, or else the launching
# register's leaf to SLVT, which moves its edge earlier, one level at a time
# up to two. A swap stays only if the endpoint gains, the worst setup slack
# does not fall, the worst hold slack stays above -20 ps (or its value before
# these swaps, if lower), and a port register stays within 30 ps of the mean,
# which sign-off holds to 50 ps. This runs ahead of the hold swaps, which
# repair the hold paths that a moved edge shortens: after them nearly every
# leaf holds some register with less hold slack than one swap moves its edge
# (on route-6's tree stage with 15 ps more uncertainty, a leaf to RVT gained
# an endpoint 13 ps and took hold from -4.1 to -15.7 ps, which the hold swaps
# then repaired).
proc endpoint_slack {name} {
  set ends [find_timing_paths -to [get_pins $name] -path_delay max]
  # in ps, as sta::worst_slack gives it
  return [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : 1e9}]
}
proc port_offset_ok {pin} {
  if {![dict exists $::port_cells [get_full_name [get_cells -of_objects $pin]]]} {
    return 1
  }
  return [expr {abs([lindex [worst_offset $pin] 0]) <= $::port_aim}]
}
proc skew_swaps {clock_name endpoint_name flavour} {
  set clock_pin [get_pins $clock_name]
  set count 0
  foreach inst [lrange [clock_path_insts $clock_pin] 0 1] {
    set setup_before [sta::worst_slack -max]
    set hold_before [expr {min($::skew_hold_floor, -20.0)}]
    set slack_before [endpoint_slack $endpoint_name]
    set master [get_property $inst ref_name]
    if {![swap $inst $flavour]} continue
    if {[endpoint_slack $endpoint_name] <= $slack_before + 0.5 || [sta::worst_slack -max] < $setup_before
        || [sta::worst_slack -min] < $hold_before || ![port_offset_ok $clock_pin]} {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
      break
    }
    incr count
    if {[endpoint_slack $endpoint_name] >= 0.0} break
  }
  return $count
}

set skew_hold_floor [sta::worst_slack -min]
set skew_ends [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
  set endpoint [get_property $path endpoint]
  set capture [get_cells -quiet -of_objects $endpoint]
  set launch [get_cells -quiet -of_objects [get_property $path startpoint]]
  set capture_clock [expr {$capture eq "" ? "" : [get_pins -quiet [get_full_name $capture]/CLK]}]
  set launch_clock [expr {$launch eq "" ? "" : [get_pins -quiet [get_full_name $launch]/CLK]}]
  dict set skew_ends [get_full_name $endpoint] [list \
    [expr {$capture_clock eq "" ? "" : [get_full_name $capture_clock]}] \
    [expr {$launch_clock eq "" ? "" : [get_full_name $launch_clock]}]]
}
set skew_capture 0
set skew_launch 0
dict for {endpoint_name clocks} $skew_ends {
  lassign $clocks capture_name launch_name
  if {[endpoint_slack $endpoint_name] >= 0.0} continue
  if {$capture_name ne ""} {
    incr skew_capture [skew_swaps $capture_name $endpoint_name R]
  }
  if {[endpoint_slack $endpoint_name] < 0.0 && $launch_name ne ""} {
    incr skew_launch [skew_swaps $launch_name $endpoint_name SL]
  }
}
puts [format "swap: %d setup endpoints, %d capture clock cells to RVT, %d launch clock cells to SLVT, worst %.2f" \
  [dict size $skew_ends] $skew_capture $skew_launch [sta::worst_slack -max]]

# Hold: cells on a failing path go to RVT, the slowest flavour. A swap that
# makes the worst setup slack worse, or negative, is undone. So is one that
# takes a pin on the cell's output nets over the ceiling below, since the
# slew step has already run (route-13: a scan flop of fanout 13 swapped to
# RVT took its net from under 290 ps to 317.2 ps at SS, against 320).
set hold_slew_ceiling 290.0
proc output_slew {inst} {
  set worst 0.0
  foreach output [get_pins -of_objects $inst -filter "direction == output"] {
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $output]] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

set hold_swaps 0
# The stage times SS, TT and FF in one session, and sign-off each corner in
# a session of its own, whose port budgets take that corner's mean clock
# arrival: on route-8's block a scan input's hold path read +0.02 ps here
# and -0.725 ps at FF in sign-off; with paths under 1 ps swapped as well,
# +0.23 ps here and -0.555 ps in sign-off (run route-9). Hold paths under
# 3 ps are therefore swapped too.
set hold_floor 3.0
for {set round 0} {$round < 10 && [sta::worst_slack -min] < $hold_floor} {incr round} {
  set count 0
  # Path objects go stale at the first timing update, so their cells are
  # collected before any swap.
  set hold_insts [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_floor] {
    foreach inst [path_insts $path] {
      dict set hold_insts [get_full_name $inst] $inst
    }
  }
  foreach inst [dict values $hold_insts] {
    set master [get_property $inst ref_name]
    set setup_before [expr {min([sta::worst_slack -max], $setup_floor)}]
    if {![swap $inst R]} continue
    if {[sta::worst_slack -max] < $setup_before || [output_slew $inst] > $hold_slew_ceiling} {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
    } else {
      incr count
    }
  }
  incr hold_swaps $count
  puts "swap: hold round $round, $count cells to RVT, worst [sta::worst_slack -min]"
  if {$count == 0} break
}

set clock_swaps 0
set clock_undone 0
foreach pin $port_pins {
  lassign [worst_offset $pin] offset corner
  if {abs($offset) <= $port_aim} continue
  set flavour [expr {$offset > 0 ? "SL" : "R"}]
  set count [clock_swaps $pin $flavour $port_clock_levels {expr {abs([lindex [worst_offset $pin] 0]) <= $::port_aim}}]
  puts [format "swap: %s at %+.1f ps at %s, %d clock cells to %s, now %s" [get_full_name $pin] $offset $corner \
    $count $flavour [join [lmap {c o} [corner_offsets $pin] {format "%s %+.1f" $c $o}] ", "]]
  if {$count > 0} {incr clock_swaps $count} else {incr clock_undone [expr {-$count}]}
}

# Hold paths left under the floor after the data-path swaps: the capturing
# register's clock leaf goes to SLVT, which moves its edge earlier, one level
# at a time up to two. The floor is the data-path swaps' one, since sign-off
# reads a scan input's hold below this session (run route-9: +0.17 ps here,
# -0.897 ps at FF in sign-off, on a link whose two cells were RVT already).
proc hold_met {name} {
  set ends [find_timing_paths -to [get_pins $name] -path_delay min]
  return [expr {![llength $ends] || [[lindex $ends 0] slack] >= $::hold_floor}]
}

set hold_clock_pins [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_floor] {
  set endpoint [get_property $path endpoint]
  set cell [get_cells -quiet -of_objects $endpoint]
  if {$cell eq ""} continue
  set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
  # a macro's clock pin is clk (run route-7: 20 hold misses at FF, all on the
  # shader buffers' wd_in pins, which this step passed over)
  if {$clock_pin eq ""} {
    set clock_pin [get_pins -quiet [get_full_name $cell]/clk]
  }
  if {$clock_pin ne ""} {
    dict set hold_clock_pins [get_full_name $clock_pin] [get_full_name $endpoint]
  }
}
set hold_leaves 0
dict for {clock_name endpoint_name} $hold_clock_pins {
  if {[hold_met $endpoint_name]} continue
  set count [clock_swaps [get_pins $clock_name] SL 2 [list hold_met $endpoint_name]]
  if {$count > 0} {incr hold_leaves $count} else {incr clock_undone [expr {-$count}]}
}
puts "swap: [dict size $hold_clock_pins] hold endpoints, $hold_leaves clock cells to SLVT, worst [sta::worst_slack -min]"

puts [format "swap: %d clock cells for port skew, %d for hold, %d undone, register clock mean %.1f ps" \
  $clock_swaps $hold_leaves $clock_undone [mean_arrival $register_pins]]

puts "swap: $setup_swaps setup, $slew_swaps slew and $hold_swaps hold swaps"
write_checkpoint $stage
file copy -force $build/$from/drc.rpt $build/$stage/drc.rpt
file copy -force $build/$from/$design.spef $build/$stage/$design.spef

puts "swap: after"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
