# Port timing of the hand-off views at one corner, run by scripts/views_check.py
source flow/config.tcl
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_FOLDER)

# Times go out in ps, or "none" for a port that no path reaches.
proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

proc worst_end {side args} {
  set ends [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [lindex $ends 0]
}

# One line a port: slack and the port's own time on each side. For an input
# that is the arrival at the port, for an output the required time there.
proc report_ports {label} {
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
    set direction [get_property $port direction]
    set fields [list VIEWS $label $name $direction]
    foreach side {max min} {
      if {$direction eq "input"} {
        set end [worst_end $side -from $port]
      } else {
        set end [worst_end $side -to $port]
      }
      if {$end eq ""} {
        lappend fields $side none none
      } elseif {$direction eq "input"} {
        lappend fields $side [ps [$end slack]] [ps [[[$end path] start_path] arrival]]
      } else {
        lappend fields $side [ps [$end slack]] [ps [$end data_required_time]]
      }
    }
    puts [join $fields]
  }
}

if {$::env(VIEWS_ROLE) eq "flat"} {
  # the block's own netlist, parasitics and constraints
  foreach library [concat [liberty_files $corner $flavours] [macro_liberty_files]] {
    read_liberty $library
  }
  read_verilog $views/$design.v
  link_design $design
  read_spef $views/${design}_$corner.spef
  set ::clock_tree_built 1
  read_sdc $views/timing_model.sdc
  puts "VIEWS period [get_property [get_clocks clk] period]"
  puts "VIEWS insertion [mean_clock_arrival clk]"
  report_ports ocv

  # The timing model is written with the derates set aside, so it is
  # compared with the block's timing without them.
  unset_timing_derate
  report_ports nominal
} else {
  # an integrator's view: technology, cells, the block's abstract and its
  # timing model at this corner, under a top that holds one instance
  read_lef $tech_lef
  foreach lef [lrange [lef_files $lef_flavours] 1 end] {
    read_lef $lef
  }
  read_lef $views/$design.lef
  foreach library [liberty_files $corner $flavours] {
    read_liberty $library
  }
  read_liberty $views/${design}_$corner.lib
  read_verilog $::env(VIEWS_TOP)
  link_design chip
  set master [[ord::get_db] findMaster $design]
  set microns [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
  puts "VIEWS master [$master getType] [expr {[$master getWidth] / $microns}] [expr {[$master getHeight] / $microns}]"
  foreach pin [get_pins u_$design/*] {
    puts "VIEWS pin [get_property $pin lib_pin_name] [get_property $pin direction]"
  }
  read_sdc $::env(VIEWS_SDC)
  report_ports model
}
