Integration notes
=================

These notes are for the team that places the RFC block in the decode pipe. The ports and their
behaviour are specified in the RFC block interface document, and the block's plan in the RFC block
specification.

Hand-off views
--------------

``make handoff`` builds the views from the routed layout in ``build/rfc`` and the parasitics of the
last sign-off run in ``build/signoff/rfc``, so ``make signoff`` must run first, and
``make sram-table-doc`` if the SRAM clock table document is to match that layout. The target starts
from an empty ``build/handoff/`` and fails when an input is missing, empty or older than the layout,
when a view comes out missing or empty, or when one of the checks below fails. Logs and the
tables of the checks go to ``build/handoff/check/``. The SRAM clock table document is copied as
committed and names the layout it was made from.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - View
     - Files
     - Source
   * - Layout
     - rfc.gds
     - the merged GDS of the flow
   * - Abstract
     - rfc.lef
     - the layout tool's ``write_abstract_lef``
   * - Netlist for simulation
     - rfc.v
     - the routed layout, without tap, fill and decap cells
   * - Netlist for LVS
     - rfc_lvs.v
     - the routed layout, every cell, with VDD and VSS
   * - Timing, one file a corner
     - rfc_SS.lib, rfc_TT.lib, rfc_FF.lib
     - the layout tool's ``write_timing_model``, one session a corner
   * - Constraints of the timing views
     - rfc_func_timing_model.sdc
     - the functional constraints without ``set_driving_cell``
   * - Parasitics, one file a corner
     - rfc_SS.spef, rfc_TT.spef, rfc_FF.spef
     - copies of the sign-off extraction
   * - Constraints, one file a mode
     - rfc_func.sdc, rfc_shift.sdc
     - the timer's ``write_sdc`` on the routed layout
   * - Per-SRAM clock table
     - sram_table_slow.txt, sram_table_fast.txt, sram_clock_table.rst
     - the clock report of the layout, and the SRAM clock table document

The GDS holds the whole layout except the SRAMs. The kit ships no layout for its memory models, so
the cells fakeram7_256x32, fakeram7_256x34 and fakeregfile_64x64 are empty in the GDS, and the
integration must fill them with the memories' own layout.

Both netlists keep the instance paths of the RTL for the 24 macros and the 104 clock gates, for
example ``u_stage.g_lane[0].u_regfile.u_macro``,
``u_sched.g_slice[0].u_slice.g_bank[0].u_sram.u_macro`` and
``g_dec[0].u_dec_lane.u_align_gate.u_icg``. The target prints a few of these names and fails if any
macro or clock gate has lost its name.

Each timing view is written in a session with one corner's libraries and the sign-off parasitics of
that corner, so that no arc of another corner ends up in it. The constraints of the views set no
driving cell on the ports, because the model would count it into every arc from core_clk while the
top counts its own driver. The views cover func mode (scan_en and test_mode at 0) and contain the
clock insertion delay and every path between a port and a register. Their setup and hold checks
already hold the 5% derates of the constraints, while their arcs from core_clk to the outputs are
nominal, so the top must derate those by 5% as it derates its own cells. The layout tool
leaves out path exceptions given with -to or -through, which here are only the handshake bounds
between ring_clk and core_clk inside the block. The SRAMs have typical views only, so every path
through an SRAM is an estimate, and each Liberty file says so in its header comment.

Each timing view is read back by the timer in a small top that instantiates the block, with the
constraints of the views, and compared with the routed block at the same corner on the same
parasitics. The comparison takes setup and hold slack at eight ports (fetch_req_valid,
fetch_req_tile_x[0], recon_valid, recon_data[0], axi_rvalid, axi_arvalid, fetch_rsp_valid and
recon_ready) and fails when the two differ by more than 10 ps. That bound is 1% of the clock period
and close to the 8 ps hold uncertainty, the smallest margin in the constraints. A model that is
further off would move a hold result at the top by more than that margin is meant to cover.

