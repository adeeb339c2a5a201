Release 2.0: the 1066 MHz grade
===============================

Release 2.0 is one layout of the block closed at 937.5 ps and signed off twice, at level
``rfc_1066`` (0.9375 ns) and at level ``rfc`` (1.0 ns), on the same netlist, DEF and GDS. The
function is release 1.3.1's with register slices added on the AXI AW, W and AR channels. The
testbench is the one locked at commit b8a157e. This record gives the RTL change, the path classes,
the clock tree, the hold buffers and the sign-off runs, each beside the trial at 937.5 ps
(``runs/trial_1066.rst``) and release 1.3.

Unless a figure names another run, it comes from the layout that ``make gds`` built from commit
39d6dd5 in ``build/rfc`` (DEF sha256 420285a7, 2 minutes 28 seconds on 8 threads), and from the
project's scripts and the whole sign-off runs with ``--record`` on that layout. Commits after it
change the Makefile's ``signoff`` target, records and documents only, and the release run on a clean
checkout rebuilt the same DEF (Release run, below).

Register slices
---------------

All 17 of the trial's endpoints below +20 ps started at ``axi_wready`` or ``axi_awready``, and
``axi_arready`` fed 34 endpoints of 1.3 within the 62.5 ps band. A slice now sits between each
master and its port (``rtl/rfc_axi_slice.sv``, instances ``u_aw_slice``, ``u_w_slice`` and
``u_ar_slice`` in ``rtl/rfc.sv``). Each has a main entry, which drives the port, and a skid entry.
A beat goes straight to the main entry when it is free or leaving, otherwise it waits in the skid
entry, so one beat a cycle passes while ready stays high, one cycle later than before. The masters
see only the skid entry's free flag, a flop, and the three ready inputs end at the slices' flops.
The slices add 776 flops (AW and AR 98 each, W 580).

The review of the closure (Design review, Review of the release 2.0 closure) asked for four
things of them, and this is where the RTL meets each.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Finding
     - RTL
     - Run
   * - C1, header read order
     - ``header_read_start`` in ``rfc_axi_rd.sv`` needs the AR register and the AR slice empty
       (``ar_slice_empty``). The header AR then reaches the port two cycles after the start, and a
       header write loaded in that cycle or later reaches it no earlier, because AW has the same
       depth.
     - ``make header-order``: 6 of 6 runs pass at 1.0 and 0.9375 ns, 36 of 36 rounds reach the
       case. ``make header-order-mutant``: both mutants that take the slice out of the check fail
       every run with the order message. The locked bench does not see the fault (a copy with the
       old ``ar_free`` check passed its 18 runs and 160 more seeds).
   * - C2, one beat a cycle
     - Main entry and skid entry, as above.
     - Workload run at 0.9375 ns: 2.00 rows and 1.00 row pairs a cycle, hit at the sixth edge.
       ``make slice-bench``: exactly one beat a cycle over every stretch of steady ready.
   * - C3, reset
     - ``out_valid`` is ``port_enable`` and the main entry's flag. WLAST is held low with WVALID,
       because the payload flops have no reset and the reset check counts ``axi_wlast`` as a
       control output.
     - A copy without the gate fails the locked runs ``core_reset`` and ``base_core_reset`` at
       both periods. ``make slice-mutants`` kills ``valid_ungated``. Sign-off's gatesim check and
       ``make xcheck`` (25 of 25 control outputs known) pass on the routed netlist.
   * - Idle and drain
     - The three slices' ``empty`` join STATUS.idle in ``rfc.sv``, and with it the drain, the
       flush and the base register guard of release 1.3.1 (``rfc_regs.sv``). The write master's B
       count and the read descriptors already counted what a slice holds.
     - Locked bench, all 18 runs at four periods, and the 29 hand mutants of the base register
       guard, all killed.

The locked bench passed its 18 runs at 0.9375, 1.0, 0.8 and 1.25 ns on the sliced RTL. Sign-off's
coverage is 99.81% of lines and 99.44% of branches, its mutants check catches 28 of 30 and 19 of 20
in control logic at both levels, with the same three survivors as 1.3.1 (``rfc_axi_rd.sv:299``,
``rfc_axi_wr.sv:246``, ``rfc_comp_lane.sv:393``). Synthesis gives 60,995 cells, about 2,000 above
the trial's 59,188 and the planned 58,000, and far under the ceiling of 100,000. The decompressor
pointer loop and the masters' address adders were not changed, since no path of theirs falls below
+20 ps on the routed layout.

Path classes
------------

