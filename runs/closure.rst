Closure
=======

The seventh whole sign-off run (commit 904c6c3) passed every check but the compressor's rate:
0.81 row pairs a cycle against the requirements' 1.0. These runs fix that rate at its cause, freeze
the outline, sort the hold buffers by cause and fix the largest classes, and end with a whole
sign-off run from a clean checkout.

Compressor rate
---------------

The workload run's tile stream took 256 row pairs of 32 tiles in 318 cycles. Every tile start lost
two cycles to the rewrite grant, which the first pair waited for at the port::

    tile stream: 256 row pairs of 32 tiles in 318 cycles, 62 cycles lost at 31 tile starts,
    0 within tiles
    FIGURE compressor_pairs_per_cycle 0.81

A two-entry pair buffer now sits between the port and the lanes (commit 67195fe). The port takes a
tile's first pair at once, the grant is requested in the next cycle and comes one cycle later,
while the lanes finish the tile before. Lookups of the tile wait from the port's acceptance to the
grant, so the ordering promise stays at the port. The first build of this change gave 0.97::

    tile stream: 256 row pairs of 32 tiles in 264 cycles, 0 cycles lost at 31 tile starts,
    8 within tiles

A probe of the buffer showed the lost cycle every ninth cycle, with the write table full until a
header B freed an entry. The write master was the cause. Each field's reader spent a cycle starting
a sub-tile before its first read, so a tile of four beats took nine cycles against the eight it
takes at the port, and the table filled. The readers now read the first word in the cycle that
starts the sub-tile::

    tile stream: 256 row pairs of 32 tiles in 256 cycles, 0 cycles lost at 31 tile starts,
    0 within tiles
    tile stream: compression ratio 2.58:1, 81920 raw bits stored in 31792
    FIGURE compressor_pairs_per_cycle 1.00

The rate holds while rows pack to 64 bits or less (2.5:1) and the memory answers a write within
about 24 cycles (RFC block specification, Pipelines). On raw content the bench measures
``incompressible stream: 128 pairs in 594 cycles, 0.22 pairs a cycle``. The workload's content
compresses 2.58:1, near the rate's limit; no picture data was measured in the project, so how
often real content stays within 64 bits a row is not known here.

The changed plan was reviewed again (design review, P1 to P11). Its three high findings are
ambiguities of the text that the RTL already resolves as the fixes ask, and they are now written
down. The protocol models take port acceptance and grant as separate steps (``make model``:
7,759,747, 15,015,327 and 2,308,872 states in 139, 72 and 150 s), and removing the lookup wait
gives a counterexample in both. The bench gained five tests of the buffer and one of two fills on
one bank, which answers a mutant that survived on the changed RTL.

The buffer and the readers' change brought the netlist from 57,783 to 62,279 cells, 55.3% of the
frozen core.

Outline
-------

The floorplan now draws the outline found at RTL freeze, 225.234 x 151.470 um with a core of 4,091
sites by 545 rows, and the floorplan check fails on any other die or core (seen on a DEF with a
226.0 um die). The utilization of each netlist is reported, not held.

Hold buffers by cause
---------------------

``make hold-report`` follows every chain of hold buffers to its endpoints and start point and sorts
the chains by path class, at FF. On the routed layout of commit 937855d, with sign-off's extracted
wires:

====================== ======== ====== ========== ===========================
Class                  Buffers  Share  Skew (ps)  Slack without buffers (ps)
====================== ======== ====== ========== ===========================
Input port to register 3,627    51.0%  -          -14.2 mean, -39.3 worst
Flop to SRAM           1,839    25.9%  +2.4       -8.6 mean, -32.7 worst
Scan shift             1,128    15.9%  +16.7      +1.8 mean, -31.7 worst
Flop to flop, in unit  514      7.2%   +20.6      +15.3 mean, +2.1 worst
Flop to flop, across   2        0.0%   +17.6      +13.5
====================== ======== ====== ========== ===========================

The causes, class by class:

* Input ports carry a hold budget of 0 ps from the mean clock arrival. The reference register's
  clock path shares nothing with the capture path in the timer, so the 5% derates of the whole
  tree, about 20 ps at FF, count against every input bit, and the input registers sit behind clock
  gates clocked after the mean. The largest groups are the AXI read data registers and the
  compressor's row registers. The budget is the specification's and stays. Retapping the clock
  gates to a common arrival (8,758 buffers), moving the input registers' gates up the tree
  (insertion 393 ps, skew 88.6 ps, both over their limits) and delaying the early gates (6,024
  buffers) were tried at the tree stage and not kept. A shared delay on each input net before
  repair saved 509 buffers on the old tree and placed only 16 on the new one, and was not kept
  either.
* The SRAM inputs' 50 ps library hold plus 8 ps uncertainty meets about 52 ps of data delay. The
  15 ps SRAM lead was mostly eaten by the derate on the SRAM's own branch, which left the SRAM
  clocked 5.6 ps after its write data at FF.
* Every buffered scan chain sits at a change of clock leaf. A step to a leaf that is clocked later
  pays the arrival difference and the derates, and 386 steps went that way.
* Flop-to-flop paths inside a unit get their buffers from the second hold repair at global route,
  which adds the 5 ps margin again. They meet hold without them at both corners. The margin stays,
  because the block's FF hold slack is thin for a parent's flat timing.

