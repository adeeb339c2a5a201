# Spare cell groups for metal-only changes
#
# Groups sit on a grid over the standard-cell rows, with more over the
# registers of the control units, where the first global placement has put
# them. Each group is one run of fixed cells in a row, with its inputs tied
# through its own tie cells and its outputs open. The spare flops' data and
# scan pins are tied the same way and they stay off the scan chains, but their
# clock pins are on core_clk, so the tree builder hangs each on its nearest
# leaf like any other register.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set spare_grid_pitch 20.0
set spare_unit_tile 10.0
set spare_unit_registers 24
set spare_unit_clearance 10.0
set spare_reach 22.0
set spare_search 12.0

# group content in two rows, one above the other: name, master, tie of
# every input. Two short rows fit the 6 um channels between the SRAMs.
set spare_mix {
  sdfh_0  SDFHx1   low  0
  inv_0   INVx2    high 0
  inv_1   INVx2    high 0
  buf_0   BUFx2    high 0
  nand2_0 NAND2x1  low  0
  nand2_1 NAND2x1  low  0
  xor2_0  XOR2x1   high 0
  tielo   TIELOx1  {}   0
  nor2_0  NOR2x1   high 1
  nor2_1  NOR2x1   high 1
  and2_0  AND2x2   low  1
  or2_0   OR2x2    high 1
  aoi21_0 AOI21x1  low  1
  oai21_0 OAI21x1  high 1
  ao22_0  AO22x1   low  1
  oa21_0  OA21x2   high 1
  tiehi   TIEHIx1  {}   1
}
set spare_row_width {0 0}
set spare_area 0.0
foreach {kind cell tie level} $spare_mix {
  set master [$db findMaster ${cell}_ASAP7_75t_L]
  if {$master eq "NULL"} {
    error "spares: no master ${cell}_ASAP7_75t_L"
  }
  dict set spare_masters $kind $master
  lset spare_row_width $level [expr {[lindex $spare_row_width $level] + [$master getWidth]}]
  set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set spare_width [tcl::mathfunc::max {*}$spare_row_width]

# control units, by instance path
set control_units {
  {fetch scheduler} {^u_sched\.(u_queue|u_tags|u_arbiter)\.|^u_sched\.[^.]*$}
  {read master} {^u_axi_rd\.[^.]*$}
  {write table} {^u_stage\.u_write_table\.}
  {registers} {^u_regs\.}
  {ring node} {^u_ring_node\.}
}

proc spare_plain {name} {
  string map {\\ {}} $name
}

# free row spans: each row minus the fixed cells on it, by the row's bottom
set spare_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spare_rows [$box yMin] [list $row [$box xMin] [$box xMax] [$box yMax] {}]
}
proc spare_block_span {x0 y0 x1} {
  global spare_rows
  if {![dict exists $spare_rows $y0]} return
  set updated {}
  foreach entry [dict get $spare_rows $y0] {
    lassign $entry row rx0 rx1 ry1 blocked
    if {$x0 < $rx1 && $rx0 < $x1} {
      lappend blocked [list $x0 $x1]
    }
    lappend updated [list $row $rx0 $rx1 $ry1 $blocked]
  }
  dict set spare_rows $y0 $updated
}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  spare_block_span [$box xMin] [$box yMin] [$box xMax]
}

# free spans of the rows with one bottom edge
proc spare_free {y} {
  global spare_rows
  set free {}
  if {![dict exists $spare_rows $y]} {
    return $free
  }
  foreach entry [dict get $spare_rows $y] {
    lassign $entry row rx0 rx1 ry1 blocked
    set start $rx0
    foreach span [concat [lsort -integer -index 0 $blocked] [list [list $rx1 $rx1]]] {
      lassign $span bx0 bx1
      set end [expr {min($bx0, $rx1)}]
      if {$end > $start} {
        lappend free [list $start $end $rx0 [[$row getSite] getWidth]]
      }
      set start [expr {max($start, $bx1)}]
    }
  }
  return $free
}

# Site-aligned lower left corner of the place for a group nearest to a point,
# free in a row and in the row above it, or nothing within limit (um).
proc spare_find_place {x y limit} {
  global spare_rows spare_width dbu
  set best {}
  set best_distance [expr {$limit * $dbu}]
  dict for {ry0 entries} $spare_rows {
    set ry1 [lindex $entries 0 3]
    set dy [expr {abs($ry1 - $y)}]
    if {$dy >= $best_distance} continue
    set upper [spare_free $ry1]
    foreach lower_span [spare_free $ry0] {
      lassign $lower_span lx0 lx1 origin site
      foreach upper_span $upper {
        lassign $upper_span ux0 ux1
        set start [expr {max($lx0, $ux0)}]
        set end [expr {min($lx1, $ux1)}]
        if {$end - $start < $spare_width} continue
        set want [expr {max($start, min($x - $spare_width / 2, $end - $spare_width))}]
        set want [expr {$origin + (($want - $origin + $site - 1) / $site) * $site}]
        if {$want + $spare_width > $end} continue
        set distance [expr {abs($want + $spare_width / 2 - $x) + $dy}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $want $ry0 $ry1]
        }
      }
    }
  }
  return $best
}

