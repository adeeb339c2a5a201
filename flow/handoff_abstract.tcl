# LEF abstract of the routed block
# env: DEF_FILE, LEF_FILE

source [file dirname [info script]]/handoff_load.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
proc um {dbu} {
  ord::dbu_to_microns $dbu
}

# Each layer in use is blocked over the whole outline rather than around its
# shapes, so the top routes nothing across the block and meets no spacing
# rule against wires it cannot see.
write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)

# pin map by edge, as placed
set edges {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {[$box yMax] == [$die yMax]} {
    set edge north
    set position [um [$box xMin]]
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set position [um [$box xMin]]
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set position [um [$box yMin]]
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
    set position [um [$box yMin]]
  } else {
    error "pin [$bterm getName] is not on the outline"
  }
  regsub {\[\d+\]$} [$bterm getName] {} bus
  dict lappend edges $edge [list $bus $layer $position]
}
foreach edge {north east south west} {
  if {![dict exists $edges $edge]} continue
  set pins [dict get $edges $edge]
  set positions [lmap pin $pins {lindex $pin 2}]
  puts [format "pins %-5s %4d on %s, %.2f to %.2f um" $edge [llength $pins] \
    [join [lsort -unique [lmap pin $pins {lindex $pin 1}]] ","] \
    [tcl::mathfunc::min {*}$positions] [tcl::mathfunc::max {*}$positions]]
  foreach bus [lsort -unique [lmap pin $pins {lindex $pin 0}]] {
    set members [lsearch -all -inline -index 0 $pins $bus]
    set positions [lmap pin $members {lindex $pin 2}]
    puts [format "  %-18s %4d  %.2f to %.2f" $bus [llength $members] \
      [tcl::mathfunc::min {*}$positions] [tcl::mathfunc::max {*}$positions]]
  }
}

# power pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  set boxes [[lindex [$bterm getBPins] 0] getBoxes]
  set xs [lsort -real [lmap box $boxes {um [$box xMin]}]]
  set first [lindex $boxes 0]
  puts [format "power %s: %d straps on %s, %.3f um wide, x %.2f to %.2f, pitch %.2f um" \
    [$bterm getName] [llength $boxes] [[$first getTechLayer] getName] \
    [um [expr {[$first xMax] - [$first xMin]}]] [lindex $xs 0] [lindex $xs end] \
    [expr {([lindex $xs end] - [lindex $xs 0]) / ([llength $xs] - 1)}]]
}

# The abstract is read back and held to the layout: outline, every pin on
# its layer and place, and each routing layer blocked.
read_lef -library $::env(LEF_FILE)
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} {
  error "the abstract has no macro [$block getName]"
}
set failures {}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  lappend failures "size [um [$master getWidth]] x [um [$master getHeight]] against the die [um [$die dx]] x [um [$die dy]]"
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend failures "no pin $name"
    continue
  }
  set placed [lsort [lmap bpin [$bterm getBPins] {
    join [lmap box [$bpin getBoxes] {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  }]]
  set written [lsort [lmap mpin [$mterm getMPins] {
    join [lmap box [$mpin getGeometry] {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  }]]
  if {[lsort [join $placed]] ne [lsort [join $written]]} {
    lappend failures "pin $name differs from the layout"
  }
}
set blocked {}
foreach box [$master getObstructions] {
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $blocked} {
    lappend failures "$layer is not blocked over the outline"
  }
}
foreach failure $failures {
  puts "FAIL abstract: $failure"
}
if {[llength $failures]} {
  error "the abstract does not match the layout"
}
puts "abstract: [llength [$master getMTerms]] pins, obstructions on [join [lsort -unique $blocked] {, }]"
