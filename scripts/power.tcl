# Power of one load from its simulated activity: sta -exit scripts/power.tcl
# Inputs come from the environment, set by scripts/power.py.

foreach library $::env(POWER_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)

# The SDC sets propagated clocks once this is set.
set ::clock_tree_built $::env(POWER_CLOCK_TREE)
read_sdc $::env(POWER_SDC)

if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "POWER parasitics begin"
  report_parasitic_annotation -report_unannotated
  puts "POWER parasitics end"
}

# Without a tree each clock gate drives its whole register group, and OpenSTA
# caps the activity of a net at one transition per slew of its driver. The gate
# outputs get the slew of a buffered net, so that their activity is read whole.
if {!$::env(POWER_CLOCK_TREE)} {
  set_assigned_transition 40 [get_pins -hierarchical */GCLK]
}

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

puts "POWER annotation begin"
report_activity_annotation
puts "POWER annotation end"

puts "POWER design begin"
report_power -format json -digits 6
puts "POWER design end"

# A net driven straight from a port has no driving cell, so its switching
# power is not in the report. Its capacitance is printed for an estimate.
puts "POWER clock net begin"
report_net -digits 4 $::env(POWER_CLOCK_PORT)
puts "POWER clock net end"

# Power of every cell, for the table by unit. The flops are then reported with
# their data and outputs held still, which leaves what their clock pins draw.
report_power -instances [get_cells *] -format json -digits 6 > $::env(POWER_INSTANCES)

# The duties are read first, since every change of an activity makes the next
# read propagate them all again.
set held {}
foreach pin [concat [all_registers -edge_triggered -data_pins] [all_registers -edge_triggered -output_pins]] {
  lappend held $pin [lindex [get_property $pin activity] 1]
}
foreach {pin duty} $held {
  set_power_activity -pins $pin -density 0 -duty $duty
}
report_power -instances [all_registers -edge_triggered -cells] -format json -digits 6 > $::env(POWER_CLOCK_PINS)