Placement at SS, with scan flops, clock gates, OCV and uncertainty in and ideal clocks, gives
+4.4 ps, TNS 0, so it is 4.4 ps inside the period, where the plan allows 47 ps. The tree step
leaves -65.8 ps before repair (trial -77.8, 1.3 -31.6), the repair behind it +7.0 ps, global route
+39.9 ps and detailed route +42.1 ps in the layout tool. Global route left 2 gcell edges 2 tracks
short, which detailed routing cleared with no marker. The ECO stage found setup +39.7 ps and hold
+6.0 ps on the extracted wires and had nothing to repair.

``make endpoint-classes`` on the global-route layout (OpenSTA, estimated wires) lists one endpoint
below +20 ps: ``axi_bvalid`` to the write master's B count ``b_count_q[3]`` at +15.8 ps. That is a
counter of writes outstanding, decremented by the B handshake, behind the AXI input budget of
500 ps. On extracted wires it has +43.7 ps, sign-off's worst, so it was left alone. The table
repeats the trial's classes on the routed layout with extracted wires, with the limit at +60 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Class
     - 2.0 routed, 937.5 ps, below +60
     - Trial, global route, 937.5 ps, below +20
     - 1.3 global route, 937.5 ps, below +20
   * - Inputs, ``axi_*``
     - 3, +43.7 (``axi_bvalid``)
     - 17, +9.3
     - 64, -22.6
   * - of which from ``axi_wready``, ``axi_arready``, ``axi_awready``
     - 0
     - 17, +9.3
     - 64, -22.6
   * - Inputs, ``fetch_*``
     - 1, +57.2
     - 0
     - 0
   * - Outputs
     - 0
     - 0
     - 1, +3.8
   * - Clock gate enables
     - 0
     - 2, +9.3
     - 7, -10.5
   * - SRAM inputs and outputs
     - 0
     - 0
     - 1, -18.8
   * - Register to register, ``u_dec_lane0``
     - 5, +53.3
     - 0
     - 13, -7.6
   * - Register to register, ``u_stage``
     - 1, +58.8
     - 0
     - 12, -15.0
   * - Decompressor pointer loop
     - 0
     - 0
     - 7, -7.6
   * - Read and write master address registers
     - 0
     - 3, +10.9
     - 32, -5.8
   * - All classes
     - 10, +43.7, TNS 0
     - 17, +9.3, TNS 0
     - 92, -22.6, TNS -252.8

The per-SRAM table of the routed layout at 937.5 ps (``doc/sram_clock_table.rst``, from ``make
clock-report``) shows no miss. At SS the SRAM pins lead their launching flops by 11.2 to 31.6 ps,
22.5 ps on average, and the worst SRAM input keeps 139.8 ps of setup and 65.0 ps of hold. At FF the
lead is 3.5 to 27.0 ps and the worst input hold 10.5 ps (slice 3, bank 0). So the SRAM lead stays
28 ps for every macro.

Clock tree
----------

The trial's tree was 1.3's script on the new placement, and it missed by far: 413.4 ps and 112.5 ps
at global route. The latest branch ran from ``clkbuf_2_1__f`` through ``clkbuf_3_2_0`` and
``clkbuf_4_6_0`` to ``clkbuf_leaf_198``, and three of the 26 SRAM clock gates hung from those
upper nets, 128 to 158 um from the nearest cell of each (lane 1's staging write gate on
``clkbuf_2_1__f``, slice 4 bank 0 on ``clkbuf_3_2_0`` and slice 1 bank 0 on ``clkbuf_4_6_0``).
Their wires loaded the whole branch, 33 ps of wire on ``clkbuf_2_1__f``'s net alone, where 1.3 had
1.5 ps. The placement change behind it is the one the trial made at 937.5 ps: the launching flops
of those SRAMs moved, their targets (mean launch arrival less 28 ps) moved with them, and the fit,
which weighed distance at only 0.02 ps a micron against a few ps of target error, took early taps
high in the tree. 1.3 had such taps too (its 209 um one), but on leaf nets, where the wire delayed
a few dozen flops and not a branch. The trim step could not mend it, since it only sizes buffers.

