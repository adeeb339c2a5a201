# Broken copy of a layout, for the clock report self-test: a chain of
# buffers ahead of one flop's clock pin and another ahead of one SRAM's gate,
# that gate shrunk to ICGx1, every third standard cell swapped to SLVT, and
# spare SLVT buffers named like hold repair's.
# usage: openroad -exit -no_init scripts/clock_report_break.tcl, with
# DEF_FILE and BROKEN_DEF set

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeram7_256x34 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF_FILE)
set db [ord::get_db]
set block [ord::get_db_block]
set buffer [$db findMaster BUFx2_ASAP7_75t_SL]

proc delay_chain {iterm length prefix} {
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  for {set index 0} {$index < $length} {incr index} {
    set inst [odb::dbInst_create $::block $::buffer ${prefix}_$index]
    set output [odb::dbNet_create $::block ${prefix}_net_$index]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net $output
  }
  $iterm disconnect
  $iterm connect $net
}

# late clock at one flop and at one SRAM
set flop [$block findInst {u_sched.u_tags.line_tag\[0\]$_DFFE_PP_}]
if {$flop eq "NULL"} {
  error "no flop u_sched.u_tags.line_tag\[0\] in $::env(DEF_FILE)"
}
delay_chain [$flop findITerm CLK] 40 broken_flop_clock
set sram [$block findInst {u_sched.g_slice\[0\].u_slice.g_bank\[0\].u_sram.u_macro}]
if {$sram eq "NULL"} {
  error "no SRAM u_sched.g_slice\[0\].u_slice.g_bank\[0\] in $::env(DEF_FILE)"
}
# The chain goes ahead of the clock gate that drives the SRAM's pin.
set gate ""
foreach iterm [[[$sram findITerm clk] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set gate [$iterm getInst]
  }
}
if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
  error "no clock gate drives the SRAM u_sched.g_slice\[0\].u_slice.g_bank\[0\]"
}
delay_chain [$gate findITerm CLK] 80 broken_sram_clock

# SLVT for every third cell that has an SLVT twin
set count 0
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name match base]} continue
  if {[incr count] % 3} continue
  set twin [$db findMaster ${base}SL]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr swapped
}

# weak gate at one SRAM
# The RTL's ICGx1 drives the macro's clock pin with far more than 60 ps of
# slew. A swapped cell needs no new wire, so this fails a routed layout too.
set weak_gate ICGx1_ASAP7_75t_R
if {![$gate swapMaster [$db findMaster $weak_gate]]} {
  error "[$gate getName] cannot be swapped to $weak_gate"
}

# spare buffers that count as hold buffers
# As many as 12% of the standard-cell area, so that the limit of 10% fails
# whatever the layout's own hold buffers.
set spare [$db findMaster BUFx12f_ASAP7_75t_SL]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
}
set spares [expr {int(ceil(0.12 * $cell_area / ([$spare getWidth] * double([$spare getHeight]))))}]
for {set index 0} {$index < $spares} {incr index} {
  set inst [odb::dbInst_create $block $spare hold[expr {900000 + $index}]]
  $inst setLocation 0 0
  $inst setPlacementStatus PLACED
}

puts "broken layout: 40 buffers ahead of one flop's clock, 80 ahead of one SRAM's, its gate made $weak_gate, $swapped cells made SLVT, $spares spare hold buffers"
write_def $::env(BROKEN_DEF)
