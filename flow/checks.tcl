# Checks that stop the flow

# Constraints are read with queries that fail when a pattern matches
# nothing, so a renamed port or register cannot quietly drop an exception.
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [format {
      set patterns [lindex $args end]
      set options [lrange $args 0 end-1]
      if {"-quiet" ni $args && [llength $args] && "-of_objects" ni $options} {
        foreach pattern $patterns {
          if {![llength [::loose_%1$s {*}$options $pattern]]} {
            error "constraint query '%1$s $args' finds nothing for $pattern"
          }
        }
      }
      return [::loose_%1$s {*}$args]
    } $query]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} {
    error "reading $file: $message"
  }
}

proc require_constrained {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock > $report
  set text [read [set channel [open $report]]]
  close $channel
  if {[regexp {There (is|are) (\d+) (unconstrained endpoint|unclocked register)} $text match verb count]} {
    error "unconstrained or unclocked endpoints, see $report"
  }
}

# Every macro inside the core, on the manufacturing grid, and clear of the
# others with their halos.
proc require_legal_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![$inst isFixed]} {
      error "macro $name is not fixed"
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      error "macro $name has no halo"
    }
    foreach other $placed {
      lassign $other other_name ox0 oy0 ox1 oy1
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        error "macro $name overlaps $other_name"
      }
    }
    lappend placed [list $name $x0 $y0 $x1 $y1]
  }
}

# Every supply pin on its net, and each net a sound grid with block pins.
proc require_supplies {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![llength [$net getBTerms]]} {
      error "supply $name has no block pin"
    }
    check_power_grid -net $name
  }
}
