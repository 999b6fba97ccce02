# Delay padding of the unit clock gates, moved below the gates

# The builder balances every root branch against the deepest gated subtree
# (the parameter cache's unit gate) with chains of delay buffers on the root
# tree, where they toggle in every load. A chain whose loads lead only to
# unit gates, through root-tree buffers, is taken out: its loads are fed
# from the net above it, and each of those gates gets a chain of the same
# length and cell below its output, so that its registers keep their
# arrival and the padding toggles only while the gate is open. A chain that
# also leads to registers or macros stays. Returns the number of gates
# served.
proc move_padding_below_gates {} {
  set block [ord::get_db_block]
  set moved_gates 0
  set added 0
  set removed 0

  # unit gates: clock gates whose path to the root has no gate
  set gates [dict create]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    set unit 1
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set driver_inst [$driver getInst]
      if {[string match ICG* [[$driver_inst getMaster] getName]]} {
        set unit 0
        break
      }
      set net [[$driver_inst findITerm A] getNet]
    }
    if {$unit} {
      dict set gates [$inst getName] $inst
    }
  }

  # chain ends whose loads reach unit gates alone
  set chains [dict create]
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [string match delaybuf_* [[lindex $loads 0] getName]]} continue
    set terminals {}
    set pending $loads
    set clean 1
    while {[llength $pending]} {
      set inst [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {[dict exists $gates [$inst getName]]} {
        lappend terminals $inst
      } elseif {[string match BUF* [[$inst getMaster] getName]] && ![string match delaybuf_* [$inst getName]]} {
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
          if {![$iterm isOutputSignal]} {
            lappend pending [$iterm getInst]
          }
        }
      } else {
        set clean 0
        break
      }
    }
    if {$clean && [llength $terminals]} {
      dict set chains [$net getName] $terminals
    }
  }

  dict for {net_name chain_gates} $chains {
    set net [$block findNet $net_name]

    # the chain upwards, as long as each stage drives the next alone
    set stages {}
    set tap $net
    while {1} {
      set driver [$tap getFirstOutput]
      if {$driver eq "NULL"} break
      set driver_inst [$driver getInst]
      if {![string match delaybuf_* [$driver_inst getName]]} break
      if {[llength $stages] && [llength [$tap getITerms]] > 2} break
      lappend stages $driver_inst
      set tap [[$driver_inst findITerm A] getNet]
    }
    set length [llength $stages]
    set cell [[lindex $stages 0] getMaster]

    # the chain's loads move up to its input
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      $iterm disconnect
      $iterm connect $tap
    }

    # each gate's subtree keeps the chain's delay below the gate
    foreach gate $chain_gates {
      set output [$gate findITerm GCLK]
      set subtree [$output getNet]
      $output disconnect
      lassign [$gate getLocation] x y
      set previous [odb::dbNet_create $block gatepad_[$gate getId]_0]
      $previous setSigType CLOCK
      $output connect $previous
      for {set stage 1} {$stage <= $length} {incr stage} {
        set buffer [odb::dbInst_create $block $cell delaybuf_gate_[$gate getId]_$stage]
        [$buffer findITerm A] connect $previous
        if {$stage == $length} {
          set next $subtree
        } else {
          set next [odb::dbNet_create $block gatepad_[$gate getId]_$stage]
          $next setSigType CLOCK
        }
        [$buffer findITerm Y] connect $next
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set previous $next
        incr added
      }
      incr moved_gates
    }

    # the old chain drives nothing now
    foreach stage $stages {
      set output_net [[$stage findITerm Y] getNet]
      odb::dbInst_destroy $stage
      if {$output_net ne "NULL" && [llength [$output_net getITerms]] == 0} {
        odb::dbNet_destroy $output_net
      }
      incr removed
    }
  }
  puts "cts: padding of $moved_gates unit gates moved below them, $removed delay buffers taken out, $added placed"
  return $moved_gates
}
