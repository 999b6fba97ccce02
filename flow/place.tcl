# Placement: port buffers, timing-driven global placement, repair and legal placement
source flow/config.tcl
read_db $build/scan/$design.odb
read_libraries SS
prepare_design
set_routing_layers -signal $signal_layers -clock $clock_layers
read_sdc constraints/func.sdc

# The flow leaves scan enable free, so that repair also sees the shift paths
# and their hold. Each sign-off mode holds it by its own case analysis, and
# its own setup is timed at the shift period, so it is dropped here.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# port buffers first, so that global placement finds them room by their pins
buffer_ports -inputs -outputs
global_placement -timing_driven -timing_driven_net_reweight_overflow $place_timing_overflow \
  -density $place_density -pad_left $place_pad -pad_right $place_pad

# electrical repair, with the margin below the Liberty limits
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# legal placement
detailed_placement
optimize_mirroring
check_placement

write_checkpoint place
