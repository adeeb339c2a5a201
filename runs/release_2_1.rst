Release 2.1: four design faults of release 2.0 mended
=====================================================

Release 2.1 is release 2.0 with four faults of its function mended in the RTL, synthesized and laid
out again, and signed off at both grades on one layout. The faults are the compressor's rate under
slow write responses, a ring node that ran from its power-up state when ``ring_clk`` started late, a
node number fixed at synthesis, and tile and header caches that kept answering from a picture's old
slots after its bases changed. The testbench is the locked one, whose tile stream now answers each
write 24 cycles after its last beat.

Unless a figure names another run, it comes from the layout that ``make gds`` built from commit
3fe243f in ``build/rfc`` (DEF sha256 c02a55d4, rebuilt bit for bit by the same flow in a second
folder), from the project's scripts on that layout and from the whole sign-off runs with
``--record``. Later commits change checks, tests, records and documents only.

The faults
----------

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Fault
     - Cause and change
     - Test, release 2.0 against 2.1
   * - Compressor rate
     - A tile holds its write table entry from its rewrite grant to the B of its header write, about
       35 cycles plus both write latencies in a stream. Eight entries at one tile every eight
       cycles covered 64 cycles, so the rate fell beyond about 11 cycles of B latency.
       ``WRITE_TABLE_DEPTH`` is 16 (``rfc_pkg.sv``).
     - ``make compressor-rate``: 0.972 / 0.920 / 0.792 / 0.757 row pairs a cycle at 12 / 16 / 20 /
       24 cycles, against 1.000 at every latency up to 40 (0.986 at 44). Locked workload run at
       24 cycles: 0.80 against 1.00 at both periods.
   * - Ring power-up
     - The second stage pair of ``rfc_reset_sync`` had no clear, and fed the ring node's
       synchronous reset, so with ``ring_clk`` stopped the node's reset was a power-up value. All
       four stages now clear at once, and the ring synchronizer's port enable, unconnected
       before, gates the node's request into the core and ``ring_out``.
     - ``make ring-powerup``: 119 of 120 random start states fail on 2.0 (ring output not idle in
       119, a request seen by the core in 59, the node's assertion in 30, an access nobody sent
       in 3), 120 of 120 pass now.
   * - Node number
     - ``NODE_ID`` was a parameter, which synthesis fixed at 0. It is now the input
       ``ring_node_id[1:0]``, tied by the parent, with two new pins below ``ring_rst_n``.
     - ``make node-number`` and ``make node-number-netlist``: four blocks tied to 2, 0, 3, 1 on one
       ring. 2.0 does not build; its netlist, run without the connection, answered every node-0
       request at the first block and left 18 of 24 unanswered. Both pass now.
   * - Base change
     - A base write loaded the register and nothing else. A taken write that changes a picture's
       TILE_BASE or HDR_BASE now clears that picture's tile cache lines and header cache groups at
       the same edge.
     - ``make base-change``: 2.0 answered from the old line with no read in 24 of 24 rounds (cases
       A and C), 6 of 6 runs pass now, and a tile of another picture still hits (case B).

The locked bench passes its 12 runs at 1.0 and 0.9375 ns in Verilator, with 1.00 row pairs and 2.00
rows a cycle in the workload run at both periods. ECO 2's 29 hand mutants of the base register guard
(``make hand-mutants``, 1.0 ns, outside CI) are all killed on the new RTL, with the control passing. Sign-off's mutant draw found one new survivor on
the deeper table (the header-pending flag of entry e^4 freed in place of e); the header order test
gained write table rounds that kill it (``make header-order-mutant``, 24 order faults in 24
rounds). Synthesis at 937.5 ps gives 65,967 cells (2.0: 60,995), most of the growth in the
eight new write table entries and the per-picture invalidation of 64 lines and 128 groups.

Layout
------

The first layout of the new netlist, with release 2.0's tree step, routed clean with setup +22.2 ps
and hold +8.8 ps in the layout tool, but its clock report failed the skew: 82.9 ps against 80. The
fit of the SRAM clock gates missed by up to 60 ps. Lane 1's staging register file gates found only
late taps within 60 um (331 ps at the tree step against a target of 270), and four SRAM gates only
early ones, because tree levels lie about 40 ps apart and the five LVT gate sizes span about 20.
The routed latest sink was lane 1's read clock at 320.6 ps and the earliest a slice SRAM at 237.6.

Three versions of the tree step (``flow/cts.tcl``) were run on the same placement, after release
2.0's. The fit is the SRAM pin's arrival less its target at the tree step, late and early.

