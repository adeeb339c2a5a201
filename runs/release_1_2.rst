Release 1.2: ECO 1 rolled in, spare cells, release 1.0's pins
==============================================================

Release 1.2 is commit e2130a3. It holds 1.1's function with ECO 1's change in the RTL and
testbench, 105 groups of spare cells for later metal-only changes, and every signal pin at release
1.0's place. Outline, floorplan, clock plan, SRAM clock lead, scan plan and locked limits are those
of 1.1. The candidate, commit 4c7d087, passed sign-off but moved 1,367 of the 1,381 signal pins
along their edges; what follows first covers the work from the candidate to the release, and the
candidate's own record is kept below it.

The release figures come from the release run (Release run, below) on a clean checkout of
e2130a3. The candidate's come from its release run, and 1.1's from runs/eco1.rst.

Pins of release 1.0
-------------------

The floorplan places every signal pin from ``flow/pin_positions.tcl``, which ``scripts/pin_table.py``
generates (``make pin-table``) from the routed DEF of release 1.0 (commit 28e4bce, sha256
abe45663), with each pin's layer, centre and size, fixed. The pin placer no longer runs. Release
1.1 kept 1.0's pins, so the table is the same as one read from 1.1's layout. The generator fails on
a DEF without a PINS section and on a pin count that does not match (both seen in 9d1b9e7's
record).

Two checks hold the pins from then on:

* ``make check-floorplan`` compares every signal pin of a layout with the table (name, layer,
  shape, place and fixed status) and fails on any difference, on a pin missing from either side and
  on an unreadable table line. CI runs it on the placed layout, and ``make signoff`` on the routed
  one. ``make check-floorplan-selftest`` (in CI) moves ``recon_data[0]`` by one M5 track in a copy
  of the placed DEF and passes only if the check then fails; it does::

      FAIL port recon_data[0] is M5 at 7.932 0.042 size 0.024 x 0.084, not M5 at 7.788 0.042 size 0.024 x 0.084
      floorplan check self-test passed: the moved pin fails the check

  On the candidate's placement the check gives 2,748 findings.
* ``signoff/rfc.toml`` has a ``[frozen]`` table that keeps pins, pin_order and outline against the
  floorplan stage's DEF, where the table's pins are first read back. ``--only frozen`` passed on
  the layout with 1.0's pins and failed on the candidate's (1,364 pins and 1,344 places in the
  order changed, its pin placer having moved them after the floorplan).

Clock tree with those pins
--------------------------

With 1.0's pins the scratch layout of 9d1b9e7 missed the clock limits (insertion 355.9 ps, skew
84.7 ps). The core_clk pin is at the same place in both layouts, so the pins reach the tree only
through the placement. Three things were compared on the tree stage's database of both layouts
and the routed one of the scratch layout, by tracing every sink's path of clock cells.

The latest sinks of both layouts are write-staging registers behind a quarter clock gate in the
northwest corner, under a gated tree of three levels. In the scratch layout the branch to that
gate ran through ``clkbuf_5_9__f_clock_root``, a BUFx6f whose net spanned 116 um, and three SRAM
clock buffers, placed at their SRAMs 43 to 67 um away, hung on that net after the tree had been
balanced. The stage took 39 ps with a slow edge, and a balancing buffer behind it 31 ps more, so
the branch came 34 ps after the mean flop (routed, SS with derate). In the candidate the SRAM
buffers sat on other nets (six of them on one level-3 net), and its latest sink was 20.6 ps after
the mean. The cause is the SRAM step of ``flow/cts.tcl``: it picked each tap by arrival with a
light distance penalty, and any number of SRAM buffers could share one tap net. Each tap net now
takes one SRAM buffer at most.

The rest of the difference is the tree builder's response to the new placement. Its root tree had
one more level on most branches (path depth 6 to 9 against 6 to 8, 218 leaf buffers against 298)
and reported a latency of 245.0 to 269.9 ps against 226.6 to 253.6 ps, so every flop came about
16 ps later (mean 321.8 against 306.0 ps). Taking the 100 spare flops off the clock in a rerun of
the tree step on the same placement lowered that latency by 4 ps (240.9 to 266.1 ps). So of the
scratch layout's 29 ps over the candidate's insertion delay about 14 ps came from the loaded net,
4 ps from the spare flops, and the rest from the placement that the pins led to.

Two other fixes were tried and dropped. Placing each SRAM buffer beside its tap, so that the long
wire lies on its own output, kept the flops within 30 ps (insertion 332.1 ps), but the placement
estimate of those wires missed their routed delay by up to 50 ps, and the skew went to 79 to 95 ps
through early SRAM pins; sizing them again on the global routes did not mend that. Taking the
gated trees' root buffers out lowered the tree builder's latency by only 6.5 ps and raised the
slew at registers to 50 ps.

