Floorplan
=========

The RFC block is a rectangle of 3:2 with its long side north. Its outline was derived from the
synthesized netlist at 54% utilization and frozen with the RTL, and the macros are arranged along
the data flow: the tile cache array east of center with the decompressor band above it, the write
staging and header cache along the north edge, the compressor in the southwest, and the fetch
scheduler between the array and the east edge.

Outline
-------

The outline is a fixed 225.234 x 151.470 um die (34,116.2 um2), with a core of 4,091 sites by
545 rows (220.914 x 147.150 um) inside a margin of eight rows (2.16 um) on each side. The floorplan
script draws these numbers, and the floorplan check fails on any other die or core. An RTL change
moves only the utilization, which both report.

The numbers were derived once, from the netlist at the RTL freeze (DEC_LANES = 2, 57,783 cells).
Cell areas are the footprints of the LEF views.

========================= ============ =================================
Item                      Area (um2)   Note
========================= ============ =================================
Standard cells            9,327.5      57,783 cells, before scan
Macros                    8,240.7      20 x fakeram7_256x32 (8.36 x 42.0), 2 x fakeram7_256x34
                                       (8.93 x 42.0), 2 x fakeregfile_64x64 (8.36 x 28.0)
Core at 54%               32,533.7     drawn as 220.914 x 147.150 um, 32,507.5 um2
========================= ============ =================================

The core width is sqrt(1.5 x 32,533.7) = 220.9 um, rounded to 4,091 sites of 0.054 um, and the
height is two thirds of it, rounded to 545 rows of 0.27 um. The plan's estimate was 216 x 144 um;
the netlist has more registers than the cell budget assumed.

The pair buffer ahead of the compressor, added after the freeze, brought the netlist to 62,279
cells and 9,724.9 um2, 55.3% of the frozen core (floorplan log of the build of that change).

Scan replacement adds 0.073 um2 to each flop, about 1,300 um2, so the placed standard-cell area is
near 11,000 um2 before repair. Halos and channel mouths leave about 19,800 um2 of rows, and global
placement runs at a target density of 0.60.

Tile cache array
----------------

Each of the five slices has two columns of two bank macros. Banks with
p = 0 (b = 0, 1) form the left column, mirrored (MY) so that their pins face
east. Banks with p = 1 (b = 2, 3) form the right column in R0, pins west.
Bank q = 1 sits 0.96 um above q = 0. The lowest read data pin of the upper
macro lies 48 nm above its edge, and with the macros abutted the router could
reach it only within spacing of the lower macro's obstruction. The bank
registers and the crossbar slice of bits 32k+31:32k sit in the channel
between the columns.

The channel width comes from the slice logic. A slice holds about 300
registers (bank address, write data, read data for four banks) and its
share of the crossbar, about 200 um2 of cells after scan. A channel of
6.0 um between the 2 um halos gives 504 um2 beside the 84 um columns, so the
slice logic fills it to about 40% and leaves room for buffers and hold
repair at the macro pins.

============================ ================================================
Size                         Derivation
============================ ================================================
Column height                2 x 42.0 + 0.96 = 84.96 um
Slice width                  2 x 8.36 + 2 x 2.0 (halos) + 6.0 = 26.72 um
Gap between slices           2.0 um, where the backs of two columns meet
Array width                  5 x 26.72 + 4 x 2.0 = 141.60 um
Array position               x 60.83 to 202.43, y 8.16 to 93.12 um
East strip                   20.0 um for the scheduler, tags and response FIFO
South strip                  6.0 um below the array
Decompressor band            y 94.2 um to the north edge, x 90.7 to 202.4 um
============================ ================================================

The east strip holds the request queue, tags and the six-entry response FIFO
(about 3,700 registers, 1,600 um2 with logic). At 20 um by 147 um it fills to
about 55%. The array sits 6 um above the core's south edge, so the channel
mouths at the bottom stay open for the fill and fetch wiring.

Soft blockages of 2 um cover both mouths of every slice channel and the
south mouth of the staging and header channels, so that placement keeps
these entries free for the wires into the channels.

North edge macros
-----------------

