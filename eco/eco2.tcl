# ECO 2 on the routed layout of release 1.3: base writes refused while busy,
# made in metal alone on the spare cells
#
# Every object is found by query: registers by their RTL names, the logic
# between them by its connections. No cell is added, moved, resized or
# removed. Spare inputs leave their tie nets for the change's nets, spare
# outputs drive new nets, and only the nets whose pins changed are routed.

set flow_dir [file dirname [info script]]/../flow
set start $::env(START_DIR)
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
source $flow_dir/load_corners.tcl
source $flow_dir/checks.tcl
set_thread_count 8

read_db $start/final.odb
set ::rfc_test_free 1
set ::clock_tree_built 1
source $platform/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ECO_FANOUT_BREAK=1 runs the fanout check on the shared write term, which
# also feeds CTRL and STATUS, and must stop there.
set fanout_break [expr {[info exists ::env(ECO_FANOUT_BREAK)] && $::env(ECO_FANOUT_BREAK)}]

# timing of the start layout
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_constraints $::env(SDC_FILE)
set start_setup [sta::worst_slack_cmd max]
set start_hold [sta::worst_slack_cmd min]
puts [format "eco start: setup %.1f ps, hold %.1f ps" [expr {$start_setup * 1e12}] [expr {$start_hold * 1e12}]]

# start cells, places and sizes
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# queries
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc register {name} {
  set found {}
  foreach kind {$_DFF_P_ $_DFFE_PP_} {
    set inst [$::block findInst [escaped $name]$kind]
    if {$inst ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "register $name: [llength $found] flops in the start layout"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driving cell"
}

proc inputs {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
        [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend found $iterm
    }
  }
  return $found
}

proc output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}]
}

# registers whose inputs the given input pins reach through logic
proc reached_registers {iterms} {
  set found [dict create]
  set seen [dict create]
  set work $iterms
  while {[llength $work]} {
    set work [lassign $work iterm]
    set inst [$iterm getInst]
    if {[sequential $inst]} {
      dict set found [plain [$inst getName]] 1
      continue
    }
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    set net [[output $inst] getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend work $load
      }
    }
  }
  return [lsort [dict keys $found]]
}

# registers that drive a net through logic, up to a depth
proc driving_registers {net depth} {
  set found [dict create]
  set work [list [list $net 0]]
  set seen [dict create]
  while {[llength $work]} {
    set work [lassign $work item]
    lassign $item net level
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[llength [$net getBTerms]]} {
      dict set found port:[[lindex [$net getBTerms] 0] getName] 1
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq ""} continue
    if {[sequential $source]} {
      dict set found [plain [$source getName]] 1
      continue
    }
    if {$level >= $depth} {
      dict set found deeper 1
      continue
    }
    foreach iterm [inputs $source] {
      lappend work [list [$iterm getNet] [expr {$level + 1}]]
    }
  }
  return [lsort [dict keys $found]]
}

# through buffers and inverters to the first other driver; returns the net
# and whether it carries the complement
proc source_of {net} {
  set inverted 0
  while 1 {
    set inst [[driver $net] getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set net [pin_net $inst A]
    } elseif {[string match INV* $master]} {
      set net [pin_net $inst A]
      set inverted [expr {!$inverted}]
    } else {
      return [list $net $inverted]
    }
  }
}

# The gated pins must lead to the base registers alone, or a CTRL or STATUS
# write would be dropped in traffic as well.
proc require_base_only {what iterms} {
  set outside {}
  foreach name [reached_registers $iterms] {
    if {![regexp {^u_regs\.(tile|hdr)_base\[\d+\]\$} $name]} {
      lappend outside $name
    }
  }
  if {[llength $outside]} {
    error "eco fanout check: $what reaches [llength $outside] registers outside the bases, first [lrange $outside 0 4]"
  }
  puts "eco fanout check: $what reaches base registers only"
}

# base registers and their load enables
# Each register's 28 flops take D from a select between their own value and
# the new data, steered by one load net. The load cell is the first cell
# behind that net, past buffers and inverters, whose logic reaches this
# register alone.
set base_bits 28
set registers {}
foreach kind {tile hdr} {
  for {set picture 0} {$picture < 4} {incr picture} {
    set flops {}
    for {set bit 0} {$bit < $base_bits} {incr bit} {
      lappend flops [register u_regs.${kind}_base\[[expr {$picture * $base_bits + $bit}]\]]
    }
    lappend registers [list ${kind}_base$picture $flops]
  }
}

