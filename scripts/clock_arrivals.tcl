# Register clock arrival and slew at one corner, on a stage's database with
# its extracted or estimated wires, one line a register clock pin.
#   ARRIVALS_DB       database
#   ARRIVALS_SPEF     SPEF to read; else the wires are estimated
#   ARRIVALS_ESTIMATE placement (default) when no SPEF is given
#   ARRIVALS_CLOCK_RC "ohm_per_um fF_per_um" for the clock wire estimate,
#                     else the flow's setting
#   ARRIVALS_CORNER   SS (default), TT or FF
#   ARRIVALS_OUT      output file
source flow/config.tcl
set corner [expr {[info exists ::env(ARRIVALS_CORNER)] ? $::env(ARRIVALS_CORNER) : "SS"}]
read_db $::env(ARRIVALS_DB)
read_libraries $corner
prepare_design
if {[info exists ::env(ARRIVALS_CLOCK_RC)] && $::env(ARRIVALS_CLOCK_RC) ne ""} {
  lassign $::env(ARRIVALS_CLOCK_RC) ohms farads
  set_wire_rc -clock -resistance [expr {$ohms / 1000.0}] -capacitance $farads
} else {
  set_wire_rc -clock -layer $clock_wire_layer
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(ARRIVALS_SPEF)] && $::env(ARRIVALS_SPEF) ne ""} {
  read_spef $::env(ARRIVALS_SPEF)
} else {
  estimate_parasitics -placement
}

set out [open $::env(ARRIVALS_OUT) w]
foreach pin [all_registers -edge_triggered -clock_pins] {
  puts $out [format "%s %.2f %.2f" [get_full_name $pin] [get_property $pin arrival_max_rise] \
    [get_property $pin slew_max_rise]]
}
close $out
report_worst_slack -max
report_worst_slack -min
