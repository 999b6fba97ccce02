# Clock gates whose enable starts at an input port: their repair margin, and
# their move down their subtree

# A clock gate's enable is checked against the gate's own clock pin, which
# arrives ahead of its registers by the gate, the padding below it and the
# subtree that the builder hangs on its output. An enable that starts at an
# input port has only what the port budget leaves, less that lead: on the
# tree stage of run route-12's placement (run trial-13), the parameter cache
# reader's two gates (enable from l2_rvalid, 133 registers each under a
# three-level subtree) had their clock pins 162.5 ps ahead of their
# registers at SS with derates and 15.9 and 22.9 ps of enable slack, and the
# second of them missed setup by 3.69 ps in run route-12's sign-off.

# clock gates whose enable cone starts at an input port other than the
# ignored ones, each with those ports
proc port_gates {ignored_ports} {
  set gates [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set ports {}
    foreach start [get_fanin -to [get_pins "[$inst getName]/ENA"] -startpoints_only -flat] {
      if {[$start is_top_level_port] && [lsearch -exact $ignored_ports [get_full_name $start]] < 0} {
        lappend ports [get_full_name $start]
      }
    }
    if {[llength $ports]} {
      dict set gates $inst [lsort -unique $ports]
    }
  }
  return $gates
}

# Repair margin of the port-fed gates' enables, as setup uncertainty on their
# clock pins on top of the clock's own, for the flow's repair only: sign-off
# reads the constraints alone. The input budgets count from the registers'
# mean clock arrival, and the routed clock wires move that mean later than
# the estimate by more than they move a gate's clock pin, which sits higher
# in the tree; such an enable therefore loses more between global route and
# extraction than a path between registers. Returns the number of pins.
proc port_gate_margin {ignored_ports extra} {
  set file [open constraints/func.sdc]
  set text [read $file]
  close $file
  if {![regexp -line {^set_clock_uncertainty -setup ([0-9.]+) \[get_clocks clk\]} $text -> uncertainty]} {
    error "constraints/func.sdc sets no setup uncertainty on clk"
  }
  set pins {}
  dict for {inst ports} [port_gates $ignored_ports] {
    lappend pins [get_pins "[$inst getName]/CLK"]
  }
  if {[llength $pins]} {
    set_clock_uncertainty -setup [expr {$uncertainty + $extra}] $pins
  }
  return [llength $pins]
}

# Each such gate moves down to the first net of its subtree that fans out:
# a copy of the gate, with the same enable and test enable, takes the place
# of each buffer on that net, and the gate itself becomes a buffer, chosen
# among the stand-ins for the registers' mean arrival that the gate gave
# them. The copies' clock pins then lie below the gate, the subtree's first
# buffers and any padding, and their registers stay behind a gate with the
# same enable. The buffers above the copies now toggle whenever the gate's
# parent clock runs. Returns the number of gates moved. Wants the clock
# propagated and the wires estimated.
proc move_port_gates_down {ignored_ports stand_ins} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # registers below a net, through buffers, inverters and gates
  proc registers_below {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
          lappend found [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        } else {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
        }
      }
    }
    return $found
  }

  proc mean_of {pins} {
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {[llength $pins] ? $total / [llength $pins] : 0.0}]
  }

  # gates fed from an input port
  set moves {}
  dict for {inst ports} [port_gates $ignored_ports] {

    # down the chain of single loads (the first subtree buffer, padding) to
    # the first net that fans out; all its loads must be buffers
    set net [[$inst findITerm GCLK] getNet]
    while {1} {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : [$iterm getInst]}}]
      if {[llength $loads] != 1} break
      set load [lindex $loads 0]
      if {![string match BUF* [[$load getMaster] getName]]} break
      set net [[$load findITerm Y] getNet]
    }
    set buffers [lmap load $loads {expr {[string match BUF* [[$load getMaster] getName]] ? $load : [continue]}}]
    if {[llength $loads] < 2 || [llength $buffers] != [llength $loads]} {
      puts "cts: gate [$inst getName] (enable from [join $ports ,]) stays: its subtree's first fanout is not all buffers"
      continue
    }
    set registers [registers_below [[$inst findITerm GCLK] getNet]]
    lappend moves [list $inst $net $buffers $ports $registers [mean_of $registers] \
      [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]]
  }

  set moved {}
  foreach move $moves {
    lassign $move gate net buffers ports registers mean clock_before
    set id [$gate getId]
    set master [$gate getMaster]
    set enable [[$gate findITerm ENA] getNet]
    set test_enable [[$gate findITerm SE] getNet]
    set clock [[$gate findITerm CLK] getNet]
    set output [[$gate findITerm GCLK] getNet]
    lassign [$gate getLocation] x y

    # a copy of the gate in place of each buffer on the fanout net
    set index 0
    foreach buffer $buffers {
      set buffer_output [[$buffer findITerm Y] getNet]
      lassign [$buffer getLocation] buffer_x buffer_y
      odb::dbInst_destroy $buffer
      set copy [odb::dbInst_create $block $master gateclone_${id}_$index]
      [$copy findITerm CLK] connect $net
      [$copy findITerm ENA] connect $enable
      [$copy findITerm SE] connect $test_enable
      [$copy findITerm GCLK] connect $buffer_output
      $copy setLocation $buffer_x $buffer_y
      $copy setPlacementStatus PLACED
      incr index
    }

    # the gate becomes a buffer
    set name [$gate getName]
    odb::dbInst_destroy $gate
    set stand_in [odb::dbInst_create $block [$db findMaster [lindex $stand_ins 0]] gatebuf_$id]
    [$stand_in findITerm A] connect $clock
    [$stand_in findITerm Y] connect $output
    $stand_in setLocation $x $y
    $stand_in setPlacementStatus PLACED
    lappend moved [list $name $stand_in $index $ports $registers $mean $clock_before]
  }
  if {![llength $moved]} {
    return 0
  }

  # the stand-in whose registers' mean arrival comes nearest the gate's
  set best [dict create]
  foreach cell $stand_ins {
    foreach entry $moved {
      set inst [lindex $entry 1]
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$cell] 0]
    }
    estimate_parasitics -placement
    foreach entry $moved {
      lassign $entry name inst copies ports registers mean
      set error [expr {abs([mean_of $registers] - $mean)}]
      if {![dict exists $best $name] || $error < [lindex [dict get $best $name] 1]} {
        dict set best $name [list $cell $error]
      }
    }
  }
  foreach entry $moved {
    lassign $entry name inst copies ports registers mean
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[lindex [dict get $best $name] 0]] 0]
  }
  estimate_parasitics -placement
  foreach entry $moved {
    lassign $entry name inst copies ports registers mean clock_before
    set id [string range [$inst getName] 8 end]
    set clocks [lmap pin [get_pins -quiet gateclone_${id}_*/CLK] {get_property $pin arrival_max_rise}]
    set clock_after [expr {[tcl::mathop::+ {*}$clocks] / [llength $clocks]}]
    puts [format "cts: gate %s (enable from %s) moved into %d copies with %s above: clock pin %.1f to %.1f ps, %d registers at %.1f to %.1f ps" \
      $name [join $ports ,] $copies [lindex [dict get $best $name] 0] $clock_before $clock_after \
      [llength $registers] $mean [mean_of $registers]]
  }
  return [llength $moved]
}
