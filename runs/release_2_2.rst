Release 2.2: the ring node's view of the core reset, clock pin slew, hold buffers
==================================================================================

Release 2.2 is release 2.1 with a fault of the ring node mended in the RTL, synthesized and laid out
again with a changed tree step and ECO stage, and signed off at both grades on one layout. The
testbench is the locked one, which now ties the node number pins, so sign-off's gate-level runs
take the netlist as it is.

Unless a figure names another run, it comes from the layout that ``make gds`` built from commit
38a5e46 in ``build/rfc`` (DEF sha256 fe42142b, rebuilt bit for bit by the same flow in a second
folder), from the project's scripts on that layout and from the whole sign-off runs with
``--record``. Later commits change checks, tests, records and documents only.

The fault
---------

Release 2.1 mended the ring node's power-up by clearing every flop of ``rfc_reset_sync`` at once,
in all three instances. ``u_core_reset_ring`` is not a reset of the node, though. The node reads
its output as data (``core_in_reset``) in its state register, its request and its error flag, which
only ``ring_rst_n`` resets. The fall of ``core_rst_n`` then reached those flops between two
``ring_clk`` edges, on paths of different delay, and at that edge some bits of the state register
could take the new value and others the old one. The node could end in the idle state, or in the
unused code 111, without sending a response, and the ring master then waited for ever.

``u_core_reset_ring`` now keeps release 2.0's clocked second pair (``CLEAR_ALIGN`` = 0), while
``u_core_reset`` and ``u_ring_reset`` still clear at once. No other output of a synchronizer that
clears at once is read as data by logic that its reset does not clear: the port enables gate only
outputs of the block and the ring request, which the core takes through a synchronizer of its own,
and the SRAMs hold nothing that is read after a core reset before it is written again. The core now
takes its reset at the first or second ``core_clk`` edge after the fall and clears its acknowledge
and read data with it, so the node's synchronized acknowledge can fall at the same ``ring_clk`` edge
as its view of the reset rises, or one edge before it if that view's first stage settles late. The
node therefore sends its response one edge after the synchronized acknowledge has fallen
(``acknowledge_low``), and by then sees the reset that cleared the data it took. A normal access
is answered one ``ring_clk`` cycle later than before, within the interface's 16 cycles.

``make ring-core-reset`` (``tests/ring_core_reset``) shows the fault. It simulates a netlist of
generic gates of the ring side, made from ``rfc.sv``, with one delay in every gate and flops that
settle at random when their input moves inside a 15 ps window, and sweeps the fall of
``core_rst_n`` against the ring edges.

.. list-table::
   :header-rows: 1

   * - Case, at 20 ps a gate
     - Release 2.1 (commit dc94bd2)
     - Release 2.2
   * - A: CTRL write held in the request state, fall swept over 460 ps in 2 ps steps (231 trials)
     - 14 failed, falls 188 to 156 ps before the edge: 7 with no response, 7 with status 0
     - 231 with status 1
   * - B: the same write, fall swept across the edge at which the node raises its request
     - 20 failed, falls 168 to 118 ps before the edge
     - 231 with status 1
   * - C: read of ID, fall swept across the whole handshake, four seeds and core phases (about
       13,800 trials a run)
     - 27 to 31 failed a run, with no response or with status 0 after the core had cleared its
       acknowledge
     - every run passes, about 3,600 responses with status 0 and 10,600 with status 1

At 7 and 35 ps a gate every run of release 2.1 fails too, and every run of release 2.2 passes (18
runs at three delays, 99 s on eight threads). In 4 of release 2.1's 14 failed trials of case A the
request also stayed high, so the core never saw it fall and the next access went unanswered as
well. The mutant that drops the one-edge wait is killed only at 7 ps, by one trial in each of two
runs of case C with a core edge 4.7 ps before the ring edges (``make ring-core-reset-mutant``,
outside CI). At 20 and 35 ps the acknowledge's fall reaches the node more than a flop window after
the reset's, so the model cannot show that race there. The ring power-up (120 of 120), node number,
base change and compressor rate tests pass on the new RTL, and the locked bench passes its 12 runs at
1.0 and 0.9375 ns in Verilator. ECO 2's 29 hand mutants of the base register guard (``make
hand-mutants``, 1.0 ns, outside CI) are all killed on the new RTL, with the control passing.

Layout
------

