Integration notes
=================

These notes are for the team that places the RFC block in the decode pipe. The ports and their
behaviour are specified in the RFC block interface document, and the block's plan in the RFC block
specification.

Release 2.2
-----------

Release 2.2 is a new layout with release 2.1's outline, grades, port budgets and pins. The change
of function is inside the ring node: its view of the core reset is clocked into ``ring_clk`` again,
so a core reset during a ring access always ends the access with status 1, and the node sends each
response one ``ring_clk`` cycle after the core's acknowledge has fallen, well within the 16 cycles
that the interface allows (Ring). The SRAM clock gates drive their pins with less slew, and the
routed ECO stage takes out the hold buffers that the extracted wires do not need. A netlist simulation
must drive ``ring_node_id``, as for release 2.1. The hand-off views are built as before, from the
whole sign-off runs of release 2.2 (``runs/release_2_2.rst``).

Release 2.1
-----------

Release 2.1 is a new layout with release 2.0's outline, grades, port budgets and pins, and two input
pins more, ring_node_id[1:0] on the west edge (Pins). The parent ties them to the pipe's node number
on the register ring (Ring), so that the same GDS, netlist and abstract serve all four pipes. A
netlist simulation must drive them too, because the netlist gives an open input no value. The
other changes of function are inside the block: the compressor keeps its rate with slower write
responses, the ring node stays idle until ring_clk has clocked its reset in (Clock), and a base
change drops the picture's cached tiles (RFC block interface, Registers). The hand-off views are
built as for release 2.0, from the whole sign-off runs of release 2.1 (``runs/release_2_1.rst``).

Release 2.0 and the 1066 MHz grade
----------------------------------

Release 2.0 is one layout in two speed grades. The 1066 MHz grade runs core_clk at 937.5 ps and is
signed off at level ``rfc_1066``; the 1.0 GHz grade runs it at 1.0 ns and is signed off at level
``rfc``, as every earlier release. Both grades share the GDS, the abstract, the netlists, the pins,
the outline and the power grid, so the block drops into 1.3's slot at either grade. Only the
constraints differ, and with them the timing views, since a view carries the period through the
constraints it is written from.

The AXI AW, W and AR channels now pass a register slice each, so a write address, a write beat and
a read address reach the port one cycle later than in 1.3, and axi_awready, axi_wready and
axi_arready are captured in flops at the block's edge. Each slice passes one beat a cycle while
ready stays high. The ports' behaviour is otherwise as the interface document gives it.

The port delays stay in ps at both grades, because the neighbours' logic and wires do not speed
up with the clock, so the block's own share of each core_clk port path is 62.5 ps smaller at the
fast grade.

.. list-table::
   :header-rows: 1

   * - Ports
     - Delay outside the block
     - Block's share at 937.5 ps
     - Block's share at 1.0 ns
   * - AXI inputs and outputs
     - 500 ps
     - 437.5 ps
     - 500 ps
   * - Fetch inputs and outputs
     - 350 ps
     - 587.5 ps
     - 650 ps
   * - Reconstruction inputs and outputs
     - 400 ps
     - 537.5 ps
     - 600 ps
   * - Ring, on ring_clk at 5 ns
     - 2 ns
     - 3 ns
     - 3 ns

