# Clock tree, macros on the register tree, repair at both corners
source flow/config.tcl
read_db $build/place/$design.odb
read_corner_libraries {SS TT FF}
prepare_design
set_routing_layers -signal $signal_layers -clock $clock_layers
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# The platform estimates clock wires at 51 ohm/um, where M5 has 19.
set_wire_rc -clock -layer $clock_wire_layer

# The clock gates come from synthesis as ICGx1 RVT, whose output edge at SS
# is too slow to drive a subtree (up to 260 ps). They become LVT ICGx4 here,
# ahead of the tree, so that the builder sees their real delay.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "cts: $gates clock gates resized"
detailed_placement

# The tree builder gives macros a tree of their own, clocked well apart from
# the registers. Their clock pins are taken off while it is built and then
# hung on a leaf of the register tree that serves their net.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend macro_pins [list $pin [[$pin getNet] getName]]
  $pin disconnect
}

# The builder puts the clock gates of a net into its macro tree, which it
# clusters by default in fours over twice the largest SRAM side (168 um here).
# The gates are clustered like registers instead, so that no leaf of a gate
# tree spans the block.
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 30 \
  -macro_clustering_size 12 -macro_clustering_max_diameter 30 \
  -repair_clock_nets -dont_use_dummy_load
# The builder places a leaf buffer on its H-tree, which for a sparse gated net
# can be 100 um from the registers it drives, and the clock edge at those
# registers then reaches 170 ps. Such a leaf is split in two along its longer
# side when its registers spread over more than 40 um, and each buffer moves
# to the middle of its registers. Halves are split again until none spreads
# that far: after two rounds, one leaf of run route-11 still drove two
# registers 74 um apart from a buffer midway (77.8 ps of slew at TT).
proc register_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(SDF|DFF)} [$master getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
      return {}
    }
    lappend pins $iterm
  }
  return $pins
}

proc place_at_centre {inst pins} {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  $inst setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
  $inst setPlacementStatus PLACED
}

set units [$block getDbUnitsPerMicron]
set moved 0
set split 0
for {set round 1} {$round <= 10} {incr round} {
  set split_before $split
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {![string match clkbuf_* [$buffer getName]]} continue
    set pins [register_clock_pins $net]
    if {[llength $pins] < 2} continue
    set xs [lmap pin $pins {lindex [$pin getAvgXY] 1}]
    set ys [lmap pin $pins {lindex [$pin getAvgXY] 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height > 40 * $units} {
      set axis [expr {$width > $height ? 1 : 2}]
      set ordered [lsort -integer -index $axis [lmap pin $pins {concat $pin [lrange [$pin getAvgXY] 1 2]}]]
      set half [expr {[llength $ordered] / 2}]
      set first [lmap entry [lrange $ordered 0 [expr {$half - 1}]] {lindex $entry 0}]
      set second [lmap entry [lrange $ordered $half end] {lindex $entry 0}]
      set clone [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]_$round]
      set clone_net [odb::dbNet_create $block [$net getName]_$round]
      $clone_net setSigType CLOCK
      [$clone findITerm A] connect [[$buffer findITerm A] getNet]
      [$clone findITerm Y] connect $clone_net
      foreach pin $second {
        $pin disconnect
        $pin connect $clone_net
      }
      place_at_centre $buffer $first
      place_at_centre $clone $second
      incr split
    } else {
      lassign [$buffer getLocation] buffer_x buffer_y
      set centre_x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
      set centre_y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
      if {abs($buffer_x - $centre_x) + abs($buffer_y - $centre_y) > 10 * $units} {
        place_at_centre $buffer $pins
        incr moved
      }
    }
  }
  if {$split == $split_before} break
}
puts "cts: $moved leaf buffers moved to their registers, $split leaves split in $round rounds"

# delay padding below the unit gates (flow/gate_padding.tcl)
source flow/gate_padding.tcl
move_padding_below_gates

# gates enabled from an input port move down their subtree
# (flow/gate_clones.tcl); the stand-ins are the buffers that may take a
# moved gate's place
source flow/gate_clones.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
move_port_gates_down {scan_en} {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L \
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L}
global_connect
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set register_pins [all_registers -edge_triggered -clock_pins]
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# The builder delays the ungated registers to the latest gated branch, which
# puts them, and with them most port registers, about 80 ps after the mean.
# Delay buffers are taken out of the chain in front of the ungated tree until
# it sits at the mean. Its leaves are the tree's own nets, named without
# brackets.
set ungated_pins {}
foreach net [$block getNets] {
  if {[string match clknet_*_clk_regs [$net getName]]} {
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
      if {[get_property $pin direction] eq "input"} {
        lappend ungated_pins $pin
      }
    }
  }
}
set chain {}
set net [$block findNet clk]
while {1} {
  set next ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [string match delaybuf_* [[$iterm getInst] getName]]} {
      set next [$iterm getInst]
    }
  }
  if {$next eq ""} break
  lappend chain [$next getName]
  set net [[$next findITerm Y] getNet]
}
set removed 0
while {[llength $ungated_pins] && [llength $chain] > 1} {
  set excess [expr {[mean_arrival $ungated_pins] - [mean_arrival $register_pins]}]
  if {$excess < 12.0} break
  remove_buffers [list [lindex $chain end]]
  set chain [lrange $chain 0 end-1]
  incr removed
  estimate_parasitics -placement
}
puts [format "cts: %d delay buffers taken out, ungated registers at %.0f ps, all at %.0f ps" $removed \
  [mean_arrival $ungated_pins] [mean_arrival $register_pins]]

