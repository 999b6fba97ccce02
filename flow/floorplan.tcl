# Floorplan: outline, macros, keep-outs, taps, power grid and pins
source flow/config.tcl
read_lefs
read_libraries SS
read_verilog $build/synth/$design.v
link_design $design
prepare_design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ABC's buffering is redone by repair with placed wires
remove_buffers

# The outline is the one fixed at RTL freeze (flow/config.tcl). The
# utilization it gives this netlist is reported, not used.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.3f x %.2f um, %.1f%% utilization" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# macros by master and hierarchy, ordered by the last index in their name
proc find_macros {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq $master && [string match $pattern $name]} {
      lappend found [list [lindex [regexp -all -inline {\d+} $name] end] $inst]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count $master macros matching $pattern, found [llength $found]"
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# Macro corners go on the M4 track pitch in y, so that the pins lie on
# tracks, and on the site grid in x.
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc place_at {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round([snap_down $x 0.054] * $dbu)}] [expr {round([snap_down $y 0.048] * $dbu)}]
  $inst setPlacementStatus FIRM
}

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_middle [expr {($core_bottom + $core_top) / 2}]

set tag_buffers [find_macros fakeram_256x64 *tag_buffer* 2]
set plane_banks [find_macros fakeram_256x128 *param_cache* 4]
set shader_buffers [find_macros fakeram_256x128 *shader_buffer* 2]
set narrow 16.72
set short 42.0
set tall 84.0

# The macro pins lie on the west edge in R0, so MY turns them east. A strip
# between the die edge and the macros in front of the W, N and E pins holds
# the port buffers and the first and last registers.

# tag buffers stacked at mid-height on the west edge, pins east
set tag_bottom [snap_down [expr {$core_middle - $short}] 0.048]
set tag_left [snap_up [expr {$core_left + $port_strip}] 0.054]
place_at [lindex $tag_buffers 1] $tag_left [expr {$tag_bottom - $tag_buffer_gap / 2}] MY
place_at [lindex $tag_buffers 0] $tag_left [expr {$tag_bottom + $short + $tag_buffer_gap / 2}] MY

# Plane banks along the north edge as two mirrored pairs, each around a
# channel where its read registers and bank mux sit.
set pair_width [expr {2 * $narrow + $pair_channel}]
set banks_left [snap_down [expr {$core_left + $plane_bank_centre * $core_width - $pair_width}] 0.054]
set banks_bottom [snap_down [expr {$core_top - $port_strip - $tall}] 0.048]
set x $banks_left
foreach bank $plane_banks orient {MY R0 MY R0} gap [list $pair_channel 0 $pair_channel 0] {
  place_at $bank $x $banks_bottom $orient
  set x [snap_up [expr {$x + $narrow + $gap}] 0.054]
}

# Shader buffers as a mirrored pair on the east edge, read registers in
# the channel
set shader_right [snap_down [expr {$core_right - $port_strip - $narrow}] 0.054]
set shader_bottom [snap_down [expr {$core_middle - $tall / 2}] 0.048]
place_at [lindex $shader_buffers 1] $shader_right $shader_bottom R0
place_at [lindex $shader_buffers 0] [snap_down [expr {$shader_right - $pair_channel - $narrow}] 0.054] $shader_bottom MY

