# Pin placement by edge and interface

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set middle [expr {$die_width / 2}]

# east end of the tile array, which the read channel pins stay within
set array_x1 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    set array_x1 [expr {max($array_x1, [ord::dbu_to_microns [[$inst getBBox] xMax]])}]
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

# The clock enters at the southwest corner, where the pipe's spine ends.
set_io_pin_constraint -pin_names core_clk -region bottom:0-2

# north, write channel over the staging, read channel over the decompressor band
set_io_pin_constraint -pin_names [port_names {axi_aw* axi_w* axi_b*}] -region top:0-$middle
set_io_pin_constraint -pin_names [port_names {axi_ar* axi_r*}] -region top:$middle-$array_x1

# east, motion compensation
set_io_pin_constraint -pin_names [port_names {fetch_*}] -region right:*

# south, reconstruction into the compressor
set_io_pin_constraint -pin_names [port_names {recon_*}] -region bottom:3-$middle

# west, ring, resets and test
set_io_pin_constraint -pin_names [port_names {ring_* core_rst_n scan_* test_mode}] -region left:*

# The pins stay where release 1.0's pin placer put them within the regions
# above, so that a parent's routing to the block holds from release to
# release. The table is generated from that layout (make pin-table).
source $flow_dir/pin_positions.tcl