set load_cells {}
foreach entry $registers {
  lassign $entry name flops
  set own [lsort [lmap flop $flops {plain [$flop getName]}]]
  set counts [dict create]
  foreach flop $flops {
    set select [[driver [pin_net $flop D]] getInst]
    set cells {}
    foreach iterm [inputs $select] {
      set cell [[driver [lindex [source_of [$iterm getNet]] 0]] getInst]
      if {$cell ni $cells} {
        lappend cells $cell
      }
    }
    foreach cell $cells {
      dict incr counts [$cell getName]
    }
  }
  set found {}
  dict for {cell_name count} $counts {
    set cell [$block findInst $cell_name]
    if {$count == $base_bits && ![sequential $cell] && [reached_registers [inputs $cell]] eq $own} {
      lappend found $cell
    }
  }
  if {[llength $found] != 1} {
    error "$name: [llength $found] load cells, not one"
  }
  lappend load_cells [list $name [lindex $found 0]]
}

# The load cell ORs the reset into the AND of the shared write term and the
# register's own address decode. The decode is the input that no other base
# load shares, and it is gated with idle at this one pin.
set input_uses [dict create]
foreach entry $load_cells {
  lassign $entry name cell
  foreach iterm [inputs $cell] {
    dict lappend input_uses [[$iterm getNet] getName] $name
  }
}
set gated_pins {}
set shared {}
foreach entry $load_cells {
  lassign $entry name cell
  set own {}
  foreach iterm [inputs $cell] {
    set net_name [[$iterm getNet] getName]
    if {[llength [dict get $input_uses $net_name]] == 1} {
      lappend own $iterm
    } elseif {[llength [dict get $input_uses $net_name]] == 8} {
      dict set shared $net_name 1
    } else {
      error "$name: input $net_name is shared by [llength [dict get $input_uses $net_name]] base loads"
    }
  }
  if {[llength $own] != 1} {
    error "$name: [llength $own] inputs of its own on [$cell getName], not one"
  }
  lappend gated_pins [list $name [lindex $own 0]]
  puts "eco base $name: load [$cell getName] [[$cell getMaster] getName], gated at [[[lindex $own 0] getMTerm] getName]"
}

# the shared inputs: the write term of access and access_write, and the reset
if {[dict size $shared] != 2} {
  error "the base loads share [dict size $shared] inputs, not the write term and the reset"
}
set shared_write ""
set reset_active ""
foreach net_name [dict keys $shared] {
  set net [$block findNet $net_name]
  set sources [driving_registers $net 3]
  if {$sources eq [list [plain [[register u_regs.access] getName]] [plain [[register u_regs.access_write] getName]]]} {
    set shared_write $net
  } else {
    set reset_active $net
  }
}
if {$shared_write eq "" || $reset_active eq "" ||
    [lsearch -regexp [driving_registers $reset_active 8] {^u_core_reset\.}] < 0} {
  error "the base loads do not share the write term and the reset as expected ([dict keys $shared])"
}

# fanout of each gated pin, and on the shared term for the self-test
if {$fanout_break} {
  set loads {}
  foreach iterm [$shared_write getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  require_base_only "shared write term [$shared_write getName]" $loads
  error "eco fanout check passed the shared write term"
}
foreach entry $gated_pins {
  lassign $entry name iterm
  require_base_only "$name pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [list $iterm]
}

# reset, active low: the net ahead of the reset buffer's inverter
lassign [source_of $reset_active] reset_source inverted
if {!$inverted} {
  error "the reset net [$reset_active getName] is not the complement of a reset source"
}
set reset_n $reset_source

# idle, as the flush takes it: the flush's input that no register of u_regs
# or of the reset synchronizers drives
set flush [register u_regs.flush]
set flush_and [[driver [pin_net $flush D]] getInst]
set idle ""
foreach iterm [inputs $flush_and] {
  set sources [driving_registers [$iterm getNet] 12]
  if {[lsearch -regexp $sources {^(u_regs\.|u_core_reset\.|port:)}] < 0} {
    if {$idle ne ""} {
      error "two candidates for idle at [$flush_and getName]"
    }
    set idle [$iterm getNet]
  }
}
if {$idle eq ""} {
  error "no idle input at [$flush_and getName]"
}
set idle_loads {}
foreach iterm [$idle getITerms] {
  if {[$iterm isInputSignal]} {
    lappend idle_loads $iterm
  }
}
if {[plain [[register u_regs.ring_read_data\[0\]] getName]] ni [reached_registers $idle_loads]} {
  error "idle [$idle getName] does not reach STATUS bit 0"
}
puts "eco idle: [$idle getName], [llength $idle_loads] loads"

# address terms
proc address_n {bit} {
  return [pin_net [register u_regs.access_address\[$bit\]] QN]
}
set upper_zero ""
set upper_inputs [lsort [lmap bit {4 5 6 7} {[address_n $bit] getName}]]
foreach iterm [[address_n 7] getITerms] {
  set inst [$iterm getInst]
  if {![string match AND4* [[$inst getMaster] getName]]} continue
  if {[lsort [lmap pin [inputs $inst] {[$pin getNet] getName}]] eq $upper_inputs} {
    set upper_zero [[output $inst] getNet]
  }
}
if {$upper_zero eq ""} {
  error "no AND of the four upper address bits' complements"
}

# address bit 3 true, from an inverter on its flop's QN
set address_3 ""
foreach iterm [[address_n 3] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
    set address_3 [[output $inst] getNet]
    break
  }
}
if {$address_3 eq ""} {
  error "no inverter on the QN of access_address\[3\]"
}

