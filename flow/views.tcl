# Hand-off views of the final block, or with VIEW_CORNER set, that corner's timing model
source flow/config.tcl
set views $build/views
read_db $build/final/$design.odb
set ::clock_tree_built 1

if {[info exists ::env(VIEW_CORNER)]} {
  # timing model of one corner
  set corner $::env(VIEW_CORNER)
  read_libraries $corner

  # Constraints before parasitics. The SDC times the block for its port
  # budgets, and wires reduced at that point keep the 5 fF output load, which
  # write_timing_model then counts a second time (run route-5: outputs up to
  # 15.2 ps late at SS in the model).
  read_sdc $views/timing_model.sdc
  read_spef $views/${design}_$corner.spef
  write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
} else {
  # abstract
  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  # The timing models take their constraints from a copy of the functional
  # SDC without the input driver, which write_timing_model would otherwise
  # add to every arc from an input.
  set file [open constraints/func.sdc]
  set constraints [read $file]
  close $file
  if {[regsub -all -line {^set_driving_cell .*\n} $constraints "" constraints] != 1} {
    error "expected exactly one set_driving_cell line in constraints/func.sdc"
  }
  set file [open $views/timing_model.sdc w]
  puts -nonewline $file $constraints
  close $file

  # Parasitics. The kit's extraction rules have a single corner, so the
  # three files hold the same extraction.
  read_libraries SS
  set_cut_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  foreach corner {SS TT FF} {
    write_spef $views/${design}_$corner.spef
  }

  # constraints with the port budgets against this layout's clock arrival
  read_spef $views/${design}_SS.spef
  read_sdc constraints/func.sdc
  write_sdc $views/$design.sdc
}