The constraints of each mode are read on the routed layout with SS, TT and FF loaded and written
back by the timer, so the file sources nothing and every number is resolved. The port delays count
from the clock arrival at one register, the one nearest the mean arrival of its clock at all three
corners, named with ``-reference_pin``. A comment above the port delays names that register and
gives the mean arrival at each corner. Each written file is read back on rfc.v at SS with the
sign-off parasitics, and the target fails on an unconstrained endpoint or a query that matches
nothing. With the kit's libraries, OpenSTA passes no clock edge through a clock gate whose test
enable is held at 1, so in shift mode the registers behind the 104 clock gates would go untimed.
The read-back takes a copy of the sequential libraries without that condition on the gates' clock
arcs, and a top that times shift mode needs the same.

The abstract has the outline of 225.234 x 151.470 um, every signal pin on its layer and place as
routed, and the power pins on M9. Every layer from M1 to M9 is blocked over the whole outline, so
the top routes nothing across the block and meets no spacing rule against wires it cannot see. The
target reads the abstract back and compares each pin with the layout.

Pins
----

Signal pins are 0.024 um wide and reach 0.084 um into the block, on M5 on the north and south
edges and on M4 on the east and west edges, at least 0.144 um apart. Pin placement follows the
floorplan's spans, but each layout places the pins again, so the positions below are those of the
layout of commit 937855d. Positions run from the west end of the north and south edges and from
the south end of the east and west edges, in um.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 18 56

   * - Edge
     - Layer
     - Pins
     - Span
     - Ports
   * - North
     - M5
     - 656
     - 0.72 to 203.04
     - axi_w* from 11.8 to 63.9, axi_aw* and axi_b* from 73.0 to 94.6, axi_ar* from 112.6 to
       120.1 and axi_r* from 117.5 to 184.9
   * - East
     - M4
     - 347
     - 0.72 to 146.02
     - fetch_rsp_data along the whole edge, fetch_req_* and the response handshake from 71.1 to
       90.6
   * - South
     - M5
     - 341
     - 1.87 to 108.58
     - core_clk at 1.87, recon_data from 3.0 to 62.4, recon_valid, recon_ready and the tile
       address from 77.2 to 108.6
   * - West
     - M4
     - 37
     - 0.72 to 150.34
     - scan_in spread over the edge, scan_en at 81.9, ring_*, both resets, ring_clk and test_mode
       from 143.0 to 149.0, scan_out from 133.6 to 147.7

The three inputs that the block does not read (axi_bresp[0], axi_rresp[0] and axi_rlast) sit at the
ends of the north edge, at 0.72, 202.90 and 203.04 um, away from their channels.

Power
-----

The block takes VDD and VSS on M9 straps that run north over the core, from y = 2.151 to
149.319 um. They are the block's only supply pins.

======= ======= ======== =========== ======================= =========
Net     Layer   Straps   Width (um)  x of the straps (um)    Pitch (um)
======= ======= ======== =========== ======================= =========
VDD     M9      21       0.48        4.88 to 220.88          10.8
VSS     M9      21       0.48        3.92 to 219.92          10.8
======= ======= ======== =========== ======================= =========

Each VSS strap lies 0.96 um west of a VDD strap. Below them run the M8 straps (0.48 um wide,
10.8 um pitch, east), and stacked vias where M9 crosses the M6 straps take the supplies down to the
M6 and M5 straps and the M1 and M2 rails. All of this lies under the abstract's obstruction.

The static IR drop was computed by sign-off with every SRAM active at 3 mW and ideal supplies at
the 21 M9 straps of each net. The seventh whole sign-off run, on the layout of commit 937855d,
found 2.57% on VDD and 2.68% on VSS (18.8 mV), worst at the lane 0 staging register file. Drops
add up across the hierarchy, so the 3% per rail of the specification leaves about 0.3% (2 mV) for
the top's grid down to the M9 pins, unless the share is agreed anew.

Timing at the ports
-------------------

The figures below are from the layout of commit 937855d (the snapshot), with the parasitics of the
seventh whole sign-off run. They will be replaced by those of the released layout.

The port budgets count from the mean clock arrival at the registers, which is the block's
insertion delay. The arrivals come from the sessions that wrote the constraints, with the port
driver, and the slacks from the sessions that wrote the timing views, whose constraints have no
port driver.

============================================== ========== ========== ==========
Figure                                         SS         TT         FF
============================================== ========== ========== ==========
Mean arrival of core_clk at its registers      291.3 ps   224.5 ps   187.8 ps
Worst setup / hold slack, timing view session  +28.5 /    +174.3 /   +233.3 /
                                               +9.9 ps    +8.5 ps    +7.2 ps
