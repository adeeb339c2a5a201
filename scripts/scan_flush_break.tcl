# Swap the scan inputs of two flops, for the scan flush self-test
# env: SWAP_FLOPS, two instance names as the stitch report gives them

set block [ord::get_db_block]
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