The 30 ps of setup uncertainty comes out of each share at both grades. The whole sign-off runs of
release 2.0 (``runs/release_2_0.rst``) give these figures of the one layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1066 MHz grade
     - 1.0 GHz grade
   * - Worst setup, func SS (``axi_bvalid`` to the write master's B count)
     - +43.7 ps
     - +106.2 ps
   * - Worst hold, both modes, SS / TT / FF
     - +6.9 / +5.9 / +5.5 ps
     - +6.9 / +5.9 / +5.5 ps
   * - Power on the workload, TT
     - 111.0 mW
     - 104.3 mW
   * - Static IR drop, worse rail (3.2 and 3 mW per SRAM)
     - 1.79%
     - 1.69%
   * - Insertion delay and skew, SS, every flop and SRAM clock pin
     - 319.4 ps and 57.6 ps
     - the same
   * - Mean clock arrival at the port registers, SS / TT / FF
     - 276.9 / 214.2 / 180.8 ps
     - the same
   * - Port register skew, SS
     - 18.7 ps (at most 46.9)
     - 18.7 ps (at most 50)

A parent that closes its own paths to the block at 937.5 ps takes the 1066 views; the 1.0 GHz
views are those of the same layout at 1.0 ns. ``make handoff`` writes the shared views into
``build/handoff/`` and each grade's Liberty, SPEF and constraints into ``build/handoff/1066/`` and
``build/handoff/1000/``, with the libraries named ``rfc_1066_SS`` and so on. It fails when either
grade's sign-off folder is missing or was made from another layout, or when a grade's period differs
from its level's configuration. The SRAM clock table is taken at 937.5 ps; at 1.0 ns each setup
figure in it is 62.5 ps larger.

Release 1.3.1
-------------

Release 1.3.1 is release 1.3 (commit a8da473) with one change of function, made in metal alone on
the spare cells of 1.3's layout (ECO 2, RFC block specification, Base registers). Every cell of
1.3 keeps its place and size, fill and taps included, so the base layers are those of 1.3. The
change's wires lie on M1 to M7 and V1 to V6 (first run of the ECO script), and sign-off's frozen
check holds M8, M9, V7 and V8, which carry only power, as they are in 1.3. The ports, every signal
pin, the power pins, the outline, the abstract and the ring protocol are those of 1.3, and the
timing views have the same pins and arcs. The netlist, the GDS and the parasitics change where the
spares were wired, so every view of the hand-off must be taken anew from the layout of 1.3.1.
The change is now part of the RTL (RFC block specification, Base registers), so a layout that the
flow builds afresh holds it in ordinary cells, with no spare in use.

What software sees is a rule that was a request before:

- A write to TILE_BASE0 to 3 or HDR_BASE0 to 3 while STATUS.idle is 0 is refused. The register
  keeps its value and STATUS bit 3 (base_refused) is set. The access still ends with status 0 and
  its response carries the written data, so only bit 3, or a read of the base, shows the refusal.
- Bit 3 is cleared by writing 1 to it. It resets to 0 with the core and keeps its value over a ring
  reset.
- Software that already writes the bases only after setting CTRL.drain and seeing STATUS.idle at 1
  sees no other change. It should read STATUS after writing the bases and take bit 3 at 1 as a
  fault of its own sequence.

The flop that holds bit 3 is on scan chain 6, which grows from 2,240 to 2,241 flops, so a tester
program of 1.3 must take the new length. Chains 0 to 4 and 6 now hold 2,241 flops and chains 5
and 7 hold 2,240.

The whole sign-off run of 1.3.1 (``runs/eco2.rst``) gives the figures of 1.3 in the sections below
with two exceptions: setup slack in func mode is +51.2 ps at SS and +214.7 ps at FF (1.3: +50.9 and
+216.1 ps), the second on the staging read enable's path from ``axi_wready``, whose wire runs beside
one that the router moved for the change. Hold, clock insertion, skew, port register skew, clock
slew, power (101.17 mW) and IR drop are those of 1.3. The paths through the change have at least
80.3 ps of setup slack (func SS) and 24.1 ps of hold slack (FF). The hand-off views of 1.3.1,
built from the ECO layout in the release run, agree with the block within 5.3, 3.2 and 1.6 ps at
SS, TT and FF at the eight checked ports, as 1.3's do, and its written func constraints read back
+52.3 ps of setup and +13.7 ps of hold at SS.

Release 1.3
-----------

Release 1.3 is a power and hold recovery of release 1.2 (RFC block specification, SRAM clock gating
and Hold repair). Its function, ports, outline, floorplan, scan plan and every signal pin's layer,
shape and place are those of 1.2, and so of 1.0, so the abstract drops into the same place and the
parent's routing to the block stays as it is. The netlist, placement and clock tree are new, so
every view, parasitics file and constraint file of the hand-off must be taken anew.

- Power on the sign-off workload is 101.2 mW at TT (1.2: 163.5 mW), of which 72 mW is the
  specification's 3 mW for each SRAM that sign-off adds to every macro. Each SRAM port is now
  clocked only in the cycles in which it is enabled, through a clock gate of its own, so the
  macros' clock-pin energy falls from 69.9 to about 8 mW on this workload. A parent that budgets
  the block's power from its own traffic should count 2.69 pJ for each enabled cycle of each of the
  26 SRAM ports (20 tile cache, 2 header cache, and the staging register files' read and write
  ports).
- The SRAMs are clocked on every shift cycle, as before, because the gates take scan_en on their
  test input. Their contents after a scan test are undefined, as they were.
- Clock: the mean arrival at the registers, which the port budgets count from, is 283.6 ps at SS,
  216.8 ps at TT and 180.5 ps at FF in sign-off (1.2: 278.3, 212.2 and 176.5). Insertion delay is
  332.6 ps and skew 64.1 ps at SS (1.2: 325.4 and 70.1). The port registers sit within 21.7 ps of
  the mean at SS.
- Hold inside the block is +5.6 ps at FF in both modes (1.2: +6.7), and setup in func mode +50.9 ps
  at SS (1.2: +42.0). Static IR drop is 1.66% on the worse rail (1.2: 2.68%).

Release 1.2
-----------

Release 1.2, commit e2130a3, is a new layout built by the flow from the RTL that holds ECO 1's
rule, with 105 groups of spare cells for later metal-only changes (RFC block specification, Spare
cells). Its function is 1.1's, so a parent that took 1.1 sees no change in behaviour. The ports,
the outline, the power pins, the abstract's obstruction and every signal pin's layer, shape and
place are those of releases 1.0 and 1.1, so the abstract drops into the same place and the
parent's routing to the block stays as it is. Timing changes: every view, parasitics file and
constraint file of the hand-off must be taken anew, since the netlist, the placement and the clock
tree are new.

The pins stay where 1.0 put them because the floorplan places each one from a table generated from
1.0's routed layout (``flow/pin_positions.tcl``, ``make pin-table``), fixed, and nothing later moves
them. ``make check-floorplan`` fails on any pin that differs from the table, in CI on the placed
layout and in ``make signoff`` on the routed one, and sign-off's ``[frozen]`` table fails on any pin
or pin order that differs from the floorplan's. A later release keeps the pins by keeping the
table; a change of a pin means a new table from a new release's layout, and the parent must then
route to it.

- The clock tree has 105 spare flops among its sinks. The mean clock arrival at the registers,
  which the port budgets count from, is 278.3 ps at SS (1.1: 275.8), 212.2 ps at TT (210.5) and
  176.5 ps at FF (175.2) in sign-off. Insertion delay is 325.4 ps and skew 70.1 ps (321.5 and
  64.1 in 1.1).
- Hold inside the block is +6.7 ps at FF in sign-off (1.1: +8.0), and setup in func mode +42.0 ps
  at SS (1.1: +62.7) (runs/release_1_2.rst, Release run).
- ``make handoff`` passes: at the eight ports of the check the timing views agree with the block
  within 0.1 ps at every corner. The candidate's SS view had read recon_data[0]'s hold 13.7 ps low,
  because the layout tool, which writes the views, times two inputs of a gate on one net as
  switching together, and OpenSTA one by one; synthesis no longer builds such cells where a
  narrower cell serves. Note that 869 such pin groups remain, and for them OpenSTA reads the early
  edge later than the layout tool.

Release 1.1 was release 1.0 with ECO 1 made on the routed layout; its port slacks moved by at most
0.7 ps against 1.0 (runs/eco1.rst). The power, clock and port timing figures of the sections below
are release 1.3's; those that name the 1.2 candidate are marked as its own and were not measured
again.



Hand-off views
--------------

``make handoff`` builds the views from the routed layout in ``build/rfc`` and the parasitics of the
sign-off runs of both levels in ``build/signoff/rfc_1066`` and ``build/signoff/rfc``, so ``make signoff`` must run first, and
``make sram-table-doc`` if the SRAM clock table document is to match that layout. The target starts
from an empty ``build/handoff/`` and fails when an input is missing or empty, when the parasitics
come from another layout (``make signoff`` records the sha256 of the DEF that each sign-off run
read, and the target compares it with the layout's), when a view comes out missing or empty, or
when one of the checks below fails. On the 1.2 candidate it failed at one figure of the SS timing
view (Release 1.2 above); on releases 1.2 and 1.3 it passes. Logs and the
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

Both netlists keep the instance paths of the RTL for the 24 macros and the 130 clock gates (104
before release 1.3 and the 26 SRAM clock gates), for example ``u_stage.g_lane[0].u_regfile.u_macro``,
``u_sched.g_slice[0].u_slice.g_bank[0].u_sram.u_macro``,
``u_sched.g_slice[0].u_slice.g_bank[0].u_sram.u_gate_clock.u_icg`` and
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
floorplan's spans. The positions below are those of releases 1.0 and 1.1 (commit 035348a and
later) and release 1.2, which keeps them (Release 1.2 above); the 1.2 candidate's differed. Positions run from the west end of the north and south edges and from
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
     - 0.72 to 141.84
     - fetch_rsp_data along the whole edge, fetch_req_* and the response handshake from 71.1 to
       90.6
   * - South
     - M5
     - 341
     - 1.87 to 112.46
     - core_clk at 1.87, recon_data from 3.0 to 62.4, recon_valid, recon_ready and the tile
       address from 77.2 to 108.6
   * - West
     - M4
     - 39
     - 0.72 to 150.34
     - scan_in spread over the edge, scan_en at 81.9, ring_*, both resets, ring_clk and test_mode
       from 138.5 to 148.5, scan_out from 140.7 to 144.6

The three inputs that the block does not read (axi_bresp[0], axi_rresp[0] and axi_rlast) sit at the
ends of the north edge, at 0.72, 202.90 and 203.04 um, away from their channels.

ring_node_id[0] and ring_node_id[1], added in release 2.1, sit on the west edge at 138.54 and
138.68 um, just below ring_rst_n. Every other pin is where release 1.0 placed it.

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
the 21 M9 straps of each net. The whole sign-off run of release 1.3 found 1.59% on VDD and 1.66% on
VSS (11.6 mV), worst at the lane 0 staging register file (release 1.2: 2.58% and 2.68%, 18.8 mV).
Drops add up across the hierarchy, so the 3% per rail of the specification leaves about 1.3%
(9 mV) for the top's grid down to the M9 pins, unless the share is agreed anew. The drop follows
the workload's power, so a parent whose traffic enables the SRAMs more often should allow for
release 1.2's figure.

Clock
-----

core_clk must arrive at the southwest corner, where the pipe's clock spine ends. A trunk on M6 and
M7 carries it to a root near the centroid of the sinks. The parent sees the following, from the
clock report and the whole sign-off run of release 1.3.

============================================== ========== ========== ==========
Figure                                         SS         TT         FF
============================================== ========== ========== ==========
Mean arrival of core_clk at its registers      283.6 ps   216.8 ps   180.5 ps
Insertion delay to the latest sink, with       332.6 ps   -          -
derate (limit 350 ps)
Skew across flops and SRAM clock pins          64.1 ps    -          -
Port register skew against the mean            21.7 ps    14.3 ps    9.7 ps
============================================== ========== ========== ==========

Every SRAM clock pin is driven by a clock gate of its own inside the block, so the macros take no
clock edge in a cycle in which their port is not enabled, except in shift mode.

ring_clk is asynchronous to core_clk, reaches the ring node's port registers at 102.5 ps on average
at SS in release 1.3 (sign-off's clocks check), and may be stopped while the ring is idle. It may
start after core_rst_n rises, if ring_rst_n has been low since power-up. ring_rst_n may then rise
before or after ring_clk starts.

Timing at the ports
-------------------

The port budgets count from the mean clock arrival at the registers, which the timing views
include. The constraints set a hold budget of 0 ps at every input against that arrival, so a
neighbour must launch no earlier than the block's mean arrival. The slacks below are release 1.3's,
from the sessions that wrote the timing views, on sign-off's parasitics, whose constraints have no
port driver (``make handoff`` on the release layout).

============================================== ========== ========== ==========
Figure                                         SS         TT         FF
============================================== ========== ========== ==========
Worst setup slack, timing view session         +60.2 ps   +167.4 ps  +220.5 ps
Worst hold slack, timing view session          +13.8 ps   +8.3 ps    +5.6 ps
Worst setup / hold slack, whole sign-off run   +50.9 /    +161.6 /   +216.1 /
                                               +13.7 ps   +8.2 ps    +5.6 ps
============================================== ========== ========== ==========

Hold inside the block is +5.6 ps at FF in sign-off, and the layout tool's timer reads +5.6 ps on
the same parasitics. A parent's flat timing sees the block's wires beside its own and may read a
few ps less. The block's repair keeps 5 ps of margin over its own estimate at global route, and
nothing more was set aside for the parent, so a parent that reads a hold miss inside the block
should first compare its parasitics and derates with sign-off's, and only then ask for an ECO of
the block. At the ports the hold slack is what the neighbours' clock arrival makes it. Clocked at
the block's pin, the inputs of the table below miss hold by 160 to 217 ps at SS, because the
registers behind them see the edge that much later, so the top must clock the logic on the north,
east and south edges close to the block's mean arrival, as the budgets assume.

In the comparison of the views with the block, port delays count from the clock edge at the
block's core_clk pin, because the view holds no registers. A view that reads more slack than the
block fails ``make handoff`` beyond 10 ps at every port, and one that reads less fails beyond
10 ps where the block's slack is under 100 ps.

======================= =========== =========== =========== ===========
Port at SS              Setup,      Setup,      Hold,       Hold,
                        block (ps)  view (ps)   block (ps)  view (ps)
======================= =========== =========== =========== ===========
fetch_req_valid         440.0       441.6       -168.8      -168.9
fetch_req_tile_x[0]     434.0       433.9       -159.6      -159.5
recon_valid             397.0       396.7       -209.0      -214.2
recon_data[0]           642.9       643.0       -182.5      -183.1
axi_rvalid              386.4       386.3       -216.5      -216.4
axi_arvalid             -80.0       -80.0       383.8       383.6
fetch_rsp_valid         -58.5       -58.9       552.1       551.9
recon_ready             -167.2      -167.8      444.1       443.8
======================= =========== =========== =========== ===========

At SS the views agree with the block within 5.3 ps (recon_valid's hold, which the view reads lower,
on the safe side), at TT within 3.2 ps and at FF within 1.6 ps, so the views pass at every corner
(release 1.3, ``make handoff``). Release 1.2's views agreed within 0.1 ps at these ports. The
candidate for 1.2 had failed at recon_data[0], whose path then ran through an AO32x1 with two
inputs on one net that the layout tool, which writes the views, times as switching together; such
cells are kept out of synthesis since release 1.2. The views of OpenROAD's own
``write_timing_model`` were tried in place of the layout tool's for 1.2 and were optimistic by up to
185 ps at the same ports, so the layout tool's views stand.

The written constraints, read back on the netlist at SS, give a worst setup and hold slack of
+52.3 and +13.7 ps in func mode and +196.6 and +13.7 ps in shift mode, against sign-off's +50.9
and +13.7 ps and +196.6 and +13.7 ps. The small difference in setup comes from the register that
the port delays count from, which the written file picks for all three corners while sign-off
picks it at each corner.

Resets
------

core_rst_n resets the AXI interface as well as the core, so the memory fabric's port must be reset
with it. To reset the core alone while the fabric runs, software sets CTRL.drain, waits for
STATUS.idle and only then asserts core_rst_n. Every register then returns to zero, and the base
registers must be written again before traffic resumes. recon_valid and fetch_req_valid stay low
from the fall of core_rst_n until the bases have been written again (RFC block interface, Clocks,
resets and modes).

Memory
------

The block assumes that the header area of a picture reads as zero before any of its tiles is
written, so that an unwritten tile reads as samples of 512. Software clears the header area when it
allocates a picture. Tile slots need no clearing.

TILE_BASE and HDR_BASE are 4 KB aligned. A slot that straddles a 4 KB boundary is read and written
in two bursts, so the fabric never sees a burst across a 4 KB boundary.

Ring
----

Each of the four decode pipes has its own node number, which the parent sets by tying the block's
two ring_node_id pins to that number (0 to 3), so that one hard block serves all four pipes. The ring master must wait for a response before it sends the next request.
A core reset that falls during an access ends it with status 1, whenever it falls against
ring_clk, so the master always gets its response and the ring never waits for a ring reset.

Metal-only changes
------------------

From release 1.2 on, the layout carries about 105 groups of spare cells (104 in the 1.2 candidate,
105 in releases 1.2 and 1.3), so that a small fix can be made in
the metal and via layers alone, leaving the base layers of a taped-out block as they are. The RFC
block specification (Spare cells) gives the mix of each group, its pitch and the reasons. Every
spare is named ``spare_GROUP_KIND`` (``spare_g042_oa21_0``), is fixed, and has its inputs on the
tie nets ``spare_GROUP_low`` and ``spare_GROUP_high`` of its group and its outputs open. The spare
flop's clock pin is already on the nearest leaf of the clock tree, and its scan pins are tied low.
``make spare-report`` lists the groups with their place and the unit they sit in, and checks all
of this on a layout (``build/rfc/reports/spares.txt``).

After a metal-only change the report counts a spare as used once one of its inputs has left the
tie nets of its group or an output drives a net. It lists every used spare with the nets that it
drives and, for a flop, its scan chain, and gives the count for each group and in all. A used
spare may keep inputs on its own group's tie nets (an AO22 with one input tied, for an AND). The
report fails on a used spare with an input on another group's tie net or left open, on an output
that shares its net with another driver, and on a spare flop whose SI has left its tie net but
which is on no chain, or whose SE is not on the scan enable of the chain's other flops. The
floorplan check and the scan flush count such a flop as a chain flop, so the chains must still
differ by one flop at most.

Such a change is written as a script on the routed database, like ECO 1's. It takes the nearest
groups from the report, clears the do-not-touch flag of the spares it uses, takes their inputs off
the tie nets and connects them and their outputs to the nets of the change. The wires of every net
whose pins changed are destroyed, and the incremental global router and the detailed router route
them again. A spare flop that must shift in scan joins its chain next to a neighbouring flop, as
ECO 1's flops did. Sign-off holds it to a metal-only change with:

.. code-block:: toml

   [frozen]
   start = "build/rfc/final.def"
   keep = ["pins", "pin_order", "outline", "base_layers", "clock_tree"]
   except = ["spare*"]
   reason = "the change rewires spare cells in metal, which keeps every cell in its place"

   [[goal]]
   figure = "cells_added"
   max = 0

   [[goal]]
   figure = "cells_moved"
   max = 0

The nets_rerouted goal counts the nets whose pins change, from the script, plus about 15% for
neighbours that the detailed router moves aside (run record of ECO 1, Nets routed again).

Release 1.3.1 was the first such change. Its sign-off level, rfc_eco2, kept the same items
without an exception for the spares, added the layers M8, M9, V7 and V8, which carry only power,
and set cells_resized to at most 0 as well. Its nets_rerouted goal was 100, twice the 50 nets that
the change was counted to rewire. The change has since been rolled into the RTL, and the ECO's
script, notes and sign-off level stay in the history at commit a36bb23.

ECO 1's script (``eco/eco1.tcl`` in commit 5202a24) holds the general steps that a script that adds
cells starts from: registers found by their RTL name, a new scan flop on the leaf of the register
beside it and in that register's chain, placement at the mean of the start cells on its nets with
every start cell locked, fillers out and back, incremental routing of the changed nets, and the
counts of cells added, moved and resized.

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
