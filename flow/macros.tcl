# Macro placement by master and instance name

set block [ord::get_db_block]
set halo 2.0
set channel 6.0
set back_gap 2.0
set east_strip 20.0
set south_strip 6.0
set stack_gap 0.96

# Macro origins go on a multiple of the M4 and M5 pitch, so the pins meet
# their tracks in both orientations.
proc snap {value} {
  expr {round($value / 0.048) * 0.048}
}

# Database names keep the netlist's escapes (g_slice\[0\].u_slice..), which
# we drop before matching.
proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set groups [regexp -inline $pattern [string map {\\ {}} [$inst getName]]]
    if {[llength $groups]} {
      lappend found [list $inst {*}[lrange $groups 1 end]]
    }
  }
  return $found
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list [snap $x] [snap $y]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [ord::microns_to_dbu $::halo] [ord::microns_to_dbu $::halo] \
    [ord::microns_to_dbu $::halo] [ord::microns_to_dbu $::halo]
}

proc soft_blockage {x0 y0 x1 y1} {
  create_blockage -region [list $x0 $y0 $x1 $y1] -soft
}

set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# tile cache array
# Slice k is two columns of bank macros around its channel. Banks with p = 0
# (b = 0, 1) form the left column, mirrored so that its pins face east, and
# banks with p = 1 the right column in R0. q = 1 sits above q = 0, 0.96 um
# apart: the lowest read data pin of the upper macro lies 48 nm above its
# edge, and with the macros abutted the router could reach it only within
# spacing of the lower macro's obstruction.
set tiles [macros_of fakeram7_256x32 {(?:^|\.)g_slice\[(\d+)\]\.u_slice\.g_bank\[(\d+)\]\.u_sram\.u_macro$}]
if {[llength $tiles] != 20} {
  error "expected 20 tile cache macros, found [llength $tiles]"
}
set master [[lindex $tiles 0 0] getMaster]
set ram_width [ord::dbu_to_microns [$master getWidth]]
set ram_height [ord::dbu_to_microns [$master getHeight]]
set slice_width [expr {2 * $ram_width + 2 * $halo + $channel}]
set array_width [expr {5 * $slice_width + 4 * $back_gap}]
set array_x0 [expr {$core_x1 - $east_strip - $array_width}]
set array_y0 [expr {$core_y0 + $south_strip}]
foreach tile $tiles {
  lassign $tile inst slice bank
  set p [expr {$bank / 2}]
  set q [expr {$bank % 2}]
  set x [expr {$array_x0 + $slice * ($slice_width + $back_gap) + $p * ($ram_width + 2 * $halo + $channel)}]
  set y [expr {$array_y0 + $q * ($ram_height + $stack_gap)}]
  place_fixed $inst $x $y [expr {$p ? "R0" : "MY"}]
}
set array_x1 [expr {$array_x0 + $array_width}]
set array_y1 [expr {$array_y0 + 2 * $ram_height + $stack_gap}]

# channel mouths
for {set slice 0} {$slice < 5} {incr slice} {
  set x0 [expr {$array_x0 + $slice * ($slice_width + $back_gap) + $ram_width + $halo}]
  set x1 [expr {$x0 + $channel}]
  soft_blockage $x0 [expr {$array_y0 - $halo}] $x1 $array_y0
  soft_blockage $x0 $array_y1 $x1 [expr {$array_y1 + $halo}]
}

# write staging
# The two regfiles form a pair like a tile slice in the northwest corner.
# Their pins face the channel between them, which opens south onto the
# compressor lanes.
set lanes [macros_of fakeregfile_64x64 {(?:^|\.)u_stage\.g_lane\[(\d+)\]\.u_regfile\.u_macro$}]
if {[llength $lanes] != 2} {
  error "expected 2 staging regfiles, found [llength $lanes]"
}
set master [[lindex $lanes 0 0] getMaster]
set regfile_width [ord::dbu_to_microns [$master getWidth]]
set regfile_height [ord::dbu_to_microns [$master getHeight]]
set stage_x0 [expr {$core_x0 + $halo}]
set stage_y0 [expr {$core_y1 - $halo - $regfile_height}]
foreach lane $lanes {
  lassign $lane inst index
  set x [expr {$stage_x0 + $index * ($regfile_width + 2 * $halo + $channel)}]
  place_fixed $inst $x $stage_y0 [expr {$index ? "R0" : "MY"}]
}
set stage_x1 [expr {$stage_x0 + 2 * $regfile_width + 2 * $halo + $channel}]
set x0 [expr {$stage_x0 + $regfile_width + $halo}]
soft_blockage $x0 [expr {$stage_y0 - $halo}] [expr {$x0 + $channel}] $stage_y0

# header cache
# A pair like a tile slice, against the north edge east of the staging.
set headers [macros_of fakeram7_256x34 {(?:^|\.)u_hdr_cache\.g_sram\[(\d+)\]\.u_sram\.u_macro$}]
if {[llength $headers] != 2} {
  error "expected 2 header cache macros, found [llength $headers]"
}
set master [[lindex $headers 0 0] getMaster]
set header_width [ord::dbu_to_microns [$master getWidth]]
set header_height [ord::dbu_to_microns [$master getHeight]]
set header_x0 [expr {max($stage_x1 + 2 * $halo, $array_x0)}]
set header_y0 [expr {$core_y1 - $halo - $header_height}]
if {$header_y0 < $array_y1 + 2 * $halo} {
  error "header cache meets the tile array"
}
foreach header $headers {
  lassign $header inst index
  set x [expr {$header_x0 + $index * ($header_width + 2 * $halo + $channel)}]
  place_fixed $inst $x $header_y0 [expr {$index ? "R0" : "MY"}]
}
set x0 [expr {$header_x0 + $header_width + $halo}]
soft_blockage $x0 [expr {$header_y0 - $halo}] [expr {$x0 + $channel}] $header_y0

puts [format "tile array %.2f %.2f to %.2f %.2f, header cache at %.2f %.2f" \
  $array_x0 $array_y0 [expr {$array_x0 + $array_width}] $array_y1 $header_x0 $header_y0]