Four changes went into the tree step (``flow/cts.tcl``), each judged on the trial's or the sliced
RTL's placement with the same flow:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Change
     - Placement and result
     - Why
   * - A gate hangs only from a tap net with a cell within 60 um, and the distance is the wire it
       adds, from the nearest cell of that net
     - Trial's placement: latest register 341.1 ps at the tree step (377.8), clock report at global
       route 370.6 and 67.8 ps (413.4 and 112.5), 4,155 hold buffers (5,458). Reaches of 50 and
       75 um gave 363.3 and 364.0 ps, so the figure does not hang on the value.
     - The SRAM gate on 1.3's 209 um tap is now within 60 um of a cell of its net.
   * - A second gate within 5 um of the first may share its tap net
     - Sliced RTL's placement: lane 1's staging clocks had missed their targets by -40.9 and
       +40.2 ps, now within -10.5 to +22.0 ps over all 26 pins; routed skew 87.9 to 64.7 ps.
     - The four staging register file gates stand within 3 um of each other in the north-west
       corner, which has few early taps.
   * - The trim step tries every larger size of the buffer it picks
     - Routed insertion 338.1 to 334.3 ps.
     - One step up gained less than the 0.5 ps asked where two gained 14 ps (``clkbuf_leaf_29``
       to the W slice).
   * - The trunk and root buffers are SLVT
     - After a resynthesis the routed insertion read 349.9 ps; with the three SLVT cells 321.8 ps
       on that placement, skew 57.4 ps.
     - Every sink passes these three cells, so they move all arrivals alike and leave skew and the
       port budgets, which count from the mean arrival, as they were.

Three settings of the tree builder were tried on the same placement and dropped: the tree without
timing (routed 389.8 ps and 80.5 ps, 3,980 hold buffers), sink clusters of 24 within 40 um
(338.3 ps, 77.1 ps, 5,228) and a skew bound of 20 ps (358.8 ps, 67.8 ps, 5,895). A whole tree of
SLVT buffers on the trial's placement gave 340.7 ps but 82.0 ps of skew, because the LVT SRAM gates
then came early. The clock report at each stage, with 1.3's at the same stage and script:

.. list-table::
   :header-rows: 1

   * - Layout
     - Insertion (ps)
     - Skew (ps)
     - Flops, least to most (ps)
     - SRAM pins, least to most (ps)
   * - 2.0, tree and its repair (``4_cts.def``)
     - 355.6
     - 65.8
     - 311.8 to 355.6
     - 289.7 to 317.6
   * - 1.3, tree and its repair
     - 366.2
     - 77.5
     - 313.8 to 366.1
     - 288.8 to 366.2
   * - 2.0, global route (estimated wires)
     - 355.5
     - 65.8
     - 311.7 to 355.5
     - 289.7 to 317.6
   * - 1.3, global route
     - 366.2
     - 77.5
     - 313.8 to 366.1
     - 288.7 to 366.2
   * - Trial, global route
     - 413.4
     - 112.5
     - 323.6 to 413.4
     - 300.9 to 386.3
   * - 2.0, routed (extracted)
     - 319.4, 30.6 in hand
     - 57.6, 22.4 in hand
     - 284.0 to 319.4
     - 261.8 to 289.2
   * - 1.3, routed
     - 332.6, 17.4 in hand
     - 64.1, 15.9 in hand
     - 
     - 

At global route the tree is within 1.3's 366.2 and 77.5 ps, and the routed layout keeps the 15 and
5 ps margins. The latest routed sink is ``u_stage.u_write_table.free_pointer_q[3]``, the earliest
the clock pin of slice 0, bank 1.

The clock report now also checks the slew at every clock pin of the tree at SS and TT
(``scripts/clock_slew_report.tcl``, limit 60 ps). It fails, and ``signoff/pending`` lists it
(``clock_pin_slew``):

.. code-block:: text

   layout build/rfc/final.def, extracted wires
   Pins                     clock      count  above   worst
   tree buffer inputs       core_clk    1709     12    65.8   (TT)
   clock gates              core_clk     130      0    59.9   (TT)
   flops                    core_clk   18609      0    29.9   (TT)
   SRAM and register file   core_clk      26      0    41.7   (TT)
   clock_pin_slew_ps       65.8  limit  60.0  FAIL   (TT)
   clock_pin_slew_ps       70.9  limit  60.0  FAIL   (SS, 36 pins above)