# STATUS decode, complemented: the partner of each error flag's QN in the
# OA222 of its read data bit
set status_n {}
foreach flag {read_error_flag write_error_flag} {
  set flag_n [pin_net [register u_regs.$flag] QN]
  foreach iterm [$flag_n getITerms] {
    set inst [$iterm getInst]
    if {![string match OA222* [[$inst getMaster] getName]]} continue
    set pin [[$iterm getMTerm] getName]
    set partner [string map {1 2 2 1} $pin]
    lappend status_n [[pin_net $inst $partner] getName]
  }
}
set status_n [lsort -unique $status_n]
if {[llength $status_n] != 1} {
  error "the error flags' read terms use [llength $status_n] STATUS decodes: $status_n"
}
set status_n [$block findNet [lindex $status_n 0]]
lassign [source_of $status_n] status_decode inverted
if {!$inverted || ![string match AND* [[[[driver $status_decode] getInst] getMaster] getName]]} {
  error "[$status_n getName] is not the complement of an address decode"
}

# read data bit 3: the select of its flop takes the complemented read value
# on the input that the data registers drive
set read_flop [register u_regs.ring_read_data\[3\]]
set read_select [[driver [pin_net $read_flop D]] getInst]
set read_pin ""
foreach iterm [inputs $read_select] {
  if {[plain [[register u_regs.hit_count\[3\]] getName]] in [driving_registers [$iterm getNet] 4]} {
    set read_pin $iterm
  }
}
if {$read_pin eq "" || [llength [[$read_pin getNet] getITerms]] != 2} {
  error "no single-load read value input at [$read_select getName]"
}
set read_value_n [$read_pin getNet]

set access_data_3_n [pin_net [register u_regs.access_data\[3\]] QN]

# spare cells
# Groups and their free cells, by kind. A cell is free while every input is
# on its group's tie nets and its output drives nothing.
proc box_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(g\d+)_(\w+)_\d+$} [$inst getName] match group kind]} continue
  set free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
    if {[$iterm isInputSignal] && ![regexp "^spare_${group}_(low|high)\$" [$net getName]]} {
      set free 0
    }
    if {[$iterm isOutputSignal]} {
      set free 0
    }
  }
  if {$free} {
    dict lappend spares $kind $inst
  }
}

# the nearest free spare of the given kinds to the pins that it will meet
set used {}
proc take_spare {kinds iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [box_center [$iterm getInst]] ix iy
    incr x $ix
    incr y $iy
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]
  set best ""
  foreach kind $kinds {
    if {![dict exists $::spares $kind]} continue
    foreach inst [dict get $::spares $kind] {
      if {$inst in $::used} continue
      lassign [box_center $inst] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no free spare of kinds $kinds"
  }
  lappend ::used $best
  return [list $best [expr {double($best_distance) / $::dbu}]]
}

# edits
set changed_nets {}
set spare_map {}
proc touch {net} {
  if {$net ni $::changed_nets} {
    lappend ::changed_nets $net
  }
}

# Spares and their tie nets are kept from repair, so the mark is lifted for
# the edit and set again.
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $kept
}

# Every input pin of the new net's loads names the place of the function,
# and the other pins of the spare stay on their group's ties.
proc use_spare {function kinds pins loads} {
  set meets $loads
  foreach {pin net} $pins {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend meets $iterm
      }
    }
  }
  lassign [take_spare $kinds $meets] inst distance
  set cell [[$inst getMaster] getName]
  foreach {pin net} $pins {
    connect $inst $pin $net
  }
  set net [odb::dbNet_create $::block eco2_$function]
  connect $inst Y $net
  foreach iterm $loads {
    connect [$iterm getInst] [[$iterm getMTerm] getName] $net
  }
  regexp {^spare_(g\d+)_} [$inst getName] match group
  lappend ::spare_map [list $function [$inst getName] $cell $group $distance]
  puts [format "eco spare %s: %s (%s), %.1f um from its pins" $function [$inst getName] $cell $distance]
  return $net
}