Largest difference, timing view to block       6.4 ps     3.4 ps     3.3 ps
============================================== ========== ========== ==========

In the comparison of the views with the block, port delays count from the clock edge at the
block's core_clk pin, because the view holds no registers. The slacks at SS show what that means
for a neighbour clocked at the pin itself. Every input misses hold by 170 to 220 ps, because the
registers behind it see the edge about 290 ps after the pin. The top must therefore clock the logic
on the north, east and south edges close to the block's mean arrival, as the budgets assume.

======================= =========== =========== =========== ===========
Port at SS              Setup,      Setup,      Hold,       Hold,
                        block (ps)  view (ps)   block (ps)  view (ps)
======================= =========== =========== =========== ===========
fetch_req_valid         534.2       534.3       -217.3      -223.8
fetch_req_tile_x[0]     490.4       490.4       -168.0      -168.6
recon_valid             461.7       461.7       -220.6      -220.7
recon_data[0]           355.4       355.0       -175.7      -175.8
axi_rvalid              415.0       415.0       -213.1      -213.1
axi_arvalid             -112.8      -113.4      426.2       426.0
fetch_rsp_valid         -40.4       -41.1       420.8       420.6
recon_ready             -214.0      -214.6      465.4       465.3
======================= =========== =========== =========== ===========

The largest difference at every corner is the hold figure at fetch_req_valid (6.4, 3.4 and 3.3 ps
at SS, TT and FF), where the view is the more pessimistic. It lies between the layout tool's timer,
which writes the view, and OpenSTA, which reads it, since the layout tool's own timing of the block
at SS gives the view's figure. Every other figure agrees within 1 ps.

The written constraints, read back on the netlist at SS, give a worst setup and hold slack of
+19.2 and +10.4 ps in func mode and +177.0 and +10.4 ps in shift mode. Sign-off gave +18.5 and
+10.4 ps, and +181.5 and +10.4 ps, on the same layout. The difference in setup comes from the
register that the port delays count from, which the written file picks for all three corners while
sign-off picks it at each corner. With sign-off's register at SS put in its place, the read-back
gave exactly sign-off's figures in both modes.

Clock and resets
----------------

core_clk must arrive at the southwest corner, where the pipe's clock spine ends. Its insertion delay
inside the block is at most 350 ps at SS, and the integration timing should use the block's Liberty
views, which include it. ring_clk is asynchronous to core_clk and may be stopped while the ring is
idle.

core_rst_n resets the AXI interface as well as the core, so the memory fabric's port must be reset
with it. To reset the core alone while the fabric runs, software sets CTRL.drain, waits for
STATUS.idle and only then asserts core_rst_n. Every register then returns to zero, and the base
registers must be written again before traffic resumes.

Memory
------

The block assumes that the header area of a picture reads as zero before any of its tiles is
written, so that an unwritten tile reads as samples of 512. Software clears the header area when it
allocates a picture. Tile slots need no clearing.

TILE_BASE and HDR_BASE are 4 KB aligned. A slot that straddles a 4 KB boundary is read and written
in two bursts, so the fabric never sees a burst across a 4 KB boundary.

Ring
----

Each of the four decode pipes has its own node number, set by the parameter NODE_ID at
instantiation. The ring master must wait for a response before it sends the next request.

What was not checked
--------------------

- The SRAMs have typical timing views only, used at every corner under a 10% derate, so every
  timing, power and IR figure that involves them is an estimate. They have no layout, so DRC and
  LVS take them as black boxes by their LEF pins.
- The kit has no antenna rules, so no antenna check ran, and the abstract carries no antenna
  values for the top's nets into the block's pins.
- The DRC deck ran on sampled windows of the die (74 of 368 in the seventh sign-off run), not on
  the whole layout.
- LVS traced the GDS's metal and vias to the cells' pins without device extraction, since the kit
  has no LVS deck. The LVS netlist of the hand-off was not compared with any extracted netlist.
- The timing views were compared with the block at eight ports in func mode. Shift mode has no
  timing view. The written constraints were read back at SS only.
- The netlists were not simulated by the hand-off target, and the abstract was not placed in a
  top-level layout.