At TT all 12 pins above the limit are leaf buffer inputs of one gated tree, that of the response
FIFO's entry 4, whose net from ``clkbuf_1_0__f`` (BUFx24) reaches 16 leaves over about 90 x 55 um,
because the entry's 320 flops lie along the fetch port. Every SRAM gate meets 60 ps at TT (59.9 ps
at slice 0, bank 3), where 1.3's gate on its 209 um tap saw 134.4 ps. At SS, 36 pins exceed 60 ps,
among them six SRAM and register file pins at 61 to 63 ps, 3 to 4 um behind ICGx8DC, the largest
gate, and 1.3's routed tree had 48 such pins. Two fixes were tried on the sliced RTL's placement
and dropped: buffering long clock nets after the tree (``repair_clock_nets`` at 80 and 120 um, which
buffered the trunk's nets too and took the latest register to 527.6 ps) and a fanout cap of 12 on
the gated trees (TT worst 83.0 ps at an SRAM gate, skew 71.5 ps). Sign-off's own clock slew check,
at the register pins at TT, passes with 29.9 ps.

Hold
----

Hold meets with +6.9 ps at SS, +5.9 ps at TT and +5.5 ps at FF in both modes, so the +5 ps at FF is
kept. Shift mode is timed at all three corners by sign-off. The worst hold path is the same in
every case:

.. code-block:: text

   Startpoint: g_dec[0].u_dec_lane.out_data_q[101]$_DFF_P_
   Endpoint: u_sched.g_slice[3].u_slice.g_bank[3].write_data_q[14]$_DFF_P_
   Path Group: core_clk   Path Type: min   (rfc_1066, func, FF)
                                       0.2074   data arrival time
                             0.0080    0.2041   clock uncertainty
                            -0.0086    0.1955   clock reconvergence pessimism
                             0.0064    0.2019   library hold time
                                       0.0055   slack (MET)

The layout has 4,163 hold buffers (2.10% of the standard-cell area), against 1.3's 4,739 and the
trial's 5,458. Hold repair at the tree step, at global route and in the ECO stage may now take the
delay cells HB1xp67 to HB4xp67, which the platform's list of xp cells barred: one gives the delay of
two or three BUFx2 in less area. On the same tree that took the count from 5,171 to 4,163; 4,151
of the buffers are HB cells. ``make hold-report-compare`` sorts them by class beside 1.3's routed
layout, both at FF:

.. code-block:: text

                            reference (1.3)   layout (2.0)       change
   Class                    chains buffers   chains buffers   chains buffers
   scan_shift                  717     875      826    1180     +109    +305
   flop_to_flop_unit           185     194      427     621     +242    +427
   flop_to_flop_across          59      61      146     180      +87    +119
   flop_to_sram                871    1929      892    1067      +21    -862
   input_to_register           991    1680      765    1115     -226    -565
     axi_write                   4       4       14      26      +10     +22
     axi_read                  590     860      473     709     -117    -151
     fetch                      19      31       27      40       +8      +9
     reconstruction            378     785      251     340     -127    -445
   total                              4739             4163             -576
   hold_compare_total 4163  at most 4739  pass

Flop to SRAM and the inputs fell by 1,427, because the tree no longer carries late upper branches
and every chain is shorter with the delay cells. Three classes grew. Flop to flop inside a unit grew
by 427, mostly between the decompressor lanes' skid and output registers and inside the compressor
lanes, which sit behind separate clock gates whose branches end about 30 ps apart (traced from the
hold report's chains on the sliced RTL's first layout, where these classes first grew). Scan shift
grew by 305 with the 776 slice flops on the chains and the wider spread of the gated branches, and
flop to flop across units by 119, among them the new paths from the masters into the slices. The
causes of the last two were read from the class lists only, not traced path by path. The count
stays above release 1.3's goal of 3,100, which ``signoff/pending`` keeps listed
(``hold_buffer_count``).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rfc_1066`` (0.9375 ns)
     - ``rfc`` (1.0 ns)
     - 1.3 at ``rfc``
   * - Verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS
   * - Setup, func SS / TT / FF (ps)
     - +43.7 / +146.6 / +199.8
     - +106.2 / +209.1 / +262.3
     - +50.9 / +161.6 / +216.1
   * - Setup, shift SS (ps)
     - +136.0
     - +198.5
     - +196.6
   * - Hold, both modes SS / TT / FF (ps)
     - +6.9 / +5.9 / +5.5
     - +6.9 / +5.9 / +5.5
     - +13.7 / +8.2 / +5.6
   * - Power on the workload, TT
     - 111.0 mW, goal 117
     - 104.3 mW, goal 110
     - 101.2 mW
   * - Static IR drop, worse rail
     - 1.79%
     - 1.69%
     - 1.66%
   * - Port register skew, SS
     - 18.7 ps (limit 46.9)
     - 18.7 ps (limit 50)
     - 21.7 ps
   * - Clock slew at register pins, TT
     - 29.9 ps
     - 29.9 ps
     - 31.3 ps
   * - Cells, synthesis / standard-cell area
     - 60,995 / 12,916.6 um2
     - same layout
     - 58,934 / 12,532.7 um2
   * - SLVT cells
     - 4.08%
     - same layout
     - 3.39%

Both levels' worst setup path is the write master's B count:

.. code-block:: text

   Startpoint: axi_bvalid (input port clocked by core_clk)
   Endpoint: u_stage.u_axi_wr.b_count_q[3]$_DFF_P_
   Path Group: core_clk   Path Type: max   (rfc_1066, func, SS)
                             0.5000    0.7992 v input external delay
                                       1.1100   data arrival time
                             0.9375    0.9375   clock core_clk (rise edge)
                            -0.0300    1.1773   clock uncertainty
                            -0.0236    1.1537   library setup time
                                       0.0437   slack (MET)

At level ``rfc`` the same path has 1.0 ns and +106.2 ps. The power figures differ by the clock only,
since both levels run the same workload on the same netlist. The SRAMs have typical views only, so
timing, power and IR drop that involve them are estimates.

The project's checks on the routed layout, each with its self-test, passed (floorplan check, hold
report, scan flush of the eight chains, reset X-check with 25 of 25 control outputs known, spare
report with 104 groups and 1,768 cells), except the clock report's slew check above. The clock
report's insertion, skew, margin, hold buffer area, SLVT and SRAM slack items pass.

