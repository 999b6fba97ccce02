# Global route, with repair on its parasitics
source flow/config.tcl
source flow/gate_clones.tcl
read_db $build/cts/$design.odb
read_corner_libraries {SS TT FF}
prepare_design
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use

# Capacity kept back on each layer, for pin access on M2 and M3 and for the
# router's detours. With 0.45 on M2 and 0.35 on M3, and layers assigned
# from the bottom, M2 and M3 carried 54% of the demand and M7 1.4%, and long
# nets stayed on them: the worst path read -399.7 ps at SS, with a 55 fF net
# and a 712 ps edge on one flop's output. With more kept back on M2 and M3,
# layers assigned by resistance, and the worst 10% of nets routed first, the
# same tree-stage database read -32.7 ps and M2's demand fell by a quarter.
foreach {layer adjustment} {M2 0.60 M3 0.50 M4 0.20 M5 0.20 M6 0.15 M7 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 50 -verbose -resistance_aware -critical_nets_percentage 10 \
  -congestion_report_file $build/groute/congestion.rpt

estimate_parasitics -global_routing
# The port budgets count from the mean clock arrival, which the SDC takes when
# it is read; read before any wire was estimated, it took the mean without
# the clock wires. It is read again on each round's reroute too.
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
report_worst_slack -max
report_worst_slack -min
# the enables of port-fed gates are repaired with more margin
# (flow/gate_clones.tcl, flow/config.tcl), in every round
puts "groute: [port_gate_margin {scan_en} $port_gate_margin] port-fed gates repaired with $port_gate_margin ps more setup margin"

# Repair on global-route parasitics, legalised and rerouted incrementally.
# In run route-3 one round ended at +0.88 ps with its margin, and the
# rerouted block then read -168.1 ps, so a second round repairs on the
# rerouted wires. In run route-5 each reroute undid hold repair (round 1:
# +0.03 to -34.9 ps, round 2: +0.03 to -17.3 ps), and the second reroute's
# -17.3 ps matched the extracted -18.1 ps, so a third round repairs on it.
set block [ord::get_db_block]

# signal nets with a load on an instance whose name matches the pattern
proc class_slew_nets {pattern} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [string match $pattern [[$iterm getInst] getName]]} {
        set sta_net [get_nets -quiet [$net getName]]
        if {$sta_net eq ""} {
          error "net [$net getName] is not found in the timing graph"
        }
        dict set nets [get_full_name $sta_net] 1
        break
      }
    }
  }
  return $nets
}
source flow/clock_branches.tcl
set register_pins [all_registers -edge_triggered -clock_pins]
set port_pins [port_register_clock_pins $register_pins]
source flow/clock_slew.tcl
# register clock pins over the limit, listed (ps, the session's worst corner)
proc report_slow_clock_pins {limit prefix} {
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      puts [format "%s: %s at %.1f ps" $prefix [get_full_name $pin] $slew]
      incr count
    }
  }
  puts "$prefix: $count register clock pins over $limit ps"
  return $count
}

foreach round {1 2 3} {
  global_route -start_incremental
  # Late port registers and slow register clock pins are listed here, on
  # the wires of the last reroute (on route-11's tree the first global route
  # put the reader's count[0] 16 ps after the mean at SS and the last one
  # 68 ps, the extraction 85 ps). The swap stage moves late port registers
  # by Vt swaps, and the ECO buffers both on the extracted wires. Buffers
  # made here stopped the stage with EST-0104 (inconsistent parasitics
  # state) at the next estimate or repair in six of seven tries on route-12's
  # placement, whether the round's incremental route was ended and started
  # again around them or not (run record trial-13), the last in route-13's
  # third try, after three branch buffers. Route-12's stage placed none.
  set late_pins [late_port_registers $port_pins $port_aim "groute round $round"]
  report_slow_clock_pins $groute_clock_slew_max groute$round
  set cells_before [llength [$block getInsts]]
  repair_design -slew_margin $groute_slew_margin -cap_margin $cap_margin
  # the parameter cache queue's nets once more, with their own slew margin
  # (flow/config.tcl): every other net is held while repair_design runs
  set others [get_nets -quiet *]
  set class_nets [class_slew_nets $slew_class_pattern]
  set held [lmap net $others {expr {[dict exists $class_nets [get_full_name $net]] ? [continue] : $net}}]
  set_dont_touch $held
  set cells_class [llength [$block getInsts]]
  repair_design -slew_margin $slew_class_margin -cap_margin $cap_margin
  unset_dont_touch $held
  puts "groute round $round: [dict size $class_nets] nets with a load on $slew_class_pattern repaired at $slew_class_margin% slew margin, [expr {[llength [$block getInsts]] - $cells_class}] cells"
  set cells_design [llength [$block getInsts]]
  repair_timing -setup -setup_margin $groute_setup_margin -repair_tns 100
  set cells_setup [llength [$block getInsts]]
  repair_timing -hold -hold_margin $groute_hold_margin
  puts "groute round $round: [expr {$cells_design - $cells_before}] cells from electrical repair, [expr {$cells_setup - $cells_design}] from setup repair, [expr {[llength [$block getInsts]] - $cells_setup}] from hold repair"
  report_hold_buffers groute
  # where each round's gain goes: the repair's own estimate, the legalised
  # cells on their old routes, and the reroute
  puts "groute round $round: after repair"
  report_worst_slack -max
  report_worst_slack -min
  detailed_placement
  estimate_parasitics -global_routing
  puts "groute round $round: after legalisation"
  report_worst_slack -max
  report_worst_slack -min
  global_route -end_incremental -congestion_report_file $build/groute/congestion_repair_$round.rpt
  check_placement

  estimate_parasitics -global_routing
  read_sdc constraints/func.sdc
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  port_gate_margin {scan_en} $port_gate_margin
  puts "groute round $round: after the reroute, [clock format [clock seconds] -format %H:%M:%S] (port-fed gate enables with $port_gate_margin ps more margin)"
  report_worst_slack -max
  report_worst_slack -min
}
# the stage's figures without the repair margin
port_gate_margin {scan_en} 0
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_guides $build/groute/$design.guide
# The stage's own estimate as SPEF, for its correlation with the extraction
# of the detailed route (a fresh session from the guides does not rebuild
# the clock's wires as this one has them, run route-7).
estimate_parasitics -global_routing -spef_file $build/groute/$design.spef
write_checkpoint groute
