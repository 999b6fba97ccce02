# Reports of a stage from its saved database: STAGE=place openroad flow/report.tcl
source flow/config.tcl
set stage $::env(STAGE)
set reports $build/$stage
read_db $reports/$design.odb
read_libraries SS
prepare_design
set_routing_layers -signal $signal_layers -clock $clock_layers
read_sdc constraints/func.sdc

# scan enable free, its setup dropped, as in placement
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# area and cells
report_design_area
report_cell_usage
report_cell_usage -verbose -file $reports/cells.json

# share of each Vt flavour, SLVT being held to 32% of the cells
set flavour_counts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavour_counts $flavour
  }
}
set cells [tcl::mathop::+ {*}[dict values $flavour_counts]]
dict for {flavour count} $flavour_counts {
  puts [format "flavour %-2s %6d cells, %4.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}

# timing at the slow corner, with the SDC's derates and uncertainty
estimate_parasitics -placement
report_tns > $reports/timing.rpt
report_wns >> $reports/timing.rpt
report_worst_slack -max >> $reports/timing.rpt
report_worst_slack -min >> $reports/timing.rpt
report_checks -path_delay max -group_path_count 30 -format summary >> $reports/timing.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $reports/timing.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $reports/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/timing.rpt

# congestion overview from a global route that is not kept
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
