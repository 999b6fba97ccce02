# Placement: port buffers, timing-driven global placement, repair and legal placement
source flow/config.tcl
read_db $build/scan/$design.odb
read_libraries SS
prepare_design
set_routing_layers -signal $signal_layers -clock $clock_layers
read_sdc constraints/func.sdc

# The flow leaves scan enable free, so that repair also sees the shift paths
# and their hold. Mode func holds it at 0, and mode shift times its setup at
# the shift period, which the 1 ns clock here would never allow, so that
# setup is dropped here.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# port buffers first, so that global placement finds them room by their pins
buffer_ports -inputs -outputs
global_placement -timing_driven -timing_driven_net_reweight_overflow $place_timing_overflow \
  -density $place_density -pad_left $place_pad -pad_right $place_pad

# Each output port's buffer goes beside its pin, so that the net from the
# buffer to the pin is a few microns long. The hand-off timing model folds
# that net into the pin's capacitance and loses part of its wire delay: on
# the tree-stage block of run trial-13 (the flow before this step), the placer had put
# sh_valid's buffer 84.6 um and scan_out[7]'s 97.7 um from their pins, and
# the model at FF gave their arrivals 6.5 and 7.9 ps before the flat timing
# (28.6 and 35.6 ps of wire). The long wire then lies ahead of the buffer,
# where the model times it as the block's own.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved_outputs 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[llength [[$bterm getNet] getITerms]] != 1} {
    error "output [$bterm getName]: its net holds more than its buffer"
  }
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} {
    error "output [$bterm getName] has no placed pin"
  }
  set master [$inst getMaster]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  incr moved_outputs
}
puts "place: $moved_outputs output buffers moved beside their pins"

# electrical repair, with the margin below the Liberty limits
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# legal placement
detailed_placement
optimize_mirroring
check_placement

write_checkpoint place