Synthesis gives 64,667 cells (2.1: 65,967). Placement at SS with ideal clocks gave +38.2 ps, the
tree step -33.7 ps before repair, and global route +21.3 ps before repair and +52.3 ps after, with
one gcell edge short of tracks, which detailed routing cleared (0 markers). The layout tool gives
setup +62.7 ps and hold +7.3 ps on the routed layout.

Release 2.1's clock pin slew came from two causes. The SRAM gate fit took the weak sizes (ICGx4 and
ICGx5 in RVT, ICGx4DC in LVT), which drove macro clock pins at up to 77.5 ps at SS. And two tile
cache gates hung 65 and 69 um from the driver of one leaf net, which took 78 ps at their own pins
and 73 and 71 ps at two read gates of that net. The fit's estimate showed 32 ps at those pins, so
it cannot judge a tap net's slew. The tree step (``flow/cts.tcl``) now takes only sizes whose
estimated slew at the macro pin stays within 70 ps (routed about 0.8 of that) and only tap nets
whose driver is within 50 um.

.. code-block:: text

                               2.1          2.2
   fit, worst late / early     +9.6 / -14.6   +14.9 / -8.2 ps
   insertion delay, SS         311.3        316.2 ps   limit 350, margin 33.8
   skew, SS                     62.6         67.4 ps   limit 80, margin 12.6
   clock pin slew, SS           77.8         65.9 ps   limit 60, FAIL (2.0 listed 70.9)
   clock pin slew, TT           72.0         57.0 ps   limit 60, pass (2.0 listed 65.8)
   SLVT cells                   5.10         5.42 %

At SS 16 pins stay above 60 ps: nine SRAM and register file clock pins behind the sizes that the
bound still allows (61.2 to 65.9 ps), three tree buffer inputs (up to 63.6 ps, one on an upper net
93.5 um from its driver) and four clock gates of tile cache slice 2 (60.1 to 60.8 ps). The miss
stays in ``signoff/pending`` (``clock_pin_slew``). The header cache SRAMs found no tap early enough
within 50 um and arrive 13 and 15 ps after their targets, so they lead their launching flops by
18.8 and 19.6 ps at SS. Every SRAM pin leads its launching flops by 10.2 to 30.9 ps at SS and no
SRAM path misses (``doc/sram_clock_table.rst``, estimates).

Hold buffers
------------

The first routed layout of the new flow had 3,609 hold buffers, 135 more than release 2.1, most of
them between the compressor lanes' residual and width registers (207, against 3 in 2.1), with 18 ps
of skew between the two gated branches on the extracted wires. The hold report (``make hold-report``
at FF and at SS) put 400 of the 403 buffers of that class, and 579 buffers in all, on chains that
met hold by 10 ps or more at both corners without them. The tree step had not put them there: its
hold repair left that path at +14.7 ps at FF. Global route's repair, on estimated wires with its
5 ps margin, did. A try that took every tree step buffer out before global route and let that
repair put back what it needed ended with 3,763.

The routed ECO stage (``flow/eco.tcl``) now removes, on the extracted wires, each chain whose worst
hold slack less the chain's own delay on that path keeps 10 ps at FF and at SS, routes the joined
nets again and repairs what falls short. A first version that also took chains whose worst path
runs through another chain removed 799, left hold at -2.1 ps and put 735 cells back (3,531). The
kept version skips those chains: 622 buffers came out of 2,936 chains, hold stayed at +7.3 ps in the
layout tool and nothing needed repair.

.. code-block:: text

                            2.1               2.2 routed        2.2 after ECO
   Class                    chains buffers   chains buffers   chains buffers
   scan_shift                  826    1124      821    1117      728    1023
   flop_to_flop_unit           281     295      386     397       59      69
   flop_to_flop_across         114     121       75     105       26      53
   flop_to_sram                823     877      939     971      929     961
   input_to_register           701    1057      715    1019      618     881
     axi_write                   7       9        6       6        3       3
     axi_read                  414     728      378     559      373     554
     fetch                      54      81       43      50       26      31
     reconstruction            226     239      288     404      216     293
   total                              3474             3609             2987

The layout has 2,987 hold buffers (1.49% of the standard-cell area), under release 1.3's goal of
3,100, so ``hold_buffer_count`` left ``signoff/pending``. The classes were read from the hold report
only, not traced path by path, and the ECO's estimate of a chain's slack without it comes from the
layout tool's extraction, which sign-off's slack check then confirmed (below).

Sign-off
--------

