# Kept wires that end on a pin out of reach of its access points

# The detailed router gives a pin to a worker when a kept wire ends on the
# pin inside the worker's box, and stops with DRT-1231 when none of the
# pin's access points lies in that box. Boxes end on gcell lines, and the
# detailed route leaves wires split where a box edge crossed a pin (route-11:
# u_writer.side_fp16[6]/D ended on the line at x 156.750, 3 nm short of its
# access point). Each end that some gcell line can cut off from all of its
# pin's access points is printed, and the nets of such ends are returned.
# Run after pin_access.
proc wire_access_nets {{insts {}}} {
  set block [ord::get_db_block]
  if {$insts eq {}} {
    set insts [$block getInsts]
  }

  # access points of each master pin, one run of ids for each unique instance
  set runs [dict create]
  set run_of [dict create]
  set last_id [dict create]
  foreach ap [$block getAccessPoints] {
    set mpin [$ap getMPin]
    if {$mpin eq "NULL"} continue
    set id [$ap getId]
    lassign [$ap getPoint] x y
    set entry [list $x $y [[$ap getLayer] getName]]
    if {[dict exists $last_id $mpin] && [dict get $last_id $mpin] == $id - 1} {
      set index [expr {[llength [dict get $runs $mpin]] - 1}]
      set run [lindex [dict get $runs $mpin] $index]
      dict set runs $mpin [lreplace [dict get $runs $mpin] $index $index [lappend run $entry]]
    } else {
      dict lappend runs $mpin [list $entry]
      set index [expr {[llength [dict get $runs $mpin]] - 1}]
    }
    dict set run_of $id [list $mpin $index]
    dict set last_id $mpin $id
  }

  set grid [$block getGCellGrid]
  set lines_x [lsort -integer [$grid getGridX]]
  set lines_y [lsort -integer [$grid getGridY]]

  set ends [dict create]
  set misses 0
  set nets [dict create]
  foreach inst $insts {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] inst_x inst_y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getWire] eq "NULL"} continue
      set net_name [$net getName]
      if {![dict exists $ends $net_name]} {
        dict set ends $net_name [wire_ends $net]
      }

      set access {}
      foreach ap [$iterm getPrefAccessPoints] {
        set id [$ap getId]
        if {![dict exists $run_of $id]} continue
        lassign [dict get $run_of $id] mpin index
        foreach entry [lindex [dict get $runs $mpin] $index] {
          lassign $entry x y layer
          lappend access [list [expr {$x + $inst_x}] [expr {$y + $inst_y}] $layer]
        }
      }

      foreach end [dict get $ends $net_name] {
        lassign $end x y layers
        if {![on_pin $iterm $x $y $layers]} continue
        if {![boxes_reach $access $x $y $lines_x $lines_y]} {
          incr misses
          dict set nets $net_name 1
          puts [format "access: %s/%s wire end (%d %d) %s, %d access points: %s" \
            [$inst getName] [[$iterm getMTerm] getName] $x $y [join $layers /] [llength $access] [lrange $access 0 5]]
        }
      }
    }
  }
  puts "access: $misses wire ends on pins out of reach of their access points, on [dict size $nets] nets"
  return [dict keys $nets]
}

# End points of a net's wire: the first and last point of each path and each
# via, with their layers.
proc wire_ends {net} {
  global wire_decoder
  if {![info exists wire_decoder]} {
    set wire_decoder [odb::dbWireDecoder]
  }
  set decoder $wire_decoder
  $decoder begin [$net getWire]
  set ends {}
  set layer ""
  set point {}
  set first 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      if {$point ne {}} {
        lappend ends [list {*}$point [list $layer]]
      }
      set layer [[$decoder getLayer] getName]
      set point {}
      set first 1
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$first} {
        lappend ends [list {*}$point [list $layer]]
        set first 0
      }
    } elseif {$opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      lappend ends [list {*}$point [list $bottom $top]]
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
      set first 0
    }
  }
  if {$point ne {}} {
    lappend ends [list {*}$point [list $layer]]
  }
  return [lsort -unique $ends]
}

# Whether every worker box holding the point also holds an access point: a
# box may end on the nearest gcell line on either side of the point, or on
# the line through it.
proc boxes_reach {access x y lines_x lines_y} {
  lassign [line_bounds $lines_x $x] x_low x_high
  lassign [line_bounds $lines_y $y] y_low y_high
  foreach {x_side y_side} {low low low high high low high high} {
    set found 0
    foreach point $access {
      lassign $point ap_x ap_y
      set in_x [expr {$x_side eq "low" ? $ap_x >= $x_low : $ap_x <= $x_high}]
      set in_y [expr {$y_side eq "low" ? $ap_y >= $y_low : $ap_y <= $y_high}]
      if {$in_x && $in_y} {
        set found 1
        break
      }
    }
    if {!$found} {
      return 0
    }
  }
  return 1
}

proc line_bounds {lines value} {
  set low [lindex $lines 0]
  set high [lindex $lines end]
  foreach line $lines {
    if {$line <= $value} {
      set low $line
    }
    if {$line >= $value} {
      set high $line
      break
    }
  }
  return [list $low $high]
}

# Pin shapes are taken from the master and placed by hand: the shapes that
# dbITerm getGeometries returns are never freed in Tcl, which took the check
# past 24 GB on the whole block.
proc on_pin {iterm x y layers} {
  set inst [$iterm getInst]
  lassign [$inst getOrigin] origin_x origin_y
  set orient [$inst getOrient]
  set sign_x [expr {$orient in {MY R180} ? -1 : 1}]
  set sign_y [expr {$orient in {MX R180} ? -1 : 1}]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ni $layers} continue
      set x0 [expr {$origin_x + $sign_x * [$box xMin]}]
      set x1 [expr {$origin_x + $sign_x * [$box xMax]}]
      set y0 [expr {$origin_y + $sign_y * [$box yMin]}]
      set y1 [expr {$origin_y + $sign_y * [$box yMax]}]
      if {min($x0, $x1) <= $x && $x <= max($x0, $x1) && min($y0, $y1) <= $y && $y <= max($y0, $y1)} {
        return 1
      }
    }
  }
  return 0
}