The clock figures of the release against the scratch layout, the candidate and 1.1 (clock report,
SS with derates, routed):

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - 1.1
     - candidate
     - 1.0's pins, 9d1b9e7
     - 1.2
   * - Insertion delay (ps)
     - 321.5
     - 326.6
     - 355.9
     - 325.4
   * - Skew, flops and SRAM pins (ps)
     - 64.1
     - 68.4
     - 84.7
     - 70.1
   * - Flops, least / mean / most (ps)
     - -
     - 288.5 / 306.0 / 326.6
     - 306.9 / 321.8 / 355.9
     - 281.0 / 301.5 / 325.4
   * - SRAM clock pins, least / mean / most (ps)
     - -
     - 258.3 / 277.6 / 294.1
     - 271.2 / 294.1 / 312.1
     - 255.4 / 277.4 / 313.6
   * - Hold buffers, share of cell area
     - 3.13% (4,643)
     - 3.36% (4,880)
     - -
     - 4.23% (6,224)

The release leaves 24.6 ps of insertion delay and 9.9 ps of skew against the limits. The skew is
set by the earliest SRAM pin (g_slice[4] bank 0, 255.4 ps) against the latest flop (a read data
register of g_slice[1] bank 1, 325.4 ps), and the SRAM pins lead their launching flops by 1.2 to
39.8 ps at SS, 25.1 ps on average (doc/sram_clock_table.rst). A clock gate ahead of each SRAM clock
pin in the next release lengthens those branches, and the SRAM step can take that from an earlier
tap, so we expect insertion to keep its margin; the skew margin is the tighter one and was not
tried with such gates. The same flow
without the one-tap-net rule (the trial with the new netlist before it) was not built, so the
hold-buffer cost of the tree change alone is not separated: the trial with the rule and the old
hold repair had 4,724 hold buffers (3.19%), and the hold repair of the input ports (below) added
the other 1,500.

Ring reset port buffer
----------------------

In the scratch layout the repair after the tree (``flow/cts_repair.tcl``) met setup misses of up to
24.6 ps and, in its buffering pass, removed 753 buffers and inserted 756 (RSZ-0059, RSZ-0040).
``ring_reset_buffer``, which the placement step inserts because ``buffer_ports`` leaves out a port
that drives only asynchronous clears, was among them, and sign-off's electrical check failed. The
candidate's repair had no setup miss after the tree and removed nothing. The buffer is now
dont_touch from its insertion, and it is in the routed layout of the release.

Hold at the input ports
-----------------------

The first build with 1.0's pins, the new tree and the new netlist (below) met every limit of the
project's scripts, and sign-off's slack check failed hold at six func inputs by up to 5.2 ps at
FF (``fetch_req_row`` to the request queue, ``recon_data`` to the input buffer), where the layout
tool's final report read +6.7 ps. On ``fetch_req_row[1]`` the two timers differ in the port
budget's reference, the mean clock arrival (170.9 ps in the layout tool, 163.0 ps in sign-off at
FF), and in the capturing flop's clock (189.5 against 193.4 ps). A hold margin of 12 ps for every
path at global route added 1,346 buffers and left the same endpoint failing; 20 ps took 13,262.
The hold repair at global route now sees the data inputs and scan_in 12 ps earlier than their
budget, and the budget is set back after it.

Hand-off SS view at recon_data[0]
---------------------------------

The candidate's SS view read the hold of ``recon_data[0]`` 13.7 ps below the block. The views are
written one corner to a session, and a timing report of the block in both timers on the same SS
libraries and parasitics gave the same 13.7 ps, every cell agreeing to 0.01 ps except one AO32x1
whose A2 and A3 share a net: it falls in 21.2 ps in the layout tool and 34.8 ps in OpenSTA. The
layout tool times inputs on one net as switching together, OpenSTA one by one. The cell came from
synthesis, which builds an AO22 as the smaller AO32x1 with two inputs joined, and the same for
OA332x1, AO332x1, OA331x1 and others: 18,133 such pin groups in the candidate's netlist, none added
by a layout step. Synthesis and repair now keep these wide cells out. Synthesis then gives 58,878
cells (60,567 before) with 1.0% more cell area, and in a scratch synthesis the joined groups on
paths from or to ports fell from 1,125 to 29 (869 groups in all). Note that for such cells
OpenSTA, and with it sign-off, reads the early edge later than the layout tool.