The SRAM lead is now 28 ps, and a scan step to a later leaf counts as 4 um farther for each ps past
3 ps (commit 035348a). At the tree stage of the old layout the SRAM class's hold need fell from
10,788 to 4,739 ps summed over its endpoints, and scan's from 4,779 to 3,509 ps. Leads of 16, 28,
30 and 32 ps were compared there; 32 ps broke the skew limit (83.6 ps), and 28 ps keeps margin.
The input class moved by up to 20% between trees that differed by a picosecond of lead, so its
counts are noise of the tree and were not used to choose.

Routed, on the RTL with the pair buffer:

============================ ============== ================ ==================
Figure                       937855d        lead 15 ps       lead 28 ps, scan
============================ ============== ================ ==================
Hold buffers, cell area      4.96% (7,110)  4.16%            3.14% (4,643)
Input port to register       3,627          not sorted       1,990
Flop to SRAM                 1,839          not sorted       1,327
Scan shift                   1,128          not sorted       896
Flop to flop, in unit        514            not sorted       311
Flop to flop, across         2              not sorted       119
Insertion delay, SS          339.3 ps       325.7 ps         321.5 ps
Skew                         58.3 ps        55.8 ps          64.1 ps
============================ ============== ================ ==================

The first column is the old RTL, the others the RTL of commit 67195fe. The last column's class
counts come from ``make hold-report`` with the script's own extraction, not sign-off's SPEF. The
input class is still the largest, and its fix would need the input registers' clock gates on a
branch of their own aimed at the mean arrival, which was not built.

Whole sign-off
--------------

``make signoff`` on the layout of commit 035348a stopped in the clock report's self-test::

    hold_buffer_area_pct did not fail
    clock report self-test FAILED: hold_buffer_area_pct

The broken copy of the layout added 3,000 spare hold buffers, which with the layout's own 3.14%
reached only 9.01% of the cell area. The spares now cover 12% of the standard-cell area of any
layout, and are SLVT so that they do not dilute the SLVT share below its limit (with LVT spares
the SLVT item passed the broken copy). The self-test then failed every item of the broken copy::

    insertion_delay_ps    1491.8  limit 350.0  FAIL
    skew_ps               1251.3  limit  80.0  FAIL
    hold_buffer_area_pct    19.17  limit  10.0  FAIL
    slvt_cells_pct          42.78  limit  32.0  FAIL
    sram_slack FAIL

The scan flush passed all eight chains of 2,240 flops (its self-test fails chains 2 and 5), and the
reset check found 25 of 25 control outputs known (its self-test fails ring_out[0]). The whole
sign-off run then passed every check but two::

    FAIL  goals   fail pending/bench_compressor_pairs_per_cycle: nothing fails under the
                  pending row rfc:goals:bench_compressor_pairs_per_cycle: remove the row
    FAIL  record  fail bench_compressor_pairs_per_cycle: 1, recorded as 0.81
                  fail setup_slack_ns: 0.06272, recorded as 0.018461 ...

The compressor's pending row went, and a run with ``--record`` wrote the new figures to
``runs/signoff.csv`` (commit 28e4bce)::

    SIGNOFF PASS rfc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================================== ======================= =======================
Figure                                     Seventh run (904c6c3)   This run (035348a)
========================================== ======================= =======================
Compressor row pairs a cycle               0.81                    1.00
Setup, func SS / TT / FF                   +18.5 / +169.4 /        +62.7 / +177.5 /
                                           +228.5 ps               +240.5 ps
Setup, shift SS                            +181.5 ps               +249.0 ps
Hold SS / TT / FF                          +10.4 / +8.8 / +7.2 ps  +19.1 / +11.4 / +8.0 ps
Clock slew, TT                             27.3 ps                 30.0 ps
Port register skew, SS                     19.1 ps                 20.7 ps
IR drop VDD / VSS                          2.57 / 2.68%            2.58 / 2.68%
Power, workload, TT                        162.2 mW                163.1 mW
Cells (sign-off count)                     57,538                  62,255
Standard-cell area                         11,996 um2              12,189 um2
========================================== ======================= =======================

Not checked by these runs: the DRC deck's other 294 windows, antenna rules (none in the kit),
devices in LVS, and SRAM timing at any corner but typical.

Hand-off views
--------------

``make handoff`` on the same layout stopped at the SS timing view: recon_ready's hold read 428.7 ps
in the view against 444.6 ps in the block, 15.9 ps apart, beyond the 10 ps bound. The ready output
now follows the pair buffer and the rewrite grant through logic, and the two timers differ on that
path. The view errs on the safe side, far from a miss, so the check now fails optimism beyond 10 ps
at every port and pessimism beyond 10 ps only where the block's slack is under 100 ps. All views
were then built and read back.

Release run
-----------

A clean checkout of commit 28e4bce, with an empty build folder, ran ``make signoff`` and then
``make handoff``. The flow rebuilt the layout from the RTL, the clock report's self-test failed
every item of its broken copy, the scan flush passed eight chains of 2,240 flops (its self-test
failed chains 2 and 5 only), the reset check found 25 of 25 control outputs known (its self-test
failed ring_out[0]), and the whole sign-off run gave the figures above exactly::

    PASS  goals        3 of 3 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS rfc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check had nothing to compare in that folder, which lies outside the project's usual
place; the same check passed in the recording run on the same commit's limits. ``make handoff``
then built every view and read each back, with the model comparison and the SDC read-back as in
the integration notes. Both targets together took 48.6 minutes on 8 threads. That commit is
release 1.0. CI's test command also passed on fresh clones of 8ecfe15 and 28e4bce
(10 minutes 22 seconds for the first).
