# Clock gates and their enables at one corner, on a stage's database with its
# extracted or estimated wires: one line a clock gate, with the gate's clock
# pin arrival against the mean of its registers' clock pins, the start points
# of its enable cone (input ports and registers), and the enable's setup slack
# with the start point of its worst path.
#   GATES_DB       database
#   GATES_SPEF     SPEF to read (the global-route stage writes its estimate
#                  as one); else the wires are estimated from the placement
#   GATES_CORNER   SS (default), TT or FF
#   GATES_OUT      output file
source flow/config.tcl
set corner [expr {[info exists ::env(GATES_CORNER)] ? $::env(GATES_CORNER) : "SS"}]
read_db $::env(GATES_DB)
read_libraries $corner
prepare_design
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
if {[info exists ::env(GATES_SPEF)] && $::env(GATES_SPEF) ne ""} {
  read_spef $::env(GATES_SPEF)
} else {
  estimate_parasitics -placement
}
# The port budgets count from the mean clock arrival, which the SDC takes
# when it is read: read again on these wires, as the flow does.
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# times in the SDC's unit (ps)
proc ps {time} {
  return [format %.1f $time]
}

# register clock pins below a gate's output, through buffers, inverters and
# lower gates
proc gate_registers {gate} {
  set found {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[string match ICG* [$master getName]]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# whether a gate hangs below another gate, and whether delay buffers sit
# between it and its registers
proc gate_kind {gate} {
  set net [[$gate findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return nested
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return unit
}

set block [ord::get_db_block]
# flow/gate_padding.tcl names the padding below a gate by the gate's id; the
# tree stage may take some of its stages out again
set padding [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^delaybuf_gate_(\d+)_\d+$} [$inst getName] -> id]} {
    dict incr padding $id
  }
}
set out [open $::env(GATES_OUT) w]
puts $out "# written by scripts/gate_enables.tcl from [file tail [file dirname $::env(GATES_DB)]]/[file tail $::env(GATES_DB)], $corner, [expr {[info exists ::env(GATES_SPEF)] && $::env(GATES_SPEF) ne "" ? "SPEF [file tail $::env(GATES_SPEF)]" : "placement estimate"}]"
puts $out "# name kind padded registers clock_ps register_mean_ps early_ps port_starts register_starts enable_slack_ps worst_start ports"
set lines 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set kind [gate_kind $inst]
  set padded [expr {[dict exists $padding [$inst getId]] ? "padded[dict get $padding [$inst getId]]" : "-"}]
  set clock_pin [get_pins $name/CLK]
  set clock [get_property $clock_pin arrival_max_rise]
  set registers [gate_registers $inst]
  set sum 0.0
  set count 0
  foreach register $registers {
    set pin [get_pins -quiet $register]
    if {$pin eq ""} {
      error "register clock pin $register is not found in the timing graph"
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set mean [expr {$count ? $sum / $count : $clock}]
  set enable_pin [get_pins $name/ENA]
  set ports {}
  set register_starts 0
  foreach start [get_fanin -to $enable_pin -startpoints_only -flat] {
    if {[$start is_top_level_port]} {
      lappend ports [get_full_name $start]
    } else {
      incr register_starts
    }
  }
  set paths [find_timing_paths -to $enable_pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths]} {
    set path [lindex $paths 0]
    set slack [ps [get_property $path slack]]
    set start [get_full_name [get_property $path startpoint]]
  } else {
    set slack none
    set start none
  }
  set port_list [expr {[llength $ports] ? [join [lrange [lsort $ports] 0 3] ,] : "-"}]
  puts $out [format "%s %s %s %d %s %s %s %d %d %s %s %s" $name $kind $padded $count [ps $clock] [ps $mean] \
    [ps [expr {$mean - $clock}]] [llength $ports] $register_starts $slack $start $port_list]
  incr lines
}
close $out
if {$lines == 0} {
  error "no clock gate found"
}
puts "gate_enables: $lines clock gates written to $::env(GATES_OUT)"
report_worst_slack -max
