# ECO check: the router's own checker on the spliced block, around every
# wire that the ECO routed
#
# drt::check_drc checks in tiles of seven gcells from the die's origin and
# reports false markers within a few tens of nanometres of their edges (84
# in a 30 x 20 um window of route-14's swap-stage block, which sign-off's
# routing check passed, each within 0.06 um of an edge; six of them between
# two nets). A marker off the tile edges is a fault. A marker on a tile edge
# is a fault where it lies between two nets and one of them was routed by
# the ECO; the rest are listed and left to sign-off.
source flow/config.tcl
set dir $::env(ECO_CHECK)
set routed_file $::env(ECO_ROUTED)
read_db $dir/$design.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set grid_x [lsort -integer [[$block getGCellGrid] getGridX]]
set tile [expr {7 * ([lindex $grid_x 1] - [lindex $grid_x 0])}]
set edge_margin [expr {round(0.06 * $dbu)}]

# bands of four tiles' height, each checked over the x extent of the
# routed wires that reach it, plus a micron
set band [expr {4 * $tile}]
set reach $dbu
set extent [dict create]
set fh [open $routed_file]
set routed [dict create]
foreach name [split [string trim [read $fh]] "\n"] {
  dict set routed $name 1
}
close $fh
set decoder [odb::dbWireDecoder]
foreach name [dict keys $routed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "check: routed net $name is not in the block"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "check: routed net $name has no wire"
  }
  # the wire's extent from its points
  $decoder begin $wire
  set xs {}
  set ys {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {$xs eq {}} {
    error "check: routed net $name has a wire without points"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set x1 [expr {max([$die xMin], [lindex $xs 0] - $reach)}]
  set x2 [expr {min([$die xMax], [lindex $xs end] + $reach)}]
  set y1 [expr {max([$die yMin], [lindex $ys 0] - $reach)}]
  set y2 [expr {min([$die yMax], [lindex $ys end] + $reach)}]
  for {set b [expr {$y1 / $band}]} {$b <= $y2 / $band} {incr b} {
    if {[dict exists $extent $b]} {
      lassign [dict get $extent $b] a1 a2
      dict set extent $b [list [expr {min($a1, $x1)}] [expr {max($a2, $x2)}]]
    } else {
      dict set extent $b [list $x1 $x2]
    }
  }
}

proc near_tile_edge {value} {
  global tile edge_margin
  set offset [expr {$value % $tile}]
  return [expr {$offset < $edge_margin || $tile - $offset < $edge_margin}]
}

set faults [dict create]
set edge_markers [dict create]
set area 0.0
foreach b [lsort -integer [dict keys $extent]] {
  lassign [dict get $extent $b] x1 x2
  set y1 [expr {max([$die yMin], $b * $band - $reach)}]
  set y2 [expr {min([$die yMax], ($b + 1) * $band + $reach)}]
  set area [expr {$area + double($x2 - $x1) * ($y2 - $y1) / $dbu / $dbu}]
  set report $dir/check_band$b.rpt
  drt::check_drc -box [list $x1 $y1 $x2 $y2] -output_file $report
  if {![file exists $report]} {
    error "check: the checker wrote no report for band $b"
  }
  set fh [open $report]
  set type ""
  set srcs {}
  foreach line [split [read $fh] "\n"] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set srcs {}
    } elseif {[regexp {^srcs: (.*)$} $line -> list]} {
      set srcs {}
      foreach src $list {
        if {[regexp {^net:(.*)$} $src -> name]} {
          lappend srcs $name
        } else {
          lappend srcs $src
        }
      }
    } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                 $line -> a1 b1 a2 b2 layer]} {
      set coords [lmap v [list $a1 $b1 $a2 $b2] {expr {round($v * $dbu)}}]
      set key [list $type $layer {*}$coords]
      set on_edge 0
      foreach v $coords {
        if {[near_tile_edge $v]} {
          set on_edge 1
        }
      }
      set mine 0
      foreach name $srcs {
        if {[dict exists $routed $name]} {
          set mine 1
        }
      }
      if {!$on_edge || ($mine && [llength [lsort -unique $srcs]] > 1)} {
        dict set faults $key $srcs
      } else {
        dict set edge_markers $key $srcs
      }
    } else {
      error "check: unread line in $report: $line"
    }
  }
  close $fh
}

# the faults
set fh [open $dir/faults.txt w]
dict for {key srcs} $faults {
  lassign $key type layer a1 b1 a2 b2
  puts $fh [format "%s/%s: %s at %.3f %.3f - %.3f %.3f um" $type $layer [join $srcs " and "] \
              [expr {double($a1) / $dbu}] [expr {double($b1) / $dbu}] \
              [expr {double($a2) / $dbu}] [expr {double($b2) / $dbu}]]
}
close $fh
set on_routed 0
set fh [open $dir/edge_markers.txt w]
dict for {key srcs} $edge_markers {
  set mine 0
  foreach name $srcs {
    if {[dict exists $routed $name]} {
      set mine 1
    }
  }
  if {!$mine} continue
  incr on_routed
  lassign $key type layer a1 b1 a2 b2
  puts $fh [format "%s/%s: %s at %.3f %.3f - %.3f %.3f um" $type $layer [join $srcs " and "] \
              [expr {double($a1) / $dbu}] [expr {double($b1) / $dbu}] \
              [expr {double($a2) / $dbu}] [expr {double($b2) / $dbu}]]
}
close $fh
puts [format "check: %d routed nets, %d bands, %.0f um2 checked" [dict size $routed] \
        [dict size $extent] $area]
puts "check: [dict size $faults] faults"
puts "check: [dict size $edge_markers] markers within 0.06 um of the checker's tile edges,\
      $on_routed of them on routed nets (left to sign-off)"
if {[dict size $faults] > 0} {
  puts "check: FAIL"
  exit 1
}
puts "check: PASS"