The staging regfiles form a pair like a slice in the northwest corner: lane 0
mirrored with its pins east, lane 1 in R0 with its pins west, and a 6 um
channel between them. The channel opens south onto the compressor lanes, which
write the regfiles, and the AXI write channel pins lie directly above. The
pair is 26.72 um wide and 28 um tall.

The header cache is a second pair (SRAM 0 mirrored, SRAM 1 in R0) against
the north edge at the west end of the array, x 60.8 to 88.7 um and y 105.0 to
147.0 um. It lies between the staging and the decompressor band, next to the
read master's header path, and 13 um above the array's top halo.

All macro origins lie on a multiple of 0.048 um, the pitch of M4 and M5, so
that the macro pins meet their routing tracks in both orientations.

From release 1.3 each macro clock pin is driven by a clock gate of its own,
which the tree step places 3 um out from the macro edge that carries the pin,
in the channel that the pins face. With the bank registers there, a slice
channel holds four such gates, each 0.3 to 0.65 um wide.

Pins
----

========================== ================ ==================================
Ports                      Edge             Span
========================== ================ ==================================
axi_aw*, axi_w*, axi_b*    north            west half, over the staging
axi_ar*, axi_r*            north            east half up to the array's east end
fetch_*                    east             whole edge
recon_*                    south            3 um to the middle
ring_*, core_rst_n, scan_* west             whole edge
core_clk                   south            first 2 um from the southwest corner
========================== ================ ==================================

Signal pins are on M4 (east and west) and M5 (north and south), at least
0.144 um apart. Up to the candidate for release 1.2 (commit 4c7d087), the pin
placer placed them again after the first global placement, so that each lay
near its logic within its span, and every new netlist moved them: the 1.2
candidate moved 1,367 of 1,381. Parents route to release 1.0's pins, so from
release 1.2 on the floorplan places every signal pin at its place in 1.0 from
a generated table (flow/pin_positions.tcl, scripts/pin_table.py, make
pin-table), and the floorplan check and sign-off's frozen table hold them
there.

Power grid
----------

======= ================================= ==================================
Layer   Shapes                            Pitch
======= ================================= ==================================
M1, M2  rails on the rows                 0.54 um (VDD and VSS pairs)
M5      0.12 um straps, north             5.4 um, also across every macro
M6      0.288 um straps, east             5.4 um, also across every macro
M8      0.48 um straps, east              10.8 um
M9      0.48 um straps, north, block pins 10.8 um
======= ================================= ==================================

The macros' M4 rails connect to the M5 straps that cross them. M6 and M8
both run east, so the M8 and M9 mesh comes down through stacked vias where M9
crosses M6. Signals route on M2 to M7, and M8 and M9 carry only power.

Placement
---------

Flops become SDFH scan flops after the floorplan, with SE on scan_en, except
those of the three reset synchronizers. After the first global placement the
spare cell groups are placed and fixed (RFC block specification, Spare
cells), and then the scan flops, spares aside, are cut into eight bands by
height with equal counts (2,241 or 2,240 each for the 17,925 scan flops of
release 1.2), and each chain runs east
through the lower half of its band and back west through the upper half, so
it starts and ends near the scan pins on the west edge. A chain that would end on the first stage of a synchronizer
swaps its last two flops. The last flop reaches scan_out through an AND with
test_mode, placed beside it.

Release 1.3 keeps these 17,925 chain flops. Release 1.3.1 stitches the spare
flop that holds STATUS.base_refused into chain 6 in metal, so its layout has
17,926 chain flops, 2,241 on chains 0 to 4 and 6 and 2,240 on chains 5 and 7.
The scan flush and the floorplan check trace these lengths from the ECO
layout, since the placement log's stitch report still gives those of 1.3.

Once the clock tree is built, the flops between each chain's first and last
are put in order of their clock leaf net, nearest leaf group first, so that
most scan neighbours share a leaf buffer and need no hold buffer on SI. In
the sixth whole sign-off run this cut the leaf changes along a chain from
960 to 1,600 to 151 to 218, and the hold buffers from 13,921 to 7,110.

The first global placement uses the placer's default seed of 1. A trial with
another seed sets PLACE_SEED in the environment and gets a build folder of its
own, because make does not see the seed (``PLACE_SEED=42 make place
BUILD_DIR=build/seed42``).
