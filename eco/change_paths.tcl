# Worst setup and hold slack through the cells of a change, one corner and
# mode a session
# env: DEF_FILE, SPEF_FILE, CORNER (SS, TT or FF), MODE (func or shift),
# CELLS_FILE (one instance a line, first column), REPORT_FILE

set platform $::env(PLATFORM_DIR)
set nldm $platform/lib/NLDM
set corner $::env(CORNER)
set mode $::env(MODE)
if {$corner ni {SS TT FF} || $mode ni {func shift}} {
  error "unknown corner $corner or mode $mode"
}
set macros {fakeram7_256x32 fakeram7_256x34 fakeregfile_64x64}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach vt {LVT RVT SLVT} {
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  foreach group {INVBUF_%s_%s_nldm_220122 SIMPLE_%s_%s_nldm_211120 AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120} {
    read_liberty $nldm/asap7sc7p5t_[format $group $vt $corner].lib.gz
  }
}
foreach macro $macros {
  read_liberty $nldm/$macro.lib
}
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc constraints/rfc_$mode.sdc

# output pins of the change's cells
set pins {}
set channel [open $::env(CELLS_FILE)]
while {[gets $channel line] >= 0} {
  if {![regexp {\m(spare_\S+)} $line match name]} continue
  set found [get_pins -quiet $name/Y]
  if {![llength $found]} {
    set found [get_pins -quiet $name/QN]
  }
  if {![llength $found]} {
    error "no output pin of $name"
  }
  lappend pins $found
}
close $channel
if {![llength $pins]} {
  error "no cells in $::env(CELLS_FILE)"
}

set report [open $::env(REPORT_FILE) w]
foreach {kind delay} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $delay -through $pins] 0]
  if {$path eq ""} {
    error "no $kind path through the change at $corner in $mode mode"
  }
  set line [format "%s %s %s %.1f ps %s to %s" $mode $corner $kind [expr {[$path slack] * 1e12}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts $report $line
  puts $line
}
close $report
