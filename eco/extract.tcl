# ECO extraction and timing of the routed block
source flow/config.tcl
set stage $::env(ECO_STAGE)
read_db $build/$stage/$design.odb
read_corner_libraries {SS TT FF}
prepare_design
check_antennas

set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage/$design.spef

# one read for each corner, then the SDC on the extracted clock mean
set ::clock_tree_built 1
read_sdc constraints/func.sdc
foreach corner {SS TT FF} {
  read_spef -corner $corner $build/$stage/$design.spef
}
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
puts "extract: routed ECO block"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay min -from [all_inputs] -format end -group_path_count 5