# AND2 from an AND2, or from an AO22 whose second pair stays tied low
proc use_and {function a b loads} {
  set probe [take_spare {and2 ao22} [concat $loads [driver $a] [driver $b]]]
  set ::used [lrange $::used 0 end-1]
  if {[string match AND2* [[[lindex $probe 0] getMaster] getName]]} {
    return [use_spare $function {and2} [list A $a B $b] $loads]
  }
  return [use_spare $function {ao22} [list A1 $a A2 $b] $loads]
}

global_route -start_incremental

# base load enables, each with its own AND with idle
foreach entry $gated_pins {
  lassign $entry name iterm
  set decode [$iterm getNet]
  use_and ${name}_taken $decode $idle [list $iterm]
}

# base write while busy:
# (access and write) and upper bits zero and (a3 xor a2) and not idle
set upper_write_n [use_spare base_upper_write_n {nand2} [list A $shared_write B $upper_zero] {}]
set base_pair_n [use_spare base_pair_n {xor2} [list A $address_3 B [address_n 2]] {}]
set base_quiet_n [use_spare base_quiet_n {or2} [list A $base_pair_n B $idle] {}]
set base_refusal [use_spare base_refusal {nor2} [list A $upper_write_n B $base_quiet_n] {}]

# flag: QN holds base_refused, so D takes the complement of its next state
# D = reset | (not refusal and (clear or not flag))
lassign [take_spare {sdfh} [list $read_pin [driver $status_decode]]] flop flop_distance
set flag [odb::dbNet_create $block eco2_base_refused]
connect $flop QN $flag
set status_write_n [use_spare status_write_n {nand2} [list A $shared_write B $status_decode] {}]
set flag_kept [use_spare base_refused_kept {oa21} [list A1 $status_write_n A2 $access_data_3_n B $flag] {}]
set flag_next_n [use_spare base_refused_next_n {oai21} [list A1 $base_refusal A2 $flag_kept B $reset_n] \
                   [list [$flop findITerm D]]]

# STATUS bit 3 read: read value complement ANDed with not (STATUS, out of reset, flag)
set flag_read_n [use_spare base_refused_read_n {nand2} [list A $flag B $reset_n] {}]
use_spare read_data_3_n {oa21} [list A1 $status_n A2 $flag_read_n B $read_value_n] [list $read_pin]

regexp {^spare_(g\d+)_} [$flop getName] match flop_group
lappend spare_map [list base_refused [$flop getName] [[$flop getMaster] getName] $flop_group $flop_distance]
puts "eco flag: [$flop getName]"

# scan
# The flag flop joins chain 5, 6 or 7, the three that are one flop short,
# after the chain flop nearest to it. It takes that flop's scan enable.
# Repair may have put buffers and inverter pairs into a chain, and each chain
# reaches its port through the stitching's test_mode gate.
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend loads $iterm
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] ||
              ([string match scan_out_gate_* [$inst getName]] && $pin eq "A")} {
      lappend loads {*}[scan_loads [[output $inst] getNet]]
    }
  }
  return [concat $loads [$net getBTerms]]
}

proc trace_chains {} {
  set chains {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$::block findBTerm scan_in\[$chain\]] getNet]
    set flops {}
    while 1 {
      set next {}
      set ports {}
      foreach load [scan_loads $net] {
        if {[string match *BTerm* [$load getTypeName]]} {
          lappend ports [$load getName]
        } else {
          lappend next [$load getInst]
        }
      }
      if {[llength $next] > 1} {
        error "scan chain $chain forks after [llength $flops] flops"
      }
      if {![llength $next]} {
        if {"scan_out\[$chain\]" ni $ports} {
          error "scan chain $chain does not end at scan_out\[$chain\]"
        }
        break
      }
      lappend flops [lindex $next 0]
      if {[llength $flops] > 20000} {
        error "scan chain $chain loops"
      }
      set net [[[lindex $next 0] findITerm QN] getNet]
    }
    lappend chains $flops
  }
  return $chains
}

set chains [trace_chains]
lassign [box_center $flop] fx fy
set best ""
foreach chain {5 6 7} {
  set flops [lindex $chains $chain]
  for {set index 0} {$index < [llength $flops] - 1} {incr index} {
    lassign [box_center [lindex $flops $index]] x y
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $chain $index]
      set best_distance $distance
    }
  }
}
lassign $best chain index
set before [lindex $chains $chain $index]
set after [lindex $chains $chain [expr {$index + 1}]]
set after_si [$after findITerm SI]
set scan_net [$after_si getNet]
connect $flop SI $scan_net
connect $after SI $flag
connect $flop SE [pin_net $before SE]
puts [format "eco scan: %s joins chain %d after %s, %.1f um away" [$flop getName] $chain [plain [$before getName]] \
  [expr {double($best_distance) / $dbu}]]

