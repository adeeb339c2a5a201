First placement of the full RTL
===============================

Size
----

The first synthesis of the complete RTL with DEC_LANES = 4 gave 71,624 cells
and 19,927 registers, against the plan's 49,000. One decompressor lane costs
about 6,700 cells (3 lanes: 64,972, 2 lanes: 58,145), so we set DEC_LANES = 2,
which comes nearest 50,000. The registers are the larger part of the excess:

=================================== =========
Unit (register prefix)              Registers
=================================== =========
Compressor lanes (u_stage.g_comp)   5,318
Decompressor lanes, 2 (g_dec)       2,500
Response FIFO (u_sched.u_response)  1,942
Header cache tags (u_hdr_cache)     1,543
Tile slices, 5 (u_sched.g_slice)    1,500
Tags (u_sched.u_tags)               1,309
Write master (u_axi_wr)             1,070
=================================== =========

Flop threshold
--------------

The first placement had a WNS of -83 ps. Its worst path ran from
``g_dec[1].u_dec_lane.group_data_q[88]`` through a ripple of FAx1 carries to
``out_data_q[95]``, and one FAx1 drove a 7 fF wire with a 339 ps slew. Every
flop on it had become RVT: synthesis had left all flops LVT, and the timing
driven placement traded them for RVT. Placement now bars RVT flops, and the
scan enable is timed from the clock edge in place of half a cycle, which had
made 5 ps misses at clock gate SE pins that mean nothing in either mode.

::

    before   worst slack max -83.180   tns max -147.997   SDFHx1_ASAP7_75t_R 15,745 of 17,306
    after    worst slack max -17.580   tns max  -17.580   SDFHx1_ASAP7_75t_L 17,055 of 17,306

The remaining miss was the same adder in lane 0 (seven FAx1 carries, 958 ps
of 940 ps).

Staging regfiles
----------------

The staging regfiles were first turned (R90) so that their pins faced south.
Their M4 rails then ran north beside the M5 straps, and the M5 straps that
the power grid put over them ended at the outer M6 straps, covering only two
thirds of the macro. We stood them upright as a pair with a channel that
opens south, like a tile slice. With that the floorplan check passes, and
the placement came out at +17 ps; the adder path above moved to +71 ps
without any change of its own, so its margin is a matter of placement.

Last run
--------

With the RTL as it stood at the end of the session (57,248 cells, 17,359
registers after scan replacement) the flow gave:

============================= ====================================
Item                          Result
============================= ====================================
Die                           224.59 x 151.20 um, core 54.0%
Placed utilization            59.7% with scan, buffers and taps
WNS, TNS (SS, ideal clocks)   +33.7 ps, 0
Final overflow                0.0995
Scan chains                   seven of 2,170 flops, one of 2,169
Repair                        76 buffers, 90 resized cells
Equivalence with the RTL      equivalent, 17 s
Floorplan check               pass
Synthesis to placement        about 2 minutes on 8 threads
============================= ====================================

The worst paths start at ``axi_wready``. After its 500 ps budget, 16 levels of
logic lead to ``u_stage.u_axi_wr.g_reader[1].read_address_q[6]`` (33.7 ps)
and, in an earlier build, to ``u_stage.u_axi_wr.w_lane_q[1]`` (38.5 ps).
Next come ``g_dec[0].u_dec_lane.pointer_q[6]`` (45 ps) and the decompressor's
sample adder into ``out_data_q``, which missed by 17 ps in one placement.
These go back to the RTL: a registered ``axi_wready`` and a shorter carry
into ``out_data_q`` would leave room for the clock tree and hold repair.

The early sign-off run (constraints, exceptions and taps in both modes) passed
on the placement before the last, with 58,170 cells. It used a draft
configuration with both modes and all three macros listed, because the
committed configuration names only the regfile.

Not checked
-----------

No clock tree, routing, hold or fast corner was run. The equivalence check
compares functional mode only, with scan_en held at 0 and the scan outputs
left out. It counted 17,479 registers in the RTL and 17,477 in the netlist,
which it proved equal without pairing them. The floorplan check was seen to
fail on a layout with one mirrored macro turned to R0 and moved off the pin
grid.