# Soft keep-outs in front of every pin edge. Global placement leaves them
# empty, so the hold buffers that the macro inputs need find room there.
foreach inst [concat $tag_buffers $plane_banks $shader_buffers] {
  set box [$inst getBBox]
  set depth [expr {round(($macro_halo + $hold_keepout_depth) * $dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set region [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]
  } else {
    set region [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]
  }
  set region [lmap value $region {expr {double($value) / $dbu}}]
  create_blockage -region $region -soft
}

# taps, rows cut around the macros by the halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins [lindex $power_layers end]
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins
dict for {layer strap} $grid_straps {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own cut arrays break the V6 and V8 spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# M5 straps over each macro reach its M4 supply bars. The macro grid takes no
# halo of its own, so that the core grid's straps run to the macro's edge.
# With the placement halo there too, the first row above a macro (its VSS
# rail on the halo's edge, y = 152.28 um above the central banks) lost its
# M2-to-M5 vias, was fed along the rail from outside the bank row, and held
# the block's worst VSS drop (run route-5: 4.70%, route-6: 4.16% at
# sign-off). On route-6's tree stage the estimate went from 2.91% to 2.04%.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macros -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width [dict get $macro_strap width] \
  -spacing [dict get $macro_strap spacing] -pitch [dict get $macro_strap pitch] \
  -offset [dict get $macro_strap offset]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
pdngen

# every supply shape and pin, the macros' too, joins its grid
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "the $net grid is not connected"
  }
}

# Pins. Each edge's pins are centred on the logic they serve, on the edge's
# two layers in turn, and tracks taken by supply straps are skipped.
proc supply_spans {layer_name horizontal} {
  set spans {}
  foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
        if {$horizontal} {
          lappend spans [list [$box yMin] [$box yMax]]
        } else {
          lappend spans [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  return $spans
}

proc overlaps {low high spans} {
  foreach span $spans {
    if {$low < [lindex $span 1] && $high > [lindex $span 0]} { return 1 }
  }
  return 0
}

proc place_edge {side names centre} {
  global pin_layers pin_length pin_pitch
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set horizontal [expr {$side in {west east}}]
  set layers [dict get $pin_layers $side]
  set pitch [expr {round([dict get $pin_pitch $side] * $dbu)}]
  set position [expr {round($centre * $dbu) - ([llength $names] - 1) * $pitch / 2}]
  set turn 0
  set straps_of {}
  foreach name $names {
    set layer_name [lindex $layers [expr {$turn % 2}]]
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$horizontal} {
      lassign [$grid getGridPatternY 0] origin count step
    } else {
      lassign [$grid getGridPatternX 0] origin count step
    }
    if {![dict exists $straps_of $layer_name]} {
      dict set straps_of $layer_name [supply_spans $layer_name $horizontal]
    }
    set straps [dict get $straps_of $layer_name]
    set width [$layer getWidth]
    set spacing [$layer getSpacing]
    set track [expr {$origin + round(double($position - $origin) / $step) * $step}]
    while {[overlaps [expr {$track - $width / 2 - $spacing}] [expr {$track + $width / 2 + $spacing}] $straps]} {
      incr track $step
    }
    set along [expr {double($track) / $dbu}]
    switch $side {
      west { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
      east { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
      south { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
    }
    set thickness [expr {double($width) / $dbu}]
    set size [expr {$horizontal ? [list $pin_length $thickness] : [list $thickness $pin_length]}]
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$track + $pitch}]
    incr turn
  }
}

# port names of a pattern, bus bits in ascending order
proc ports {args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        set bit 0
        regexp {\[(\d+)\]$} $name -> bit
        lappend matched [list $bit $name]
      }
    }
    foreach entry [lsort -integer -index 0 $matched] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}

set banks_centre [expr {$banks_left + $pair_width}]
place_edge west [ports tag_valid tag_ctrl tag_data* tag_ready status_idle status_error] $core_middle
place_edge north [ports l2_arvalid l2_arready l2_araddr* l2_arlen* l2_arid* \
  l2_rvalid l2_rready l2_rresp* l2_rlast l2_rid* l2_rdata*] $banks_centre
place_edge east [ports sh_valid sh_ready sh_first sh_last sh_data*] $core_middle
set core_centre [expr {($core_left + $core_right) / 2}]
set south_offset 12.96
place_edge south [ports scan_in* scan_en rst_n] [expr {$core_centre - $south_offset}]
place_edge south [ports clk] $core_centre
place_edge south [ports scan_out*] [expr {$core_centre + $south_offset}]

# checkpoint
report_design_area
write_checkpoint floorplan