Hand-off views
--------------

``make handoff`` writes the GDS, LEF and netlists once and, for grade 1066 (level ``rfc_1066``,
937.5 ps) and grade 1000 (level ``rfc``, 1.0 ns), Liberty and SPEF at SS, TT and FF and the func and
shift constraints, each read back with its grade's period. The integration notes give the grades'
port budgets, power and clock figures.

Release run
-----------

The release run cloned the repository at commit 1e36c13 into a fresh folder and ran
``env -i PATH="$PATH" HOME="$(mktemp -d)" make signoff``. It rebuilt the layout from synthesis to
GDS with the same DEF (sha256 420285a7), ran every project check with its self-test on the routed
layout, then both whole sign-off runs, and took 48 minutes 52 seconds. The lock check is not
applicable in a standalone clone, and the record check compared both levels' figures with
``runs/signoff.csv``. Its last lines:

.. code-block:: text

   clock pin slew failed at: slow typical
   clock report self-test passed: every script fails the broken layout
   hold report self-test passed: the report fails on each broken copy
   scan flush self-test passed: the broken netlist fails on chains 2 5 only
   25 passed, 0 failed, 225 samples
   xcheck self-test passed: the broken netlist fails on ring_out[0]
   spare report self-test passed: the damaged layout fails on all six findings
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rfc_1066: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rfc: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   make signoff: failed: clock-report

So the release is signed off at both levels, and the target exits 1 for the one project check that
misses, the slew at every clock pin (What was not run or not met, below).

``make handoff`` in the same clone then built every view of both grades and read each back, and
passed (24 minutes):

.. code-block:: text

   grade 1066: level rfc_1066, core_clk 937.5 ps, parasitics of build/signoff/rfc_1066, 9 views
     SS / TT / FF model against the block: largest difference 5.3 / 3.3 / 2.4 ps at 8 ports
     func constraints read back at SS, worst slack max 43.4 min 6.9
     shift constraints read back at SS, worst slack max 136.0 min 6.9
   grade 1000: level rfc, core_clk 1000 ps, parasitics of build/signoff/rfc, 9 views
     SS / TT / FF model against the block: largest difference 5.3 / 3.3 / 2.4 ps at 8 ports
     func constraints read back at SS, worst slack max 105.9 min 6.9
     shift constraints read back at SS, worst slack max 198.5 min 6.9

.. image:: ../doc/layout.png
   :alt: Routed layout of release 2.0

The routed layout of release 2.0, drawn by ``make layout-image`` from ``build/rfc/final.def``. The
W slice sits on the north edge beside the staging register files (its cells' mean place is
36 um, 137 um), and the AW and AR slices by their pins east of the header cache memories (100 um
and 159 um along the north edge).

What was not run or not met
---------------------------

The clock report's slew check fails at 60 ps (65.8 ps at TT, 70.9 ps at SS) after the three
attempts above, and the hold buffers stay above release 1.3's goal of 3,100; both are listed in
``signoff/pending``. The testbench was not run in the four-state simulator at the new periods, and
the hand mutants run at 1.0 ns only, outside CI. The path class table at the routed layout uses a
limit of +60 ps, since no endpoint falls below +20 ps there. The causes of the growth of the scan
shift and cross-unit hold classes were not traced path by path.