set spare_groups {}
proc spare_add_group {x y limit} {
  global block spare_mix spare_masters spare_groups spare_width spare_rows
  set place [spare_find_place $x $y $limit]
  if {$place eq {}} {
    return 0
  }
  lassign $place left bottom middle
  set group [format g%03d [llength $spare_groups]]
  set nets [dict create \
    low [odb::dbNet_create $block spare_${group}_low] \
    high [odb::dbNet_create $block spare_${group}_high]]
  set cursor [list $left $left]
  set rows [list $bottom $middle]
  foreach {kind cell tie level} $spare_mix {
    set master [dict get $spare_masters $kind]
    set row [lindex [dict get $spare_rows [lindex $rows $level]] 0 0]
    set inst [odb::dbInst_create $block $master spare_${group}_$kind]
    $inst setOrient [$row getOrient]
    $inst setLocation [lindex $cursor $level] [lindex $rows $level]
    $inst setPlacementStatus FIRM
    lset cursor $level [expr {[lindex $cursor $level] + [$master getWidth]}]
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND}} continue
      if {$type eq "CLOCK"} {
        $iterm connect [$block findNet core_clk]
      } elseif {[$iterm isInputSignal]} {
        $iterm connect [dict get $nets $tie]
      } elseif {$kind eq "tielo"} {
        $iterm connect [dict get $nets low]
      } elseif {$kind eq "tiehi"} {
        $iterm connect [dict get $nets high]
      }
    }
    # The tree builder moves a flop's clock pin to its leaf, so the flops are
    # kept from repair only once the tree is built.
    if {![string match SDF* $cell]} {
      $inst setDoNotTouch 1
    }
  }
  dict for {tie net} $nets {
    $net setDoNotTouch 1
  }
  foreach level {0 1} {
    spare_block_span $left [lindex $rows $level] [lindex $cursor $level]
  }
  lappend spare_groups [list $group [expr {$left + $spare_width / 2}] $middle]
  return 1
}

# grid over the core
set core [$block getCoreArea]
set pitch [expr {round($spare_grid_pitch * $dbu)}]
set grid_groups 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    incr grid_groups [spare_add_group $x $y $spare_search]
  }
}

# registers, with the control unit each belongs to
set registers {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set name [spare_plain [$inst getName]]
  set unit {}
  foreach {title pattern} $control_units {
    if {[regexp $pattern $name]} {
      set unit $title
      break
    }
  }
  set box [$inst getBBox]
  lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $unit]
}

proc spare_nearest {x y} {
  global spare_groups
  set nearest inf
  foreach group $spare_groups {
    lassign $group name gx gy
    set nearest [expr {min($nearest, abs($gx - $x) + abs($gy - $y))}]
  }
  return $nearest
}

# more groups over the control units: one for each tile that holds many of a
# unit's registers, at their centre, unless a group is near it already
set tile [expr {round($spare_unit_tile * $dbu)}]
set tiles [dict create]
foreach register $registers {
  lassign $register x y unit
  if {$unit eq {}} continue
  set key [list $unit [expr {$x / $tile}] [expr {$y / $tile}]]
  dict lappend tiles $key [list $x $y]
}
set unit_groups [dict create]
foreach key [lsort [dict keys $tiles]] {
  set points [dict get $tiles $key]
  if {[llength $points] < $spare_unit_registers} continue
  set sx 0
  set sy 0
  foreach point $points {
    lassign $point x y
    incr sx $x
    incr sy $y
  }
  set cx [expr {$sx / [llength $points]}]
  set cy [expr {$sy / [llength $points]}]
  if {[spare_nearest $cx $cy] < $spare_unit_clearance * $dbu} continue
  if {[spare_add_group $cx $cy $spare_search]} {
    dict incr unit_groups [lindex $key 0]
  }
}

# a group near every register
# The search here has no limit. The first global placement can leave a
# register in the 2 um gap between two slices' macro columns, where the
# nearest rows are the channels 12 to 13 um away, past the grid's search.
set distances [lmap register $registers {spare_nearest {*}[lrange $register 0 1]}]
set reach_groups 0
set out_of_reach {}
while 1 {
  set farthest 0
  set far_index -1
  set index -1
  foreach distance $distances {
    incr index
    if {$distance > $farthest && $index ni $out_of_reach} {
      set farthest $distance
      set far_index $index
    }
  }
  if {$farthest <= $spare_reach * $dbu} break
  set far_point [lrange [lindex $registers $far_index] 0 1]
  if {![spare_add_group {*}$far_point inf]} {
    error "spares: no room for a group in the core"
  }
  incr reach_groups
  lassign [lindex $spare_groups end] name gx gy
  set distances [lmap register $registers distance $distances {
    lassign $register x y
    expr {min($distance, abs($gx - $x) + abs($gy - $y))}
  }]
  if {[lindex $distances $far_index] > $spare_reach * $dbu} {
    lappend out_of_reach $far_index
    puts [format "spares: register at %.1f %.1f is %.1f um from the nearest room for a group" \
      {*}[lmap value $far_point {ord::dbu_to_microns $value}] [ord::dbu_to_microns [lindex $distances $far_index]]]
  }
}
set farthest [tcl::mathfunc::max {*}$distances]

global_connect

set cells [expr {[llength $spare_groups] * ([llength $spare_mix] / 4)}]
set area [expr {[llength $spare_groups] * $spare_area}]
puts [format "spares: %d groups (%d on the grid, %s over control units, %d for reach), %d cells, %.1f um2, farthest register %.1f um" \
  [llength $spare_groups] $grid_groups [join [lmap {unit count} $unit_groups {format "%d %s" $count $unit}] ", "] \
  $reach_groups $cells $area [ord::dbu_to_microns $farthest]]