On the release layout ``make handoff`` passed: every view was built and read back, and at the eight
ports of the check the views agree with the block within 0.1 ps at every corner, recon_data[0]
among them::

    recon_data[0]          hold      -116.9    -116.9      -0.0      (SS)
    recon_data[0]          hold      -136.6    -136.5       0.1      (TT)
    recon_data[0]          hold      -124.7    -124.6       0.0      (FF)

CI and sign-off run time
------------------------

The early sign-off run in CI took 13 minutes, 11 of them in the shift-mode SS audit. It was not
the spares: release 1.1's placed layout took as long (shift audit 675 s against 643 s, two runs
side by side), with the same counts (39,300 against 39,310 timed endpoints). The shift constraints
named every functional port in their max-delay and hold false-path exceptions, and sign-off traces
each input that an exception names on its own, in 645 groups against 38 in func mode. The
functional ports of shift mode now take a virtual clock, ``tester_clk``, and the same bounds name
that clock; the shift audit fell from 665 to 417 s in a pair of early runs, with the early figures
unchanged. CI also runs the placed-layout sign-off checks and the early run side by side.

A clean clone of commit e2130a3 ran ``.ci/run`` with an empty HOME and passed in 15 min 14 s,
beside the release run's project checks and sign-off run on the same machine. Its early run's
sdc audit took 476 s (excepted endpoints 5,894, as a new layout gives).

The whole run's clocks audit of 2,360 s in the candidate's release run (against a recording run of
14.9 minutes in all) could not be traced: the recording run's logs were gone. Both audits run on
one thread, and the release run shared the machine with a CI clone and ran the drc, ir and mutants
checks at the same time, so load is the likely cause, not a proven one.

Release run
-----------