.. list-table::
   :header-rows: 1

   * - Tree step
     - Fit, worst late / early (ps)
     - Routed insertion / skew (ps)
     - Clock pin slew SS / TT (ps)
     - Kept
   * - Release 2.0's
     - +72.2 / -27.9
     - 320.6 / 82.9
     - not run
     - no
   * - RVT and SLVT gates, trim along each gate's measured delays, reach out to 90 um on a miss
       over 12 ps
     - +19.6 / -14.6
     - 313.7 / 64.3
     - 107.3 / 103.9
     - no: lane 1's gates hung on a net of 117 um
   * - RVT and SLVT gates and the trim, 60 um reach
     - +59.3 / -14.6
     - 312.7 / 62.2
     - 91.9 / 84.8
     - no: lane 1's gates on a net 92 um from its driver
   * - RVT and SLVT gates and the trim, 60 um reach and the tap net's driver within 70 um
     - +9.6 / -14.6
     - 311.3 / 62.6
     - 77.8 / 72.0
     - yes

At the routed layout the flow's timer gives setup +19.6 ps and hold +7.5 ps after the ECO stage,
which found nothing to repair. Placement at SS with ideal clocks gave +12.9 ps, the tree step -51.8
ps before repair, and global route +15.8 ps, with 6 gcell edges short of tracks, which detailed
routing cleared (0 markers).

Clock tree and hold
-------------------

.. code-block:: text

   insertion_delay_ps     311.3  limit 350.0  pass      (2.0: 319.4)
   skew_ps                 62.6  limit  80.0  pass      (2.0: 57.6)
   insertion_margin_ps     38.7  least  15.0  pass
   skew_margin_ps          17.4  least   5.0  pass
   hold_buffer_area_pct    (see make clock-report)      pass
   slvt_cells_pct          (see make clock-report)      pass
   hold_buffer_count       3474  goal   3100  missed, listed in signoff/pending
   clock_pin_slew_ps       77.8 at SS, 72.0 at TT, limit 60.0  FAIL, listed in signoff/pending

Every SRAM clock pin leads its launching flops by 19.9 to 40.5 ps at SS, except lane 1's register
file, which lags by 16.9 and 27.4 ps, and no SRAM path misses (``doc/sram_clock_table.rst``).
At TT the slew check fails on four clock gate pins of tile cache slice 1: two SRAM gates on tap nets
66 and 69 um from their drivers, and two read gates of its gated tree. At SS 22 pins are above
60 ps, among them SRAM and register file pins 4 to 6 um behind gates of the smaller sizes that the
fit now takes. Release 2.0 had 70.9 and 65.8 ps. The first try above shows what a long tap net
costs, and the 70 um bound on the driver brought lane 1's gates from 92 ps at SS to below 60 ps at
TT; the rest stays open in ``signoff/pending`` (``clock_pin_slew``).

The layout has 3,474 hold buffers, against 2.0's 4,163, 1.3's 4,739 and the goal of 3,100
(``make hold-report``, FF):

.. code-block:: text

                            2.0               2.1              change
   Class                    chains buffers   chains buffers   buffers
   scan_shift                  826    1180      826    1124      -56
   flop_to_flop_unit           427     621      281     295     -326
   flop_to_flop_across         146     180      114     121      -59
   flop_to_sram                892    1067      823     877     -190
   input_to_register           765    1115      701    1057      -58
     axi_write                  14      26        7       9      -17
     axi_read                  473     709      414     728      +19
     fetch                      27      40       54      81      +41
     reconstruction            251     340      226     239     -101
   total                              4163             3474     -689

Flop to flop inside a unit fell most, by 326, and flop to SRAM by 190, with the SRAM gates nearer
their targets. The classes were read from the hold report only, not traced path by path.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rfc_1066`` (0.9375 ns)
     - ``rfc`` (1.0 ns)
     - 2.0, ``rfc_1066``
   * - Verdict
     - SIGNOFF OPEN, 28 passed, gatesim open
     - SIGNOFF OPEN, 28 passed, gatesim open
     - SIGNOFF PASS, 29 passed
   * - Setup, func SS / TT / FF (ps)
     - +18.6 / +135.1 / +195.2
     - +81.1 / +197.6 / +257.7
     - +43.7 / +146.6 / +199.8
   * - Setup, shift SS (ps)
     - +123.8
     - +186.3
     - +136.0
   * - Hold, func SS / TT / FF, shift FF (ps)
     - +17.5 / +12.2 / +5.5, +7.4
     - same as ``rfc_1066``
     - +6.9 / +5.9 / +5.5
   * - Power on the workload, TT
     - 110.7 mW, goal 117
     - 103.6 mW, goal 110
     - 111.0 mW
   * - Static IR drop, worse rail
     - 1.80%
     - 1.65%
     - 1.79%
   * - Port register skew, SS
     - 17.4 ps (limit 46.9)
     - 17.4 ps (limit 50)
     - 18.7 ps
   * - Clock slew at register pins, TT
     - 29.7 ps
     - same layout
     - 29.9 ps
   * - Coverage, lines / branches
     - 99.81% / 99.44%
     - same RTL
     - 99.81% / 99.44%
   * - Mutants caught, all / control
     - 90% / 95%
     - 90% / 95%
     - 93.3% / 95%
   * - Cells, synthesis / standard-cell area
     - 65,943 / 13,446.1 um2
     - same layout
     - 60,995 / 12,916.6 um2