Both whole runs (``--record``) end SIGNOFF PASS on the one layout, 29 checks passed at each level,
gatesim among them: the locked bench now ties ``ring_node_id``, and its gate-level runs pass on the
synthesized and the final netlist (24 of 24 items at each level).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rfc_1066`` (0.9375 ns)
     - ``rfc`` (1.0 ns)
     - 2.1, ``rfc_1066``
   * - Verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF OPEN, 28 passed, gatesim open
   * - Setup, func SS / TT / FF (ps)
     - +69.4 / +167.8 / +212.0
     - +131.9 / +230.3 / +274.5
     - +18.6 / +135.1 / +195.2
   * - Setup, shift SS (ps)
     - +137.1
     - +199.6
     - +123.8
   * - Hold, func SS / TT / FF, shift FF (ps)
     - +13.1 / +11.4 / +7.4, +7.1
     - same as ``rfc_1066``
     - +17.5 / +12.2 / +5.5, +7.4
   * - Power on the workload, TT
     - 109.6 mW, goal 117
     - 105.0 mW, goal 110
     - 110.7 mW
   * - Static IR drop, worse rail
     - 1.75%
     - 1.67%
     - 1.80%
   * - Port register skew, SS
     - 15.3 ps (limit 46.9)
     - 15.3 ps (limit 50)
     - 17.4 ps
   * - Clock slew at register pins, TT
     - 30.6 ps
     - same layout
     - 29.7 ps
   * - Coverage, lines / branches
     - 99.81% / 99.45%
     - same RTL
     - 99.81% / 99.44%
   * - Mutants caught, all / control
     - 93.3% / 95%
     - 93.3% / 95%
     - 90% / 95%
   * - Cells, synthesis / standard-cell area
     - 64,643 / 13,317.8 um2
     - same layout
     - 65,943 / 13,446.1 um2

The worst setup path at ``rfc_1066`` is now the decompressor's pointer loop in lane 1, where release
2.1's was the write master's B count:

.. code-block:: text

   Startpoint: g_dec[1].u_dec_lane.pointer_q[6]$_SDFFE_PP0P_
                                    1.1959   data required time
                                   -1.1265   data arrival time
                                    0.0694   slack (MET)      (rfc_1066, func, SS)

The mutant draw leaves release 2.0's survivors 1 and 10 (all) and 97 (control). Release 2.1's
survivor 14, in the write table's pending flags, is killed by the locked bench, whose overlapping
header rounds now start at each of the sixteen entries.

A whole run at ``rfc_1066`` on the first routed layout, before the ECO stage took hold buffers
out, also ended SIGNOFF PASS (29 passed) with the same setup and hold figures; its record rows were
not kept. The project's checks on the final layout, each with its self-test, passed: floorplan
check (1,383 of 1,383 pins), hold report, scan flush of the eight chains (19,092 flops), reset
X-check (25 of 25 control outputs known, its netlist now taken as written), spare report (105
groups, farthest register 20.5 um). The clock report fails on its slew check at SS alone, as above,
and its other items pass.

Hand-off views
--------------

``make handoff`` on this layout and both sign-off folders wrote the GDS, LEF and netlists once and,
for grade 1066 (level ``rfc_1066``) and grade 1000 (level ``rfc``), Liberty and SPEF at SS, TT and FF
and the func and shift constraints, each timing view in a session of its own. Each timing model,
read back in a small top, lies within 6.6, 4.2 and 3.0 ps of the block at SS, TT and FF at the eight
checked ports (16 checks a corner), at both grades. The written constraints read back with no
unconstrained endpoint: at SS, func +69.4 ps and shift +137.1 ps at grade 1066, func +131.9 ps and
shift +199.6 ps at grade 1000, hold +13.1 ps.

Release run
-----------

The release run cloned the repository at commit 03dacab into a fresh folder and ran
``env -i PATH="$PATH" HOME="$(mktemp -d)" make signoff``. It rebuilt the layout from synthesis to
GDS in about 4 minutes with the same DEF (sha256 fe42142b), ran every project check with its
self-test on the routed layout, then both whole sign-off runs, and took 78 minutes 49 seconds, with
ECO 2's hand mutants running beside it for 17 of them. The lock check is not applicable in a
standalone clone, and the record check compared both levels' figures with ``runs/signoff.csv``
(17 of 17 items at each level). Its last lines:

.. code-block:: text

   SIGNOFF PASS rfc_1066: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS rfc: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   make signoff: failed: clock-report

The clock report failed on its slew check alone (65.9 ps at SS; 57.0 ps at TT passed), as listed,
and every other project check and self-test passed. ``make handoff`` in the same clone then built both grades' views and read them back in 19 minutes 57
seconds, with the figures of Hand-off views above.
