# Routed layout for the hand-off views, with one corner's libraries and parasitics where asked
# env: DEF_FILE or VERILOG_FILE, and for timing CORNER (SS, TT, FF or a list of them) with SPEF_FILE,
# one a corner, SEQUENTIAL_LIBERTY_DIR for other copies of the sequential libraries,
# HANDOFF_THREADS (4 unless set), and CORE_PERIOD_PS for the constraints of the grade

set platform $::env(PLATFORM_DIR)
set nldm $platform/lib/NLDM
set macros {fakeram7_256x32 fakeram7_256x34 fakeregfile_64x64}
set_thread_count [expr {[info exists ::env(HANDOFF_THREADS)] ? $::env(HANDOFF_THREADS) : 4}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# One corner, or several with their own libraries and parasitics. The
# macros have a typical view only, which every corner reads.
set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : {}}]
set spef_files [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : {}}]
set corner [lindex $corners 0]
set sequential [expr {[info exists ::env(SEQUENTIAL_LIBERTY_DIR)] ? $::env(SEQUENTIAL_LIBERTY_DIR) : $nldm}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach name $corners {
  if {$name ni {SS TT FF}} {
    error "unknown corner $name"
  }
  set scope [expr {[llength $corners] > 1 ? [list -corner $name] : {}}]
  foreach vt {LVT RVT SLVT} {
    read_liberty {*}$scope $sequential/asap7sc7p5t_SEQ_${vt}_${name}_nldm_220123.lib
    foreach group {INVBUF_%s_%s_nldm_220122 SIMPLE_%s_%s_nldm_211120 AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120} {
      read_liberty {*}$scope $nldm/asap7sc7p5t_[format $group $vt $name].lib.gz
    }
  }
  foreach macro $macros {
    read_liberty {*}$scope $nldm/$macro.lib
  }
}

# the layout, or only its netlist
set layout [expr {[info exists ::env(DEF_FILE)] ? $::env(DEF_FILE) : $::env(VERILOG_FILE)}]
foreach input [list $layout {*}$spef_files] {
  if {![file exists $input] || [file size $input] == 0} {
    error "missing or empty input $input"
  }
}
if {[info exists ::env(DEF_FILE)]} {
  read_def $layout
} else {
  read_verilog $layout
  link_design rfc
}
if {[llength $spef_files] && [llength $spef_files] != [llength $corners]} {
  error "[llength $spef_files] parasitics files for the corners $corners"
}
foreach name $corners spef_file $spef_files {
  if {$spef_file eq ""} continue
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $name] : {}}] $spef_file
}

# The constraints take the grade's period from CORE_PERIOD_PS and fall back
# to 1000 ps without it, so the sessions that time func mode check it.
proc require_core_period {} {
  if {![info exists ::env(CORE_PERIOD_PS)]} {
    error "CORE_PERIOD_PS is not set"
  }
  set period [get_property [get_clocks core_clk] period]
  if {abs($period - $::env(CORE_PERIOD_PS)) > 0.001} {
    error "core_clk has a period of $period ps, not the $::env(CORE_PERIOD_PS) ps of the grade"
  }
  puts "core_clk period $period ps"
  return $period
}
