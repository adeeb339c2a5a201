# Ring side of rfc in generic gates, after the RTL has been read with its hierarchy kept

hierarchy -top rfc

# the four instances, each of which must exist
select -assert-count 1 rfc/u_core_reset
select -assert-count 1 rfc/u_core_reset_ring
select -assert-count 1 rfc/u_ring_reset
select -assert-count 1 rfc/u_ring_node

# The glue is the combinational logic of rfc in their input cones, which holds the inverter on
# core_in_reset. Every other net that crosses the cut becomes a port of rfc_ring_side.
select -set kept rfc/u_core_reset rfc/u_core_reset_ring rfc/u_ring_reset rfc/u_ring_node
select -set ring_side @kept %ci1 %cie* @kept %u
submod -name rfc_ring_side @ring_side
hierarchy -top rfc_ring_side

# generic gates
flatten
proc
opt -nodffe -nosdff
techmap
opt -fast
dfflegalize -cell $_DFF_P_ x -cell $_DFF_PN0_ x
abc -g AND,OR,XOR,MUX
opt_clean -purge

# checks of the result
check -assert
select -assert-count 1 rfc_ring_side/w:ring_request
select -assert-count 1 rfc_ring_side/w:ring_acknowledge
select -assert-count 1 rfc_ring_side/w:core_reset_n
select -assert-min 1 t:$_DFF_PN0_
select -assert-none t:* t:$_AND_ %d t:$_OR_ %d t:$_XOR_ %d t:$_MUX_ %d t:$_NOT_ %d t:$_DFF_P_ %d t:$_DFF_PN0_ %d
