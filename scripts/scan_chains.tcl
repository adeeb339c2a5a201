# Scan chains of a layout, traced from the scan ports

# A spare flop stays off the chains while its SI is on a tie net of its own
# group. Once a metal-only change moves SI off that net, the flop counts as a
# chain flop, whatever its name.
proc chain_flop {inst} {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    return 0
  }
  if {![regexp {^spare_(g\d+)_} [$inst getName] match group]} {
    return 1
  }
  set net [[$inst findITerm SI] getNet]
  expr {$net eq "NULL" || ![regexp "^spare_${group}_(low|high)\$" [$net getName]]}
}

proc chain_flop_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    incr count [chain_flop $inst]
  }
  return $count
}

proc chain_name {name} {
  string map {\\ {}} $name
}

# Repair may put buffers and inverter pairs into a chain, and each chain
# reaches its port through the stitching's test_mode gate, so we follow the
# scan nets through them to the next SI pin or a port.
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set gate [expr {[string match scan_out_gate_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A"}]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [list flop $inst]
    } elseif {$gate || [regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [list port [$bterm getName]]
  }
  return $loads
}

# One chain from scan_in to scan_out, as a dict of its flops, their count,
# the last flop and the faults found on the way. The trace stops after limit
# flops, so a loop ends.
proc trace_scan_chain {block chain limit} {
  set result [dict create flops {} length 0 last "" faults {}]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    dict lappend result faults "no port scan_in\[$chain\]"
    return $result
  }
  set net [$port getNet]
  set length 0
  set last ""
  set flops {}
  while {1} {
    if {$net eq "NULL"} {
      set from [expr {$last eq "" ? "scan_in\[$chain\]" : "[chain_name [$last getName]]/QN"}]
      dict lappend result faults "chain $chain stops at $from, which has no net"
      break
    }
    set loads [scan_loads $net]
    set next [lsearch -all -inline -index 0 $loads flop]
    if {[llength $next] > 1} {
      dict lappend result faults "chain $chain forks after [chain_name [$net getName]]"
    }
    if {![llength $next]} {
      if {[lsearch -exact $loads [list port "scan_out\[$chain\]"]] < 0} {
        dict lappend result faults "chain $chain does not end at scan_out\[$chain\]"
      }
      break
    }
    set last [lindex $next 0 1]
    lappend flops $last
    incr length
    if {$length > $limit} {
      dict lappend result faults "chain $chain loops"
      break
    }
    set net [[$last findITerm QN] getNet]
  }
  dict set result flops $flops
  dict set result length $length
  dict set result last $last
  return $result
}

# damage for the self-tests
# A spare flop goes into a chain in front of a chain flop, with SI on the
# net that fed that flop, QN on a new net to the flop's SI and SE on the
# flop's SE net.
proc stitch_spare_flop {block spare flop} {
  set scan_net [[$flop findITerm SI] getNet]
  set stitched [odb::dbNet_create $block "[$spare getName]_scan_out"]
  [$spare findITerm SI] disconnect
  [$spare findITerm SI] connect $scan_net
  [$spare findITerm SE] disconnect
  [$spare findITerm SE] connect [[$flop findITerm SE] getNet]
  [$spare findITerm QN] connect $stitched
  [$flop findITerm SI] disconnect
  [$flop findITerm SI] connect $stitched
}

# A spare flop's SI moved off its tie net onto the output of a spare
# inverter of the same group, which leaves the flop on no chain.
proc orphan_spare_flop {block spare} {
  set inverter [$block findInst [string map {sdfh_0 inv_1} [$spare getName]]]
  set net [odb::dbNet_create $block "[$spare getName]_orphan"]
  [$inverter findITerm Y] connect $net
  [$spare findITerm SI] disconnect
  [$spare findITerm SI] connect $net
}