On a clean checkout of commit e2130a3 with an empty build folder, on 8 threads, the flow built the
layout to GDS (synthesis 58,854 cells in sign-off's count; routed DEF sha256 2205f5ad, the same as
the working build's trial of that flow), and the project's scripts passed on the routed layout with
their self-tests: floorplan and pin check, clock report, scan flush (chains 2 and 5 fail the broken
copy), reset check (ring_out[0] fails the broken copy) and spare report (105 groups, 1,785 cells,
farthest register 20.5 um). The whole sign-off run then ran with ``--record``, so it wrote
``runs/signoff.csv`` (committed after it) and compared no earlier record; the lock and frozen checks
passed. That is ``make signoff`` with the recording option added; ``make signoff`` itself was not
run again after the record was committed. It took 62 minutes, beside the CI clone run for the
first 15::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 86 s
    PASS  size         2 of 2 items passed, 107 s
    PASS  grid         7 of 7 items passed, 116 s
    PASS  structure    7 of 7 items passed, 124 s
    PASS  design       14 of 14 items passed, 155 s
    PASS  bench        16 of 16 items passed, 165 s
    PASS  macros       15 of 15 items passed, 204 s
    PASS  coverage     3 of 3 items passed, 263 s
    PASS  crossings    7 of 7 items passed, 295 s
    PASS  equiv        6 of 6 items passed, 358 s
    PASS  parasitics   3 of 3 items passed, 376 s
    PASS  electrical   13 of 13 items passed, 377 s
    PASS  frozen       3 of 3 items passed, 385 s
    PASS  corners      11 of 11 items passed, 396 s
    PASS  slack        42 of 42 items passed, 400 s
    PASS  rtl          6 of 6 items passed, 498 s
    PASS  lvs          7 of 7 items passed, 594 s
    PASS  power        4 of 4 items passed, 864 s
    PASS  gatesim      24 of 24 items passed, 889 s
    PASS  ir           2 of 2 items passed, 1062 s
    PASS  routing      5 of 5 items passed, 1094 s
    PASS  drc          3 of 3 items passed, 1137 s
    PASS  mutants      2 of 2 items passed, 1178 s
    PASS  constrained  19 of 19 items passed, 1980 s
    PASS  clocks       13 of 13 items passed, 1980 s
    PASS  exceptions   3 of 3 items passed, 1980 s
    PASS  sdc          23 of 23 items passed, 1981 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rfc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make handoff`` then matched the run's layout hash, built every view and passed every read-back
check (Hand-off SS view, above).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (sign-off)
     - 1.1
     - candidate
     - 1.2
   * - Setup, func, SS / TT / FF (ps)
     - +62.7 / +179.3 / +240.2
     - +34.5 / +157.5 / +219.7
     - +42.0 / +178.1 / +236.2
   * - Setup, shift, SS / TT / FF (ps)
     - +246.1 / +452.0 / +567.7
     - +252.7 / +467.1 / +583.6
     - +152.0 / +310.0 / +395.3
   * - Hold, func, SS / TT / FF (ps)
     - +19.1 / +11.4 / +8.0
     - +16.4 / +10.4 / +6.8
     - +16.8 / +12.9 / +6.7
   * - Hold, shift, SS / TT / FF (ps)
     - +19.1 / +11.4 / +8.0
     - +16.4 / +10.4 / +6.8
     - +13.7 / +12.5 / +6.7
   * - Cells (sign-off's size count)
     - 60,543
     - 60,543
     - 58,854
   * - Standard-cell area (um2)
     - 12,212.6
     - 12,319.8
     - 12,636.6
   * - Hold buffers
     - 3.13% (4,643)
     - 3.36% (4,880)
     - 4.23% (6,224)
   * - Power on the workload (mW)
     - 163.08
     - 163.27
     - 163.50
   * - IR drop, worse rail
     - 2.68%
     - 2.68%
     - 2.68%
   * - Clock slew at TT, port register skew at SS (ps)
     - 30.0, 20.7
     - 29.6, 19.0
     - 30.3, 19.8
   * - Mean clock arrival, SS / TT / FF (ps)
     - 275.8 / 210.5 / 175.2
     - 282.3 / 216.1 / 180.0
     - 278.3 / 212.2 / 176.5
   * - Signal pins moved against 1.0
     - 0
     - 1,367
     - 0

Setup in shift mode is 94 ps below 1.1's at SS. Its worst path now starts at a functional input,
whose bound counts from the tester clock's 350 ps input delay (CI and sign-off run time, above),
where it counted from 0 before; the bound is tighter by design and still leaves 152 ps. Func hold at
FF is 1.3 ps below 1.1's and hold in shift mode at SS 5.4 ps below; both are input ports, and the
shift figure was not traced further. The hold-buffer classes (``make hold-report``) and the port
slacks against 1.1 were not measured on the release layout; the candidate's are below.

The candidate, commit 4c7d087
-----------------------------

Commit 4c7d087 is the candidate for release 1.2. It passed sign-off, but it misses two things that
a release needs (Pins, and the hand-off check under Ports), so release 1.1 stays current.

Release 1.2 is the next implementation after release 1.1. Its function is 1.1's: a tile cache
field filled with a read error ends invalid. That rule is now in rtl/ and tb/, and the flow builds
the layout from the RTL, so RTL, netlist and layout agree again. The layout also carries 104
groups of spare cells for later metal-only changes (RFC block specification, Spare cells). The ports,
outline, floorplan, clock plan and locked limits are those of 1.1; the pins' places are not (Pins).

The figures of 1.2 below come from the recording run on the routed layout of commit 3b27f86 (DEF
sha256 838d848a), built in the working build folder, and the project's scripts on that layout. The
figures of 1.1 come from its release run (runs/eco1.rst). The release run of 1.2 at the end
rebuilt the same DEF from a clean checkout.

The rolled-in change
~~~~~~~~~~~~~~~~~~~~

ECO 1 added 5 scan flops and 210 gates to the routed layout of 1.0. Synthesis of the RTL of 1.2
gives 60,567 cells (60,543 in sign-off's size check, which leaves out the 24 macros) against
62,279 (62,255) for 1.0, so the block has 1,712 cells fewer with the change than without it. The
registers grow by exactly the change's five (17,937 against 17,932). The cell count itself moves
for a reason that has nothing to do with the change.

Synthesis builds the design twice, at medium and at high effort, and keeps the build that its own
estimate of the layout rates better. For 1.0 it kept the medium build (the high one rated 0.5%
worse). For the RTL of 1.1 and 1.2 it keeps the high build (the medium one rated 0.9% worse). Both
texts were synthesized again at both efforts on 4 threads, and both kept netlists came back
identical.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Change
   * - 1.0, medium build (kept)
     - 62,279
     -
   * - RTL of 1.1, medium build
     - 62,139
     - -140, the change and a new draw of the same build
   * - RTL of 1.1, high build (kept)
     - 60,567
     - -1,572, the other build
   * - Total
     -
     - -1,712

Any edit of the text draws the cells anew, so the medium build of the changed RTL is 140 cells
smaller although the change adds logic. The change's own cells cannot be told apart from that
redraw, and only the five registers can be counted. The medium builds of both texts miss the
estimated clock by 10 and 3 ps on the write master's ``axi_wvalid`` output, and the high build of
the new text meets it by 2.5 ps, which is why it was kept. The clock was not relaxed in either.

Spare cells
~~~~~~~~~~~

The spare step runs after the first global placement and before the scan chains are stitched.

::

    spares: 104 groups (77 on the grid, 1 registers, 11 fetch scheduler, 10 read master,
            2 write table over control units, 3 for reach), 1768 cells, 188.0 um2,
            farthest register 21.9 um

``make spare-report`` on the routed layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Groups
     - 104, 17 cells each
   * - Cells
     - 1,768: 104 SDFHx1, 208 INVx2, 104 BUFx2, 208 NAND2x1, 208 NOR2x1, 104 each of AND2x2,
       OR2x2, XOR2x1, AOI21x1, OAI21x1, AO22x1, OA21x2, TIELOx1 and TIEHIx1
   * - Area
     - 188.0 um2, 1.53% of the 12,319.8 um2 of standard cells
   * - Farthest register from a group
     - 21.8 um (Manhattan, a header cache tag flop), against about 25 um asked
   * - Groups by the unit around them
     - tile slices 18, compressor 16, decompressor 14, tags 14, fetch scheduler 13, read
       master 9, write staging 6, header cache 6, write table 5, registers 2, ring node 1

The report fails on a spare that is not fixed, on an input that is not on its group's tie net, on
a used output and on a register more than 25 um from every group. Its self-test removes the
groups of the northeast quarter, connects a spare inverter's output to ``core_rst_n`` and makes a
NAND movable in a copy, and passes only because the report then fails on all three.

Sign-off's size, structure, equiv and rtl checks ran on the first placed layout with spares
(``make placed-check``), before any routing, and all passed in 78 s (size 2 of 2, structure 7 of
7, equiv 6 of 6, rtl 6 of 6). The early run on the same layout passed its constraint, exception
and tap checks. The structure check finds no constant output among the spares, whose outputs drive
no net, so no ``[[allow]]`` is needed. One that names ``spare_*`` fails as matching nothing:

::

    pass constant_output: 0 unlisted constant outputs
    fail listed: 1 [[allow]] names that match no finding: constant_output spare_*

The first layout with spares failed sign-off's electrical check at SS in both modes, with 8 pins
above the 0.32 ns slew limit, the worst 0.44 ns at the SI pin of chain 7's last flop. The scan
reorder after the tree builds new SI nets that no design-rule repair saw, and the end of its walk
can cross the die (205 um from the tags to the west edge here). Repair of slew and capacitance now
runs after the tree, with a 20% slew margin, and on the global routes with 10%. It inserted 11
buffers, and the check passed.

Comparison with release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.1
     - 1.2
     - Change
   * - Setup, func, SS / TT / FF (ps)
     - +62.7 / +179.3 / +240.2
     - +34.5 / +157.5 / +219.7
     - -28.2 / -21.8 / -20.5
   * - Setup, shift, SS / TT / FF (ps)
     - +246.1 / +452.0 / +567.7
     - +252.7 / +467.1 / +583.6
     - +6.6 / +15.1 / +15.9
   * - Hold, both modes, SS / TT / FF (ps)
     - +19.1 / +11.4 / +8.0
     - +16.4 / +10.4 / +6.8
     - -2.7 / -1.0 / -1.2
   * - Placed cells, sign-off's count
     - 73,538
     - 73,651
     - +113
   * - Standard-cell area (um2)
     - 12,212.6
     - 12,319.8
     - +107.2, with 188.0 of spares
   * - Clock sinks on core_clk (flops and SRAM pins)
     - 17,858
     - 17,962
     - +104 spare flops
   * - Insertion delay, SS with derate (ps)
     - 321.5
     - 326.6
     - +5.1
   * - Skew across flops and SRAM pins, SS (ps)
     - 64.1
     - 68.4
     - +4.3
   * - Hold buffers, share of standard-cell area
     - 3.13% (4,643)
     - 3.36% (4,880)
     - +237
   * - SLVT cells
     - 3.22%
     - 4.77%
     -
   * - Power on the workload (mW)
     - 163.08
     - 163.27
     - +0.19
   * - IR drop, VSS
     - 2.68%
     - 2.68%
     -
   * - Wire (um)
     - 574,726
     - 578,900
     - +0.7%

The three setup slacks of func mode are worse than 1.1's by more than 5 ps. At every corner the
worst path of 1.2 runs from ``axi_wready`` through 14 cells to
``u_stage.u_axi_wr.g_reader[1].read_address_q[6]``, a port path with the 500 ps budget. The
layout tool's repair sizes setup paths only until its estimate shows 5 ps of margin, so the worst
slack ends wherever the last sizing leaves it, and 1.1's 62.7 ps was no designed figure. To see
what the spares cost, the same netlist was taken through the same flow with the spare step left
out (a scratch copy of the placement script). Sign-off's slack check gave +57.7 ps of setup and
+8.0 ps of hold there. On the same path that layout has 62.9 ps. With the spares in, the path's
capturing flop sits on another leaf and gets its clock 18 ps earlier (1,252 against 1,270 ps), the
input's reference, the mean clock arrival, is 6 ps earlier, and repair left the path's cells at
smaller sizes (AND2x4 and a BUFx2 port buffer where the other layout has AND2x6 and BUFx6f),
because its estimate already met the margin. So the loss comes from the spares moving the tree's
leaves and the placement around them, not from the logic. It costs no limit, and the func setup at
TT and FF follows the same path. Shift mode gains, and hold moves by less than 3 ps.

Hold buffers by class, at FF with sign-off's parasitics (``make hold-report``):

.. list-table::
   :header-rows: 1

   * - Class
     - 1.1
     - 1.2
   * - Input port to register
     - 1,990
     - 2,537
   * - Flop to SRAM
     - 1,327
     - 1,012
   * - Scan shift
     - 896
     - 896
   * - Flop to flop in a unit
     - 311
     - 427
   * - Flop to flop across units
     - 119
     - 8
   * - Total
     - 4,643
     - 4,880

The input ports take 547 buffers more. Their hold budget counts from the mean clock arrival, which
the 104 spare flops and the new leaves move later by 6.5 ps at SS (282.3 against 275.8 ps), and
the worst input path without buffers needs 13.5 ps. The SRAM inputs take 315 fewer, because the
SRAM lead grew by 1.7 ps on average.

The per-SRAM clock table (doc/sram_clock_table.rst, redrawn from 1.2's layout) moves as follows.
At SS the SRAM arrivals change by -16.4 to +22.0 ps (mean +3.9) and the lead by -8.0 to +20.6 ps
(mean +1.7), now 19.9 to 35.5 ps against 14.8 to 35.9 ps. The worst hold into an SRAM is 58.6 ps
at SS and 9.2 ps at FF (1.1: 54.6 and 8.8 ps), the worst setup into one 85.7 ps at SS (1.1:
101.8 ps), and the read paths out of the SRAMs keep at least 627.8 ps of setup and 109.4 ps of
hold. All of these rest on the SRAMs' typical-only views.

Ports
~~~~~

The hand-off compares the block with its timing views at eight ports, with port delays counted
from the clock edge at the core_clk pin. The same report on the layout of 1.1 (rebuilt from
commit 5202a24, DEF sha256 2bc30abb, with the parasitics of sign-off's extraction run on it) gave
exactly the figures of 1.1's release run, so the two are compared on equal terms below, at SS.
The budgets count from the block's mean clock arrival (275.8 ps in 1.1, 282.3 ps in 1.2), so the
slack that a parent sees with its neighbours clocked at that arrival is the pin figure plus the
mean arrival for input hold and output setup, and less it for input setup and output hold. Both
columns are in those terms.

.. list-table::
   :header-rows: 1

   * - Port, check
     - 1.1 (ps)
     - 1.2 (ps)
     - Change
     - Register, clock arrival change
     - Path delay change
   * - fetch_req_valid, setup
     - 161.0
     - 154.0
     - -7.0
     - u_queue.not_full, +9.1
     - +9.5
   * - fetch_req_valid, hold
     - 117.4
     - 89.1
     - -28.3
     - u_queue.tail[0], +16.4
     - -18.7
   * - fetch_req_tile_x[0], setup
     - 163.7
     - 257.0
     - +93.3
     - another register
     -
   * - fetch_req_tile_x[0], hold
     - 112.9
     - 84.2
     - -28.7
     - another register (lookup_set_select[1]), -4.4
     - -36.8
   * - recon_valid, setup
     - 149.5
     - 132.2
     - -17.3
     - buffer_data_q[33] then [43], +9.3
     - +18.9
   * - recon_valid, hold
     - 92.0
     - 96.0
     - +4.0
     - another register
     -
   * - recon_data[0], setup
     - 362.2
     - 362.3
     - +0.1
     -
     -
   * - recon_data[0], hold
     - 96.2
     - 103.7
     - +7.5
     -
     -
   * - axi_rvalid, setup
     - 93.7
     - 82.3
     - -11.4
     - descriptor_count_q[1] then [2], +25.5
     - +32.5
   * - axi_rvalid, hold
     - 83.1
     - 67.2
     - -15.9
     - rready_q, +12.9
     - -9.9
   * - axi_arvalid, setup
     - 222.0
     - 209.6
     - -12.4
     - core reset's align_stage[1] then release_stage[1], +13.2
     - +5.7
   * - axi_arvalid, hold
     - 108.1
     - 92.2
     - -15.9
     - arvalid_q, +13.7
     - -23.1
   * - fetch_rsp_valid, setup
     - 189.0
     - 301.4
     - +112.4
     - another register
     -
   * - fetch_rsp_valid, hold
     - 123.1
     - 104.0
     - -19.1
     - u_response.occupied, +5.4
     - -18.0
   * - recon_ready, setup
     - 143.6
     - 120.1
     - -23.5
     - space_q of lane 0 then lane 1, -5.6
     - +35.6
   * - recon_ready, hold
     - 168.8
     - 177.4
     - +8.6
     - another register
     -

Ten figures are worse than 1.1's by more than 5 ps. None comes from the logic, which is the same:
each follows from the new placement. The spare groups take room in every region, so the cells
around them and the clock tree's leaves were placed anew; the registers at these ports now get
their clock up to 25.5 ps later or 5.6 ps earlier, and their paths were placed and sized anew by a
repair that stops at 5 ps of margin, which these paths, with 67 ps or more, never reach. Where a
later capture clock meets a shorter path, hold loses both (fetch_req_valid, axi_rvalid); where a
later launch clock meets a longer path, output setup loses both (axi_arvalid); recon_ready's
setup loses on a longer path from the other compressor lane. The
smallest of these slacks, 67.2 ps of hold at axi_rvalid, is at SS; the binding corner for hold is
FF, where sign-off's worst hold over every port and register is +6.8 ps.

The timing views follow the block at TT and FF within 9.4 ps. At SS the view reads recon_data[0]'s
hold 13.7 ps lower than the block, beyond the hand-off check's 10 ps, so ``make handoff`` fails
there. On the same parasitics the layout tool's timer, which writes the view, gives the AO32x1 on
that path, whose A2 and A3 inputs share the hold buffer's net, a falling delay of 21.4 ps where
OpenSTA gives 35.0 ps; that is the whole difference, and the view errs on the safe side. OpenROAD's
own ``write_timing_model``, tried in a scratch folder in place of the layout tool's, wrote views
that were optimistic by up to 185 ps at SS and failed 13 to 15 figures at each corner, so the
layout tool's views stay and the miss stays open (integration notes, Timing at the ports).

Runs
~~~~

The recording run, ``signoff run signoff/rfc.toml --record`` on the layout in the working build
folder, ended SIGNOFF PASS, 28 passed, in 14.9 minutes on 8 threads, and wrote the rfc rows of
``runs/signoff.csv``. Coverage was 99.8% of lines and 99.4% of branches, mutants 28 of 30 and 19
of 20 (the survivors of 1.0, doc/verification.rst), gate simulation 24 of 24, DRC on the sampled
windows and LVS without devices clean. A run before it, on the same layout without ``--record``,
had passed every check but the record, which 1.1's figures no longer matched (setup slack, synthesis
cells and excepted endpoints).

On the routed layout the clock report, scan flush and reset check passed with their self-tests:
insertion 326.6 ps, skew 68.4 ps, hold buffers 3.36% of the standard-cell area, SLVT 4.77%, every
SRAM slack positive at SS and FF, eight chains of 2,241 or 2,240 flops flushed, 25 of 25 control
outputs known after reset.

Pins
~~~~

Release 1.2 does not keep 1.1's pins, which this release was to keep. The floorplan puts each
interface on its edge region, and the pin placer then places the pins within those regions by the
first global placement, in 1.2 as in 1.0. The new netlist and the spare groups changed that
placement, and with it the pins. Comparing the routed DEFs of 1.1 (rebuilt from commit 5202a24,
sha256 2bc30abb) and 1.2 (838d848a) pin by pin: the outline and the two supply pins are the same,
every signal pin is on the same edge, and 1,367 of the 1,381 signal pins moved, by 16.1 um at the
median and 141.4 um at most; the order along each of the four edges changed. Sign-off could not
see this, since the configuration of 1.2 has no [frozen] table that names 1.1's layout, and no
check of the project compared the pins with 1.1's.

Commit 9d1b9e7 (scripts/pin_table.py, flow/pin_positions.tcl, make pin-table) places every signal
pin at its place in 1.1's layout, which is 1.0's, and no longer runs the pin placer after the first
global placement. Built to GDS in a scratch folder on 8 threads, that flow gave a placed DEF whose
pins equal 1.1's in name, layer, shape and place (status FIXED), and the layout tool's final report
read +54.1 ps of setup and +4.5 ps of hold (candidate: +34.9 and +7.2 in the same report). The
clock report failed it: insertion delay 355.9 ps against the limit of 350, skew 84.7 ps against 80
(candidate: 326.6 and 68.4), with the latest sink a write-staging register at 355.9 ps and the
flops' mean arrival 321.8 ps (candidate: 306.0). The spare report passed with 100 groups, 1.46% of
the area and the farthest register 21.7 um away. A whole sign-off run on that scratch layout (``signoff run signoff/rfc.toml``, no lock folder
beside it) passed 26 checks, with setup func +53.6 / +170.9 / +230.8 ps, shift SS +213.9 ps, hold
+17.2 / +10.4 / +7.0 ps, clock slew 28.7 ps, port register skew 32.1 ps and IR drop 2.68%, and
failed two. The electrical check found ring_rst_n reaching logic with no buffer: the placement step
inserts ring_reset_buffer, and the clock tree step removes it in that layout, which it did not in
the candidate's. The record check found 5,860 excepted endpoints against the 5,836 recorded for the
candidate, as a new layout must until it is recorded. Commit 139fe2c took the table back
out of main, so that main builds the candidate; the tree of a layout with fixed pins is the next
step.

Release run
~~~~~~~~~~~

On a clean checkout of commit 4c7d087 with an empty build folder, ``make signoff && make handoff``
ran on 8 threads beside a CI clone run of the same commit (which passed). Synthesis gave 60,567
cells; the routed DEF had sha256 838d848a, the layout of the recording run. The GDS was written
6 minutes after the start. The clock report, scan flush, reset check and spare report passed with
their self-tests (each self-test seen failing its broken copy: chains 2 and 5 with 2,206 wrong
bits, ring_out[0] unknown, the three faults of the spare report). The whole sign-off run ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 482 s
    PASS  drc          3 of 3 items passed, 1189 s
            note: the deck ran on 74 of the die's 368 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1233 s
    PASS  mutants      2 of 2 items passed, 1258 s
    PASS  clocks       13 of 13 items passed, 2360 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rfc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

in 39.4 minutes, with the lock check passing against the locked limits and the record check
matching every figure of ``runs/signoff.csv``. Its figures equal the recording run's: setup func
+34.5 / +157.5 / +219.7 ps, shift SS +252.7 ps, hold +16.4 / +10.4 / +6.8 ps, clock slew 29.6 ps
at TT, port register skew 19.0 ps at SS, IR drop 2.58% on VDD and 2.68% on VSS, power 163.27 mW,
no router or DRC violation. The mutant survivors were the three of 1.0's draw (descriptor count,
W queue room, compressor discard).

``make handoff`` then matched the run's recorded layout hash, built the GDS, abstract, both
netlists, the three timing views, the parasitics and both constraint files, and read back the
abstract (1,383 pins, M9 power straps as placed), the netlists (24 macros and 104 clock gates by
their RTL names) and the SS view, where it stopped with the one failure described under Ports::

    recon_data[0]          hold      -178.6    -192.3     -13.7 FAIL
    Error: handoff_port_timing.tcl, 116 1 figures of the model are optimistic by more than 10 ps,
    or pessimistic by more than that below 100 ps of slack

``make -k handoff-views`` in the same build then ran the checks that the stop had left out: the TT
and FF views agree with the block within 9.4 and 7.1 ps, and both written constraint files read
back with no unconstrained endpoint or unclocked register (func SS +34.3 / +16.4 ps, shift SS
+251.0 / +16.4 ps). The whole run, to the stop, took 83.6 minutes.

So the candidate's sign-off passes and its views are built; the hand-off check of the SS view and
the pins (above) are open misses.

What failed on the way
~~~~~~~~~~~~~~~~~~~~~~

* The layout tool takes the placement status FIRM, not FIXED, from a script, and refuses to connect
  a pin of an instance under do-not-touch. The spares are marked after they are wired, and the
  spare flops after the tree has moved their clock pins to the leaves.
* Tied clock pins on the spare flops left 104 unclocked registers, which the flow's own constraint
  check stopped at placement. They were put on core_clk (RFC block specification, Spare cells).
* Groups in one row, 6.7 um long, did not fit the 6 um slice channels, and a register in a channel
  was then 22 um from every group with no room nearer. Each group now stands in two rows, 3.5 um
  wide.
* The spare report first required a clock net on the spare flops' clock pins, which the placed
  layout, before the tree, does not have. It now follows the clock pin's net back through buffers
  to core_clk.

Not checked: a metal-only change was not made with the spares, so the frozen table and goals of
the integration notes have not been run. The spare flops' clock pins were not simulated beyond the
reset X-check and gate simulation, where they drive nothing.
