# Detailed route on the global route's guides
source flow/config.tcl
read_db $build/groute/$design.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $build/route/drc.rpt -drc_report_iter_step 10 -verbose 1
read_corner_libraries {SS TT FF}
prepare_design
# The kit's technology LEF has no antenna rules, so this can find nothing;
# it runs so that the log says so.
check_antennas

# timing on the routed wires, at both corners
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
# Timing on the extracted wires. The kit's extraction rules have a single
# corner, so both corners read the same file.
write_checkpoint route
set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route/$design.spef
read_spef $build/route/$design.spef
# the port budgets again, from the mean clock arrival on the extracted wires
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
