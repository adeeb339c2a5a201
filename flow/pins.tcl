# Pins of release 1.0

# Every signal pin stays where release 1.0 placed it, so that a parent's
# routing to the block holds from release to release. The table is generated
# from that layout (make pin-table), and the pins are fixed from here on.
source $flow_dir/pin_positions.tcl
