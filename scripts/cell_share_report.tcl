# Hold buffer area and SLVT share of the standard cells
# usage: openroad -exit -no_init scripts/cell_share_report.tcl, with DEF_FILE
# and REPORT_FILE set

set platform $::env(PLATFORM_DIR)
set hold_limit_pct 10.0
set slvt_limit_pct 32.0

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeram7_256x34 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
if {![file exists $::env(DEF_FILE)]} {
  error "no layout at $::env(DEF_FILE)"
}
read_def $::env(DEF_FILE)

# Taps, fill and decap are not counted. Hold repair names its buffers
# hold<N>, which is how we find them.
set cells 0
set area 0.0
set hold_cells 0
set hold_area 0.0
set slvt_cells 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name match flavour]} {
    lappend unknown $name
    continue
  }
  set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {$flavour eq "SL"} {
    incr slvt_cells
  }
  if {[regexp {^hold\d+$} [$inst getName]]} {
    if {![string match BUF* $name] && ![string match HB* $name]} {
      error "hold repair cell [$inst getName] is a $name"
    }
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area}]
  }
}
if {[llength $unknown]} {
  error "cells of no known threshold: [lsort -unique $unknown]"
}
if {$cells == 0} {
  error "no standard cells in $::env(DEF_FILE)"
}
set hold_pct [expr {100.0 * $hold_area / $area}]
set slvt_pct [expr {100.0 * $slvt_cells / $cells}]

set report [open $::env(REPORT_FILE) w]
puts $report "Standard cells of $::env(DEF_FILE), without taps, fill and decap"
puts $report ""
puts $report [format "%-24s %8s %10s" "Cells" count "area um2"]
puts $report [format "%-24s %8d %10.1f" "all" $cells $area]
puts $report [format "%-24s %8d %10.1f" "hold buffers" $hold_cells $hold_area]
puts $report [format "%-24s %8d" "SLVT" $slvt_cells]
puts $report ""
set failed 0
foreach {name value limit} [list hold_buffer_area_pct $hold_pct $hold_limit_pct slvt_cells_pct $slvt_pct $slvt_limit_pct] {
  set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts $report [format "%-22s %6.2f  limit %5.1f  %s" $name $value $limit $verdict]
}

# Release 1.3's goal of at most 3,100 hold buffers. A miss must stand in
# signoff/pending under hold_buffer_count with its figure and cause.
set hold_goal 3100
if {$hold_cells <= $hold_goal} {
  set verdict pass
} else {
  set pending [open signoff/pending]
  set listed [regexp -line {^hold_buffer_count\s} [read $pending]]
  close $pending
  set verdict [expr {$listed ? "missed, listed in signoff/pending" : "FAIL, missed and not listed in signoff/pending"}]
  if {!$listed} {
    set failed 1
  }
}
puts $report [format "%-22s %6d  goal  %5d  %s" hold_buffer_count $hold_cells $hold_goal $verdict]
close $report
puts [read [set channel [open $::env(REPORT_FILE)]]]
close $channel
if {$failed} {
  error "cell shares miss their targets, see $::env(REPORT_FILE)"
}
