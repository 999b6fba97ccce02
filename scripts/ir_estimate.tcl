# Static IR drop estimate of a stage's database at SS, before the final block:
# openroad -exit scripts/ir_estimate.tcl, run by 'make ir-estimate'.
# Environment: IR_DB (the stage's database), IR_SAIF (a load's activity from
# 'make power'), IR_SCOPE (the block's scope in it), IR_OUT (a folder), and
# IR_SPEF (parasitics; the placement estimate when empty). Every supply pin on
# M9 is a source, as sign-off feeds the block. The per-instance voltages go
# to IR_OUT/NET.voltage.csv.
source flow/config.tcl
read_db $::env(IR_DB)
read_libraries SS
prepare_design
set ::clock_tree_built 1
read_sdc constraints/func.sdc
if {[info exists ::env(IR_SPEF)] && $::env(IR_SPEF) ne ""} {
  read_spef $::env(IR_SPEF)
} else {
  estimate_parasitics -placement
}
read_saif -scope $::env(IR_SCOPE) $::env(IR_SAIF)
report_power
# the supply of the SS Liberty (0.63 V)
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL -voltage_file $::env(IR_OUT)/$net.voltage.csv
}
