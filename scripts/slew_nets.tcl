# Pins over a slew threshold at one corner on a routed stage's block and its
# extracted wires, with each pin's net: driver, its master, fanout and the
# net's load capacitance. The block's DEF is written beside the list, for
# scripts/slew_nets.py, which adds the routed and the global-route length of
# each net by layer.
#   SLEW_DB        database of a routed stage
#   SLEW_SPEF      its extracted wires
#   SLEW_CORNER    SS (default), TT or FF
#   SLEW_LIMIT     threshold in ps (default 290)
#   SLEW_OUT       output folder
source flow/config.tcl
set corner [expr {[info exists ::env(SLEW_CORNER)] ? $::env(SLEW_CORNER) : "SS"}]
set limit [expr {[info exists ::env(SLEW_LIMIT)] ? $::env(SLEW_LIMIT) : 290.0}]
set out $::env(SLEW_OUT)
file mkdir $out
read_db $::env(SLEW_DB)
read_libraries $corner
prepare_design
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
read_spef $::env(SLEW_SPEF)
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]

# the threshold as a design limit; the Liberty limit still holds where lower
set_max_transition $limit [current_design]
report_check_types -max_slew -violators > $out/slew.rpt
set file [open $out/slew.rpt]
set report [read $file]
close $file

set list [open $out/pins.txt w]
puts $list "# corner $corner, threshold $limit ps"
puts $list "# pin slew_ps net driver master fanout load_fF"
set count 0
foreach line [split $report "\n"] {
  if {![string match "*VIOLATED*" $line]} continue
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} [lindex $line 0]]]
  if {$pin eq ""} {
    set pin [get_ports -quiet [string map {[ \\[ ] \\]} [lindex $line 0]]]
  }
  if {$pin eq ""} {
    error "slew report line without a pin: $line"
  }
  set slew [lindex $line 2]
  set net [get_nets -of_objects $pin]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set driver_name "-"
  set master "-"
  if {[llength $drivers]} {
    set driver [lindex $drivers 0]
    set driver_name [get_full_name $driver]
    set master [get_property [get_cells -of_objects $driver] ref_name]
  }
  set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]

  set load [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
  puts $list [format "%s %s %s %s %s %d %.2f" [get_full_name $pin] $slew [get_full_name $net] \
    $driver_name $master $fanout $load]
  incr count
}
close $list
puts "slew_nets: $count pins over $limit ps at $corner"
write_def $out/block.def
