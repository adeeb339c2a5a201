# Damage for the scan flush self-test, in memory
# env: SWAP_FLOPS, two instance names as the stitch report gives them, whose
# scan inputs are swapped, or ORPHAN_SPARE=1, which moves the first spare
# flop's SI off its tie net onto no chain

set block [ord::get_db_block]

if {[info exists ::env(ORPHAN_SPARE)] && $::env(ORPHAN_SPARE)} {
  source [file dirname [info script]]/scan_chains.tcl
  set spare [lindex [lsort [lmap inst [$block getInsts] {
    expr {[string match spare_*_sdfh_0 [$inst getName]] ? [$inst getName] : [continue]}
  }]] 0]
  orphan_spare_flop $block [$block findInst $spare]
  puts "scan input of $spare now on ${spare}_orphan"
  return
}

set names $::env(SWAP_FLOPS)
if {[llength $names] != 2} {
  error "need two flops to swap, got: $names"
}

# The database keeps the escapes of bus indices in a name, the report does not.
set pins {}
foreach name $names {
  set found 0
  foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $name} {
      lappend pins [$inst findITerm SI]
      set found 1
      break
    }
  }
  if {!$found} {
    error "no flop $name"
  }
}

set nets [lmap pin $pins {$pin getNet}]
foreach pin $pins net [lreverse $nets] name $names {
  $pin disconnect
  $pin connect $net
  puts "scan input of $name now on [$net getName]"
}
