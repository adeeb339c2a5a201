# Take the reset off one flop, for the reset X-check self-test: its D is
# tied to its own inverting output, so that an unknown start stays unknown.
# env: HOLD_FLOP, the instance name without escapes

set block [ord::get_db_block]
set flop "NULL"
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq $::env(HOLD_FLOP)} {
    set flop $inst
    break
  }
}
if {$flop eq "NULL"} {
  error "no flop $::env(HOLD_FLOP)"
}

set data [$flop findITerm D]
$data disconnect
$data connect [[$flop findITerm QN] getNet]
puts "[$flop getName] now holds its own state"
