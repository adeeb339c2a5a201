# Pins of release 1.0

# Every signal pin stays where release 1.0 placed it, so that a parent's
# routing to the block holds from release to release. The table is generated
# from that layout (make pin-table), and the pins are fixed from here on.
source $flow_dir/pin_positions.tcl

# The node number pins came after release 1.0. They take free tracks just
# below the ring reset, so that every pin of release 1.0 stays in place.
place_pin -pin_name {ring_node_id[0]} -layer M4 -location {0.042 138.540} -pin_size {0.084 0.024}
place_pin -pin_name {ring_node_id[1]} -layer M4 -location {0.042 138.684} -pin_size {0.084 0.024}