set chain_lengths [lmap flops [trace_chains] {llength $flops}]
puts "eco scan chains: $chain_lengths"
if {[tcl::mathfunc::max {*}$chain_lengths] - [tcl::mathfunc::min {*}$chain_lengths] > 1} {
  error "scan chains differ by more than one flop: $chain_lengths"
}

# routing
# Only the nets whose pins changed lose their wires. Fill stays, since the
# spare cells are placed and nothing moves.
set rerouted {}
foreach net $changed_nets {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted [$net getName]
}
global_route -end_incremental
detailed_route -output_drc $reports/eco2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
puts "eco route: [llength $rerouted] nets routed again"

# checks
check_placement -verbose
require_legal_macros
require_supplies
set antennas [check_antennas -report_file $reports/eco2_antenna.rpt]
file delete $reports/eco2_drc.rpt
detailed_route -check_only -output_drc $reports/eco2_drc.rpt
set markers [regexp -all -line {^violation type} [read [set channel [open $reports/eco2_drc.rpt]]]]
close $channel
puts "eco checks: $antennas antenna violations, $markers router markers"
if {$antennas || $markers} {
  error "the ECO layout fails its checks, see $reports"
}
check_wiring -verbose

# nothing of the start layout added, moved, resized or removed
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] x y orient master
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed [expr {[dict size $start_cells] - ([llength [$block getInsts]] - $added)}]
puts "eco figures: [llength $spare_map] spares used, $added cells added, $moved moved, $resized resized, $removed removed, [llength $rerouted] nets routed again"
if {$added || $moved || $resized || $removed} {
  error "the change touched the base layers"
}

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# metal and via layers of the new wires, read back from the DEF
set tech [$db getTech]
set names [dict create]
foreach name $rerouted {
  dict set names $name 1
}
set layers [dict create]
set inside 0
set channel [open $build/final.def]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*- (\S+)} $line match name]} {
    set inside [dict exists $names [plain $name]]
  }
  if {!$inside} continue
  foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(\w+)} $line] {
    dict incr layers $layer
  }
  foreach {match via} [regexp -all -inline {\)\s+(\w+)\s*(?:$|\()} $line] {
    set object [$tech findVia $via]
    if {$object eq "NULL"} {
      set object [$block findVia $via]
    }
    if {$object eq "NULL"} continue
    foreach layer [$object getBoxes] {
      set layer [[$layer getTechLayer] getName]
      if {[string match V* $layer]} {
        dict incr layers $layer
      }
    }
  }
}
close $channel
puts "eco layers: [lsort [dict keys $layers]]"
foreach layer {M8 M9 V7 V8} {
  if {[dict exists $layers $layer]} {
    error "the change wired $layer, which carries only power"
  }
}

# spare map
set channel [open $reports/eco2_spares.txt w]
puts $channel [format "%-28s %-32s %-18s %-6s %s" function spare cell group distance_um]
foreach entry $spare_map {
  puts $channel [format "%-28s %-32s %-18s %-6s %.1f" {*}$entry]
}
close $channel

# timing on extracted wires, both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_constraints $::env(SDC_FILE)
report_worst_slack -max -digits 1 > $reports/eco2_timing.txt
report_worst_slack -min -digits 1 >> $reports/eco2_timing.txt
report_tns -digits 1 >> $reports/eco2_timing.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/eco2_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/eco2_hold_paths.txt
puts [read [set channel [open $reports/eco2_timing.txt]]]
close $channel

# paths through the change
set change_pins {}
foreach entry $spare_map {
  set inst [$block findInst [lindex $entry 1]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend change_pins [get_pins [lindex $entry 1]/[[$iterm getMTerm] getName]]
    }
  }
}
report_checks -path_delay max -through $change_pins -group_path_count 20 -fields {slew cap} -digits 1 > $reports/eco2_change_setup.txt
report_checks -path_delay min -through $change_pins -group_path_count 20 -digits 1 > $reports/eco2_change_hold.txt
foreach {kind delay} {setup max hold min} {
  set worst [lindex [find_timing_paths -path_delay $delay -through $change_pins] 0]
  puts [format "eco change %s: %.1f ps at %s" $kind [expr {[$worst slack] * 1e12}] [get_full_name [$worst pin]]]
}
