# Scan replacement of the flops

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

# Reset synchronizers stay plain and off the chains. They are the only
# instances with asynchronous-reset flops, so we keep every flop that shares
# an instance path with one.
set reset_synchronizers {}
foreach inst [$block getInsts] {
  if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
    lappend reset_synchronizers [file rootname [string map {\\ {}} [$inst getName]]]
  }
}
set reset_synchronizers [lsort -unique $reset_synchronizers]
puts "reset synchronizers: $reset_synchronizers"

# Every DFFHQN becomes the SDFH of its size and threshold, with SE on
# scan_en. SDFH has only QN, as DFFHQN, so the function is kept.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] match edge size vt]} continue
  if {[file rootname [string map {\\ {}} $name]] in $reset_synchronizers} continue
  set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan replacement: $swapped flops"