# A branch ends later the more delay buffers the builder gave it (with none
# 31 ps before the registers' mean, with 12 to 16 of them 24 to 46 ps after
# it). Each round takes one delay buffer out of every topmost branch whose
# registers sit more than 12 ps after the mean.
proc delay_branches {net parent} {
  global registers children
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [$inst getFirstOutput]
    if {[regexp {^(SDF|DFF)} $master]} {
      lappend found [string map {\\ ""} "[$inst getName]/CLK"]
    } elseif {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    } elseif {[string match delaybuf_* [$inst getName]]} {
      dict lappend children $parent [$inst getName]
      dict set registers [$inst getName] [delay_branches [$output getNet] [$inst getName]]
      lappend found {*}[dict get $registers [$inst getName]]
    } elseif {[regexp {^(BUF|ICG|INV)} $master]} {
      lappend found {*}[delay_branches [$output getNet] $parent]
    }
  }
  return $found
}

set trimmed 0
for {set round 1} {$round <= 20} {incr round} {
  set registers [dict create]
  set children [dict create]
  delay_branches [$block findNet clk] top
  estimate_parasitics -placement
  set arrival [dict create]
  foreach pin $register_pins {
    dict set arrival [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  set mean [mean_arrival $register_pins]

  # topmost branches late by more than half a buffer
  set late {}
  set pending [expr {[dict exists $children top] ? [dict get $children top] : {}}]
  while {[llength $pending]} {
    set name [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set times [lmap pin_name [dict get $registers $name] {dict get $arrival $pin_name}]
    if {[llength $times] && [tcl::mathop::+ {*}$times] / [llength $times] - $mean > 12.0} {
      lappend late $name
    } elseif {[dict exists $children $name]} {
      lappend pending {*}[dict get $children $name]
    }
  }
  if {![llength $late]} break
  remove_buffers {*}$late
  incr trimmed [llength $late]
}
puts [format "cts: %d delay buffers taken out of late branches, registers at %.0f ps" $trimmed $mean]

# A macro is clocked ahead of the registers, which helps the hold of its
# inputs (50 ps at every corner) and the setup of its read data. Its pins lie
# on the far side of the halo from any leaf, so each macro gets a buffer of its
# own pair, fed from the net of its register tree whose arrival fits best.
# The tree's own buffers are named without brackets.
proc tree_nets {net} {
  set nets {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $nets
}

set target [expr {[mean_arrival $register_pins] - 50.0}]
set reach [expr {150 * $units}]
set macro_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set buffer_delay 100.0
set index 0
foreach entry $macro_pins {
  lassign $entry pin net_name
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_cost 0
  foreach net [tree_nets [$block findNet $net_name]] {
    set output [$net getFirstOutput]
    if {$output eq "NULL" || ![string match clkbuf_* [[$output getInst] getName]]
        || [string match clkbuf_macro_* [[$output getInst] getName]]} continue
    set driver [$output getInst]
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
    if {$distance > $reach} continue
    set arrival [expr {[get_property [get_pins [$driver getName]/Y] arrival_max_rise] + $buffer_delay}]
    set cost [expr {abs($arrival - $target) + 0.2 * $distance / $units}]
    if {$best eq "" || $cost < $best_cost} {
      set best [list $net $driver_x $driver_y $distance $arrival]
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "no branch of the register tree below $net_name near [[$pin getInst] getName]"
  }
  lassign $best parent driver_x driver_y distance arrival

  # a buffer beside the branch's driver and another beside the clock pin, so
  # that neither the branch nor the pin sees the long wire between them
  set launch [odb::dbInst_create $block $macro_buffer clkbuf_macro_${index}_launch]
  set link [odb::dbNet_create $block clknet_macro_${index}_link]
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
  set macro_net [odb::dbNet_create $block clknet_macro_$index]
  $link setSigType CLOCK
  $macro_net setSigType CLOCK
  [$launch findITerm A] connect $parent
  [$launch findITerm Y] connect $link
  [$buffer findITerm A] connect $link
  [$buffer findITerm Y] connect $macro_net
  $pin connect $macro_net
  $launch setLocation $driver_x $driver_y
  $launch setPlacementStatus PLACED
  $buffer setLocation [expr {$pin_x - 5 * $units}] $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clock from %s through %s, %.1f um, about %.0f ps (target %.0f)" \
    [[$pin getInst] getName] [$parent getName] [$buffer getName] [expr {$distance / 1000.0}] $arrival $target]
  incr index
}
global_connect

# Scan chains again, now by clock leaf. The scan stage stitched them by
# place alone, so that neighbours on a chain often hung on leaves 100 ps
# apart, and every such QN-to-SI link needed hold buffers (run route-2: 419
# hold misses at FF, all on such links). Each flop now takes its leaf's
# centre as its place, so that a chain walks through a leaf's registers
# before it moves to the next leaf. Chain lengths and the serpentine of the
# scan stage (up the left half of a strip, down its right half) stay.
proc leaf_centre {net} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
    incr count
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc scan_signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not connected"
  }
  return $net
}

# every scan flop with its leaf, and the buffers that placement put on the
# old links, to be taken out once the links are gone
set flops {}
set centres [dict create]
set link_buffers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set leaf [scan_signal_net [$inst findITerm CLK]]
  set leaf_name [$leaf getName]
  if {![dict exists $centres $leaf_name]} {
    dict set centres $leaf_name [leaf_centre $leaf]
  }
  lassign [dict get $centres $leaf_name] centre_x centre_y
  set box [$inst getBBox]
  lappend flops [list $centre_x $centre_y $leaf_name [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  # trace SI back through the buffers of the old link, short of a port buffer
  set net [scan_signal_net [$inst findITerm SI]]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set driver_inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$driver_inst getMaster] getName]]} break
    set input_net [[$driver_inst findITerm A] getNet]
    if {[llength [$input_net getBTerms]] > 0} break
    lappend link_buffers [$driver_inst getName]
    set net $input_net
  }
  [$inst findITerm SI] disconnect
}
puts "cts: [llength $flops] scan flops on [dict size $centres] clock leaves"