Both levels' worst setup path is still the write master's B count, now with a hold delay cell on
its last stage:

.. code-block:: text

   Startpoint: axi_bvalid (input port clocked by core_clk)
   Endpoint: u_stage.u_axi_wr.b_count_q[3]$_SDFF_PP0_
      0.6207    0.0200    0.0292    1.1137 ^ hold12494/Y (HB1xp67_ASAP7_75t_R)
                          0.0000    1.1138 ^ u_stage.u_axi_wr.b_count_q[3]$_SDFF_PP0_/D
                                    0.0186   slack (MET)      (rfc_1066, func, SS)

Gatesim is open at both levels. The locked bench was written before the node number pins and leaves
``ring_node_id`` open. The RTL gives an open ``ring_node_id`` its default of node 0, so every RTL
check passes, but a netlist has no default: from the random and all-ones starts the block takes
another node number, and each run fails at its first ring access ("response byte a0 while the
request was still going in"). ``signoff/pending`` lists it (``rfc*:gatesim:*``), and the netlist
with the pins tied runs four blocks on one ring in ``make node-number-netlist``. The gate-level
runs of the locked bench's other checks therefore did not run on this netlist, and nothing stands
in for them but sign-off's equiv and rtl checks, which prove the netlists equal to the RTL.

The first whole run at ``rfc_1066``, on the first layout, also failed the sdc check (no port entry
gave ``ring_node_id`` an input budget) and the crossing check (the ring reset synchronizer's
enable flops reach the core's request synchronizer through the request's AND). The configuration
now holds the node number pins to the ring input budget and lists the enable as a reset crossing.

The project's checks on the routed layout, each with its self-test, passed: floorplan check (1,383
of 1,383 pins, 2 of them placed after release 1.0's table), hold report, scan flush of the eight
chains (19,091 flops), reset X-check (25 of 25 control outputs known), spare report (104 groups,
farthest register 20.5 um). The clock report's slew check fails as above, and its other items pass.
The first pass of the floorplan check and of the scan flush on this layout stopped on the new port,
the first because the pins placed after the table were not read, the second because its bench
connects by name; both are mended in commits after 3fe243f, which change no layout input.

Hand-off views
--------------

``make handoff`` on this layout and both sign-off folders wrote the GDS, LEF and netlists once and,
for grade 1066 (level ``rfc_1066``) and grade 1000 (level ``rfc``), Liberty and SPEF at SS, TT and FF
and the func and shift constraints. The abstract, both netlists, the Liberty views and the func
constraints carry ``ring_node_id``. Each timing model, read back in a small top, lies within 6.2,
3.8 and 2.9 ps of the block at SS, TT and FF at the eight checked ports, at both grades. The written
constraints read back with no unconstrained endpoint: at SS, func +19.3 ps and shift +123.8 ps at
grade 1066, func +81.8 ps and shift +186.3 ps at grade 1000, hold +17.5 ps.

Release run
-----------

The release run cloned the repository at commit 59b9252 into a fresh folder and ran
``env -i PATH="$PATH" HOME="$(mktemp -d)" make signoff``. It rebuilt the layout from synthesis to
GDS with the same DEF (sha256 c02a55d4), ran every project check with its self-test on the routed
layout, then both whole sign-off runs, and took 60 minutes 41 seconds. The lock check is not
applicable in a standalone clone, and the record check compared both levels' figures with
``runs/signoff.csv`` (17 of 17 items at each level). Its last lines:

.. code-block:: text

   SIGNOFF OPEN rfc_1066 (not signed off): 28 passed; open: gatesim; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF OPEN rfc (not signed off): 28 passed; open: gatesim; not applicable: lock, antenna, rebuilt, levels, faults
   make signoff: failed: clock-report

The clock report failed on its slew check alone (77.8 ps at SS, 72.0 ps at TT), as listed, and
every other project check and self-test passed. ``make handoff`` in the same clone then built both grades' views and read them back in 16 minutes 28
seconds, with the figures of Hand-off views above.