proc leaf_serpentine {flops band upward} {
  set keyed {}
  foreach flop $flops {
    lassign $flop centre_x centre_y leaf x y
    set row [expr {$centre_y / $band}]
    set sign [expr {$row % 2 ? -1 : 1}]
    lappend keyed [list $row [expr {$sign * $centre_x}] $leaf [expr {$sign * $x}] $y $flop]
  }
  set order [expr {$upward ? "-increasing" : "-decreasing"}]
  set keyed [lsort -integer -index 4 $keyed]
  set keyed [lsort -integer -index 3 $keyed]
  set keyed [lsort -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer $order -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 5}]
}

# strips by leaf centre, then by the flop's own place
set flops [lsort -integer -index 3 $flops]
set flops [lsort -index 2 $flops]
set flops [lsort -integer -index 0 $flops]
set band [expr {round(8 * $row_height * $units)}]
set total [llength $flops]
set leaf_changes 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set ordered [concat [leaf_serpentine [lrange $strip 0 [expr {$half - 1}]] $band 1] \
                      [leaf_serpentine [lrange $strip $half end] $band 0]]
  # from the scan input's port buffer, where there is one
  set previous [scan_signal_net [$block findBTerm "scan_in\[$chain\]"]]
  foreach iterm [$previous getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      set previous [scan_signal_net [$inst findITerm Y]]
    }
  }
  set previous_leaf ""
  foreach flop $ordered {
    set inst [lindex $flop 5]
    [$inst findITerm SI] connect $previous
    set previous [scan_signal_net [$inst findITerm QN]]
    if {[lindex $flop 2] ne $previous_leaf} {
      incr leaf_changes
      set previous_leaf [lindex $flop 2]
    }
  }
  # to the scan output's port buffer, where there is one
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set driver [[$scan_out getNet] getFirstOutput]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $previous
  } else {
    $scan_out disconnect
    $scan_out connect $previous
  }
  puts "cts: chain $chain has [llength $ordered] flops"
}
puts "cts: $leaf_changes changes of clock leaf along the chains"

# buffers left driving nothing
set removed_buffers 0
set removing 1
while {$removing} {
  set removing 0
  foreach name [lsort -unique $link_buffers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed_buffers
      set removing 1
    }
  }
}
# nets left with a driver and no load
set removed_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
    incr removed_nets
  }
}
puts "cts: $removed_buffers buffers of the old links taken out, $removed_nets empty nets"

estimate_parasitics -placement
report_clock_skew
detailed_placement
write_db $build/cts/tree.odb

# Port budgets now count from the tree's mean arrival, so the constraints are
# read again before repair.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
# the enables of port-fed gates are repaired with more margin
# (flow/gate_clones.tcl, flow/config.tcl)
puts "cts: [port_gate_margin {scan_en} $port_gate_margin] port-fed gates repaired with $port_gate_margin ps more setup margin"

# Timing repair may take SLVT from here on.
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
set cells_setup [llength [$block getInsts]]
# One hold pass can stop short with RSZ-0064 (-35.25 ps on a scan SI at FF
# on the trimmed tree), and a second pass closes it.
repair_timing -hold -hold_margin $hold_margin
repair_timing -hold -hold_margin $hold_margin
puts "cts: [expr {$cells_setup - $cells_before}] cells from setup repair, [expr {[llength [$block getInsts]] - $cells_setup}] from hold repair"
report_hold_buffers cts
detailed_placement
optimize_mirroring
check_placement

# the stage's figures without the repair margin
port_gate_margin {scan_en} 0
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_skew
write_checkpoint cts
